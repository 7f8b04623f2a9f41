#!/usr/bin/env python3
"""Strict reading of tool logs"""

import argparse
import re
import sys

WARNING = re.compile(r"^\s*(\[(WARNING|ERROR|CRITICAL) ([A-Z]+-\d+)\]|(Warning|Error):)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--allow", action="append", default=[], metavar="ID", help="a message ID that may appear")
    parser.add_argument("--allow-text", action="append", default=[], metavar="TEXT", help="a message text that may appear")
    parser.add_argument("logs", nargs="+")
    args = parser.parse_args()

    found = 0
    for path in args.logs:
        try:
            with open(path, errors="replace") as log:
                lines = log.readlines()
        except OSError as error:
            sys.exit(f"check_logs: cannot read {path}: {error}")
        print(f"Reading {path}, {len(lines)} lines")
        for number, line in enumerate(lines, 1):
            match = WARNING.match(line)
            if match and match.group(3) not in args.allow and not any(text in line for text in args.allow_text):
                print(f"{path}:{number}: {line.rstrip()}")
                found += 1
    if found:
        sys.exit(f"check_logs: {found} warnings or errors")
    print("check_logs: no warnings")


if __name__ == "__main__":
    main()
