#!/usr/bin/env python3
"""Cell count of a synthesized netlist"""

import argparse
import re
import sys
from collections import Counter

KIT = "sky130_fd_sc_hd__"
ASIDE = re.compile(KIT + r"(buf|clkbuf|conb|dlygate\w*|dlymetal\w*)_\d+$")


def read_modules(path):
    modules = {}
    current = None
    instance = re.compile(r"^\s*(\\?\S+)\s+(\\?\S+)\s*\($")
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = Counter()
                modules[line.split()[1].split("(")[0].lstrip("\\")] = current
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                found = instance.match(line)
                if found and found.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current[found.group(1).lstrip("\\")] += 1
    return modules


def flatten(modules, name, totals, copies=1):
    for cell, count in modules[name].items():
        if cell in modules:
            flatten(modules, cell, totals, copies * count)
        else:
            totals[cell] += copies * count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("top")
    parser.add_argument("--plan", type=int, required=True)
    args = parser.parse_args()

    modules = read_modules(args.netlist)
    if args.top not in modules:
        sys.exit(f"cell_count: no module {args.top} in {args.netlist}")
    totals = Counter()
    flatten(modules, args.top, totals)

    logic = sum(count for cell, count in totals.items() if cell.startswith(KIT) and not ASIDE.match(cell))
    aside = sum(count for cell, count in totals.items() if ASIDE.match(cell))
    flops = sum(count for cell, count in totals.items() if re.match(KIT + r"s?e?df", cell))
    gates = sum(count for cell, count in totals.items() if re.match(KIT + r"s?dlclkp", cell))
    other = {cell: count for cell, count in totals.items() if not cell.startswith(KIT)}
    print(f"{args.top}: {logic} logic cells against {args.plan} planned ({100.0 * logic / args.plan:.0f}%)")
    print(f"{args.top}: {flops} flip-flops, {gates} clock gates, {aside} buffers and ties aside")
    for cell, count in sorted(other.items()):
        print(f"{args.top}: {count} x {cell}, not counted")


if __name__ == "__main__":
    main()
