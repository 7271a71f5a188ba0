#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import cell_models

ROOT = Path(__file__).resolve().parent.parent
LIBRARY_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lib/NLDM"

# LEVELS
# Inputs are 0 unless listed. Data inputs whose qualifier is held low, and the
# symbols themselves, are X throughout. Every output is either checked from the
# first cycle after reset (control and test), checked until traffic starts
# (status, whose ring registers reset to 0), or not checked (data behind a valid).
# With the traffic come a frequency load at the partition and, at the top, a
# packet for another station, which the ring forwards.
LEVELS = {
    "subcarrier_cpe": {
        "design": "designs/subcarrier_cpe.json",
        "clocks": {"clk": 888},
        "resets": {"rst_n": "clk"},
        "reset_cycles": 16,
        "idle_cycles": 64,
        "traffic_cycles": 400,
        "inputs": {
            "out_ready": "1'b1",
            "cfg_min_valid": "6'd8",
            "cfg_rp_shift": "4'd5",
            "in_data": "'x",
            "freq_word": "'x",
            "bist_address": "'x",
            "bist_data": "1'bx",
        },
        "random": ["in_valid", "out_ready"],
        "events": [
            "@(posedge clk);",
            "freq_word <= 24'h000400;",
            "freq_load <= 1'b1;",
            "freq_restart <= 1'b1;",
            "@(posedge clk);",
            "freq_word <= 'x;",
            "freq_load <= 1'b0;",
            "freq_restart <= 1'b0;",
        ],
        "control": ["in_ready", "out_valid", "rp_valid", "rp_epoch", "freq_busy", "bist_fail", "scan_out"],
        "status": ["sts_phase_x", "sts_phase_y"],
        "data": ["out_data", "rp_data"],
    },
    "bagual_cpe": {
        "design": "design.json",
        "clocks": {"clk": 888, "ring_clk": 10000},
        "resets": {"ring_rst_n": "ring_clk", "rst_n": "clk"},
        "reset_cycles": 128,
        "idle_cycles": 640,
        "traffic_cycles": 600,
        "inputs": {
            "sc?_out_ready": "1'b1",
            "sc?_in_data": "'x",
            "ring_in_data": "'x",
        },
        "random": ["sc?_in_valid", "sc?_out_ready"],
        "events": [
            "for (int index = 0; index < 7; index++) begin",
            "    @(negedge ring_clk);",
            "    ring_in_valid = 1'b1;",
            "    ring_in_data = index == 0 ? 8'h01 : index == 1 ? 8'h10 : 8'h04;",
            "end",
            "@(negedge ring_clk);",
            "ring_in_valid = 1'b0;",
            "ring_in_data = 'x;",
        ],
        "control": ["sc?_in_ready", "sc?_out_valid", "ring_out_valid", "scan_out"],
        "status": [],
        "data": ["sc?_out_data", "ring_out_data"],
    },
}

# ICARUS WORKAROUNDS
# Icarus 13 rejects packed array parameters ("sorry: packed array parameters are
# not supported yet"). The copy declares the constant as a net of the same
# packed type, which reads the same everywhere it is indexed at run time.
REWRITES = [
    (re.compile(r"localparam\s+logic\s+(\[[^]]+\]\s*\[[^]]+\])\s+(\w+)\s*="), r"wire \1 \2 =",
     "packed array localparam {name} simulated as a constant net"),
]


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def module_ports(path, module):
    text = Path(path).read_text()
    header = re.search(rf"module\s+{module}\b.*?\((.*?)\);", text, re.S).group(1)
    header = re.sub(r"/\*.*?\*/|//[^\n]*", "", header, flags=re.S)
    return re.findall(r"(input|output)\s+logic\s*(\[[^]]+\])?\s*(\w+)", header)


