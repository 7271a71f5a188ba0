"""Copy of a SPEF in which one net's resistors have ten times their value.

Usage: stretch_port_wire.py IN.spef OUT.spef NET

NET is the name that the net's *D_NET line carries after the name map, for a
port net the port's name. The copy is a bad input for scripts/check_physical.tcl.
"""
import sys


def main():
    source, target, net = sys.argv[1:4]
    names = {}
    stretched = 0
    in_net = False
    in_res = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            words = line.split()
            if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                names[words[0]] = words[1]
            if line.startswith("*D_NET"):
                in_net = names.get(words[1], words[1]) == net
                in_res = False
            elif line.startswith("*RES"):
                in_res = in_net
            elif line.startswith("*END"):
                in_net = in_res = False
            elif in_res and len(words) == 4:
                line = f"{words[0]} {words[1]} {words[2]} {float(words[3]) * 10:g}\n"
                stretched += 1
            out.write(line)
    if stretched == 0:
        sys.exit(f"stretch_port_wire: no resistor of {net} in {source}")
    print(f"stretch_port_wire: {stretched} resistors of {net} ten times their value")


if __name__ == "__main__":
    main()
