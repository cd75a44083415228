import re
import sys
import pya

# DEF DIE
with open(def_file) as handle:
    head = handle.read(20000)
units = re.search(r"UNITS DISTANCE MICRONS (\d+) ;", head)
area = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", head)
if not (units and area):
    print(f"{def_file}: no UNITS or two-point DIEAREA in its header")
    sys.exit(1)
die = [int(value) / int(units.group(1)) for value in area.groups()]

# GDS
layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"{gds}: top cells {tops}, not only {design}")
    sys.exit(1)
failed = False
others = [cell.name for cell in layout.each_cell() if cell.name.startswith("crestone_dpd") and cell.name != design]
if others:
    print(f"MISS {design}.gds holds cells {', '.join(others)} of another part")
    failed = True
box = layout.top_cell().dbbox()
outline = [box.left, box.bottom, box.right, box.top]
if any(abs(a - b) > 0.0005 for a, b in zip(outline, die)):
    print(f"MISS {design}.gds outline {outline}, the DEF die is {die}")
    failed = True
if failed:
    sys.exit(1)
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"read back {design}.gds: top cell {design}, {box.width():.3f} by {box.height():.3f} um at the DEF die, "
      f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, cells without shapes: {', '.join(empty) or 'none'}")
