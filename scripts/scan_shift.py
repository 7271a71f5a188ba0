#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT_MODELS = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CHAINS = 8
MARGIN = 256    # pattern bits seen at every scan_out beyond the longest chain
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}


# CELL MODELS
# Edge-triggered cells are modelled with nonblocking assignments. The kit's UDP
# flops change Q in the active region, so a flop behind a clock gate or a mux can
# catch its neighbour's new value in a zero-delay simulation.
FLOP_MODELS = [
    (r"SDFH", "QN", "D, SE, SI", "posedge", "~(SE ? SI : D)"),
    (r"SDFL", "QN", "D, SE, SI", "negedge", "~(SE ? SI : D)"),
    (r"DFFHQN", "QN", "D", "posedge", "~D"),
    (r"DFFHQ", "Q", "D", "posedge", "D"),
    (r"DFFLQN", "QN", "D", "negedge", "~D"),
    (r"DFFLQ", "Q", "D", "negedge", "D"),
]
EMPTY_CELLS = ("TAPCELL", "FILLER", "DECAP")


def kit_blocks():
    modules = {}
    primitives = {}
    for path in sorted(KIT_MODELS.glob("asap7sc7p5t_*.v")):
        text = path.read_text()
        for match in re.finditer(r"^module (\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.M | re.S):
            modules.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^primitive (\w+)\b.*?^endprimitive", text, re.M | re.S):
            primitives.setdefault(match.group(1), match.group(0))
    return modules, primitives


def flop_model(cell, base):
    for family, output, inputs, edge, function in FLOP_MODELS:
        if re.fullmatch(family + r"x\d+", base):
            return (f"module {cell} ({output}, {inputs}, CLK);\n"
                    f"    output reg {output};\n"
                    f"    input {inputs}, CLK;\n"
                    f"    always @({edge} CLK) {output} <= {function};\n"
                    f"endmodule\n")
    return None


def cell_models(cells, path, own_flops):
    """Writes a model of every kit cell in cells, renamed from the kit's RVT models."""
    if not KIT_MODELS.is_dir():
        sys.exit(f"kit models not found in {KIT_MODELS}")
    modules, primitives = kit_blocks()
    text = ["`timescale 1ns/1ps\n"]
    used_primitives = set()
    missing = []
    for cell in sorted(cells):
        base, flavor = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", cell).groups()
        kit = modules.get(base)
        own = flop_model(cell, base) if own_flops else None
        if own is not None:
            text.append(own)
        elif kit is not None:
            if own_flops and "altos_dff" in kit:
                missing.append(cell)
                continue
            text.append(kit.replace(f"{base}_ASAP7_75t_R", cell) + "\n")
            used_primitives.update(re.findall(r"\b(altos_\w+)\s*\(", kit))
        elif base.startswith(EMPTY_CELLS):
            text.append(f"module {cell};\nendmodule\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("no simulation model for " + ", ".join(missing))
    for name in sorted(used_primitives):
        text.append(primitives[name] + "\n")
    Path(path).write_text("\n".join(text))


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}        # name: (direction, msb, lsb)
        self.port_bits = {}    # bit: direction
        self.buses = {}        # name: (msb, lsb)
        self.instances = {}    # name: (cell, {pin bit: net})
        self.drivers = {}      # net: (instance, pin bit)

    def bits(self, name):
        if name in self.buses:
            msb, lsb = self.buses[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]
        return [name]


def parse_expression(tokens, position, module):
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = parse_expression(tokens, position, module)
            bits += part
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if "'" in token:
        value = token.split("'")[1][1:]
        return [f"const{digit}" for digit in value.replace("_", "")], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if tokens[position] == "[":
        if tokens[position + 2] == ":":
            msb, lsb = int(tokens[position + 1]), int(tokens[position + 3])
            step = -1 if msb >= lsb else 1
            return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position + 5
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    return module.bits(name), position


def parse_netlist(path, modules, port_directions):
    tokens = [token for token in TOKEN.findall(Path(path).read_text()) if not token.startswith(("//", "/*"))]
    position = 0
    module = None
    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            module = Module(tokens[position + 1])
            modules[module.name] = module
            position = tokens.index(";", position) + 1
        elif token == "endmodule":
            module = None
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            end = tokens.index(";", position)
            statement = tokens[position + 1:end]
            msb = lsb = None
            if statement[0] == "[":
                msb, lsb = int(statement[1]), int(statement[3])
                statement = statement[5:]
            for name in statement:
                if name == ",":
                    continue
                name = name[1:] if name.startswith("\\") else name
                if msb is not None:
                    module.buses[name] = (msb, lsb)
                if token != "wire":
                    module.ports[name] = (token, msb, lsb)
                    for bit in module.bits(name):
                        module.port_bits[bit] = token
            position = end + 1
        elif token == "assign":
            sys.exit(f"{path}: assign statements are not handled")
        else:
            cell = token
            instance = tokens[position + 1]
            instance = instance[1:] if instance.startswith("\\") else instance
            position += 3
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                pin = tokens[position + 1]
                position += 3
                bits = []
                if tokens[position] != ")":
                    bits, position = parse_expression(tokens, position, module)
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position += 2
            module.instances[instance] = (cell, pins)
            outputs = port_directions.get(cell)
            if outputs is None and "_ASAP7_75t_" not in cell:
                outputs = {"scan_out", "rdata_out"}
            for pin, net in pins.items():
                pin_name = pin.split("[")[0]
                if (pin_name in outputs) if outputs is not None else (pin_name in OUTPUT_PINS):
                    module.drivers[net] = (instance, pin)
    return modules


# CHAIN TRACE
# A chain is followed backwards from scan_out through buffers, inverters,
# lockup latches and, in a flat netlist, the partitions' own chains. Each
# element carries its clock tree and the root its clock comes from here. A
# partition's tree is its own, though its root is a net of this level.
class Chain:
    def __init__(self):
        self.flops = []        # (path, clock tree), scan_in end first
        self.lockups = []
        self.inversions = 0
        self.start = None
        self.broken = None
        self.sequence = []     # (kind, path, tree, root, cell) in shift order


def clock_root(module, net, memo):
    key = (module.name, net)
    if key in memo:
        return memo[key]
    root = net
    seen = set()
    while net not in seen:
        seen.add(net)
        if net in module.port_bits:
            root = "port " + net
            break
        if net not in module.drivers:
            root = "undriven " + net
            break
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]
        if re.match(r"(BUF|HB|INV|CKINV)", cell):
            net = pins["A"]
        elif cell.startswith("ICG"):
            net = pins["CLK"]
        else:
            root = instance
            break
    memo[key] = root
    return root


