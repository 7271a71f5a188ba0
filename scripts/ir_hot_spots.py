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
    description="bin signoff's instance power and static IR drop on a grid and list the worst bins with their cells "
                "(run as: openroad -python -exit scripts/ir_hot_spots.py RUN DATABASE LIMITS)")
parser.add_argument("run", help="signoff output folder of a run with the power and ir checks")
parser.add_argument("database", help="database that the run judged")
parser.add_argument("limits", help="the level's limits TOML, for macro_mw")
parser.add_argument("--block-run", action="append", default=[],
                    help="MASTER=RUN=LIMITS: a hardened block's own signoff run and limits, whose power its "
                         "instances draw")
parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
parser.add_argument("--count", type=int, default=8, help="bins listed")
parser.add_argument("--picture", help="PNG of power density and drop per bin")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()
micron = block.getDbUnitsPerMicron()
die = block.getDieArea()
die_box = (die.xMin() / micron, die.yMin() / micron, die.xMax() / micron, die.yMax() / micron)

def macro_estimates(path):
    with open(path, "rb") as handle:
        return tomllib.load(handle).get("power", {}).get("macro_mw", {})


macro_mw = macro_estimates(arguments.limits)


def run_power(folder):
    watts = {}
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            watts[row["instance"].replace("\\", "")] = (row["cell"], float(row["total_w"]))
    return watts


# POWER
# As the ir check loads it: each instance's own power, plus the SRAM
# estimate on a macro, and a hardened block's whole run on the block.
block_mw = {}
for item in arguments.block_run:
    master, folder, limits = item.split("=")
    estimates = macro_estimates(limits)
    block_mw[master] = sum(watts * 1000.0 + estimates.get(cell, 0.0) for cell, watts in run_power(folder).values())
watts = run_power(arguments.run)


def kind(name, master, inst):
    if inst.getMaster().isBlock():
        return "block" if master in block_mw else "macro"
    if name.startswith(("clkbuf", "clkload", "clock_")) or master.startswith("ICG"):
        return "clock"
    if master.startswith(("SDF", "DFF", "DLL", "DHL")):
        return "flop"
    if master.startswith(("MAJ", "XOR", "XNOR", "FA", "HA")):
        return "adder"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith(("FILLER", "TAP", "DECAP")) or name.startswith("PHY_EDGE"):
        return "fill"
    return "logic"


kinds = ["adder", "flop", "clock", "buffer", "logic", "macro", "block"]
cells = []
for inst in block.getInsts():
    name = inst.getName().replace("\\", "")
    master = inst.getMaster().getName().replace("_ASAP7_75t_L", "").replace("_ASAP7_75t_R", "")
    master = master.replace("_ASAP7_75t_SL", "")
    box = inst.getBBox()
    power_mw = watts.get(name, ("", 0.0))[1] * 1000.0
    power_mw += macro_mw.get(inst.getMaster().getName(), 0.0) + block_mw.get(inst.getMaster().getName(), 0.0)
    cells.append((name, master, kind(name, master, inst), (box.xMin() + box.xMax()) / 2 / micron,
                  (box.yMin() + box.yMax()) / 2 / micron, power_mw))
by_name = {cell[0]: index for index, cell in enumerate(cells)}

# DROP
folder = os.path.join(arguments.run, "ir")
nets = sorted(name[:-len(".voltage.csv")] for name in os.listdir(folder) if name.endswith(".voltage.csv"))
if not nets:
    sys.exit("no ir/NET.voltage.csv in %s" % arguments.run)
supplies = {}
drops = {}
for net in nets:
    with open(os.path.join(folder, net + ".log")) as handle:
        supplies[net] = float(re.search(r"Supply voltage\s*:\s*(\S+)", handle.read()).group(1))
    drop = numpy.zeros(len(cells))
    with open(os.path.join(folder, net + ".voltage.csv")) as handle:
        for row in csv.DictReader(handle):
            index = by_name.get(row["Instance"].replace("\\", ""))
            if index is not None:
                drop[index] = max(drop[index], abs(float(row["Voltage"]) - supplies[net]) * 1000.0)
    drops[net] = drop
reference = max(supplies.values())

# BINS
columns = int(numpy.ceil((die_box[2] - die_box[0]) / arguments.bin))
rows = int(numpy.ceil((die_box[3] - die_box[1]) / arguments.bin))
xs = numpy.array([cell[3] for cell in cells])
ys = numpy.array([cell[4] for cell in cells])
power = numpy.array([cell[5] for cell in cells])
column = numpy.clip(((xs - die_box[0]) / arguments.bin).astype(int), 0, columns - 1)
row = numpy.clip(((ys - die_box[1]) / arguments.bin).astype(int), 0, rows - 1)
index = row * columns + column
bin_power = numpy.bincount(index, weights=power, minlength=rows * columns)
bin_drop = {}
for net in nets:
    flat = numpy.zeros(rows * columns)
    numpy.maximum.at(flat, index, drops[net])
    bin_drop[net] = flat
bin_kind = {name: numpy.bincount(index, weights=power * numpy.array([cell[2] == name for cell in cells]),
                                 minlength=rows * columns) for name in kinds}
worst = numpy.max([bin_drop[net] for net in nets], axis=0)
area_mm2 = arguments.bin * arguments.bin * 1e-6

