#!/usr/bin/env python3
# Floorplan and scan targets of the umq block, held against the flow settings and a placed database

import argparse
import fnmatch
import re
import sys

PIN_SIDES = {
    "WEST": ["arr_*"],
    "NORTH": ["req_*"],
    "EAST": ["res_*"],
    "SOUTH": ["clk", "ring_clk", "rst_n", "ring_rst_n", "ring_in_*", "ring_out_*", "scan_*"],
}
UTILIZATION_PCT = 50.0
UTILIZATION_TOLERANCE_PCT = 5.0
ASPECT_RATIO = 1.2
HALO_UM = 2.0
CHANNEL_UM = 12.0
SIGNAL_LAYERS = ("M2", "M7")
SUPPLY_LAYERS = ("M8", "M9")
MACRO = "fakeregfile_128x64"
CHAINS = 8
RING_CHAIN = 7

results = []


def report(item, passed, detail):
    results.append(passed)
    print(f"{'PASS' if passed else 'FAIL'}  {item:<18} {detail}")


def read_settings(path):
    settings = {}
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def check_settings(settings):
    layers = (settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER"))
    report("routing layers", layers == SIGNAL_LAYERS, f"signals on {layers[0]} to {layers[1]}")

    wrong = []
    for side, patterns in PIN_SIDES.items():
        if settings.get(f"UMQ_PINS_{side}", "").split() != patterns:
            wrong.append(f"{side.lower()} has {settings.get(f'UMQ_PINS_{side}')!r}")
    report("pin side settings", not wrong, "; ".join(wrong) or "as specified")

    core = [float(value) for value in settings.get("CORE_AREA", "0 0 0 0").split()]
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height if height else 0.0
    report("outline", abs(ratio - ASPECT_RATIO) < 0.02, f"core {width:.3f} x {height:.3f} um, {ratio:.3f}:1")

    halo = (settings.get("MACRO_ROWS_HALO_X"), settings.get("MACRO_ROWS_HALO_Y"))
    report("halo setting", all(value and float(value) == HALO_UM for value in halo), f"{halo[0]} x {halo[1]} um")


def side_patterns(settings):
    return {side: settings.get(f"UMQ_PINS_{side}", "").split() for side in PIN_SIDES}


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def driver(net):
    for iterm in net.getITerms():
        if iterm.getIoType() == "OUTPUT":
            return iterm
    return None


def clock_source(net):
    for _ in range(32):
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        source = driver(net)
        if source is None:
            return None
        inst = source.getInst()
        clock_pin = inst.findITerm("CLK") or inst.findITerm("A")
        if clock_pin is None or clock_pin.getNet() is None:
            return None
        net = clock_pin.getNet()
    return None


def is_buffer(inst):
    return inst.getMaster().getName().startswith("BUF")


def shift_loads(net):
    """Scan inputs and output ports reached from a net through buffers."""
    found, nets, seen = [], [net], set()
    while nets:
        current = nets.pop()
        if current.getName() in seen:
            continue
        seen.add(current.getName())
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(bterm.getName())
        for iterm in current.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if iterm.getIoType() != "INPUT":
                continue
            if pin == "SI":
                found.append(inst)
            elif is_buffer(inst) and inst.findITerm("Y").getNet() is not None:
                nets.append(inst.findITerm("Y").getNet())
    return found


def check_database(odb_path, settings, legalized):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    core = block.getCoreArea()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]

    # Utilization
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in insts)
    core_area = core.dx() * core.dy()
    utilization = 100.0 * area / core_area
    report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
           f"{utilization:.1f}% of the core (cells, taps and macros), target {UTILIZATION_PCT:.0f} +- "
           f"{UTILIZATION_TOLERANCE_PCT:.0f}")

    # Keep-outs
    halo = int(HALO_UM * dbu)
    zones = []
    for macro in macros:
        box = macro.getBBox()
        zones.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
    intruders = []
    for inst in insts:
        if inst.getMaster().getType() == "BLOCK" or not inst.isPlaced():
            continue
        box = inst.getBBox()
        if any(box.xMin() < x2 and x1 < box.xMax() and box.yMin() < y2 and y1 < box.yMax() for x1, y1, x2, y2 in zones):
            intruders.append(inst.getName())
    rows = [row.getName() for row in block.getRows()
            if any(row.getBBox().xMin() < x2 and x1 < row.getBBox().xMax() and row.getBBox().yMin() < y2
                   and y1 < row.getBBox().yMax() for x1, y1, x2, y2 in zones)]
    # Global placement may still overlap the halos, which legalization then clears, so there
    # only the rows are held to the keep-outs.
    if not legalized:
        intruders = []
    report("keep-outs", len(macros) == 12 and not intruders and not rows,
           f"{len(macros)} macros, {len(intruders)} cells and {len(rows)} rows within {HALO_UM} um of a macro"
           + (f", such as {intruders[:3]}" if intruders else ""))

    # Macro orientation
    problems = []
    by_row = {}
    for macro in macros:
        if macro.getMaster().getName() != MACRO:
            problems.append(f"{macro.getName()} is a {macro.getMaster().getName()}")
        by_row.setdefault(macro.getBBox().yMin(), []).append(macro)
    if len(by_row) != 2 or any(len(row) != 6 for row in by_row.values()):
        problems.append(f"rows of {[len(row) for row in by_row.values()]} macros")
    for index, y in enumerate(sorted(by_row)):
        row = sorted(by_row[y], key=lambda macro: macro.getBBox().xMin())
        # Row 0 is flipped so that the read-data pins of both rows face the centre.
        facing = ({"R180"}, {"MX"}) if index == 0 else ({"MY"}, {"R0"})
        for column, macro in enumerate(row):
            expected = facing[column % 2]
            if macro.getOrient() not in expected:
                problems.append(f"{macro.getName()} is {macro.getOrient()}, not {'/'.join(expected)}")
            store = "entry_bank" if column < 4 else "handle_bank"
            if store not in macro.getName():
                problems.append(f"{macro.getName()} sits in column {column}")
        for left, right in zip(row[0::2], row[1::2]):
            channel = (right.getBBox().xMin() - left.getBBox().xMax()) / dbu
            if abs(channel - CHANNEL_UM) > 0.5:
                problems.append(f"channel of {channel:.2f} um beside {left.getName()}")
    report("macro orientation", not problems, "; ".join(problems[:4]) or "two rows of three facing pairs")

    # Pin sides
    patterns = side_patterns(settings)
    wrong, south_west = [], []
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = bterm.getBBox()
        if box.xMin() <= die.xMin():
            side = "WEST"
        elif box.xMax() >= die.xMax():
            side = "EAST"
        elif box.yMin() <= die.yMin():
            side = "SOUTH"
        elif box.yMax() >= die.yMax():
            side = "NORTH"
        else:
            side = "inside"
        name = bterm.getName()
        if side == "inside" or not matches(name, patterns.get(side, [])):
            wrong.append(f"{name} on {side.lower()}")
        if side == "SOUTH" and box.xMax() <= (die.xMin() + die.xMax()) // 2:
            south_west.append(name)
    report("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f", such as {wrong[:3]}" if wrong else ""))
    report("south-west free", not south_west,
           f"{len(south_west)} pins on the west half of the south edge" + (f": {south_west[:3]}" if south_west else ""))

    # Scan flops
    scan = [inst for inst in insts if inst.getMaster().getName().startswith("SDF")]
    plain = [inst for inst in insts if inst.getMaster().isSequential() and inst.getMaster().getType() == "CORE"
             and not inst.getMaster().getName().startswith(("SDF", "ICG"))]
    domains = {}
    for inst in scan:
        domains.setdefault(clock_source(inst.findITerm("CLK").getNet()), []).append(inst)
    counts = ", ".join(f"{len(flops)} on {source}" for source, flops in sorted(domains.items(), key=str))
    report("scan flops", bool(scan) and set(domains) <= {"clk", "ring_clk"},
           f"{counts}; {len(plain)} plain flops kept")

    # Chains
    problems, chained = [], 0
    for chain in range(CHAINS):
        port = block.findBTerm(f"scan_in[{chain}]")
        net = port.getNet() if port else None
        length, end = 0, None
        while net is not None:
            loads = shift_loads(net)
            if len(loads) != 1:
                problems.append(f"chain {chain} forks or stops after {length} flops")
                break
            if isinstance(loads[0], str):
                end = loads[0]
                break
            flop = loads[0]
            length += 1
            expected = "ring_clk" if chain == RING_CHAIN else "clk"
            if clock_source(flop.findITerm("CLK").getNet()) != expected:
                problems.append(f"chain {chain} holds {flop.getName()} of another clock")
            net = flop.findITerm("QN").getNet()
            last = flop
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        elif length and "first_stage" in last.getName():
            problems.append(f"chain {chain} ends on a synchronizer first stage")
        chained += length
    if chained != len(scan):
        problems.append(f"{chained} of {len(scan)} scan flops on chains")
    report("chains", not problems, "; ".join(problems[:4]) or f"{CHAINS} chains, {chained} flops")

    # Supply layers
    layers = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        for swire in net.getSWires():
            for wire in swire.getWires():
                if not wire.isVia():
                    layers.setdefault(net.getName(), set()).add(wire.getTechLayer().getName())
    pins = {}
    signal_pins = set()
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    pins.setdefault(bterm.getName(), set()).add(layer)
                else:
                    signal_pins.add(layer)
    tech = db.getTech()
    lowest = tech.findLayer(SIGNAL_LAYERS[0]).getRoutingLevel()
    highest = tech.findLayer(SIGNAL_LAYERS[1]).getRoutingLevel()
    stray = sorted(layer for layer in signal_pins if not lowest <= tech.findLayer(layer).getRoutingLevel() <= highest)
    supply_ok = all(set(SUPPLY_LAYERS) <= layers.get(net, set()) and pins.get(net, set()) == set(SUPPLY_LAYERS)
                    for net in ("VDD", "VSS"))
    report("supply layers", supply_ok and not stray,
           f"VDD pins on {sorted(pins.get('VDD', []))}, VSS pins on {sorted(pins.get('VSS', []))}"
           + (f"; signal pins on {stray}" if stray else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--odb")
    parser.add_argument("--settings-only", action="store_true")
    parser.add_argument("--global-placement", action="store_true", help="the database is not legalized yet")
    arguments = parser.parse_args()

    try:
        settings = read_settings(arguments.config)
        check_settings(settings)
        if not arguments.settings_only:
            if not arguments.odb:
                raise RuntimeError("no placed database given")
            check_database(arguments.odb, settings, not arguments.global_placement)
    except Exception as error:
        report("run", False, f"the check could not finish: {error!r}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
