import pya

# The cells are drawn only where each one is several pixels wide, and at that
# scale the PNG is far over its size budget, so the picture is rendered large
# and averaged down here. The spare islands are outlined first: the picture
# covers the die exactly, so um map to pixels in proportion.
source = pya.QImage(source_png)
outline = None
islands = []
gates = []
with open(boxes) as stream:
    for line in stream:
        fields = line.split()
        if len(fields) != 5:
            raise RuntimeError("unparsed line in " + boxes + ": " + line.strip())
        name, values = fields[0], [float(value) for value in fields[1:]]
        if name == "die":
            outline = values
        elif name.startswith("gate_"):
            gates.append(values)
        else:
            islands.append(values)
if outline is None or not islands:
    raise RuntimeError(boxes + " holds no die or no spare island")

die_x0, die_y0, die_x1, die_y1 = outline
scale = source.width() / (die_x1 - die_x0)
if abs(source.height() - scale * (die_y1 - die_y0)) > 2:
    raise RuntimeError("the picture does not cover the die alone")
margin = 6  # pixels around each island, so that the outline sits clear of its cells
painter = pya.QPainter(source)
pen = pya.QPen(pya.QColor(255, 255, 255))
pen.setWidth(5)
painter.setPen(pen)
for x0, y0, x1, y1 in islands:
    left = (x0 - die_x0) * scale - margin
    top = (die_y1 - y1) * scale - margin
    painter.drawRect(pya.QRectF(left, top, (x1 - x0) * scale + 2 * margin, (y1 - y0) * scale + 2 * margin))

# Clock gates as filled discs, large enough to survive the averaging
pen = pya.QPen(pya.QColor(0, 0, 0))
pen.setWidth(3)
painter.setPen(pen)
painter.setBrush(pya.QBrush(pya.QColor(255, 0, 255)))
radius = 14
for x0, y0, x1, y1 in gates:
    centre_x = ((x0 + x1) / 2 - die_x0) * scale
    centre_y = (die_y1 - (y0 + y1) / 2) * scale
    painter.drawEllipse(pya.QPointF(centre_x, centre_y), radius, radius)
painter.end()

width = int(target_width)
scaled = source.scaledToWidth(width, pya.Qt.SmoothTransformation)
scaled = scaled.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not scaled.save(target_png, "PNG", 9):
    raise RuntimeError("cannot write " + target_png)
print(f"picture_scale: {len(islands)} spare islands outlined, {len(gates)} clock gates marked, {target_png} at {scaled.width()} x {scaled.height()}")