def flop_roots(module, memo):
    key = (module.name, "flop roots")
    if key not in memo:
        memo[key] = {clock_root(module, pins["CLK"], memo)
                     for cell, pins in module.instances.values() if re.match(r"SDF", cell)}
    return memo[key]


# A stubbed partition is clocked by the one of its inputs that sits on a tree
# of flops.
def block_root(module, instance, memo):
    cell, pins = module.instances[instance]
    roots = flop_roots(module, memo)
    for pin, net in sorted(pins.items()):
        if module.drivers.get(net, ("",))[0] != instance and clock_root(module, net, memo) in roots:
            return clock_root(module, net, memo)
    return "no clock"


def trace(modules, module, port_bit, flat, memo, prefix=""):
    chain = Chain()
    net = port_bit
    visited = set()
    while True:
        if net in visited:
            chain.broken = f"loop at {net}"
            break
        visited.add(net)
        if module.port_bits.get(net) == "input":
            chain.start = net
            break
        if net not in module.drivers:
            chain.broken = f"undriven net {prefix}{net}"
            break
        instance, pin = module.drivers[net]
        cell, pins = module.instances[instance]
        if re.match(r"SDF", cell) and pin == "QN":
            root = clock_root(module, pins["CLK"], memo)
            chain.sequence.append(("flop", prefix + instance, root, root, cell))
            chain.inversions += 1
            net = pins.get("SI")
            if net is None:
                chain.broken = f"{prefix}{instance}, whose scan input is open"
                break
        elif re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", cell):
            chain.inversions += 1
            net = pins["A"]
        elif re.match(r"(DLL|DHL)", cell):
            root = clock_root(module, pins["CLK"], memo)
            chain.sequence.append(("lockup", prefix + instance, root, root, cell))
            net = pins["D"]
        elif "_ASAP7_75t_" not in cell and pin.startswith("scan_out["):
            if flat:
                inner = trace(modules, modules[cell], pin, flat, memo, prefix + instance + "/")
                if inner.broken:
                    chain.broken = inner.broken
                    break
                # Partition clock ports resolve to the tree that drives them here.
                # The inner sequence is in shift order and this one is built
                # backwards, from scan_out.
                for kind, path, tree, root, inner_cell in reversed(inner.sequence):
                    if root.startswith("port "):
                        root = clock_root(module, pins[root[5:]], memo)
                    chain.sequence.append((kind, path, instance + "/" + tree, root, inner_cell))
                chain.inversions += inner.inversions
                net = pins[inner.start]
            else:
                chain.sequence.append(("block", prefix + instance, prefix + instance,
                                       block_root(module, instance, memo), cell))
                net = pins["scan_in" + pin[len("scan_out"):]]
        else:
            chain.broken = f"{prefix}{instance} ({cell}) pin {pin}"
            break
    chain.sequence.reverse()
    chain.flops = [(path, tree) for kind, path, tree, root, cell in chain.sequence if kind == "flop"]
    chain.lockups = [path for kind, path, tree, root, cell in chain.sequence if kind == "lockup"]
    return chain


