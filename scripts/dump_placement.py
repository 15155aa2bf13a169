# Placed boxes of a database as TSV (kind, unit, x1, y1, x2, y2 in um), for scripts/layout_picture.py
import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    out.write(f"die\t-\t0\t0\t{die.xMax() / scale}\t{die.yMax() / scale}\n")
    for inst in block.getInsts():
        if not inst.isPlaced():
            continue
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            kind = "macro"
        elif master.isFiller() or master.getType().startswith("CORE_WELLTAP") or "TAP" in master.getName():
            kind = "tap"
        else:
            kind = "cell"
        unit = inst.getName().split("/")[0] if "/" in inst.getName() else "top"
        if "_bank" in unit:
            unit = "bank wrappers"
        if unit.startswith(("clkbuf", "clock_", "clk_input", "macro_clock")) or unit.endswith("\\"):
            unit = "clock tree"
        box = inst.getBBox()
        out.write(f"{kind}\t{unit}\t{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            box = pin.getBBox()
            out.write(f"pin\t{term.getName()}\t{box.xMin() / scale}\t{box.yMin() / scale}\t{box.xMax() / scale}\t{box.yMax() / scale}\n")