def bench(level, settings, ports, seed):
    clocks = settings["clocks"]
    resets = settings["resets"]
    lines = ["`timescale 1ps/1ps", "module xcheck_bench;", ""]
    for direction, width, name in ports:
        lines.append(f"    logic {width or ''} {name};".replace("  ", " "))
    lines += ["    int cycle;", "    int seed;", "    logic checking;", "    logic status_window;", ""]
    lines.append(f"    {level} u_dut (.*);")
    lines.append("")

    lines.append("    // CLOCKS")
    for clock, period in clocks.items():
        lines.append(f"    initial {clock} = 1'b0;")
        lines.append(f"    always #{period // 2} {clock} = ~{clock};")
    lines.append("")

    inputs = [name for direction, width, name in ports if direction == "input" and name not in clocks]
    outputs = [name for direction, width, name in ports if direction == "output"]
    unclassified = [name for name in outputs
                    if not matches(name, settings["control"] + settings["status"] + settings["data"])]
    if unclassified:
        sys.exit(f"outputs of {level} not classified: {', '.join(unclassified)}")
    checked = [(name, "1'b1") for name in outputs if matches(name, settings["control"])]
    checked += [(name, "status_window") for name in outputs if matches(name, settings["status"])]
    random = [name for name in inputs if matches(name, settings["random"])]

    lines.append("    // STIMULUS")
    lines.append("    initial begin")
    lines.append(f"        seed = {seed};")
    lines.append("        checking = 1'b0;")
    lines.append("        status_window = 1'b1;")
    for name in inputs:
        value = "1'b0" if name in resets else "'0"
        for pattern, setting in settings["inputs"].items():
            if fnmatch.fnmatchcase(name, pattern):
                value = setting
        lines.append(f"        {name} = {value};")
    lines.append(f"        repeat ({settings['reset_cycles']}) @(posedge clk);")
    for reset, clock in resets.items():
        lines.append(f"        @(negedge {clock});")
        lines.append(f"        {reset} = 1'b1;")
    lines.append("        @(posedge clk);")
    lines.append("        checking = 1'b1;")
    lines.append(f"        repeat ({settings['idle_cycles']}) @(posedge clk);")
    lines.append("        status_window = 1'b0;")
    lines.append("        fork")
    lines.append("            begin")
    for event in settings["events"]:
        lines.append("                " + event)
    lines.append("            end")
    lines.append("        join_none")
    lines.append(f"        repeat ({settings['traffic_cycles']}) begin")
    lines.append("            @(posedge clk);")
    for name in random:
        lines.append(f"            {name} <= $random(seed);")
    lines.append("        end")
    lines.append('        $display("XCHECK done after %0d checked cycles", cycle);')
    lines.append("        $finish;")
    lines.append("    end")
    lines.append("")

    # Every checked output is reported at the first cycle it is unknown, and the
    # count of cycles it was 1 shows the traffic reached it.
    lines.append("    // CHECKS")
    for index, (name, window) in enumerate(checked):
        lines.append(f"    logic reported_{index} = 1'b0;")
        lines.append(f"    int high_{index} = 0;")
    lines.append("    always @(negedge clk) begin")
    lines.append("        if (checking) begin")
    lines.append("            cycle++;")
    for index, (name, window) in enumerate(checked):
        lines.append(f"            if ({window} && !reported_{index} && $isunknown({name})) begin")
        lines.append(f"                reported_{index} = 1'b1;")
        lines.append(f'                $display("XCHECK unknown {name} = %b in cycle %0d after reset", {name}, cycle);')
        lines.append("            end")
        lines.append(f"            high_{index} += |{name} === 1'b1;")
    lines.append("        end")
    lines.append("    end")
    lines.append("")
    lines.append("    final begin")
    for index, (name, window) in enumerate(checked):
        lines.append(f'        $display("XCHECK checked {name} high in %0d cycles", high_{index});')
    lines.append("    end")
    lines.append("")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Slang elaborates the RTL, and Yosys writes it as plain Verilog with every if
# and case turned into multiplexers, so an unknown select gives an unknown
# result, as it would in gates. Initial values are dropped as in synthesis.
def elaborate(level, design, files, source, work):
    libraries = [LIBRARY_DIR / f"asap7sc7p5t_{group}_LVT_TT_nldm_{date}"
                 for group, date in [("AO", "211120.lib.gz"), ("INVBUF", "220122.lib.gz"), ("OA", "211120.lib.gz"),
                                     ("SIMPLE", "211120.lib.gz"), ("SEQ", "220123.lib")]]
    libraries += [LIBRARY_DIR / f"{macro}.lib" for macro in design["macros"] if (LIBRARY_DIR / f"{macro}.lib").exists()]
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_slang --ignore-assertions --top {level} " + " ".join(str(source / file) for file in files),
               "setattr -unset init",
               f"hierarchy -check -top {level}",
               "proc",
               "pmuxtree",
               "bwmuxmap",
               f"write_verilog -noattr {work / 'elaborated.v'}"]
    result = subprocess.run(["yosys", "-q", "-l", str(work / "elaborate.log"), "-p", "; ".join(script)],
                            capture_output=True, text=True)
    return result.returncode == 0


# The patched copy keeps its files under build/eco1/src, so each file is
# copied under its path from rtl/, where the paths of a patch start too.
def tree_path(file):
    parts = Path(file).parts
    return str(Path(*parts[parts.index("rtl"):]))


