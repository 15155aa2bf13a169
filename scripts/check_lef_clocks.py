#!/usr/bin/env python3
"""Clock pins of a LEF abstract: each named pin must be USE CLOCK."""
import argparse
import re
import sys


def pin_uses(text):
    uses = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", match.group(2), re.M)
        uses[match.group(1)] = use.group(1) if use else None
    return uses


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--clocks", nargs="+", default=["clk", "ring_clk"])
    args = parser.parse_args()

    with open(args.lef) as handle:
        uses = pin_uses(handle.read())
    if not uses:
        print(f"FAIL  {args.lef}: no PIN block read")
        return 1

    failed = 0
    for name in args.clocks:
        use = uses.get(name, "missing")
        status = "PASS" if use == "CLOCK" else "FAIL"
        failed += status == "FAIL"
        print(f"{status}  pin {name}: USE {use}")
    others = sorted(name for name, use in uses.items() if use == "CLOCK" and name not in args.clocks)
    if others:
        failed += 1
        print(f"FAIL  other pins with USE CLOCK: {' '.join(others)}")
    print(f"{len(uses)} pins read")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
