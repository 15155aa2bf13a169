"""Reading of flat gate netlists as OpenROAD writes them, for the gate-level checks."""
import re

KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def clean(net):
    net = net.strip()
    return net[1:].strip() if net.startswith("\\") else net


def read_directions(paths):
    """Output pins of every module in the model files"""
    outputs = {}
    for path in paths:
        for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", path.read_text(), re.M | re.S):
            outputs[name] = set(re.findall(r"^\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)\s*[;,]", body, re.M))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.text = path.read_text()
        self.instances = {}
        self.spans = {}
        for match in INSTANCE.finditer(self.text):
            cell, name, pins = match.groups()
            if cell in KEYWORDS:
                continue
            connections = {pin: clean(net) for pin, net in re.findall(r"\.(\w+)\(([^(){}]*)\)", pins)}
            self.instances[clean(name)] = (cell, connections)
            self.spans[clean(name)] = match.span()
        self.assigns = {clean(left): clean(right)
                        for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", self.text, re.M)}
        self.inputs = set()
        for width, names in re.findall(r"^\s*input\s+(\[\d+:\d+\])?\s*([^;]+);", self.text, re.M):
            for port in names.split(","):
                port = port.strip()
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    self.inputs.update(f"{port}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
                else:
                    self.inputs.add(port)
        self.drivers = {}
        self.unmodelled = sorted({cell for cell, _ in self.instances.values() if cell not in outputs})
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if pin in outputs.get(cell, ()) and net:
                    self.drivers[net] = (name, pin)

    def trace(self, net, stop=lambda cell: False):
        """Follow a net back through buffers, inverters and clock gates to a port or a stopping cell.
        Gives the source as (kind, name), the number of inversions modulo 2, and the cells passed."""
        inverted = 0
        path = []
        for _ in range(64):
            net = self.assigns.get(net, net)
            if net in self.inputs:
                return ("port", net), inverted, path
            if net not in self.drivers:
                return ("undriven", net), inverted, path
            name, pin = self.drivers[net]
            cell, connections = self.instances[name]
            if stop(cell):
                return ("cell", name), inverted, path
            if re.match(r"(BUF|HB|CKBUF)", cell):
                net = connections.get("A", "")
            elif re.match(r"(INV|CKINV)", cell):
                net = connections.get("A", "")
                inverted ^= 1
            elif cell.startswith("ICG"):
                net = connections.get("CLK", "")
            else:
                return ("cell", name), inverted, path
            path.append(name)
        return ("loop", net), inverted, path


def is_flop(cell):
    return bool(re.match(r"(SDF|DFF)", cell))
