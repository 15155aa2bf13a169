"""Signal pin groups of a routed block by edge and layer, with the span of their centres"""
import argparse
import collections
import re
import sys

import odb
from openroad import Design, Tech


def edge_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()
    die = block.getDieArea()
    microns = block.getDbUnitsPerMicron()

    groups = collections.defaultdict(list)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [box for pin in bterm.getBPins() for box in pin.getBoxes()]
        if len(boxes) != 1:
            print(f"FAIL  {bterm.getName()}: {len(boxes)} pin shapes, expected one")
            return 1
        box = boxes[0]
        edge = edge_of(box, die)
        along = (box.yMin() + box.yMax()) / 2 if edge in ("west", "east") else (box.xMin() + box.xMax()) / 2
        groups[(edge, box.getTechLayer().getName())].append((along, bterm.getName()))

    if not groups:
        print(f"FAIL  {args.odb}: no signal pin read")
        return 1

    # A gap of more than a micron starts a new group on the same edge
    runs = []
    for (edge, layer), pins in sorted(groups.items()):
        pins.sort()
        start = 0
        for index in range(1, len(pins) + 1):
            if index == len(pins) or pins[index][0] - pins[index - 1][0] > microns:
                runs.append((edge, layer, pins[start:index]))
                start = index

    print(f"{'edge':<6} {'layer':<5} {'pins':>4}  {'span (um)':<22} {'pitch (um)':<10} ports")
    for edge, layer, pins in runs:
        axis = "y" if edge in ("west", "east") else "x"
        pitch = min((b[0] - a[0] for a, b in zip(pins, pins[1:])), default=0) / microns
        ports = sorted({re.sub(r"\[\d+\]$", "", name) for _, name in pins})
        span = f"{axis} {pins[0][0] / microns:.3f} to {pins[-1][0] / microns:.3f}"
        print(f"{edge:<6} {layer:<5} {len(pins):>4}  {span:<22} {pitch:<10.3f} {', '.join(ports)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
