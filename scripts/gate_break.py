#!/usr/bin/env python3
"""Copy of a gate netlist with the one fault that a rule file names"""
import argparse
import re
import sys
from pathlib import Path

from gate_netlist import Netlist, is_flop, read_directions


def replace_pin(text, span, pin, net):
    start, end = span
    statement, count = re.subn(rf"\.{pin}\((?:[^(){{}}]*)\)", lambda match: f".{pin}({net})", text[start:end])
    if count != 1:
        sys.exit(f"pin {pin} not found once in '{text[start:end][:80]}'")
    return text[:start] + statement + text[end:]


def escaped(net):
    return net if re.fullmatch(r"[A-Za-z_]\w*(\[\d+\])?", net) else f"\\{net} "


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", type=Path, required=True)
parser.add_argument("--rule", type=Path, required=True)
parser.add_argument("--models", type=Path, nargs="+", required=True)
parser.add_argument("--chains", type=Path)
parser.add_argument("--out", type=Path, required=True)
args = parser.parse_args()

rules = [line.split() for line in args.rule.read_text().splitlines() if line.strip() and not line.startswith("#")]
if len(rules) != 1:
    sys.exit(f"{args.rule}: expected one rule, found {len(rules)}")
rule = rules[0]
netlist = Netlist(args.netlist, read_directions(args.models))
text = netlist.text

# swap-scan-inputs CHAIN POSITION POSITION
if rule[0] == "swap-scan-inputs" and len(rule) == 4:
    if not args.chains:
        sys.exit("swap-scan-inputs needs --chains")
    chain = rule[1]
    flops = [fields[1].replace("\\", "") for fields in map(str.split, args.chains.read_text().splitlines())
             if fields and fields[0] == chain]
    first, second = (flops[int(position)] for position in rule[2:])
    first_net = netlist.instances[first][1]["SI"]
    second_net = netlist.instances[second][1]["SI"]
    # Edit the later statement first, so that the earlier span stays valid
    for name, net in sorted([(first, second_net), (second, first_net)], key=lambda item: -netlist.spans[item[0]][0]):
        text = replace_pin(text, netlist.spans[name], "SI", escaped(net))
    print(f"chain {chain}: SI of {first} and {second} swapped")
# open-flop-pin PORT PIN, on the flop behind an output port
elif rule[0] == "open-flop-pin" and len(rule) == 3:
    port, pin = rule[1:]
    source, _, _ = netlist.trace(netlist.assigns.get(port, port), is_flop)
    if source[0] != "cell" or not is_flop(netlist.instances[source[1]][0]):
        sys.exit(f"{port} is not driven by a flop through buffers, but by {source}")
    text = replace_pin(text, netlist.spans[source[1]], pin, "")
    print(f"{port}: pin {pin} of {source[1]} left open")
else:
    sys.exit(f"{args.rule}: cannot read rule '{' '.join(rule)}'")

args.out.parent.mkdir(parents=True, exist_ok=True)
args.out.write_text(text)
