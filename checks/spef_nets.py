"""Parasitics against the netlist they are read with: same design, and every net of two or more pins annotated."""

import argparse
import collections
import sys

from netlist import read_verilog


def spef_design(path):
    """Design name and annotated net names of a SPEF file."""
    design = None
    names = {}
    nets = set()
    section = None
    with open(path) as source:
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif section == "names" and line[1:2].isdigit():
                key, _, name = line.partition(" ")
                names[key] = name.strip()
            elif line.startswith("*D_NET "):
                net = line.split()[1]
                nets.add(names.get(net, net).replace("\\", ""))
            elif line.startswith("*") and line.strip():
                section = None
    return design, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--label", required=True)
    arguments = parser.parse_args()
    label = arguments.label

    try:
        design, annotated = spef_design(arguments.spef)
        modules = read_verilog([arguments.netlist])
    except OSError as error:
        print(f"FAIL {label} the check did not run: {error}")
        return 1
    if design not in modules:
        print(f"FAIL {label} {arguments.spef} is of design {design}, which {arguments.netlist} does not hold")
        return 1

    pins = collections.Counter()
    for instance in modules[design].instances:
        for bits in instance.pins.values():
            pins.update(bit for bit in bits if not bit.startswith("1'b"))
    nets = [net for net, count in pins.items() if count >= 2]
    missing = sorted(net for net in nets if net not in annotated)
    if missing:
        print(f"FAIL {label} {len(missing)} of {len(nets)} nets of {arguments.netlist} have no parasitics in "
              f"{arguments.spef}, such as {' '.join(missing[:3])}")
        return 1
    print(f"parasitics: {len(nets)} nets of {design} annotated from {arguments.spef}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
