#!/usr/bin/env python3
import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import KIT_MODELS, kit_blocks

ROOT = Path(__file__).resolve().parent.parent
THREADS = 4
RUN_LIMIT_S = 1200

# Bit order of BIST_STATUS
MACROS = ["u_sc0.x", "u_sc0.y", "u_sc1.x", "u_sc1.y", "u_sc2.x", "u_sc2.y", "u_sc3.x", "u_sc3.y",
          "capture_a", "capture_b", "fft_a", "fft_b", "spectrum"]
ALL_MACROS = (1 << len(MACROS)) - 1


# CELL MODELS
# Combinational cells come from the kit's own models. The sequential families
# map onto the models in tests/bist_netlist_cells.sv.
SEQUENTIAL = [
    (r"SDFHx\w+", "bist_netlist_scan_flop_rise", ["QN"], ["D", "SE", "SI", "CLK"]),
    (r"SDFLx\w+", "bist_netlist_scan_flop_fall", ["QN"], ["D", "SE", "SI", "CLK"]),
    (r"DHLx\d+", "bist_netlist_latch #(.OPEN_HIGH(1'b1))", ["Q"], ["D", "CLK"]),
    (r"DLLx\d+", "bist_netlist_latch #(.OPEN_HIGH(1'b0))", ["Q"], ["D", "CLK"]),
    (r"ICGx\w+", "bist_netlist_clock_gate", ["GCLK"], ["ENA", "SE", "CLK"]),
]
EMPTY_CELLS = ("TAPCELL", "FILLER", "DECAP")


def cell_models(cells):
    if not KIT_MODELS.is_dir():
        sys.exit(f"FAIL bist_netlist: kit models not found in {KIT_MODELS}")
    modules, primitives = kit_blocks()
    text = []
    missing = []
    for cell in sorted(cells):
        base, flavor = re.fullmatch(r"(\w+)_ASAP7_75t_(\w+)", cell).groups()
        family = next((entry for entry in SEQUENTIAL if re.fullmatch(entry[0], base)), None)
        kit = modules.get(base)
        if family is not None:
            pattern, model, outputs, inputs = family
            pins = outputs + inputs
            connections = ", ".join(f".{pin}({pin})" for pin in pins)
            text.append(f"module {cell} ({', '.join(pins)});\n"
                        f"    output {', '.join(outputs)};\n"
                        f"    input {', '.join(inputs)};\n"
                        f"    {model} u_cell ({connections});\n"
                        f"endmodule\n")
        elif base.startswith(EMPTY_CELLS):
            text.append(f"module {cell};\nendmodule\n")
        elif kit is not None and "altos_" not in kit and "delayed_" not in kit:
            text.append(kit.replace(f"{base}_ASAP7_75t_R", cell) + "\n")
        else:
            missing.append(cell)
    if missing:
        sys.exit("FAIL bist_netlist: no simulation model for " + ", ".join(missing))
    return "\n".join(text)


# NETLISTS
def run(command, log, **options):
    with open(log, "a") as stream:
        stream.write("$ " + " ".join(map(str, command)) + "\n")
        stream.flush()
        start = time.monotonic()
        result = subprocess.run(list(map(str, command)), stdout=stream, stderr=subprocess.STDOUT, **options)
        seconds = time.monotonic() - start
        stream.write(f"# {seconds:.0f} s\n")
    if result.returncode != 0:
        sys.exit(f"FAIL bist_netlist: {command[0]} failed, see {log}")
    return seconds


# Files are replaced only when their text changes, so an unchanged build is reused.
def update(path, text):
    if not path.exists() or path.read_text() != text:
        path.write_text(text)


def netlist(level, stage, override, work, log):
    if override:
        path = Path(override)
        if not path.exists():
            sys.exit(f"FAIL bist_netlist: {path} is missing")
        return path
    path = Path(f"build/{level}/{stage}.v")
    if path.exists():
        return path
    odb = Path(f"build/{level}/{stage}.odb")
    if stage == "final" or not odb.exists():
        sys.exit(f"FAIL bist_netlist: neither {path} nor {odb} exists")
    path = work / f"{level}.v"
    written = work / f"{level}.written.v"
    script = work / f"write_{level}.tcl"
    script.write_text(f"read_db {odb}\n"
                      f"write_verilog -remove_cells {{FILLER* DECAP* TAPCELL*}} {written}\n")
    run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", script], log)
    update(path, written.read_text())
    written.unlink()
    return path


def cells_in(paths):
    cells = set()
    for path in paths:
        cells.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", path.read_text(), re.M))
    return cells


