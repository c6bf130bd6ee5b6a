#!/usr/bin/env python3
# ============================================================================
# scan_chains.py: scan chains traced through a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|\d+|\S")
DIRECTIONS = ("input", "output", "inout")
CLOCK_GATES = ("sg13g2_slgcp", "sg13g2_lgcp")
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
LOCKUP = re.compile(r"sg13g2_dlhq_\d+$")
# Antenna diodes have one input and no function; sign-off's netlist has them
# on the top's scan inputs, and the flow's netlist leaves them out.
DIODE = re.compile(r"sg13g2_antennanp$")


LOCKUPS_ON_CHAINS = set()
LOCKUP_OUTPUTS = {}


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Port directions of library cells
# ----------------------------------------------------------------------------

def library_ports(paths):
    """Direction and width of every port of every module in the given models."""
    ports = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", Path(path).read_text(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            table = {}
            for decl in re.finditer(r"\b(input|output|inout)\b\s*(?:wire|reg)?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?([^;]*);", match.group(2)):
                direction = decl.group(1)
                if decl.group(2):
                    bits = range_bits(int(decl.group(3)), int(decl.group(4)))
                else:
                    bits = None
                for name in decl.group(5).split(","):
                    name = name.strip()
                    if re.fullmatch(r"\w+", name):
                        table[name] = (direction, bits)
            ports[match.group(1)] = table
    return ports


def range_bits(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


# ----------------------------------------------------------------------------
# Structural netlist
# ----------------------------------------------------------------------------

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.buses = {}
        self.instances = {}
        self.drivers = {}

    def bits(self, name):
        if name in self.buses:
            return [f"{name}[{i}]" for i in self.buses[name]]
        return [name]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise NetlistError(f"expected {expected!r}, found {token!r} at token {self.position}")
        self.position += 1
        return token

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take())
        while self.take() != ";":
            pass
        while True:
            keyword = self.take()
            if keyword == "endmodule":
                return module
            if keyword in DIRECTIONS or keyword in ("wire", "tri", "supply0", "supply1"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.assignment(module)
            else:
                self.instance(module, keyword)

    def declaration(self, module, keyword):
        bits = None
        if self.peek() == "[":
            self.take()
            msb = int(self.take())
            self.take(":")
            lsb = int(self.take())
            self.take("]")
            bits = range_bits(msb, lsb)
        while True:
            name = self.take()
            if bits is not None:
                module.buses[name] = bits
            if keyword in DIRECTIONS:
                module.ports[name] = (keyword, bits)
            if self.take() == ";":
                return

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if "'" in token:
            width = token.split("'")[0]
            return [f"const:{token}"] * int(width or 1)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                return [f"{token}[{i}]" for i in range_bits(high, low)]
            self.take("]")
            return [f"{token}[{high}]"]
        return module.bits(token)

    def assignment(self, module):
        target = self.expression(module)
        self.take("=")
        source = self.expression(module)
        self.take(";")
        for left, right in zip(target, source):
            module.instances[f"assign:{left}"] = ("assign", {"A": right, "X": left})
            module.drivers[left] = (f"assign:{left}", "X")

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"parameterised instance of {master} is not expected in a netlist")
        name = self.take()
        self.take("(")
        pins = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take()
        self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

def connect(modules, library):
    """Expand bus pins to bits and record the driver of every net."""
    for module in modules.values():
        for name, (master, pins) in list(module.instances.items()):
            if master == "assign":
                continue
            if master in modules:
                ports = modules[master].ports
            elif master in library:
                ports = library[master]
            else:
                raise NetlistError(f"{module.name}: no model gives the ports of {master} ({name})")
            expanded = {}
            for pin, nets in pins.items():
                if pin not in ports:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin} ({name})")
                direction, bits = ports[pin]
                keys = [pin] if bits is None else [f"{pin}[{i}]" for i in bits]
                if nets and len(nets) != len(keys):
                    raise NetlistError(f"{module.name}: {name}.{pin} has {len(nets)} bits, the port {len(keys)}")
                for key, net in zip(keys, nets):
                    expanded[key] = net
                    if direction == "output":
                        if net in module.drivers:
                            raise NetlistError(f"{module.name}: net {net} has two drivers")
                        module.drivers[net] = (name, key)
            module.instances[name] = (master, expanded)


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace(modules, module, start, prefix):
    """Follow a net back to a scan input port. Returns (port bit, flops, inversions)."""
    flops = []
    inversions = 0
    net = start
    seen = set()
    while True:
        if net in seen:
            raise NetlistError(f"{module.name}: scan path loops at {net}")
        seen.add(net)
        if module.ports.get(net.split("[")[0], ("",))[0] == "input":
            flops.reverse()
            return net, flops, inversions
        if net not in module.drivers:
            raise NetlistError(f"{module.name}: scan path from {start} stops at undriven net {net}")
        name, pin = module.drivers[net]
        master, pins = module.instances[name]
        if "SCD" in pins and pin == "Q":
            flops.append(prefix + name)
            net = pins["SCD"]
        elif master == "assign" or BUFFER.match(master):
            net = pins["A"]
        elif LOCKUP.match(master):
            LOCKUPS_ON_CHAINS.add(prefix + name)
            LOCKUP_OUTPUTS[prefix + name] = (module, pins["Q"], prefix)
            net = pins["D"]
        elif INVERTER.match(master):
            inversions += 1
            net = pins["A"]
        elif master in modules and pin.startswith("scan_out["):
            inner = modules[master]
            port, inner_flops, inner_inversions = trace(modules, inner, pin, f"{prefix}{name}/")
            if not port.startswith("scan_in["):
                raise NetlistError(f"{master}: {pin} traces back to {port}, not a scan input")
            flops += reversed(inner_flops)
            inversions += inner_inversions
            net = pins[port]
        else:
            raise NetlistError(f"{module.name}: scan path from {start} reaches {master} {name}.{pin}")


