#!/usr/bin/env python3
# Scan chains of a written netlist, traced from scan_in to scan_out through SCD pins
import argparse
import re
import sys

CHAINS = 8
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "COUT", "SUM", "dout0", "dout1"}
BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|clkdlybuf4s\d+|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTER = re.compile(r"sky130_fd_sc_hd__(inv|clkinv)_\d+$")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__se?df\w+$")
LOCKUP_LATCH = re.compile(r"sky130_fd_sc_hd__dlxtn_\d+$")
FLOP = re.compile(r"sky130_fd_sc_hd__\w*df\w+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


class Netlist:
    def __init__(self, text):
        self.text = text
        self.ports = {}
        self.instances = []
        self.assigns = []
        self.parse([t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))])

    def parse(self, tokens):
        position = tokens.index("module") + 1
        self.name = tokens[position]
        position = tokens.index(";", position) + 1
        while tokens[position] != "endmodule":
            end = tokens.index(";", position)
            statement = tokens[position:end]
            position = end + 1
            keyword = statement[0]
            if keyword in ("input", "output", "inout"):
                width = 1
                names = statement[1:]
                if names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                for name in names:
                    if name != ",":
                        self.ports[name] = (keyword, width)
            elif keyword == "wire":
                continue
            elif keyword == "assign":
                equals = statement.index("=")
                self.assigns.append((self.bits(statement[1:equals])[0], self.bits(statement[equals + 1:])[0]))
            else:
                self.instances.append(self.instance(statement))

    # one net name per bit, most significant first
    def bits(self, tokens):
        if tokens[0] == "{":
            result = []
            group = []
            for token in tokens[1:-1]:
                if token == ",":
                    result += self.bits(group)
                    group = []
                else:
                    group.append(token)
            return result + self.bits(group)
        if re.match(r"\d+'", tokens[0]):
            return ["<constant>"]
        if len(tokens) == 4 and tokens[1] == "[":
            return [f"{tokens[0]}[{tokens[2]}]"]
        if tokens[0] in self.ports and self.ports[tokens[0]][1] > 1:
            return [f"{tokens[0]}[{i}]" for i in range(self.ports[tokens[0]][1] - 1, -1, -1)]
        return [tokens[0]]

    def instance(self, tokens):
        cell, name = tokens[0], tokens[1]
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] == ".":
                pin = tokens[position + 1]
                depth = 0
                start = position + 3
                for end in range(position + 2, len(tokens)):
                    depth += {"(": 1, ")": -1}.get(tokens[end], 0)
                    if depth == 0:
                        break
                pins[pin] = self.bits(tokens[start:end]) if end > start else []
                position = end + 1
            else:
                position += 1
        return (cell, name, pins)


def connect(netlist):
    drivers = {}
    loads = {}
    for cell, name, pins in netlist.instances:
        for pin, nets in pins.items():
            for bit, net in enumerate(nets):
                entry = (cell, name, pin, bit)
                if pin in OUTPUT_PINS:
                    drivers.setdefault(net, []).append(entry)
                else:
                    loads.setdefault(net, []).append(entry)
    return drivers, loads


# A port bit written through an assign has its own net under another name, so any cell pin that
# names the port bit itself is on a different net that only shares the name.
def detached_port_bits(netlist, drivers, loads):
    assigned = {}
    for left, right in netlist.assigns:
        port, net = (left, right) if left.split("[")[0] in netlist.ports else (right, left)
        assigned[port] = net
    return {port: len(drivers.get(port, [])) + len(loads.get(port, []))
            for port in assigned if port in drivers or port in loads}


def rename_detached(text, ports):
    def replace(match):
        token = match.group(0)
        if token.startswith("\\") or match.start() >= assign_start:
            return token
        return renamed[re.sub(r"\s", "", token)]
    renamed = {port: re.sub(r"\W", "_", port) + "detached" for port in ports}
    pattern = "|".join([r"\\\S+"] + [re.escape(port.split("[")[0]) + r"\s*\[\s*" + port.split("[")[1][:-1] + r"\s*\]"
                                     for port in ports])
    assign_start = text.find("\n assign ")
    if assign_start < 0:
        assign_start = len(text)
    text = re.sub(r"(?<![\w$])(?:" + pattern + ")", replace, text)
    declarations = "".join(f" wire {name};\n" for name in renamed.values())
    first_wire = text.find("\n wire ") + 1
    return text[:first_wire] + declarations + text[first_wire:]


