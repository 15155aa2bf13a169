#!/usr/bin/env python3
# Detailed route gate: no router marks left

import argparse
import collections
import re
import sys

from drc_report import read_report

COUNT = re.compile(r"\bNumber of violations = (\d+)\.")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's DRC report (-output_drc)")
    parser.add_argument("--log", required=True, help="the log of the session that wrote it")
    args = parser.parse_args()

    marks = read_report(args.report)

    # The router leaves an empty report when it finishes clean, and an empty report left from an
    # earlier run looks the same. The last count in this route's log must therefore agree.
    with open(args.log, errors="replace") as handle:
        counts = COUNT.findall(handle.read())
    if not counts:
        raise ValueError(f"{args.log} holds no count of violations from the router")
    if int(counts[-1]) != len(marks):
        raise ValueError(f"{args.report} holds {len(marks)} marks, "
                         f"and the router's last count in {args.log} is {counts[-1]}")

    if not marks:
        print(f"PASS  no router marks in {args.report}")
        return 0

    classes = collections.Counter((mark["type"], mark["layer"]) for mark in marks)
    print(f"FAIL  {len(marks)} router marks in {args.report}")
    print(f"{'count':>5}  {'type':<24} layer")
    for (kind, layer), count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:>5}  {kind:<24} {layer}")
    return 1


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  the route could not be judged: {error}")
        status = 1
    sys.exit(status)