def loads(modules, module, net, prefix, library):
    """Every cell pin that NET reaches through buffers, inverters and module inputs."""
    found = []
    for name, (master, pins) in module.instances.items():
        for pin, value in pins.items():
            if value != net:
                continue
            if master == "assign":
                if pin == "A":
                    found += loads(modules, module, pins["X"], prefix, library)
            elif master in modules:
                if modules[master].ports[pin.split("[")[0]][0] == "input":
                    found += loads(modules, modules[master], pin, f"{prefix}{name}/", library)
            elif DIODE.match(master):
                continue
            elif library[master][pin.split("[")[0]][0] == "input":
                if BUFFER.match(master) or INVERTER.match(master):
                    output = next(key for key in pins if library[master][key.split("[")[0]][0] == "output")
                    found += loads(modules, module, pins[output], prefix, library)
                else:
                    found.append((f"{prefix}{name}", master, pin))
    return found


def scan_data_only(modules, top, library):
    """Outside shift mode, scan inputs and lock-up latches must reach scan data pins alone."""
    failures = []
    for name, (module, net, prefix) in sorted(LOCKUP_OUTPUTS.items()):
        ends = loads(modules, module, net, prefix, library)
        if not ends:
            failures.append(f"lock-up latch {name} drives nothing")
        for end, master, pin in ends:
            if pin != "SCD":
                failures.append(f"lock-up latch {name} drives {end}.{pin} ({master}), not only scan data")
    for bit in top.bits("scan_in"):
        for end, master, pin in loads(modules, top, bit, "", library):
            if pin != "SCD" and not (LOCKUP.match(master) and pin == "D" and end in LOCKUPS_ON_CHAINS):
                failures.append(f"{bit} drives {end}.{pin} ({master}), not only scan data")
    return failures


def storage(modules, module, prefix, library):
    """Every flop below a module, as (scan flops, flops and latches without a scan input)."""
    scan = []
    plain = []
    for name, (master, pins) in module.instances.items():
        if master in modules:
            inner_scan, inner_plain = storage(modules, modules[master], f"{prefix}{name}/", library)
            scan += inner_scan
            plain += inner_plain
        elif master.startswith(CLOCK_GATES) or master == "assign":
            continue
        elif "SCD" in library.get(master, {}):
            scan.append(prefix + name)
        elif "Q" in library.get(master, {}) and {"CLK", "GATE", "GATE_N"} & set(library[master]):
            plain.append(prefix + name)
    return scan, plain


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--model", action="append", required=True, help="cell or macro Verilog model")
    parser.add_argument("--out", required=True, help="chain table for the testbench")
    arguments = parser.parse_args()

    try:
        library = library_ports(arguments.model)
        modules = {}
        for path in arguments.netlist:
            modules.update(Parser(Path(path).read_text()).modules())
        if arguments.top not in modules:
            raise NetlistError(f"module {arguments.top} is not in the netlists")
        connect(modules, library)
        top = modules[arguments.top]

        outputs = top.bits("scan_out")
        inputs = top.bits("scan_in")
        if "scan_out" not in top.ports or "scan_in" not in top.ports:
            raise NetlistError(f"{arguments.top} has no scan_in or scan_out port")

        chains = []
        for out_bit in outputs:
            index = int(out_bit[len("scan_out["):-1])
            port, flops, inversions = trace(modules, top, out_bit, "")
            chains.append((index, port, flops, inversions))
    except NetlistError as error:
        print(f"scan_chains: FAIL {error}")
        return 1

    # Checks
    failures = []
    scan, plain = storage(modules, top, "", library)
    # A lock-up latch passes its bit within the cycle, so it adds no stage,
    # and it is allowed only where a chain runs through it.
    for name in plain:
        if name not in LOCKUPS_ON_CHAINS:
            failures.append(f"flop or latch {name} has no scan input")
    chained = {}
    for index, port, flops, _ in chains:
        if port != f"scan_in[{index}]":
            failures.append(f"scan_out[{index}] traces back to {port}")
        if not flops:
            failures.append(f"chain {index} holds no flop")
        for flop in flops:
            if flop in chained:
                failures.append(f"flop {flop} is on chains {chained[flop]} and {index}")
            chained[flop] = index
    for name in sorted(set(scan) - set(chained)):
        failures.append(f"scan flop {name} is on no chain")
    failures += scan_data_only(modules, top, library)
    total = sum(len(flops) for _, _, flops, _ in chains)

    # Report
    print(f"scan_chains: {arguments.top}, {len(chains)} chains, {total} flops on chains, {len(scan)} scan flops in the netlist, "
          f"{len(LOCKUPS_ON_CHAINS)} lock-up latches")
    print(f"{'chain':>5}  {'length':>6}  {'inverted':>8}  first flop / last flop")
    for index, port, flops, inversions in sorted(chains):
        first = flops[0] if flops else "-"
        last = flops[-1] if flops else "-"
        print(f"{index:>5}  {len(flops):>6}  {inversions % 2:>8}  {first} / {last}")
    with open(arguments.out, "w") as table:
        print(len(chains), file=table)
        for index, _, flops, inversions in sorted(chains):
            print(index, len(flops), inversions % 2, file=table)

    for failure in failures[:50]:
        print(f"scan_chains: FAIL {failure}")
    if len(failures) > 50:
        print(f"scan_chains: FAIL and {len(failures) - 50} more")
    if total != len(scan):
        print(f"scan_chains: FAIL {total} flops on chains against {len(scan)} scan flops")
        failures.append("count")
    if failures:
        return 1
    print("scan_chains: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
