#!/usr/bin/env python3
# Metal of the GDS under each short of a router report, flattened and merged

import argparse
import json
import sys

import klayout.db as db

from drc_report import read_report

# ASAP7 drawing layers of the routing metals
LAYERS = {"M1": (19, 0), "M2": (20, 0), "M3": (30, 0), "M4": (40, 0), "M5": (50, 0),
          "M6": (60, 0), "M7": (70, 0)}

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="umq")
    parser.add_argument("--shapes", help="the shorts' shapes by net, from scripts/route_marks.py --json")
    args = parser.parse_args()

    shorts = [mark for mark in read_report(args.report) if "Short" in mark["type"]]
    shapes = {}
    if args.shapes:
        with open(args.shapes) as handle:
            for mark in json.load(handle):
                shapes[(tuple(round(value, 4) for value in mark["box"]), mark["layer"])] = mark["shapes"]
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        raise ValueError(f"{args.gds} has no cell {args.top}")

    # Each short's box, grown by 0.1 um, with the merged metal that crosses it
    print(f"{len(shorts)} shorts in {args.report}")
    for mark in shorts:
        if mark["layer"] not in LAYERS:
            raise ValueError(f"no GDS layer for {mark['layer']}")
        layer = layout.layer(*LAYERS[mark["layer"]])
        x1, y1, x2, y2 = mark["box"]
        window = db.DBox(x1 - 0.1, y1 - 0.1, x2 + 0.1, y2 + 0.1).to_itype(layout.dbu)
        metal = db.Region(top.begin_shapes_rec_touching(layer, window)).merged()
        inside = metal & db.Region(db.DBox(x1, y1, x2, y2).to_itype(layout.dbu))
        pieces = [polygon for polygon in metal.each() if polygon.touches(window)]
        print(f"{mark['type']} on {mark['layer']} at ({x1:.3f}, {y1:.3f}) - ({x2:.3f}, {y2:.3f}): "
              f"{len(pieces)} merged pieces of metal cross the window, "
              f"{inside.area() * layout.dbu * layout.dbu:.6f} um2 of metal inside the mark; " + " ".join(f"{kind}:{name}" for kind, name in mark["sources"]))

        # One merged piece that holds metal of both nets is a short in the GDS.
        nets = shapes.get((tuple(round(value, 4) for value in mark["box"]), mark["layer"]))
        if args.shapes and nets is None:
            raise ValueError(f"no shapes for the short at {mark['box']}")
        if nets and len(nets) == 2:
            joined = 0
            for piece in pieces:
                piece_region = db.Region(piece)
                touched = [any(not piece_region.interacting(db.Region(db.DBox(*rect[1:]).to_itype(layout.dbu))).is_empty()
                               for rect in found) for _, found in nets]
                joined += all(touched)
            print(f"    pieces that hold metal of both {nets[0][0]} and {nets[1][0]}: {joined}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL  the GDS could not be read against the marks: {error}")
        status = 1
    sys.exit(status)
