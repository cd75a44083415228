import pya

# One M3 stub added to the top cell of a copy
layout = pya.Layout()
layout.read(source)
top = layout.top_cell()
layer = layout.find_layer(30, 0)
if layer is None:
    raise RuntimeError(f"{source} has no layer 30/0")
centre = top.bbox().center()
top.shapes(layer).insert(pya.Box(centre.x - 36, centre.y - 2000, centre.x + 36, centre.y + 2000))
layout.write(target)
print(f"mask_bad: {target} written with one M3 box at {centre.x * layout.dbu:.3f} {centre.y * layout.dbu:.3f} um")
