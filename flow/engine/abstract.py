#!/usr/bin/env python3
# Engine abstract

import argparse
import os
import re
import sys

PIN_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}

# The kit's LEF and OpenROAD's abstract carry no antenna data, so the top's
# antenna repair would not see the nets into the engine. This area is the
# one that served for the kit's SRAMs, and it is smaller than any gate that
# an input drives, which keeps the top's check on the safe side.
GATE_AREA = 0.06

# met4 spacing kept between the obstruction and each strap
STRAP_SPACING = 0.3


def pins_of(text):
    return {match.group(1): match.group(0) for match in re.finditer(r"^  PIN (\S+)\n.*?^  END \1\n", text, re.M | re.S)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("abstract")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.abstract) as source:
        text = source.read()
    print(f"Reading {args.abstract}")
    size = re.search(r"^  SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"abstract: no SIZE in {args.abstract}")
    width, height = float(size.group(1)), float(size.group(2))
    pins = pins_of(text)
    failures = []

    # Check the layers and supplies
    for name, body in pins.items():
        layers = set(re.findall(r"LAYER (\S+) ;", body))
        if not layers or not layers <= PIN_LAYERS:
            failures.append(f"pin {name} on {sorted(layers)}")
    straps = []
    for net, use in SUPPLIES.items():
        if net not in pins:
            failures.append(f"no supply pin {net}")
            continue
        if f"USE {use} ;" not in pins[net]:
            failures.append(f"supply pin {net} is not USE {use}")
        found = 0
        for box in re.findall(r"LAYER met4 ;((?:\s*RECT [^;]+;)+)", pins[net]):
            for rect in re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", box):
                left, bottom, right, top = map(float, rect)
                if bottom <= 0 and top >= height:
                    straps.append((left, right))
                    found += 1
        if not found:
            failures.append(f"supply pin {net} has no met4 strap over the full height")
        print(f"{net}: {found} straps on met4")

    # Give every input its gate area
    inputs = 0
    for name, body in pins.items():
        if "DIRECTION INPUT ;" in body and name not in SUPPLIES:
            marked = body.replace("    DIRECTION INPUT ;\n", f"    DIRECTION INPUT ;\n    ANTENNAGATEAREA {GATE_AREA} ;\n", 1)
            if marked == body:
                failures.append(f"pin {name} has no plain DIRECTION line")
            text = text.replace(body, marked)
            inputs += 1
    print(f"Gave {inputs} input pins a gate area of {GATE_AREA} um2")

    # Open the met4 obstruction over the straps
    # A strap under an obstruction would count as a short for the top's
    # supply vias that land on it.
    section = re.search(r"^  OBS\n.*?^  END\n", text, re.M | re.S)
    obstruction = section and re.search(r"^(    LAYER met4 ;\n)(\s*RECT [^;]+;\n)+", section.group(0), re.M)
    if not obstruction:
        failures.append("no met4 obstruction")
    else:
        rects = re.findall(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", obstruction.group(0))
        left, bottom, right, top = map(float, rects[0])
        if len(rects) != 1:
            failures.append(f"expected one met4 obstruction, found {len(rects)}")
        pieces = []
        start = left
        for strap_left, strap_right in sorted(straps):
            if strap_left - STRAP_SPACING > start:
                pieces.append((start, strap_left - STRAP_SPACING))
            start = max(start, strap_right + STRAP_SPACING)
        if right > start:
            pieces.append((start, right))
        lines = "".join(f"     RECT  {a:.3f} {bottom:.3f} {b:.3f} {top:.3f} ;\n" for a, b in pieces)
        text = text.replace(section.group(0), section.group(0).replace(obstruction.group(0), obstruction.group(1) + lines))
        print(f"Split the met4 obstruction into {len(pieces)} pieces between {len(straps)} straps")

    if failures:
        for failure in failures:
            print(f"abstract: {failure}")
        sys.exit(f"abstract: {len(failures)} problems in {args.abstract}")

    with open(args.out + ".part", "w") as out:
        out.write(f"# Abstract of the routed engine, written by flow/engine/abstract.py from OpenROAD's write_abstract_lef\n{text}")
    os.replace(args.out + ".part", args.out)
    print(f"Wrote {args.out} with {len(pins)} pins, {width} x {height} um")


if __name__ == "__main__":
    main()
