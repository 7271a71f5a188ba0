import argparse
import csv
import os
import re
import sys
import tomllib

import matplotlib
import numpy
import odb

matplotlib.use("Agg")
import matplotlib.pyplot as pyplot
from matplotlib.patches import Rectangle

parser = argparse.ArgumentParser(
    description="draw signoff's static IR drop per supply net over the layout and print the worst drop "
                "(run as: openroad -python -exit scripts/ir_map.py RUN DATABASE PREFIX)")
parser.add_argument("run", help="signoff output folder of a run with the ir check")
parser.add_argument("database", help="database that the run judged")
parser.add_argument("prefix", help="pictures are written as PREFIX_NET.png")
parser.add_argument("--sources", help="TOML file with [power] sources; default: the nets' pins on their highest layer")
parser.add_argument("--bin", type=float, default=1.0, help="map resolution in um")
parser.add_argument("--limit", type=float, help="drop limit in percent of the supply, marked on the scale")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin() / micron, die.yMin() / micron, die.xMax() / micron, die.yMax() / micron)

# FEED POINTS
points = {}
if arguments.sources:
    with open(arguments.sources, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net, items in sources.items():
        points[net] = [("point", layer, x, y) for layer, x, y in items]


def pin_shapes(net):
    shapes = []
    for port in net.getBTerms():
        for pin in port.getBPins():
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer(), box))
    if not shapes:
        return []
    level = max(layer.getRoutingLevel() for layer, _ in shapes)
    return [("box", layer.getName(), box.xMin() / micron, box.yMin() / micron, box.xMax() / micron,
             box.yMax() / micron) for layer, box in shapes if layer.getRoutingLevel() == level]


# BLOCKS AND MACROS
outlines = []
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        outlines.append((inst.getName().replace("\\", ""), box.xMin() / micron, box.yMin() / micron, box.xMax() / micron,
                         box.yMax() / micron))

folder = os.path.join(arguments.run, "ir")
if not os.path.isdir(folder):
    sys.exit("no ir folder in %s" % arguments.run)
nets = sorted(name[:-len(".voltage.csv")] for name in os.listdir(folder) if name.endswith(".voltage.csv"))
if not nets:
    sys.exit("no ir/NET.voltage.csv in %s" % arguments.run)

# A ground net's drop is its rise above 0 V, in percent of the power supply.
supplies = {}
for net_name in nets:
    with open(os.path.join(folder, net_name + ".log")) as handle:
        supplies[net_name] = float(re.search(r"Supply voltage\s*:\s*(\S+)", handle.read()).group(1))
reference = max(supplies.values())

worst_overall = 0.0
for net_name in nets:
    nominal = supplies[net_name]

    # NODES
    names, xs, ys, volts = [], [], [], []
    with open(os.path.join(folder, net_name + ".voltage.csv")) as handle:
        for row in csv.DictReader(handle):
            names.append(row["Instance"].replace("\\", ""))
            xs.append(float(row["X location"]))
            ys.append(float(row["Y location"]))
            volts.append(float(row["Voltage"]))
    xs = numpy.array(xs)
    ys = numpy.array(ys)
    drops = numpy.abs(numpy.array(volts) - nominal) * 1000.0
    worst = int(numpy.argmax(drops))
    percent = drops[worst] / 10.0 / reference
    worst_overall = max(worst_overall, percent)
    print("%s: worst drop %.2f mV (%.3f %% of %.2f V) at %s (%.3f, %.3f), mean %.2f mV over %d nodes"
          % (net_name, drops[worst], percent, reference, names[worst], xs[worst], ys[worst], drops.mean(), len(drops)))
    for name, x0, y0, x1, y1 in outlines:
        inside = (xs >= x0) & (xs <= x1) & (ys >= y0) & (ys <= y1)
        if inside.any():
            print("  %-48s worst %.2f mV" % (name, drops[inside].max()))

    # MAP
    columns = int(numpy.ceil((die_box[2] - die_box[0]) / arguments.bin))
    rows = int(numpy.ceil((die_box[3] - die_box[1]) / arguments.bin))
    column = numpy.clip(((xs - die_box[0]) / arguments.bin).astype(int), 0, columns - 1)
    row = numpy.clip(((ys - die_box[1]) / arguments.bin).astype(int), 0, rows - 1)
    flat = numpy.full(rows * columns, -1.0)
    numpy.maximum.at(flat, row * columns + column, drops)
    grid = flat.reshape(rows, columns)

    # Bins between rails get the larger drop of their neighbours, twice, so
    # the map closes over the rows but a macro stays open.
    for _ in range(2):
        padded = numpy.pad(grid, 1, constant_values=-1.0)
        around = numpy.max([padded[1 + dy:1 + dy + rows, 1 + dx:1 + dx + columns]
                            for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = numpy.where(grid < 0, around, grid)
    grid = numpy.where(grid < 0, numpy.nan, grid)

    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    figure, axes = pyplot.subplots(figsize=(11, max(3.0, 9.5 * height / width + 1.2)))
    image = axes.imshow(grid, origin="lower", extent=(die_box[0], die_box[2], die_box[1], die_box[3]),
                        cmap="inferno", vmin=0.0, vmax=max(drops.max(), 1e-6), interpolation="nearest")
    axes.add_patch(Rectangle(die_box[:2], width, height, fill=False, edgecolor="black", linewidth=1.2))
    for name, x0, y0, x1, y1 in outlines:
        axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="#00c8ff", linewidth=0.9))

    feeds = points.get(net_name)
    if feeds is None:
        feeds = pin_shapes(block.findNet(net_name))
    for feed in feeds:
        if feed[0] == "point":
            axes.plot(feed[2], feed[3], marker="x", color="#00ff80", markersize=4, markeredgewidth=1.0)
        else:
            _, _, x0, y0, x1, y1 = feed
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="#00ff80", linewidth=0.6))
    for colour, size in (("black", 11), ("white", 9)):
        axes.plot(xs[worst], ys[worst], marker="o", markersize=size, markerfacecolor="none", markeredgecolor=colour,
                  markeredgewidth=1.5)

    bar = figure.colorbar(image, ax=axes, fraction=0.03, pad=0.02)
    bar.set_label("drop (mV)")
    if arguments.limit:
        limit_mv = arguments.limit * reference * 10.0
        if limit_mv <= drops.max():
            bar.ax.axhline(limit_mv, color="#00ff80", linewidth=2)
    feed_kind = "feed points" if arguments.sources else "pins"
    axes.set_title("%s %s static drop, worst %.1f mV (%.2f %%) at the white ring; green: %s, blue: blocks and macros"
                   % (block.getName(), net_name, drops[worst], percent, feed_kind), fontsize=9)
    axes.set_xlim(die_box[0] - 2, die_box[2] + 2)
    axes.set_ylim(die_box[1] - 2, die_box[3] + 2)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    figure.tight_layout()
    picture = "%s_%s.png" % (arguments.prefix, net_name)
    figure.savefig(picture, dpi=150)
    pyplot.close(figure)
    print("  wrote", picture)

print("worst drop %.3f %%" % worst_overall)