# CASES
# Every run must end with BENCH PASS and no problem seen by the bench, and each
# memory test pass must fail on exactly the macros that carry a fault.
def fault_cases():
    cases = []
    for path in sorted(Path("tests/cases/bist").glob("*.txt")):
        for line in path.read_text().splitlines():
            line = line.split("#")[0].split()
            if not line:
                continue
            name, failing, *plusargs = line
            unknown = [macro for macro in failing.split(",") if macro not in MACROS]
            if unknown:
                sys.exit(f"FAIL bist_netlist: {path} names no macro {', '.join(unknown)} in run {name}")
            mask = sum(1 << MACROS.index(macro) for macro in failing.split(","))
            cases.append({"name": name, "plusargs": ["+test=bist_fault", f"+bist_expect={mask:x}", *plusargs],
                          "expect": mask, "faults": len(failing.split(","))})
    return cases


def macro_names(mask):
    return ", ".join(MACROS[bit] for bit in range(len(MACROS)) if mask >> bit & 1) or "none"


def judge(case, log):
    text = log.read_text(errors="replace") if log.exists() else ""
    failures = []
    passes = [(int(status, 16), ready_low == "1", held)
              for status, ready_low, held in re.findall(r"^BIST_NETLIST pass \d+: status (\w+), \d+ cycles, "
                                                        r"out_ready low (\d), held (\w+)", text, re.M)]
    summary = re.search(r"^BIST_NETLIST passes \d+, problems (\d+)", text, re.M)
    if "BENCH PASS" not in text or "BENCH FAIL" in text:
        failures.append("bench: " + next((line for line in text.splitlines() if "BENCH FAIL" in line
                                          or "%Error" in line or "ERROR" in line), "no BENCH PASS"))
    if summary is None:
        failures.append("the bench printed no summary")
    elif int(summary.group(1)):
        failures += re.findall(r"^BIST_NETLIST problem: (.*)", text, re.M)[:4]
    if not passes:
        failures.append("no memory test result")
    for index, (status, ready_low, held) in enumerate(passes, 1):
        if not status >> 31 & 1 or status >> 30 & 1:
            failures.append(f"pass {index}: status {status:08x} is not done")
        if status & ALL_MACROS != case["expect"]:
            failures.append(f"pass {index}: fail on {macro_names(status & ALL_MACROS)}, expected on "
                            f"{macro_names(case['expect'])}")
    if case.get("stalled") and not any(ready_low and held == "1111" for status, ready_low, held in passes):
        failures.append("no pass ran with every out_ready low and every output holding a word")
    if case.get("hold_low") and not all(ready_low for status, ready_low, held in passes):
        failures.append("out_ready was not low throughout every pass")
    injected = len(re.findall(r"^fake\w+ .*: bit \d+ stuck at \d", text, re.M))
    if injected != case.get("faults", 0):
        failures.append(f"{injected} macros took a fault, expected {case.get('faults', 0)}")
    return passes, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", default="final", choices=["final", "place"])
    parser.add_argument("--out", default="build/bist")
    parser.add_argument("--top", help="top netlist instead of the stage's")
    parser.add_argument("--partition", help="partition netlist instead of the stage's")
    parser.add_argument("--only", help="comma-separated run names")
    arguments = parser.parse_args()
    os.chdir(ROOT)

    work = Path(arguments.out)
    work.mkdir(parents=True, exist_ok=True)
    log = work / "build.log"
    log.write_text("")

    # NETLISTS AND MODELS
    netlists = [netlist("bagual_cpe", arguments.stage, arguments.top, work, log),
                netlist("subcarrier_cpe", arguments.stage, arguments.partition, work, log)]
    cells = cells_in(netlists)
    update(work / "cells.v", cell_models(cells))
    bench = json.load(open("design.json"))["bench"]["files"]
    macros = [file for file in bench if file.startswith("tb/models/")]

    # VERILATOR BUILD
    # One model thread, so that runs repeat. Random starts need --x-initial unique.
    sources = ["tests/bist_netlist_cells.sv", work / "cells.v", *netlists, *bench, "tests/bist_netlist_bench.sv"]
    binary = work / "obj" / "bist_netlist"
    newest = max(Path(source).stat().st_mtime for source in [*sources, __file__])
    build_s = 0.0
    if not binary.exists() or binary.stat().st_mtime < newest:
        build_s = run(["verilator", "--binary", "--timing", "--top-module", "bist_netlist_bench",
                       "--timescale", "1ns/1ps", "--threads", "1", "--build-jobs", str(THREADS),
                       "--x-assign", "unique", "--x-initial", "unique",
                       "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-TIMESCALEMOD",
                       "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O1",
                       "-Mdir", work / "obj", "-o", "bist_netlist", *sources], log)

    # RUNS
    # The bench's own memory test run holds every out_ready low in one pass, with
    # every pipeline stalled on a word. The second run holds out_ready low from
    # reset. Both repeat from all ones and from a random start, since Verilator
    # has two states. The third holds out_ready low from reset while symbols are
    # offered, so every output holds a refused word when the test begins. Each
    # macro then gets a stuck column of its own. The Icarus run starts every
    # register at a random known value and keeps the symbol inputs and the macro
    # contents unknown.
    cases = [{"name": "bist", "plusargs": ["+test=bist"], "expect": 0, "stalled": True},
             {"name": "out_ready_low", "plusargs": ["+test=bist_fault", "+bist_expect=0", "+hold_out_ready_low"],
              "expect": 0, "hold_low": True}]
    for start, options in (("ones", ["+verilator+rand+reset+1"]), ("random", ["+verilator+rand+reset+2"])):
        cases += [dict(case, name=f"{case['name']}_{start}", plusargs=case["plusargs"] + options)
                  for case in cases[:2]]
    cases.append({"name": "out_ready_low_in_traffic", "expect": 0, "hold_low": True, "stalled": True,
                  "plusargs": ["+test=bist_fault", "+bist_expect=0", "+hold_out_ready_low", "+offer_symbols"]})
    planted = fault_cases()
    cases += planted
    cases = [dict(case, command=[binary, "+verilator+seed+1", *case["plusargs"]]) for case in cases]
    cases.append({"name": "unknown_inputs", "expect": 0, "hold_low": True,
                  "command": ["vvp", "-n", work / "xbench.vvp", "+random_state"]})
    if arguments.only:
        cases = [case for case in cases if case["name"] in arguments.only.split(",")]
    if any(case["name"] == "unknown_inputs" for case in cases):
        run(["iverilog", "-g2012", "-o", work / "xbench.vvp", "-s", "bist_netlist_xbench",
             "tests/bist_netlist_xbench.sv", "tests/bist_netlist_cells.sv", work / "cells.v", *netlists, *macros], log)

    def simulate(case):
        case_log = work / f"{case['name']}.log"
        case_log.write_text("$ " + " ".join(shlex.quote(str(part)) for part in case["command"]) + "\n")
        start = time.monotonic()
        with open(case_log, "a") as stream:
            try:
                returncode = subprocess.run(list(map(str, case["command"])), stdout=stream,
                                            stderr=subprocess.STDOUT, timeout=RUN_LIMIT_S).returncode
            except subprocess.TimeoutExpired:
                returncode = f"a time-out after {RUN_LIMIT_S} s"
        seconds = time.monotonic() - start
        passes, failures = judge(case, case_log)
        if returncode != 0:
            failures.insert(0, f"the simulator ended with {returncode}")
        return case, seconds, passes, failures

    with ThreadPoolExecutor(THREADS) as pool:
        results = list(pool.map(simulate, sorted(cases, key=lambda case: case["name"] != "unknown_inputs")))

    # VERDICT
    report = [f"netlists {' '.join(map(str, netlists))}, {len(cells)} cell types",
              f"verilator build {build_s:.0f} s" if build_s else "verilator build up to date"]
    alone = [case["expect"] for case in planted if case["faults"] == 1]
    unplanted = [macro for bit, macro in enumerate(MACROS) if 1 << bit not in alone and not arguments.only]
    report += [f"FAIL planted faults: no run plants a stuck column in {macro} alone" for macro in unplanted]
    failed = 0
    for case, seconds, passes, failures in results:
        seen = "; ".join(f"{macro_names(status & ALL_MACROS)} failed" if status & ALL_MACROS
                         else f"all {len(MACROS)} passed" for status, ready_low, held in passes)
        report.append(f"{'FAIL' if failures else 'PASS'} {case['name']}: {len(passes)} tests ({seen or '-'}), "
                      f"{seconds:.0f} s")
        report += [f"    {failure}" for failure in failures]
        failed += bool(failures)
    verdict = "FAIL" if failed or unplanted or not results else "PASS"
    report.append(f"{verdict} bist_netlist: {len(results) - failed} of {len(results)} runs passed")
    (work / "result.txt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 1 if verdict == "FAIL" else 0


if __name__ == "__main__":
    sys.exit(main())
