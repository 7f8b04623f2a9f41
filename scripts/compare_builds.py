#!/usr/bin/env python3
"""Compare two builds of one commit"""

import argparse
import hashlib
import json
import sys
from pathlib import Path

# Results that a repeatable build must reproduce byte for byte
RESULTS = [
    "engine/6_final.gds", "engine/6_final.v", "engine/6_final.def",
    "engine/6_final.slow.spef", "engine/6_final.fast.spef", "engine/6_final.typical.spef",
    "engine/engine_ss.lib", "engine/engine_tt.lib", "engine/engine_ff.lib",
    "separator/routed.odb",
    "separator/eco_repaired.odb", "separator/eco_split_1.odb", "separator/eco_split_2.odb",
    "separator/eco_balanced_1.odb",
    "separator/eco_hold.odb", "separator/eco_split_3.odb",
    "separator/eco_antennas.odb", "separator/eco_split_4.odb", "separator/eco.odb",
    "separator/6_final.gds", "separator/6_final.v", "separator/6_final.def",
    "separator/6_final.slow.spef", "separator/6_final.fast.spef", "separator/6_final.typical.spef",
    "views/separator_ss.lib", "views/separator_tt.lib", "views/separator_ff.lib", "views/separator.lef",
] + [f"views/separator_{mode}_{corner}.sdc" for mode in ("func", "shift") for corner in ("ss", "tt", "ff")]

# Run times are the only figures that may differ
VARYING = {"rtl_simulation_s"}


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def figures(build, level):
    report = build / "signoff" / level / "report.json"
    with open(report) as stream:
        data = json.load(stream)
    return data["verdict"], data["figures"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    parser.add_argument("--out", type=Path)
    args = parser.parse_args()

    lines = []
    failures = 0

    # Compare the results
    for name in RESULTS:
        paths = [args.first / name, args.second / name]
        missing = [str(path) for path in paths if not path.is_file()]
        if missing:
            lines.append(f"{name:36s} MISSING {' '.join(missing)}")
            failures += 1
            print(lines[-1], flush=True)
            continue
        first, second = (digest(path) for path in paths)
        if first == second:
            lines.append(f"{name:36s} same      {first[:16]}")
        else:
            lines.append(f"{name:36s} DIFFERENT {first[:16]} {second[:16]}")
            failures += 1
        print(lines[-1], flush=True)

    # Compare the sign-off verdicts and figures
    for level in ("engine", "separator"):
        try:
            first_verdict, first_figures = figures(args.first, level)
            second_verdict, second_figures = figures(args.second, level)
        except (OSError, KeyError, ValueError) as error:
            lines.append(f"{level} sign-off report MISSING or unreadable: {error}")
            failures += 1
            print(lines[-1])
            continue
        state = "same" if first_verdict == second_verdict else "DIFFERENT"
        failures += state != "same"
        lines.append(f"{level} verdict {state}: {first_verdict} / {second_verdict}")
        print(lines[-1])
        names = sorted((set(first_figures) | set(second_figures)) - VARYING)
        differing = [name for name in names if first_figures.get(name) != second_figures.get(name)]
        for name in differing:
            lines.append(f"{level} figure {name} DIFFERENT: {first_figures.get(name)} / {second_figures.get(name)}")
            print(lines[-1])
        failures += len(differing)
        lines.append(f"{level} figures: {len(names) - len(differing)} of {len(names)} the same"
                     f" (run times left out: {', '.join(sorted(VARYING))})")
        print(lines[-1])

    verdict = "BUILDS MATCH" if failures == 0 else f"BUILDS DIFFER ({failures} items)"
    lines.append(verdict)
    print(verdict)
    if args.out:
        args.out.write_text("\n".join(lines) + "\n")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
