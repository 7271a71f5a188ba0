"""Spread between the flow's endpoint slacks and sign-off's, from two dumps of scripts/timing_spread.tcl."""
import argparse
import statistics


def read(paths):
    slacks = {}
    for path in paths:
        with open(path) as dump:
            for line in dump:
                fields = line.rstrip("\n").split("\t")
                if fields[0] == "endpoint":
                    slacks[(fields[1], fields[2], fields[3])] = float(fields[4])
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flow", nargs="+", required=True)
    parser.add_argument("--signoff", nargs="+", required=True)
    parser.add_argument("--within", type=float, default=50.0, help="ps of slack at sign-off")
    args = parser.parse_args()
    flow = read(args.flow)
    signoff = read(args.signoff)
    print(f"{'check':6} {'corner':6} {'endpoints':>9} {'missing':>7} {'mean':>7} {'min':>7} {'max':>7}  worst endpoint")
    for side, corner in (("max", "ss"), ("min", "ff")):
        keys = [key for key in signoff if key[:2] == (side, corner) and signoff[key] < args.within]
        pairs = [(flow[key] - signoff[key], key[2]) for key in keys if key in flow]
        if not pairs:
            print(f"{side:6} {corner:6} no endpoints within {args.within} ps")
            continue
        spreads = [spread for spread, _ in pairs]
        worst = max(pairs)
        print(f"{side:6} {corner:6} {len(pairs):9d} {len(keys) - len(pairs):7d} {statistics.mean(spreads):7.1f} "
              f"{min(spreads):7.1f} {max(spreads):7.1f}  {worst[1]}")


main()
