import csv
import os
import sys
import tomllib

import pya

BIN_UM = 20.0
GAP_UM = 200.0
STEPS = 16
WIDTH_PX = 800


def fail(message):
    print("ir-workload-picture: FAIL %s" % message)
    sys.exit(1)


def read_drops(path, supply):
    if not os.path.isfile(path):
        fail("missing input %s" % path)
    bins = {}
    with open(path) as stream:
        rows = csv.reader(stream)
        next(rows, None)
        for row in rows:
            x, y, value = float(row[3]), float(row[4]), float(row[5])
            drop = 1e3 * (supply - value if supply > 0 else value)
            key = (int(x // BIN_UM), int(y // BIN_UM))
            bins[key] = max(bins.get(key, 0.0), drop)
    if not bins:
        fail("%s holds no voltage" % path)
    return bins


def colour(step):
    # blue through green and yellow to red
    fraction = step / (STEPS - 1)
    stops = [(0.0, (40, 60, 200)), (0.35, (40, 190, 90)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (f0, c0), (f1, c1) in zip(stops, stops[1:]):
        if fraction <= f1:
            t = (fraction - f0) / (f1 - f0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


with open(config, "rb") as stream:
    sources = tomllib.load(stream)["power"]["sources"]
supply = float(voltage)
maps = {"VDD": read_drops(vdd, supply), "VSS": read_drops(vss, 0.0)}
worst = max(max(bins.values()) for bins in maps.values())
columns = max(key[0] for bins in maps.values() for key in bins) + 1
rows = max(key[1] for bins in maps.values() for key in bins) + 1
die_w = max(columns * BIN_UM, max(x for taps in sources.values() for _, x, _ in taps))
die_h = max(rows * BIN_UM, max(y for taps in sources.values() for _, _, y in taps))

layout = pya.Layout()
layout.dbu = 0.01
top = layout.create_cell("drop")
steps = [layout.layer(100 + step, 0) for step in range(STEPS)]
outline = layout.layer(1, 0)
tap_layer = layout.layer(2, 0)
label = layout.layer(3, 0)
generator = pya.TextGenerator.default_generator()


def box(x0, y0, x1, y1):
    return pya.Box(int(x0 / layout.dbu), int(y0 / layout.dbu), int(x1 / layout.dbu), int(y1 / layout.dbu))


def text(string, x, y, height):
    region = generator.text(string, layout.dbu, height)
    top.shapes(label).insert(region.moved(int(x / layout.dbu), int(y / layout.dbu)))


for index, net in enumerate(("VDD", "VSS")):
    offset = index * (die_w + GAP_UM)
    for (column, row), drop in maps[net].items():
        step = min(STEPS - 1, int(drop / worst * STEPS)) if worst > 0 else 0
        top.shapes(steps[step]).insert(box(offset + column * BIN_UM, row * BIN_UM,
                                           offset + (column + 1) * BIN_UM, (row + 1) * BIN_UM))
    top.shapes(outline).insert(pya.Path([pya.Point(*point) for point in (
        (int(offset / layout.dbu), 0), (int((offset + die_w) / layout.dbu), 0),
        (int((offset + die_w) / layout.dbu), int(die_h / layout.dbu)), (int(offset / layout.dbu), int(die_h / layout.dbu)),
        (int(offset / layout.dbu), 0))], int(4 / layout.dbu)))
    for _, x, y in sources[net]:
        top.shapes(tap_layer).insert(box(offset + x - 30, y - 30, offset + x + 30, y + 30))
    text("%s  worst %.2f" % (net, max(maps[net].values())), offset, die_h + 60, 90)

# colour bar
bar_y = -260
bar_w = (2 * die_w + GAP_UM) / STEPS
for step in range(STEPS):
    top.shapes(steps[step]).insert(box(step * bar_w, bar_y, (step + 1) * bar_w, bar_y + 90))
# klayout's text font has capitals only, so the unit is written out
text("0", 0, bar_y - 140, 80)
text("%.2f" % worst, 2 * die_w + GAP_UM - 400, bar_y - 140, 80)
text("static drop in millivolts at the workload, taps as white squares, partitions blank", 0, bar_y - 300, 80)

view = pya.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
for step in range(STEPS):
    properties = pya.LayerPropertiesNode()
    properties.source = "%d/0" % (100 + step)
    red, green, blue = colour(step)
    properties.fill_color = properties.frame_color = (red << 16) | (green << 8) | blue
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
for source, fill, frame in (("1/0", 0x000000, 0x000000), ("2/0", 0xffffff, 0x000000), ("3/0", 0x000000, 0x000000)):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
extent = top.bbox()
height = int(WIDTH_PX * extent.height() / extent.width()) + 20
view.save_image_with_options(png, WIDTH_PX, height, 0, 0, 0, pya.DBox(), False)
if not os.path.isfile(png) or os.path.getsize(png) == 0:
    fail("no picture written to %s" % png)
print("ir-workload-picture: wrote %s, %d x %d px, worst %.2f mV" % (png, WIDTH_PX, height, worst))