def all_flops(modules, module, flat, prefix="", family="SDF"):
    flops = []
    for instance, (cell, pins) in module.instances.items():
        if cell.startswith(family):
            flops.append(prefix + instance)
        elif flat and cell in modules:
            flops += all_flops(modules, modules[cell], flat, prefix + instance + "/", family)
    return flops


def partition_of(path):
    return path.rpartition("/")[0]


# LOCKUPS AND CHAIN ENDS
# Successive elements on different clock trees need a lockup latch between
# them: a DLL, open while its clock is low, clocked from the launching tree's
# root. A partition ends each chain in such a latch of its own, so that the
# next partition or the top takes its scan_out directly. A synchronizer's
# first stage (both wrappers name it meta) may not end a segment, that is
# stand before a latch, a partition boundary or scan_out.
SYNCHRONIZER_STAGE = re.compile(r"\.meta(\[\d+\])?\$")


def crossings(chain, partition_level):
    unguarded = []
    wrong = []
    ends = []
    unlatched = []
    boundaries = 0
    previous = None
    latches = []
    for entry in chain.sequence + [None]:
        if entry is not None and entry[0] == "lockup":
            latches.append(entry)
            continue
        if previous is not None:
            kind, path, tree, root, cell = previous
            ends_here = (entry is None or latches or entry[0] == "block" or kind == "block"
                         or partition_of(entry[1]) != partition_of(path))
            if kind == "flop" and ends_here and SYNCHRONIZER_STAGE.search(path):
                ends.append(path)
            # A stubbed partition leaves through its own end latch, which its
            # own run checks.
            if entry is not None and entry[2] != tree and not latches and kind != "block":
                unguarded.append((path, entry[1]))
            for latch in latches:
                if not re.match(r"DLL", latch[4]) or latch[3] != root:
                    wrong.append(f"{latch[1]} ({latch[4]}, clock from {latch[3]}, launched from {root})")
            inside = partition_of(path)
            leaves = kind == "flop" and (
                (entry is None and (inside or partition_level))
                or (entry is not None and inside and partition_of(entry[1]) != inside))
            if leaves and not any(partition_of(latch[1]) == inside for latch in latches):
                unlatched.append((inside or "the partition", path))
            if entry is not None:
                if partition_of(entry[1]) != partition_of(path) or "block" in (kind, entry[0]):
                    boundaries += 1
        previous = entry
        latches = []
    return unguarded, wrong, ends, unlatched, boundaries


# SIMULATION
def harness(module, stub):
    ports = module.ports
    connections = []
    for name, (direction, msb, lsb) in ports.items():
        if name in ("scan_clk",) or (name == "clk" and "scan_clk" not in ports):
            value = "scan_clock"
        elif name == "scan_en" or name == "test_mode":
            value = "1'b1"
        elif name == "scan_in":
            value = "chain_in"
        elif name == "scan_out":
            value = "chain_out"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"        .{name} ({value})")
    text = ("module scan_harness (\n"
            "    input  logic       scan_clock,\n"
            "    input  logic [7:0] chain_in,\n"
            "    output logic [7:0] chain_out\n"
            ");\n\n"
            f"    {module.name} u_level (\n" + ",\n".join(connections) + "\n    );\n\nendmodule\n")
    for name, pins in stub.items():
        widths = {}
        for pin in pins:
            base = pin.split("[")[0]
            index = int(pin.split("[")[1][:-1]) if "[" in pin else None
            widths[base] = max(widths.get(base, -1), index if index is not None else -1)
        declarations = []
        for base, top in widths.items():
            direction = "output" if base == "scan_out" else "input"
            width = f"[{top}:0] " if top >= 0 else ""
            declarations.append(f"    {direction} wire {width}{base}")
        text += (f"\n// Scan path only: the level alone sees a partition as a wire.\nmodule {name} (\n"
                 + ",\n".join(declarations) + "\n);\n    assign scan_out = scan_in;\nendmodule\n")
    return text


