"""Flat timing against the top's timing on the partition views, pin by pin at the partition boundary."""
import argparse
import glob
import os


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
    parser.add_argument("--within", type=float, default=100.0, help="compare pins with less slack than this, in ps")
    args = parser.parse_args()
    lines = [f"{'run':10} {'check':6} {'pins':>5} {'views - flat, ps':>26}  worst pin"]
    runs = sorted(glob.glob(os.path.join(args.flat, "*_boundary_pins.tsv")))
    if not runs:
        raise SystemExit(f"boundary_agreement: no boundary tables in {args.flat}")
    for flat_path in runs:
        name = os.path.basename(flat_path).replace("_boundary_pins.tsv", "")
        views_path = os.path.join(args.views, os.path.basename(flat_path))
        if not os.path.exists(views_path):
            raise SystemExit(f"boundary_agreement: {views_path} is missing")
        flat, views = read(flat_path), read(views_path)
        for index, check in enumerate(("setup", "hold")):
            pairs = []
            for pin, slacks in flat.items():
                if pin not in views or "-" in (slacks[index], views[pin][index]):
                    continue
                flat_slack, view_slack = float(slacks[index]), float(views[pin][index])
                if min(flat_slack, view_slack) < args.within:
                    pairs.append((view_slack - flat_slack, pin))
            if not pairs:
                lines.append(f"{name:10} {check:6} {0:5d}")
                continue
            low, high = min(pairs), max(pairs)
            worst = max(pairs, key=lambda pair: abs(pair[0]))
            lines.append(f"{name:10} {check:6} {len(pairs):5d} {low[0]:+12.1f} to {high[0]:+8.1f}  {worst[1]} ({worst[0]:+.1f})")
    report = "\n".join(lines)
    with open(os.path.join(args.flat, "agreement.rpt"), "w") as out:
        out.write(report + "\n")
    print(report)


main()
