#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan.py : scan chains of a placed netlist
# ------------------------------------------------------------------------------

import argparse
import fnmatch
import re
import sys

CHAINS = 16
RING_CHAIN = 15
FIRST_STAGES = ("*.meta*_reg", "*.stage1_reg")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|SDFL|DHL|DLL)\w*_ASAP7_75t_(L|R|SL)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|R|SL)$")
CLOCK_GATE = re.compile(r"^ICG\w*_ASAP7_75t_(L|R|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "module"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bdhBDH][0-9a-fA-FxXzZ_]+|\d+|[().,{}\[\]:=]")


class Netlist:
    """Flat structural Verilog: instances with their pin nets, and port names."""

    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"\bendmodule\b", ";", text)
        self.cells = {}
        self.pins = {}
        self.ports = set()
        self.alias = {}
        modules = 0
        for statement in text.split(";"):
            tokens = TOKEN.findall(statement)
            if not tokens:
                if statement.strip():
                    raise ValueError(f"statement not understood: {statement.strip()[:80]}")
                continue
            if "".join(tokens).replace(" ", "") != "".join(statement.split()):
                raise ValueError(f"statement not understood: {' '.join(statement.split())[:80]}")
            keyword = tokens[0]
            if keyword == "module":
                modules += 1
            elif keyword in ("input", "output", "inout"):
                self._ports(tokens)
            elif keyword in DECLARATIONS:
                continue
            elif keyword == "assign":
                if len(tokens) != 4 or tokens[2] != "=":
                    raise ValueError(f"assign not understood: {' '.join(tokens)[:80]}")
                self._join(self._name(tokens[1]), self._name(tokens[3]))
            else:
                self._instance(tokens)
        if modules != 1 or not self.cells:
            raise ValueError(f"expected one flat module with instances, found {modules} modules")
        self.loads = {}
        self.drivers = {}

    def _name(self, token):
        return token[1:] if token.startswith("\\") else token

    def _ports(self, tokens):
        width = None
        names = tokens[1:]
        if names and names[0] == "[":
            high, low = int(names[1]), int(names[3])
            width = range(min(high, low), max(high, low) + 1)
            names = names[5:]
        for name in names:
            if name == ",":
                continue
            name = self._name(name)
            if width is None:
                self.ports.add(name)
            else:
                self.ports.update(f"{name}[{bit}]" for bit in width)

    def _join(self, left, right):
        root_left, root_right = self.net(left), self.net(right)
        if root_left != root_right:
            self.alias[root_left] = root_right

    def net(self, name):
        while name in self.alias:
            name = self.alias[name]
        return name

    def _instance(self, tokens):
        if len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise ValueError(f"instance not understood: {' '.join(tokens)[:80]}")
        cell, name = tokens[0], self._name(tokens[1])
        pins = {}
        body = tokens[3:-1]
        index = 0
        while index < len(body):
            if body[index] == ",":
                index += 1
                continue
            if body[index] != "." or body[index + 2] != "(":
                raise ValueError(f"pin of {name} not understood")
            pin = body[index + 1]
            depth, end = 1, index + 3
            while depth:
                depth += {"(": 1, ")": -1}.get(body[end], 0)
                end += 1
            value = body[index + 3:end - 1]
            if len(value) == 1 and not re.match(r"\d", value[0]):
                pins[pin] = self._name(value[0])
            index = end
        self.cells[name] = cell
        self.pins[name] = pins

    def connect(self, directions):
        """Loads and drivers of every net, given the output pins of each cell type."""
        self.port_nets = {self.net(port): port for port in self.ports}
        for name, pins in self.pins.items():
            outputs = directions(self.cells[name])
            for pin, net in pins.items():
                net = self.net(net)
                if pin in outputs:
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def output_pins(cell):
    if SCAN_FLOP.match(cell) or PLAIN_FLOP.match(cell):
        return {"QN", "Q"}
    if CLOCK_GATE.match(cell):
        return {"GCLK"}
    if cell.startswith("fakeregfile"):
        return {"rdata_out"}
    if cell.startswith(("TIEHI", "TIELO")):
        return {"H", "L"}
    if cell.startswith(("FA", "HA")):
        return {"CON", "SN"}
    return {"Y"}


def clock_port(netlist, flop):
    net = netlist.net(netlist.pins[flop]["CLK"])
    inversions = 0
    for _ in range(64):
        if net in netlist.port_nets:
            if inversions % 2:
                raise ValueError(f"{flop} takes an inverted clock")
            return netlist.port_nets[net]
        if net not in netlist.drivers:
            raise ValueError(f"clock net {net} of {flop} has no driver")
        cell, _ = netlist.drivers[net]
        kind = netlist.cells[cell]
        if CLOCK_GATE.match(kind):
            net = netlist.net(netlist.pins[cell]["CLK"])
        elif BUFFER.match(kind) or INVERTER.match(kind):
            inversions += 1 if INVERTER.match(kind) else 0
            net = netlist.net(netlist.pins[cell]["A"])
        else:
            raise ValueError(f"clock net {net} of {flop} is driven by a {kind}")
    raise ValueError(f"no clock port within 64 levels of {flop}")


