#!/usr/bin/env python3
# Floorplan, cell mix and scan targets of the umq block, held against the flow settings and a database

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
ASPECT_TOLERANCE = 0.02
SLVT_SHARE_PCT = 28.0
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


def note(item, detail):
    print(f"INFO  {item:<18} {detail}")


def box_setting(settings, name):
    values = [float(value) for value in settings.get(name, "").split()]
    if len(values) != 4:
        raise RuntimeError(f"{name} is not set to four numbers in the settings")
    return values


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

    core = box_setting(settings, "CORE_AREA")
    width, height = core[2] - core[0], core[3] - core[1]
    ratio = width / height if height else 0.0
    inside = True
    if "DIE_AREA" in settings:
        die = box_setting(settings, "DIE_AREA")
        inside = die[0] <= core[0] < core[2] <= die[2] and die[1] <= core[1] < core[3] <= die[3]
    report("outline", abs(ratio - ASPECT_RATIO) < ASPECT_TOLERANCE and inside,
           f"core {width:.3f} x {height:.3f} um, {ratio:.3f}:1"
           + ("" if inside else f", not inside the die {die}"))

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


def physical_only(master):
    return master.getType() in ("CORE_WELLTAP", "CORE_SPACER") or master.getName().startswith(
        ("TAPCELL", "FILLER", "DECAP"))


def check_outline(block, settings):
    dbu = block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()
    frozen_die = [round(value * dbu) for value in box_setting(settings, "DIE_AREA")]
    frozen_core = [round(value * dbu) for value in box_setting(settings, "CORE_AREA")]
    site = block.getRows()[0].getSite()
    # The floorplan snaps the core to whole sites and rows, so it may move by less than one of each.
    slack = (site.getWidth(), site.getHeight(), site.getWidth(), site.getHeight())
    die_box = (die.xMin(), die.yMin(), die.xMax(), die.yMax())
    core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())
    problems = []
    if any(abs(actual - frozen) > 1 for actual, frozen in zip(die_box, frozen_die)):
        problems.append(f"die is {[value / dbu for value in die_box]}, frozen {settings['DIE_AREA']}")
    if any(abs(actual - frozen) >= step for actual, frozen, step in zip(core_box, frozen_core, slack)):
        problems.append(f"core is {[value / dbu for value in core_box]}, frozen {settings['CORE_AREA']}")
    ratio = core.dx() / core.dy()
    if abs(ratio - ASPECT_RATIO) >= ASPECT_TOLERANCE:
        problems.append(f"core is {ratio:.3f}:1")
    report("frozen outline", not problems,
           "; ".join(problems) or f"die and core as frozen, core {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um, "
           f"{ratio:.3f}:1")


def check_cells(block, insts, final):
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()

    # Utilization
    # Fill and decap are left out, because after routing they cover every free site.
    counted = [inst for inst in insts if inst.getMaster().getType() != "CORE_SPACER"
               and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in counted)
    utilization = 100.0 * area / (core.dx() * core.dy())
    detail = (f"{utilization:.1f}% of the {core.dx() / dbu:.3f} x {core.dy() / dbu:.3f} um core "
              f"(cells, taps and macros, {area / dbu / dbu:.0f} um2)")
    if final:
        note("utilization", detail)
    else:
        report("utilization", abs(utilization - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT,
               f"{detail}, target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")

    # SLVT share
    # Counted are the standard cells of class CORE: logic, flops and every buffer, clock and hold
    # buffers included. Taps, fill and decap are physical only, and the tie cells (always of the
    # primary threshold) are left out as well, which makes the share a little higher.
    cells = [inst for inst in insts if inst.getMaster().getType() == "CORE" and not physical_only(inst.getMaster())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    share = 100.0 * slvt / len(cells) if cells else 100.0
    report("SLVT share", bool(cells) and share <= SLVT_SHARE_PCT,
           f"{slvt} of {len(cells)} standard cells, {share:.1f}%, at most {SLVT_SHARE_PCT:.0f}%")


def check_database(odb_path, settings, stage, eco_pins):
    import odb

    db = odb.dbDatabase.create()
    odb.read_db(db, odb_path)
    block = db.getChip().getBlock()
    insts = list(block.getInsts())
    macros = [inst for inst in insts if inst.getMaster().getType() == "BLOCK"]
    final = stage == "final"

    check_outline(block, settings)
    check_cells(block, insts, final)
    if not final:
        check_keepouts(block, insts, macros, legalized=stage != "global")
    check_macros(block, macros)
    check_pins(block, settings, eco_pins)
    if not final:
        check_scan(block, insts)
    check_supply(db, block)


def check_keepouts(block, insts, macros, legalized):
    dbu = block.getDbUnitsPerMicron()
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


def check_macros(block, macros):
    dbu = block.getDbUnitsPerMicron()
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


def check_pins(block, settings, eco_pins=False):
    """Pins on their edges. With eco_pins, the I/O ECO's revision: the result ports leave the east
    edge for the west half of the south edge, which holds nothing else."""
    die = block.getDieArea()
    patterns = side_patterns(settings)
    if eco_pins:
        patterns["EAST"] = [pattern for pattern in patterns["EAST"] if pattern != "res_*"]
        patterns["SOUTH"] = patterns["SOUTH"] + ["res_*"]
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
        west_half = side == "SOUTH" and box.xMax() <= (die.xMin() + die.xMax()) // 2
        result = eco_pins and matches(name, ["res_*"])
        if side == "inside" or not matches(name, patterns.get(side, [])):
            wrong.append(f"{name} on {side.lower()}")
        elif result and not west_half:
            wrong.append(f"{name} on the east half of the south edge")
        elif west_half and not result:
            south_west.append(name)
    report("pin sides", not wrong, f"{len(wrong)} pins off their edge" + (f", such as {wrong[:3]}" if wrong else ""))
    if eco_pins:
        report("south-west results only", not south_west,
               f"{len(south_west)} other pins on the west half of the south edge"
               + (f": {south_west[:3]}" if south_west else ""))
    else:
        report("south-west free", not south_west,
               f"{len(south_west)} pins on the west half of the south edge"
               + (f": {south_west[:3]}" if south_west else ""))


def check_scan(block, insts):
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


def check_supply(db, block):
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
    stages = parser.add_mutually_exclusive_group()
    stages.add_argument("--global-placement", action="store_true", help="the database is not legalized yet")
    stages.add_argument("--final", action="store_true", help="the routed database, without scan and keep-out checks")
    parser.add_argument("--eco-pins", action="store_true",
                        help="the I/O ECO's revision, with the result pins on the west half of the south edge")
    arguments = parser.parse_args()
    stage = "global" if arguments.global_placement else "final" if arguments.final else "placed"

    try:
        settings = read_settings(arguments.config)
        check_settings(settings)
        if not arguments.settings_only:
            if not arguments.odb:
                raise RuntimeError("no database given")
            check_database(arguments.odb, settings, stage, arguments.eco_pins)
    except Exception as error:
        report("run", False, f"the check could not finish: {error!r}")

    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


main()