def run_level(level, design_file, out, patch, seed, frontend):
    settings = LEVELS[level]
    design = json.load(open(ROOT / design_file))
    name = level + ("_" + Path(patch).stem if patch else "") + ("_native" if frontend == "native" else "")
    work = ROOT / out / name
    if work.exists():
        shutil.rmtree(work)
    source = work / "src"
    files = [tree_path(file) for file in design["files"]]
    for file, original in zip(files, design["files"]):
        (source / file).parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(ROOT / original, source / file)

    if patch:
        result = subprocess.run(["patch", "-p1", "-d", str(source), "-i", str(ROOT / patch)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            print(f"FAIL {name}: {patch} does not apply")
            return "error"

    if frontend == "native":
        notes = []
        for file in files:
            path = source / file
            text = path.read_text()
            for pattern, replacement, description in REWRITES:
                for match in pattern.finditer(text):
                    line = text.count("\n", 0, match.start()) + 1
                    notes.append(f"{file}:{line}: {description.format(name=match.group(2))}")
                text = pattern.sub(replacement, text)
            path.write_text(text)
        for note in notes:
            print(f"icarus workaround {note}")
        sources = [source / file for file in files]
    else:
        sources = [work / "elaborated.v"]
        if not elaborate(level, design, files, source, work):
            print(f"FAIL {name}: elaboration failed, see {(work / 'elaborate.log').relative_to(ROOT)}")
            return "error"

    cells = set()
    for path in sources:
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", path.read_text(), re.M))
    cell_models(cells, work / "cells.v", own_flops=False)

    top_file = next(file for file in files if re.search(rf"^module\s+{level}\b", (source / file).read_text(), re.M))
    (work / "bench.sv").write_text(bench(level, settings, module_ports(source / top_file, level), seed))
    models = [ROOT / file for file in design["bench"]["files"] if "tb/models/" in file]
    log = work / "sim.log"
    with open(log, "w") as stream:
        compiled = subprocess.run(["iverilog", "-g2012", "-o", str(work / "sim.vvp"), "-s", "xcheck_bench",
                                   str(work / "bench.sv"), str(work / "cells.v"), *map(str, models),
                                   *map(str, sources)],
                                  stdout=stream, stderr=subprocess.STDOUT)
        if compiled.returncode == 0:
            subprocess.run(["vvp", "-n", str(work / "sim.vvp")], stdout=stream, stderr=subprocess.STDOUT)
    output = log.read_text()
    unknown = re.findall(r"^XCHECK unknown .*$", output, re.M)
    activity = re.findall(r"^XCHECK checked .*$", output, re.M)
    for line in unknown + activity:
        print(line)
    if compiled.returncode != 0 or "XCHECK done" not in output:
        print(output[-3000:])
        print(f"FAIL {name}: the simulation did not complete, see {log.relative_to(ROOT)}")
        return "error"
    print(f"{'FAIL' if unknown else 'PASS'} {name}: {len(unknown)} checked outputs unknown after reset")
    return "fail" if unknown else "pass"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="*", help="subcarrier_cpe, bagual_cpe, or both when none is given")
    parser.add_argument("--top-design", default=LEVELS["bagual_cpe"]["design"],
                        help="design file of bagual_cpe, such as eco/design.json for the patched copy")
    parser.add_argument("--out", default="build/xcheck", help="folder of the runs")
    parser.add_argument("--patch", help="RTL patch of rtl/, applied to a copy of the design's files")
    parser.add_argument("--expect-fail", action="store_true")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frontend", choices=["slang", "native"], default="slang",
                        help="elaborate with slang first, or give Icarus the SystemVerilog itself")
    arguments = parser.parse_args()

    levels = arguments.levels or list(LEVELS)
    for level in levels:
        if level not in LEVELS:
            parser.error(f"unknown level {level}")
    designs = {level: settings["design"] for level, settings in LEVELS.items()}
    designs["bagual_cpe"] = arguments.top_design
    results = [run_level(level, designs[level], arguments.out, arguments.patch, arguments.seed, arguments.frontend)
               for level in levels]
    if arguments.expect_fail:
        if all(result == "fail" for result in results):
            print(f"PASS xcheck finds unknown outputs with {arguments.patch} as it should")
            return 0
        print(f"FAIL xcheck does not find unknown outputs with {arguments.patch}")
        return 1
    return 0 if all(result == "pass" for result in results) else 1


if __name__ == "__main__":
    sys.exit(main())
