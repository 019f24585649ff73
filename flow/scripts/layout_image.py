# Layout picture from cell boxes

import os
import re
import sys
import pya

# Draw the die, the macros and the standard cells on three layers
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {kind: layout.layer(kind, 0) for kind in (1, 2, 3, 4)}
with open(os.environ["IMAGE_BOXES"]) as boxes:
    for line in boxes:
        kind, *corners = (int(word) for word in line.split())
        top.shapes(layers[kind]).insert(pya.Box(*corners))

# Cut the outline to the given polygon, in um, where the die is not a rectangle
if os.environ.get("IMAGE_OUTLINE"):
    numbers = [float(word) for word in os.environ["IMAGE_OUTLINE"].split()]
    points = [pya.Point(round(x * 1000), round(y * 1000)) for x, y in zip(numbers[0::2], numbers[1::2])]
    top.shapes(layers[1]).clear()
    top.shapes(layers[1]).insert(pya.Polygon(points))

# Mark the overflowing grid cells of a global-route congestion report (IMAGE_CONGESTION), in um
if os.environ.get("IMAGE_CONGESTION"):
    marked = 0
    with open(os.environ["IMAGE_CONGESTION"]) as report:
        for line in report:
            found = re.search(r"bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)", line)
            if found:
                x0, y0, x1, y1 = (round(float(value) * 1000) for value in found.groups())
                top.shapes(layers[4]).insert(pya.Box(x0, y0, x1, y1))
                marked += 1
    if marked == 0:
        print("layout_image: no grid cell read from", os.environ["IMAGE_CONGESTION"])
        sys.exit(1)
    print("layout_image: marked", marked, "overflowing grid cells")

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(layout, False)
view.clear_layers()
for kind, fill, frame in ((1, 0xf4f4f4, 0x000000), (3, 0x7f95d0, 0x7f95d0), (2, 0xd0d0d0, 0x303030),
                          (4, 0xd02020, 0xd02020)):
    node = pya.LayerPropertiesNode()
    node.source = f"{kind}/0"
    node.fill_color = fill
    node.frame_color = frame
    node.dither_pattern = 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Save a small picture
width = int(os.environ.get("IMAGE_WIDTH", "800"))
box = top.bbox()
height = int(width * box.height() / box.width())
view.save_image(os.environ["IMAGE_PNG"], width, height)
print("layout_image: wrote", os.environ["IMAGE_PNG"])
