#!/usr/bin/env python3
# Scan chain table

import argparse
import re
import sys

HEADER = re.compile(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$")


def read_list(path, wanted):
    chains = {}
    current = None
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        sys.exit(f"chains: FAIL, cannot read {path}: {error.strerror}")

    # Parse headers and flip-flop names
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        match = HEADER.match(line)
        if match:
            index, clock, length = int(match[1]), match[2], int(match[3])
            if index in chains:
                sys.exit(f"chains: FAIL, {path}:{number} repeats chain {index}")
            current = chains[index] = {"clock": clock, "length": length, "names": []}
        elif line.startswith((" ", "\t")) and current is not None:
            current["names"].append(line.strip())
        else:
            sys.exit(f"chains: FAIL, {path}:{number} cannot be parsed: {line[:80]}")

    # Hold the list to its own headers
    if sorted(chains) != wanted:
        sys.exit(f"chains: FAIL, {path} holds chains {sorted(chains)}, expected {wanted}")
    seen = set()
    for index, chain in sorted(chains.items()):
        if chain["length"] != len(chain["names"]):
            sys.exit(f"chains: FAIL, {path} chain {index} header says {chain['length']} "
                     f"but lists {len(chain['names'])} flip-flops")
        repeated = seen.intersection(chain["names"])
        if repeated:
            sys.exit(f"chains: FAIL, {path} chain {index} repeats {sorted(repeated)[0]}")
        seen.update(chain["names"])
    total = sum(chain["length"] for chain in chains.values())
    print(f"chains: {path}, chains {min(chains)}-{max(chains)}, {total} flip-flops")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine", required=True)
    parser.add_argument("--separator")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Take the engine chains twice in the top
    engine = read_list(args.engine, list(range(4)))
    table = {index: (chain["clock"], chain["length"]) for index, chain in engine.items()}
    if args.separator:
        table.update({index + 4: entry for index, entry in list(table.items())})
        top = read_list(args.separator, list(range(8, 13)))
        table.update({index: (chain["clock"], chain["length"]) for index, chain in top.items()})

    # Check the clocks
    for index, (clock, _) in sorted(table.items()):
        if clock not in ("core_clk", "ahb_hclk"):
            sys.exit(f"chains: FAIL, chain {index} is on unknown clock {clock}")

    with open(args.out, "w") as handle:
        for index, (clock, length) in sorted(table.items()):
            handle.write(f"{index} {clock} {length}\n")
    print(f"chains: {len(table)} chains written to {args.out}")


if __name__ == "__main__":
    main()
