import csv
import re

import numpy
import pya

# inputs, given by klayout's -rd
voltage_file = globals()["voltages"]
def_path = globals()["def_file"]
picture_file = globals()["picture"]
rail_name = globals()["rail"]
rail_volts = float(globals()["nominal"])
map_title = globals()["title"]

# die from the DEF's head, in um
with open(def_path) as stream:
    head = "".join(line for _, line in zip(range(200), stream))
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", head).group(1))
corners = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", head).groups()]
die_left, die_bottom, die_right, die_top = corners
die_width = die_right - die_left
die_height = die_top - die_bottom

# drop at every node of the analysis
with open(voltage_file, newline="") as stream:
    rows = list(csv.DictReader(stream))
if not rows:
    raise RuntimeError(f"{voltage_file} holds no node")
x = numpy.array([float(row["X location"]) for row in rows])
y = numpy.array([float(row["Y location"]) for row in rows])
drop = numpy.abs(numpy.array([float(row["Voltage"]) for row in rows]) - rail_volts) * 1e3
worst = int(numpy.argmax(drop))
worst_mv = float(drop[worst])
worst_x, worst_y = float(x[worst]), float(y[worst])
worst_at = rows[worst]["Instance"].replace("\\", "")

# worst drop in each pixel, widened by two pixels into the gaps between nodes
columns = 600
pixel = die_width / columns
lines = max(1, round(die_height / pixel))
grid = numpy.full((lines, columns), -1.0)
column = numpy.clip(((x - die_left) / pixel).astype(int), 0, columns - 1)
line = numpy.clip(((y - die_bottom) / pixel).astype(int), 0, lines - 1)
numpy.maximum.at(grid, (line, column), drop)
for _ in range(2):
    padded = numpy.pad(grid, 1, constant_values=-1.0)
    around = numpy.max([padded[1 + row:1 + row + lines, 1 + step:1 + step + columns]
                        for row in (-1, 0, 1) for step in (-1, 0, 1)], axis=0)
    grid = numpy.where(grid < 0, around, grid)

# colour scale from no drop, dark blue, to the worst drop, red
stops = numpy.array([[0, 0, 130], [0, 110, 255], [0, 200, 120], [250, 220, 0], [220, 0, 0]], dtype=float)


def colours(values):
    position = numpy.clip(values / max(worst_mv, 1e-9), 0, 1) * (len(stops) - 1)
    return [numpy.interp(position, numpy.arange(len(stops)), stops[:, channel]) for channel in range(3)]


def image(values, left, bottom, width):
    red, green, blue = colours(values)
    empty = values < 0
    red, green, blue = [numpy.where(empty, 225.0, channel) for channel in (red, green, blue)]
    placed = pya.DCplxTrans(width / values.shape[1], 0, False, pya.DVector(left, bottom))
    shown = pya.Image(values.shape[1], values.shape[0], placed, red.ravel().tolist(), green.ravel().tolist(),
                      blue.ravel().tolist())
    shown.min_value = 0
    shown.max_value = 255
    return shown


# layout of the picture: die outline, marker and labels
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
cellview = view.create_layout(True)
layout = view.cellview(cellview).layout()
layout.dbu = 0.001
cell = layout.create_cell("ir_map")
outline = layout.layer(1, 0)
marker = layout.layer(2, 0)
labels = layout.layer(3, 0)
cell.shapes(outline).insert(pya.DBox(die_left, die_bottom, die_right, die_top))

size = 0.025 * die_width
ring = pya.DPolygon.ellipse(pya.DBox(worst_x - size, worst_y - size, worst_x + size, worst_y + size), 48)
cell.shapes(marker).insert(ring)
cell.shapes(marker).insert(pya.DBox(worst_x - 2 * size, worst_y - size / 12, worst_x + 2 * size, worst_y + size / 12))
cell.shapes(marker).insert(pya.DBox(worst_x - size / 12, worst_y - 2 * size, worst_x + size / 12, worst_y + 2 * size))

text_size = 0.03 * die_width


def label(words, left, bottom):
    cell.shapes(labels).insert(pya.DText(words, pya.DTrans(left, bottom)))


label_x = worst_x + 2.2 * size
if label_x + 8 * text_size > die_right:
    label_x = worst_x - 2.2 * size - 6.5 * text_size
label(f"worst {worst_mv:.2f} mV", label_x, worst_y + 0.3 * size)
label(map_title, die_left, die_top + 1.6 * text_size)
label(f"{rail_name} static drop, worst {worst_mv:.2f} mV at ({worst_x:.1f}, {worst_y:.1f}) um on {worst_at}",
      die_left, die_bottom - 1.6 * text_size)
label("grey: no node of the analysis", die_left, die_bottom - 2.6 * text_size)
bar_bottom = die_bottom - 4.6 * text_size
bar_width = 0.6 * die_width
label("0 mV", die_left, bar_bottom - 1.2 * text_size)
label(f"{worst_mv:.2f} mV", die_left + bar_width - 3 * text_size, bar_bottom - 1.2 * text_size)

view.select_cell(cell.cell_index(), cellview)
for layer, pattern, width in ((outline, 1, 2), (marker, 1, 3), (labels, 0, 1)):
    style = pya.LayerPropertiesNode()
    style.source = f"{layout.get_info(layer).layer}/0@{cellview + 1}"
    style.frame_color = 0x000000
    style.fill_color = 0x000000
    style.dither_pattern = pattern
    style.width = width
    view.insert_layer(view.end_layers(), style)

view.insert_image(image(grid, die_left, die_bottom, die_width))
scale = numpy.tile(numpy.linspace(0, worst_mv, 200), (8, 1))
view.insert_image(image(scale, die_left, bar_bottom, bar_width))

view.max_hier()
view.zoom_box(pya.DBox(die_left - 0.03 * die_width, bar_bottom - 1.8 * text_size,
                       die_right + 0.03 * die_width, die_top + 3 * text_size))
picture_width = 1200
picture_height = round(picture_width * (die_top + 3 * text_size - bar_bottom + 1.8 * text_size) / (1.06 * die_width))
# at half the resolution, labels and lines are drawn twice as large
view.save_image_with_options(picture_file, picture_width, picture_height, 0, 0, 0.5, pya.DBox(), False)
print(f"{picture_file}: {rail_name} worst drop {worst_mv:.2f} mV at ({worst_x:.1f}, {worst_y:.1f}) on {worst_at}, "
      f"{len(rows)} nodes")
