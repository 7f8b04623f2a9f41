#!/usr/bin/env python3
# Interface figures for the four-state bench

import argparse
import re
import sys

# Each figure, the pattern that finds it in the document and its plusarg
FIGURES = [
    ("core_period_ns", r"^core_clk\s+in\s+core clock, (\d+) MHz", lambda v: 1000.0 / int(v)),
    ("ahb_period_ns", r"^ahb_hclk\s+in\s+AHB clock, (\d+) MHz", lambda v: 1000.0 / int(v)),
    ("core_reset_ns", r"^\s*\* - core_rst_n\s*\n\s*- (\d+) ns\s*$", int),
    ("ahb_reset_cycles", r"^\s*\* - ahb_hresetn\s*\n\s*- (\d+) cycles of ahb_hclk\s*$", int),
    ("ahb_settle_cycles", r"until at most (\d+) ``ahb_hclk`` cycles\s+after ``core_rst_n`` rises", int),
    ("core_settle_cycles", r"``smp_ready`` rises at most (\d+) core cycles\s+after ``core_rst_n`` rises", int),
    ("id_value", r"^0x000\s+ID\s+RO\s+0x([0-9A-Fa-f]{8})\s", lambda v: v.upper()),
    ("abort_word", r"one word of 0x([0-9A-Fa-f]{8}) with ``res_last``", lambda v: v.upper()),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.document) as handle:
            text = handle.read()
    except OSError as error:
        sys.exit(f"interface: FAIL, cannot read {args.document}: {error.strerror}")

    # Find every figure exactly once
    plusargs = []
    for name, pattern, convert in FIGURES:
        found = re.findall(pattern, text, re.MULTILINE)
        if len(found) != 1:
            sys.exit(f"interface: FAIL, {name} found {len(found)} times in {args.document}")
        value = convert(found[0])
        print(f"interface: {name} = {value}")
        plusargs.append(f"+{name}={value}")

    with open(args.out, "w") as handle:
        handle.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