def trace(netlist, drivers, loads, chain):
    port_of = {}
    for left, right in netlist.assigns:
        if left.startswith("scan_out["):
            port_of.setdefault(right, []).append(left)
    for port in netlist.ports:
        if port.startswith("scan_out"):
            for bit in range(netlist.ports[port][1]):
                port_of.setdefault(f"scan_out[{bit}]", []).append(f"scan_out[{bit}]")

    net = f"scan_in[{chain}]"
    flops = []
    latches = []
    buffers = 0
    inversions = 0
    seen = set()
    while True:
        # every scan element that this net reaches through buffers and inverters
        found = []
        pending = [(net, 0, 0)]
        while pending:
            current, parity, depth = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            for port in port_of.get(current, []):
                found.append(("port", port, parity, depth))
            for cell, name, pin, _ in loads.get(current, []):
                if pin == "SCD" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, parity, depth))
                elif pin == "D" and LOCKUP_LATCH.match(cell):
                    found.append(("latch", name, parity, depth))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                    pending.append((outputs[name], parity ^ bool(INVERTER.match(cell)), depth + 1))
        if len(found) != 1:
            where = f"after {flops[-1]}" if flops else "at scan_in"
            if not found:
                raise ValueError(f"chain {chain} ends {where} with {len(flops)} flops: no scan element follows")
            raise ValueError(f"chain {chain} forks {where} into {', '.join(entry[1] for entry in found[:4])}")
        kind, name, parity, depth = found[0]
        inversions += parity
        buffers += depth
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"chain {chain} ends at {name} after {len(flops)} flops")
            return flops, latches, buffers, inversions % 2
        (flops if kind == "flop" else latches).append(name)
        net = outputs[name]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--prepared", required=True)
    parser.add_argument("--plusargs", required=True)
    arguments = parser.parse_args()

    with open(arguments.netlist) as source:
        text = source.read()
    netlist = Netlist(text)
    drivers, loads = connect(netlist)
    failed = 0

    detached = detached_port_bits(netlist, drivers, loads)
    if detached:
        failed += 1
        for port, count in sorted(detached.items()):
            print(f"FAIL netlist port {port}: the port's net is written under another name, and {count} cell pins "
                  f"name {port} for a different net; simulated with that net renamed")
        text = rename_detached(text, detached)
        netlist = Netlist(text)
        drivers, loads = connect(netlist)
    else:
        print("PASS netlist ports: no cell pin names a port bit whose net has another name")
    with open(arguments.prepared, "w") as prepared:
        prepared.write(text)

    global outputs
    outputs = {}
    for cell, name, pins in netlist.instances:
        for pin in ("X", "Y", "Q"):
            if pin in pins and pins[pin]:
                outputs[name] = pins[pin][0]

    plusargs = []
    chained = 0
    for chain in range(CHAINS):
        try:
            flops, latches, buffers, inverted = trace(netlist, drivers, loads, chain)
        except ValueError as error:
            failed += 1
            print(f"FAIL trace: {error}")
            continue
        chained += len(flops)
        plusargs += [f"+length{chain}={len(flops)}", f"+inverted{chain}={inverted}"]
        print(f"chain {chain}: length {len(flops)} flops, {len(latches)} lockup latches, "
              f"{buffers} buffers on the path, {'inverting' if inverted else 'not inverting'}")

    scan_flops = sum(1 for cell, _, _ in netlist.instances if SCAN_FLOP.match(cell))
    others = {}
    for cell, _, _ in netlist.instances:
        if FLOP.match(cell) and not SCAN_FLOP.match(cell):
            others[cell] = others.get(cell, 0) + 1
    print(f"scan flops on the traced chains: {chained} of {scan_flops}")
    print("flops without scan: " + (", ".join(f"{count} {cell}" for cell, count in sorted(others.items())) or "none"))

    with open(arguments.plusargs, "w") as output:
        output.write(" ".join(plusargs) + "\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