def cells_in(modules):
    cells = set()
    for module in modules.values():
        for cell, pins in module.instances.values():
            if "_ASAP7_75t_" in cell:
                cells.add(cell)
    return cells


def run(command, log, **options):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(map(str, command)) + "\n")
        stream.flush()
        start = time.monotonic()
        result = subprocess.run(list(map(str, command)), stdout=stream, stderr=subprocess.STDOUT, **options)
        stream.write(f"# {time.monotonic() - start:.0f} s\n")
    if result.returncode != 0:
        sys.exit(f"{command[0]} failed, see {log}")


def match_delay(observed, pattern, delay, inversions):
    expected = pattern[:len(observed) - delay]
    if inversions % 2:
        expected = expected.translate(str.maketrans("01", "10"))
    return observed[delay:] == expected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["subcarrier_cpe", "bagual_cpe"])
    parser.add_argument("--flat", action="store_true", help="top with the partition netlist inside")
    parser.add_argument("--stage", default="place",
                        help="stage whose database is read; final reads the final netlists")
    parser.add_argument("--build", help="folder of the level's stage files, default build/LEVEL")
    parser.add_argument("--partition-build", default="build/subcarrier_cpe",
                        help="folder of the partition's stage files in a flat run")
    parser.add_argument("--edit", help="Tcl edit applied to a copy of the level's database")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    os.chdir(ROOT)

    name = arguments.level + ("_flat" if arguments.flat else "")
    if arguments.stage != "place":
        name += "_" + arguments.stage
    if arguments.build and Path(arguments.build) != Path(f"build/{arguments.level}"):
        name += "_" + Path(arguments.build).name
    if arguments.edit:
        name += "_" + Path(arguments.edit).stem
    work = Path("build/scan") / name
    work.mkdir(parents=True, exist_ok=True)
    log = work / "run.log"
    log.write_text("")

    # NETLISTS
    # A final netlist is read as written. A placed database, or one that an
    # edit alters, is written out first.
    folders = [(arguments.level, Path(arguments.build or f"build/{arguments.level}"))]
    if arguments.flat:
        folders.append(("subcarrier_cpe", Path(arguments.partition_build)))
    netlists = []
    for index, (level, folder) in enumerate(folders):
        edit = arguments.edit if index == 0 else None
        if arguments.stage == "final" and not edit:
            netlist = folder / "final.v"
            if not netlist.exists():
                sys.exit(f"FAIL {name}: {netlist} is missing")
            netlists.append(netlist)
            continue
        odb = folder / f"{arguments.stage}.odb"
        if not odb.exists():
            sys.exit(f"FAIL {name}: {odb} is missing")
        netlist = work / f"{level}.v"
        environment = dict(os.environ, ODB=str(odb), NETLIST=str(netlist))
        if edit:
            environment["EDIT"] = edit
        run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "scripts/scan_shift.tcl"], log,
            env=environment)
        netlists.append(netlist)

    modules = {}
    port_directions = {}
    for netlist in reversed(netlists):
        parse_netlist(netlist, modules, port_directions)
        for module in modules.values():
            port_directions[module.name] = {port for port, entry in module.ports.items() if entry[0] == "output"}
    top = modules[arguments.level]

    # TRACE
    memo = {}
    chains = [trace(modules, top, f"scan_out[{index}]", arguments.flat, memo) for index in range(CHAINS)]
    flops = all_flops(modules, top, arguments.flat)
    failures = []
    on_chains = [path for chain in chains for path, root in chain.flops]
    for index, chain in enumerate(chains):
        if chain.broken:
            failures.append(f"chain {index} traced back to {chain.broken}")
        elif chain.start != f"scan_in[{index}]":
            failures.append(f"chain {index} starts at {chain.start}")
    if len(set(on_chains)) != len(on_chains):
        failures.append(f"{len(on_chains) - len(set(on_chains))} flops on two chains")
    off_chains = set(flops) - set(on_chains)
    plain = all_flops(modules, top, arguments.flat, family="DFF")
    if plain:
        failures.append(f"{len(plain)} flops without scan, e.g. {plain[0]}")
    if off_chains:
        failures.append(f"{len(off_chains)} of {len(flops)} scan flops on no chain, e.g. {sorted(off_chains)[0]}")
    latches = all_flops(modules, top, arguments.flat, family="DLL")
    latches += all_flops(modules, top, arguments.flat, family="DHL")
    loose = set(latches) - {path for chain in chains for path in chain.lockups}
    if loose:
        failures.append(f"{len(loose)} latches on no chain, e.g. {sorted(loose)[0]}")

    # SIMULATION
    stub = {}
    if not arguments.flat:
        for instance, (cell, pins) in top.instances.items():
            if cell not in modules and not cell.startswith("fake") and "_ASAP7_75t_" not in cell:
                stub.setdefault(cell, set()).update(pins)
    (work / "harness.sv").write_text(harness(top, stub))
    cell_models(cells_in(modules), work / "cells.v", own_flops=True)

    lengths = [len(chain.flops) for chain in chains]
    cycles = max(lengths) + MARGIN
    generator = random.Random(arguments.seed)
    patterns = ["".join(generator.choice("01") for bit in range(cycles)) for chain in range(CHAINS)]
    with open(work / "pattern.mem", "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(patterns[chain][cycle] for chain in reversed(range(CHAINS))) + "\n")

    bench = json.load(open("design.json"))["bench"]["files"]
    macros = [file for file in bench if file.startswith("tb/models/")]
    run(["iverilog", "-g2012", "-o", work / "shift.vvp", "-s", "scan_shift_bench",
         "tests/scan_shift_bench.sv", work / "harness.sv", work / "cells.v", *macros, *netlists], log)
    run(["vvp", "-n", work / "shift.vvp", f"+pattern={work}/pattern.mem", f"+observed={work}/observed.txt",
         f"+cycles={cycles}"], log)

    # VERDICT
    lines = (work / "observed.txt").read_text().split()
    if len(lines) != cycles:
        failures.append(f"simulation wrote {len(lines)} of {cycles} cycles")
        lines = ["x" * CHAINS] * cycles
    report = []
    for index, chain in enumerate(chains):
        observed = "".join(line[CHAINS - 1 - index] for line in lines).lower()
        length = lengths[index]
        shifted = match_delay(observed, patterns[index], length, chain.inversions)
        unguarded, wrong, ends, unlatched, boundaries = crossings(chain, arguments.level == "subcarrier_cpe")
        trees = sorted({tree for path, tree in chain.flops})
        partitions = [path for kind, path, tree, root, cell in chain.sequence if kind == "block"]
        partitions += list(dict.fromkeys(partition_of(path) for path, tree in chain.flops if "/" in path))
        report.append(f"chain {index}: {length} flops, {len(chain.lockups)} lockup latches, "
                      f"{'inverting' if chain.inversions % 2 else 'non-inverting'}, "
                      f"{boundaries} partition boundaries ({', '.join(partitions) or '-'}), "
                      f"trees {', '.join(trees) or '-'}")
        if not shifted:
            found = [delay for delay in range(cycles - MARGIN + 1)
                     for inversions in (0, 1) if match_delay(observed, patterns[index], delay, inversions)]
            unknown = sum(bit not in "01" for bit in observed[length:])
            failures.append(f"chain {index} shift: expected the pattern after {length} cycles, "
                            f"seen {'after ' + str(found[0]) if found else 'no delay that fits'}, "
                            f"{unknown} unknown bits")
        for stage in ends:
            failures.append(f"chain {index} ends a segment on the synchronizer stage {stage}")
        if unguarded:
            launch, capture = unguarded[0]
            failures.append(f"chain {index} lockup: {len(unguarded)} changes of clock tree without a latch, "
                            f"first {launch} to {capture}")
        for latch in wrong:
            failures.append(f"chain {index} lockup {latch}: not a low-transparent latch on the launching tree")
        for partition, last in unlatched:
            failures.append(f"chain {index} leaves {partition} after {last} without the partition's end latch")

    text = "\n".join(report + [f"FAIL {name}: {failure}" for failure in failures])
    text += f"\n{'FAIL' if failures else 'PASS'} {name}: {len(chains)} chains, {len(on_chains)} of {len(flops)} scan flops\n"
    (work / "result.txt").write_text(text)
    print(text, end="")
    if arguments.expect_fail:
        if failures:
            print(f"PASS {name}: the check fails on {arguments.edit} as it should")
            return 0
        print(f"FAIL {name}: the check passes on {arguments.edit}")
        return 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