def source_port(netlist, net):
    """The port behind a net, through buffers; None if logic drives it."""
    net = netlist.net(net)
    while net not in netlist.port_nets:
        if net not in netlist.drivers:
            return None
        cell, _ = netlist.drivers[net]
        if not BUFFER.match(netlist.cells[cell]):
            return None
        net = netlist.net(netlist.pins[cell]["A"])
    return netlist.port_nets[net]


def next_scan_input(netlist, net):
    """Scan flops whose SI hangs on a net, or scan_out ports, through buffers and
    inverters, each with the number of inverters on the way."""
    found = []
    pending = [(netlist.net(net), 0)]
    while pending:
        current, inversions = pending.pop()
        port = netlist.port_nets.get(current, "")
        if port.startswith("scan_out["):
            found.append(("port", port, inversions))
        for cell, pin in netlist.loads.get(current, []):
            kind = netlist.cells[cell]
            if pin == "SI" and SCAN_FLOP.match(kind):
                found.append(("flop", cell, inversions))
            elif pin == "A" and (BUFFER.match(kind) or INVERTER.match(kind)):
                step = 1 if INVERTER.match(kind) else 0
                pending.append((netlist.net(netlist.pins[cell]["Y"]), inversions + step))
    return found


def trace_chains(netlist):
    """{chain: [flop, ...]} from each scan_in port to its scan_out port, and
    {chain: inverters} between the flops."""
    chains = {}
    inverters = {}
    for chain in range(CHAINS):
        start = f"scan_in[{chain}]"
        if start not in netlist.ports:
            raise ValueError(f"no port {start}")
        order = []
        count = 0
        net = netlist.net(start)
        while True:
            steps = next_scan_input(netlist, net)
            if len(steps) != 1:
                raise ValueError(f"chain {chain} forks or stops after {order[-1] if order else start}: {steps[:4]}")
            kind, name, inversions = steps[0]
            count += inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    raise ValueError(f"chain {chain} ends on {name}")
                break
            if name in order or len(order) > len(netlist.cells):
                raise ValueError(f"chain {chain} loops at {name}")
            order.append(name)
            net = netlist.pins[name].get("QN")
            if net is None:
                raise ValueError(f"{name} in chain {chain} has no QN net")
        chains[chain] = order
        inverters[chain] = count
    return chains, inverters


def check(path):
    netlist = Netlist(path)
    netlist.connect(output_pins)
    faults = []

    scan_flops = [name for name, cell in netlist.cells.items() if SCAN_FLOP.match(cell)]
    plain = [name for name, cell in netlist.cells.items() if PLAIN_FLOP.match(cell)]
    if plain:
        faults.append(f"{len(plain)} flops have no scan, for example {plain[0]}")
    for flop in scan_flops:
        enable = netlist.pins[flop].get("SE")
        if enable is None or source_port(netlist, enable) != "scan_en":
            faults.append(f"{flop} has SE on {enable}, not on scan_en")
            break

    chains, _ = trace_chains(netlist)
    seen = {}
    for chain, order in chains.items():
        if not order:
            faults.append(f"chain {chain} is empty")
            continue
        wanted = "ring_clk" if chain == RING_CHAIN else "core_clk"
        clocks = {flop: clock_port(netlist, flop) for flop in order}
        mixed = [flop for flop, clock in clocks.items() if clock != wanted]
        if mixed:
            faults.append(f"chain {chain} holds {len(mixed)} flops not on {wanted}, for example {mixed[0]} on {clocks[mixed[0]]}")
        if any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in FIRST_STAGES):
            faults.append(f"chain {chain} ends on the synchroniser stage {order[-1]}")
        for flop in order:
            if flop in seen:
                faults.append(f"{flop} is in chains {seen[flop]} and {chain}")
            seen[flop] = chain
    missing = [flop for flop in scan_flops if flop not in seen]
    if missing:
        faults.append(f"{len(missing)} scan flops are in no chain, for example {missing[0]}")
    return chains, faults


def main():
    parser = argparse.ArgumentParser(description="Check the scan chains of a netlist.")
    parser.add_argument("netlist")
    args = parser.parse_args()
    try:
        chains, faults = check(args.netlist)
    except (OSError, ValueError, KeyError) as error:
        print(f"check_scan: FAIL: {error}")
        return 1
    lengths = " ".join(str(len(chains[chain])) for chain in sorted(chains))
    print(f"check_scan: {len(chains)} chains, lengths {lengths}")
    for fault in faults:
        print(f"check_scan: {fault}")
    print("check_scan: FAIL" if faults else "check_scan: PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