print("%s, %.1f um bins, %.2f mW in all, mean %.2f W/mm2 over the die"
      % (block.getName(), arguments.bin, power.sum(),
         power.sum() * 1e-3 / ((die_box[2] - die_box[0]) * (die_box[3] - die_box[1]) * 1e-6)))
header = "%-4s %-19s %8s %7s" % ("rank", "bin (um)", "mW", "W/mm2")
header += "".join(" %8s" % (net + " mV") for net in nets)
header += "".join(" %6s" % name for name in kinds) + "  largest"
print(header)
order = numpy.argsort(-worst)[:arguments.count]
listed = []
for rank, cell_bin in enumerate(order, 1):
    y0 = die_box[1] + (cell_bin // columns) * arguments.bin
    x0 = die_box[0] + (cell_bin % columns) * arguments.bin
    members = numpy.nonzero(index == cell_bin)[0]
    largest = sorted(members, key=lambda item: -power[item])[:2]
    line = "%-4d %-19s %8.3f %7.2f" % (rank, "%.0f-%.0f, %.0f-%.0f" % (x0, x0 + arguments.bin, y0, y0 + arguments.bin),
                                       bin_power[cell_bin], bin_power[cell_bin] * 1e-3 / area_mm2)
    line += "".join(" %8.2f" % bin_drop[net][cell_bin] for net in nets)
    share = bin_power[cell_bin] if bin_power[cell_bin] > 0 else 1.0
    line += "".join(" %5.0f%%" % (100.0 * bin_kind[name][cell_bin] / share) for name in kinds)
    line += "  " + ", ".join("%s %s %.1f uW" % (cells[item][0], cells[item][1], power[item] * 1000.0)
                             for item in largest)
    print(line)
    listed.append((rank, x0, y0))
# Densest bins in standard cells alone
cell_power = sum(bin_kind[name] for name in kinds if name not in ("macro", "block"))
for cell_bin in numpy.argsort(-cell_power)[:3]:
    y0 = die_box[1] + (cell_bin // columns) * arguments.bin
    x0 = die_box[0] + (cell_bin % columns) * arguments.bin
    share = cell_power[cell_bin] if cell_power[cell_bin] > 0 else 1.0
    print("dense %-19s %7.2f W/mm2 of cells, %s, adder %.0f%%, clock %.0f%%"
          % ("%.0f-%.0f, %.0f-%.0f" % (x0, x0 + arguments.bin, y0, y0 + arguments.bin),
             cell_power[cell_bin] * 1e-3 / area_mm2,
             ", ".join("%s %.2f mV" % (net, bin_drop[net][cell_bin]) for net in nets),
             100.0 * bin_kind["adder"][cell_bin] / share, 100.0 * bin_kind["clock"][cell_bin] / share))
for net in nets:
    top = int(numpy.argmax(drops[net]))
    print("%s worst %.2f mV (%.3f %%) at %s (%.2f, %.2f)"
          % (net, drops[net][top], drops[net][top] / 10.0 / reference, cells[top][0], xs[top], ys[top]))

# PICTURE
if arguments.picture:
    outlines = []
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            outlines.append((box.xMin() / micron, box.yMin() / micron, box.xMax() / micron, box.yMax() / micron))
    width = die_box[2] - die_box[0]
    height = die_box[3] - die_box[1]
    # Macros and blocks stay out of the density panel, whose scale they
    # would take over.
    panels = [("cell power density (W/mm2)", cell_power * 1e-3 / area_mm2, "viridis")]
    panels += [("%s drop (mV)" % net, bin_drop[net], "inferno") for net in nets]
    stacked = width > 2 * height
    figure, axes_list = pyplot.subplots(len(panels) if stacked else 1, 1 if stacked else len(panels),
                                        figsize=(11, 3.0 * len(panels)) if stacked else (6 * len(panels), 6))
    for axes, (title, values, colours) in zip(axes_list, panels):
        grid = values.reshape(rows, columns)
        image = axes.imshow(grid, origin="lower", cmap=colours, interpolation="nearest", vmin=0.0,
                            extent=(die_box[0], die_box[0] + columns * arguments.bin,
                                    die_box[1], die_box[1] + rows * arguments.bin))
        for x0, y0, x1, y1 in outlines:
            axes.add_patch(Rectangle((x0, y0), x1 - x0, y1 - y0, fill=False, edgecolor="#00c8ff", linewidth=0.8))
        for rank, x0, y0 in listed:
            axes.add_patch(Rectangle((x0, y0), arguments.bin, arguments.bin, fill=False, edgecolor="white",
                                     linewidth=1.0))
            axes.text(x0 + arguments.bin / 2, y0 + arguments.bin / 2, str(rank), color="white", fontsize=6,
                      ha="center", va="center")
        figure.colorbar(image, ax=axes, fraction=0.03, pad=0.02)
        axes.set_title("%s %s, %.0f um bins, numbered: worst drop" % (block.getName(), title, arguments.bin),
                       fontsize=9)
        axes.set_xlim(die_box[0], die_box[2])
        axes.set_ylim(die_box[1], die_box[3])
        axes.set_aspect("equal")
    figure.tight_layout()
    figure.savefig(arguments.picture, dpi=130)
    print("wrote", arguments.picture)
