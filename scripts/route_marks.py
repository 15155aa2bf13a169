#!/usr/bin/env python3
# Detailed router's marks by class, with the shapes behind each short

import argparse
import collections
import json
import sys

import odb

from drc_report import read_report

def find_net(block, name):
    # The report escapes brackets that the database may hold plain.
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


def read_block(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        raise RuntimeError(f"cannot read {path}")
    return db.getChip().getBlock()


class Classifier:
    def __init__(self, block, base_nets):
        self.block = block
        self.base_nets = base_nets

    def source(self, kind, name):
        if kind == "net":
            net = find_net(self.block, name)
            if net is None:
                raise ValueError(f"net {name} is not in the database")
            if net.getSigType() in ("POWER", "GROUND"):
                return "supply"
            if net.getNonDefaultRule() is not None:
                return "clock net with rule" if net.getSigType() == "CLOCK" else "signal net with rule"
            if net.getSigType() == "CLOCK":
                return "clock net"
            if self.base_nets is not None and name not in self.base_nets:
                return "new signal net"
            return "signal net"
        if kind == "inst":
            inst = self.block.findInst(name)
            if inst is None:
                raise ValueError(f"instance {name} is not in the database")
            return "macro" if inst.getMaster().isBlock() else "cell"
        if kind == "iterm":
            return "cell pin"
        if kind == "bterm":
            return "port"
        return "obstruction"


def net_shapes(block, net, layer, box):
    """Shapes of a net on a layer that touch a box, as (kind, rectangle)."""
    found = []
    wire = net.getWire()
    if wire is not None:
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        while paths.getNextPath(path):
            path_shape = odb.dbWirePathShape()
            while paths.getNextShape(path_shape):
                shape = path_shape.shape
                if shape.isVia():
                    # The via's outline over all its layers stands for its metal here.
                    via = shape.getTechVia() or shape.getVia()
                    if layer in (via.getBottomLayer(), via.getTopLayer()) and touches(shape.getBox(), box):
                        found.append(("via", shape.getBox()))
                elif shape.getTechLayer() == layer and touches(shape.getBox(), box):
                    found.append(("wire", shape.getBox()))
    for swire in net.getSWires():
        for sbox in swire.getWires():
            rect = odb.Rect(sbox.xMin(), sbox.yMin(), sbox.xMax(), sbox.yMax())
            if sbox.getTechLayer() == layer and touches(rect, box):
                found.append(("special", rect))
    for iterm in net.getITerms():
        for pin_layer, rect in iterm.getGeometries():
            if pin_layer == layer and touches(rect, box):
                found.append(("pin", rect))
    return found


def touches(rect, box):
    return not (rect.xMax() < box.xMin() or rect.xMin() > box.xMax()
                or rect.yMax() < box.yMin() or rect.yMin() > box.yMax())


def overlap(first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return max(width, 0) * max(height, 0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="the router's DRC report")
    parser.add_argument("--odb", required=True, help="the database that the router wrote")
    parser.add_argument("--base", help="database before the ECO, to mark its new nets")
    parser.add_argument("--shorts", action="store_true", help="list every short with its shapes")
    parser.add_argument("--json", help="write the shorts' shapes here, in um, for scripts/gds_marks.py")
    args = parser.parse_args()

    marks = read_report(args.report)
    block = read_block(args.odb)
    base_nets = None
    if args.base:
        base_nets = {net.getName() for net in read_block(args.base).getNets()}
    classifier = Classifier(block, base_nets)
    tech = block.getTech()
    dbu = block.getDbUnitsPerMicron()

    classes = collections.Counter()
    for mark in marks:
        kinds = sorted(classifier.source(kind, name) for kind, name in mark["sources"])
        mark["classes"] = " / ".join(kinds) if kinds else "no source"
        classes[(mark["type"], mark["layer"], mark["classes"])] += 1

    print(f"{len(marks)} marks in {args.report}")
    print(f"{'count':>5}  {'type':<24} {'layer':<6} sources")
    for (kind, layer, sources), count in sorted(classes.items(), key=lambda item: (-item[1], item[0])):
        print(f"{count:>5}  {kind:<24} {layer:<6} {sources}")

    if not args.shorts:
        return 0
    print()
    print("Shorts: shapes of each net inside the mark, and the area where they overlap")
    for mark in marks:
        if "Short" not in mark["type"]:
            continue
        layer = tech.findLayer(mark["layer"])
        x1, y1, x2, y2 = (round(value * dbu) for value in mark["box"])
        box = odb.Rect(x1, y1, x2, y2)
        nets = [find_net(block, name) for kind, name in mark["sources"] if kind == "net"]
        print(f"{mark['type']} on {mark['layer']} at ({mark['box'][0]:.3f}, {mark['box'][1]:.3f}) - "
              f"({mark['box'][2]:.3f}, {mark['box'][3]:.3f}): {mark['classes']}")
        shapes = []
        for net in nets:
            found = net_shapes(block, net, layer, box)
            shapes.append(found)
            kinds = collections.Counter(kind for kind, rect in found)
            listed = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())) or "none"
            print(f"    {net.getName()}: {listed}")
        if len(shapes) == 2:
            area = sum(overlap(first, second) for _, first in shapes[0] for _, second in shapes[1])
            print(f"    overlap of the two nets' shapes: {area / dbu / dbu:.6f} um2")
        mark["shapes"] = [[net.getName(), [[kind, rect.xMin() / dbu, rect.yMin() / dbu, rect.xMax() / dbu,
                                            rect.yMax() / dbu] for kind, rect in found]]
                          for net, found in zip(nets, shapes)]
    if args.json:
        with open(args.json, "w") as handle:
            json.dump([mark for mark in marks if "shapes" in mark], handle, indent=1)
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  the marks could not be read: {error}")
        status = 1
    sys.exit(status)
