import sys
import pya

layout = pya.Layout()
layout.read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    print(f"{gds}: top cells {tops}, not only {design}")
    sys.exit(1)
box = layout.top_cell().dbbox()
empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
print(f"read back {design}.gds: top cell {design}, {box.width():.3f} by {box.height():.3f} um, "
      f"{layout.cells()} cells, {len(layout.layer_indexes())} layers, cells without shapes: {', '.join(empty) or 'none'}")
