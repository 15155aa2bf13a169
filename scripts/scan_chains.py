#!/usr/bin/env python3
"""Length, clock and polarity of each scan chain, as plusargs of the shift testbench"""
import argparse
import sys
from collections import Counter, defaultdict
from pathlib import Path

from gate_netlist import Netlist, is_flop, read_directions

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--chains", type=Path, required=True)
parser.add_argument("--models", type=Path, nargs="+", required=True)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

for path in [args.netlist, args.chains, *args.models]:
    if not path.is_file():
        sys.exit(f"SCAN FAIL missing {path}")

netlist = Netlist(args.netlist, read_directions(args.models))
instances = netlist.instances
if not instances:
    sys.exit(f"SCAN FAIL no cell instance read from {args.netlist}")
if netlist.unmodelled:
    sys.exit(f"SCAN FAIL no model for cells {' '.join(netlist.unmodelled)}")

chains = defaultdict(list)
for number, line in enumerate(args.chains.read_text().splitlines(), 1):
    if not line.strip():
        continue
    fields = line.split()
    if len(fields) != 2 or not fields[0].isdigit():
        sys.exit(f"SCAN FAIL {args.chains}:{number}: cannot read '{line}'")
    chains[int(fields[0])].append(fields[1].replace("\\", ""))
if not chains or sorted(chains) != list(range(len(chains))):
    sys.exit(f"SCAN FAIL {args.chains}: chains {sorted(chains)} are not numbered from 0")

notes = []
plusargs = [f"+chains={len(chains)}"]
for chain in sorted(chains):
    flops = chains[chain]
    missing = [name for name in flops if name not in instances]
    if missing:
        sys.exit(f"SCAN FAIL chain {chain}: {len(missing)} flops of the list are not in the netlist, first {missing[0]}")

    # Polarity along the listed order. A link that the netlist lacks is only noted here, and
    # the shift simulation then fails the chain.
    inverted = 0
    expected = ("port", f"scan_in[{chain}]")
    for position, name in enumerate(flops):
        cell, connections = instances[name]
        source, path_inverted, _ = netlist.trace(connections.get("SI", ""), is_flop)
        if source != expected:
            notes.append(f"chain {chain} position {position}: scan input of {name} comes from {source[1]}, "
                         f"listed after {expected[1]}")
        inverted ^= path_inverted ^ (1 if "QN" in connections else 0)
        expected = ("cell", name)
    output_net = netlist.assigns.get(f"scan_out[{chain}]", f"scan_out[{chain}]")
    source, path_inverted, _ = netlist.trace(output_net, is_flop)
    if source != expected:
        notes.append(f"chain {chain}: scan_out[{chain}] comes from {source[1]}, the list ends on {expected[1]}")
    inverted ^= path_inverted

    # Clock port of the chain
    clocks = Counter()
    for name in flops:
        root, _, _ = netlist.trace(instances[name][1].get("CLK", ""))
        clocks[root[1] if root[0] == "port" else "?"] += 1
    clock, count = clocks.most_common(1)[0]
    if clock not in ("clk", "ring_clk"):
        sys.exit(f"SCAN FAIL chain {chain}: flops are clocked from '{clock}'")
    if count != len(flops):
        notes.append(f"chain {chain}: {len(flops) - count} flops are not on {clock}")

    plusargs += [f"+length{chain}={len(flops)}", f"+invert{chain}={inverted}",
                 f"+ring_clock{chain}={int(clock == 'ring_clk')}"]
    print(f"chain {chain}  {clock:8s} {len(flops):5d} flops  {'inverting' if inverted else 'non-inverting'}  "
          f"first {flops[0]}  last {flops[-1]}")

# Flops that no chain holds
listed = {name for flops in chains.values() for name in flops}
left = sorted((instances[name][0], name) for name in instances if is_flop(instances[name][0]) and name not in listed)
for cell, name in left:
    print(f"not on a chain: {cell} {name}")
for note in notes[:20]:
    print(f"note: {note}")
if len(notes) > 20:
    print(f"note: {len(notes) - 20} more")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(" ".join(plusargs) + "\n")
