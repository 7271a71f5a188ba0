"""Flat timing against the top's timing on the partition views, pin by pin at the partition boundary."""
import argparse
import glob
import os
import re

GROUPS = [
    ("in_data", r"in_data\["),
    ("in_valid", r"in_valid$"),
    ("in_ready", r"in_ready$"),
    ("out_data", r"out_data\["),
    ("out_valid", r"out_valid$"),
    ("out_ready", r"out_ready$"),
    ("config", r"(cfg|sts|quad|freq|ring)_"),
    ("raised_power", r"rp_"),
    ("reset", r"(rst_n|ring_rst_n)$"),
    ("bist", r"bist_"),
    ("scan", r"(scan|test)_"),
]


def group_of(pin):
    port = pin.split("/")[-1]
    port = re.sub(r"^sc\d+_", "", port)
    for name, pattern in GROUPS:
        if re.match(pattern, port):
            return name
    return "other"


def read(path):
    slacks = {}
    with open(path) as table:
        for line in table:
            pin, setup, hold = line.rstrip("\n").split("\t")
            slacks[pin] = (setup, hold)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("flat", help="flat_sta folder of the flat sessions")
    parser.add_argument("views", help="flat_sta folder of the sessions on the partition views")
    parser.add_argument("--within", type=float, default=float("inf"), help="compare only pins with less slack than this, in ps")
    parser.add_argument("--tolerance", type=float, default=0.2, help="views may read better by this much, in ps (rounding of the tables)")
    args = parser.parse_args()
    if not 0.0 <= args.tolerance <= 0.5:
        raise SystemExit("boundary_agreement: the tolerance must lie within 0 to 0.5 ps")

    # Every session that flat timing ran needs its table on both sides
    runs = sorted(os.path.basename(path)[: -len(".log")] for path in glob.glob(os.path.join(args.flat, "*_*.log")))
    runs = [run for run in runs if re.fullmatch(r"[a-z]+_[a-z]+", run)]
    if not runs:
        raise SystemExit(f"boundary_agreement: no flat sessions in {args.flat}")
    problems = []
    lines = [f"views - flat, ps (positive: the views read better), tolerance {args.tolerance:.1f} ps", ""]
    lines.append(f"{'run':10} {'check':6} {'group':13} {'pins':>5} {'lowest':>9} {'highest':>9}  worst pin")
    for run in runs:
        flat_path = os.path.join(args.flat, f"{run}_boundary_pins.tsv")
        views_path = os.path.join(args.views, f"{run}_boundary_pins.tsv")
        for path in (flat_path, views_path):
            if not os.path.exists(path):
                problems.append(f"{run}: {path} is missing")
        if problems and problems[-1].startswith(f"{run}:"):
            continue
        flat, views = read(flat_path), read(views_path)
        for index, check in enumerate(("setup", "hold")):
            groups = {}
            for pin, slacks in flat.items():
                flat_text = slacks[index]
                view_text = views[pin][index] if pin in views else "-"
                if flat_text == "-":
                    continue
                if view_text == "-":
                    problems.append(f"{run} {check}: {pin} has flat slack {flat_text} and none on the views")
                    continue
                flat_slack, view_slack = float(flat_text), float(view_text)
                if min(flat_slack, view_slack) >= args.within:
                    continue
                difference = view_slack - flat_slack
                groups.setdefault(group_of(pin), []).append((difference, pin))
                if difference > args.tolerance:
                    problems.append(f"{run} {check}: {pin} reads {difference:+.1f} ps better on the views")
            for name, _ in GROUPS + [("other", None)]:
                if name not in groups:
                    continue
                pairs = groups[name]
                low, high = min(pairs), max(pairs)
                lines.append(f"{run:10} {check:6} {name:13} {len(pairs):5d} {low[0]:+9.1f} {high[0]:+9.1f}  {high[1]}")
    lines.append("")
    better = [problem for problem in problems if "better" in problem]
    missing = len(problems) - len(better)
    for problem in problems[:20]:
        lines.append(f"boundary_agreement: {problem}")
    if len(problems) > 20:
        lines.append(f"boundary_agreement: and {len(problems) - 20} more")
    if problems:
        lines.append(f"boundary_agreement: FAIL, {len(better)} pin checks read better on the views, "
                     f"{missing} checks of flat timing are missing on the views")
    else:
        lines.append(f"boundary_agreement: pass, no view reads better than flat timing in {', '.join(runs)}")
    report = "\n".join(lines)
    with open(os.path.join(args.views, "agreement.rpt"), "w") as out:
        out.write(report + "\n")
    print(report)
    raise SystemExit(1 if problems else 0)


main()
