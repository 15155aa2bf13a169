# Nets to reroute ahead of an ECO's detailed route: wires that meet a pin across a gcell line
#
# The router works in boxes of whole gcells. A worker takes in every pin that a wire of its net
# reaches inside the box, and stops with DRT-1231 when none of that pin's access points lies in
# the box. A wire point on a pin with a gcell line between it and the pin's access point can do
# that, once a worker ends on that line. Such a point is where an earlier route split an M2
# wire at a worker's edge. The nets listed here lose their wires before the route.

import argparse
import bisect
import sys

import odb


def line_between(grid, point, access):
    low, high = min(point, access), max(point, access)
    index = bisect.bisect_left(grid, low)
    while index < len(grid) and grid[index] <= high:
        line = grid[index]
        if point <= line < access or access < line <= point:
            return line
        index += 1
    return None


def wire_points(wire):
    points = {}
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        if path.layer is not None:
            points.setdefault(path.layer.getName(), set()).add((path.point.x(), path.point.y()))
        shape = odb.dbWirePathShape()
        while paths.getNextShape(shape):
            if shape.layer is not None:
                points.setdefault(shape.layer.getName(), set()).add((shape.point.x(), shape.point.y()))
    return points


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M2")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    if odb.read_db(db, args.odb) is None:
        raise RuntimeError(f"cannot read {args.odb}")
    block = db.getChip().getBlock()
    grid = block.getGCellGrid()
    if grid is None:
        raise RuntimeError(f"{args.odb} has no gcell grid")
    lines_x = list(grid.getGridX())
    lines_y = list(grid.getGridY())

    # The pin's access point is the router's preferred one, placed without the cell's rotation.
    listed = []
    pins = 0
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        points = wire_points(wire).get(args.layer)
        if not points:
            continue
        at_risk = 0
        for iterm in net.getITerms():
            origin = iterm.getInst().getLocation()
            access = [(origin[0] + ap.getPoint()[0], origin[1] + ap.getPoint()[1])
                      for ap in iterm.getPrefAccessPoints()]
            found = False
            for layer, rect in iterm.getGeometries():
                if layer.getName() != args.layer or not access:
                    continue
                for x, y in points:
                    if (x, y) in access or not (rect.xMin() <= x <= rect.xMax()
                                                and rect.yMin() <= y <= rect.yMax()):
                        continue
                    for access_x, access_y in access:
                        if line_between(lines_x, x, access_x) is not None \
                                or line_between(lines_y, y, access_y) is not None:
                            found = True
            at_risk += found
        if at_risk:
            pins += at_risk
            listed.append(net.getName())

    with open(args.out, "a") as handle:
        for name in listed:
            handle.write(name + "\n")
    print(f"Nets whose wire meets a pin across a gcell line from its access point: {len(listed)} "
          f"({pins} pins), written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
