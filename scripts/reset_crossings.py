#!/usr/bin/env python3
# ============================================================================
# reset_crossings.py: asynchronous reset paths into clock-domain crossings
# ============================================================================

import argparse
import json
import re
import subprocess
import sys
import time
from collections import deque
from pathlib import Path

# Functional mode
HOLD = {"test_mode": "1'b0", "scan_en": "1'b0"}
YOSYS_TIMEOUT_S = 600

# Sequential cells of the netlist: clock pin and asynchronous pins. Every
# other input is on the D side.
SEQUENTIAL = {
    "$dff":      ("CLK", ()),
    "$dffe":     ("CLK", ()),
    "$sdff":     ("CLK", ()),
    "$sdffe":    ("CLK", ()),
    "$sdffce":   ("CLK", ()),
    "$adff":     ("CLK", ("ARST",)),
    "$adffe":    ("CLK", ("ARST",)),
    "$aldff":    ("CLK", ("ALOAD", "AD")),
    "$aldffe":   ("CLK", ("ALOAD", "AD")),
    "$dffsr":    ("CLK", ("SET", "CLR")),
    "$dffsre":   ("CLK", ("SET", "CLR")),
    "$dlatch":   ("EN", ()),
    "$adlatch":  ("EN", ("ARST",)),
    "$dlatchsr": ("EN", ("SET", "CLR")),
}

# Kit cells, read from Liberty as black boxes
MACRO_CLOCKS = {"RM_IHPSG13_1P_512x64_c2_bm_bist": ("A_CLK", "A_BIST_CLK")}
CLOCK_GATES = ("sg13g2_slgcp_", "sg13g2_lgcp_")
GATE_CLOCK = "CLK"
GATE_OUTPUT = "GCLK"

# Combinational cells by how output bits depend on input bits
BITWISE = {"$not", "$pos", "$buf", "$and", "$or", "$xor", "$xnor", "$bweqx"}
CARRY = {"$add", "$sub", "$neg", "$mul"}
WHOLE = {
    "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$logic_not", "$logic_and", "$logic_or",
    "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool",
    "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx",
    "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$lut", "$sop",
}
NO_OUTPUT = {"$scopeinfo", "$print", "$check", "$assert", "$assume", "$cover", "$live", "$fair"}


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist from Yosys
# ----------------------------------------------------------------------------

def yosys_script(design, root, liberty, netlist):
    lines = [f"read_liberty -lib {path}" for path in liberty]
    options = ["--threads 1", f"--top {design['top']}"]
    options += [f"-I {root / folder}" for folder in design.get("inc") or []]
    options += [f"-D {define}" for define in design.get("defines") or []]
    files = " ".join(str(root / name) for name in design["files"])
    lines.append(f"read_slang {' '.join(options)} {files}")
    lines += [f"hierarchy -top {design['top']}", "proc", "flatten"]

    # Held inputs become constants, so their muxes fold away. opt_dff is not
    # run, because its slices lose the registers' names.
    lines.append("delete -port " + " ".join(f"{design['top']}/{name}" for name in HOLD))
    lines += [f"connect -set {name} {value}" for name, value in HOLD.items()]
    lines += ["opt_expr", "opt_clean", "memory", "opt_expr", "opt_clean"]
    lines.append(f"write_json {netlist}")
    return "\n".join(lines) + "\n"


def run_yosys(design, root, liberty, out):
    netlist = out / f"{design['top']}.json"
    script = out / "yosys.ys"
    log = out / "yosys.log"
    script.write_text(yosys_script(design, root, liberty, netlist))
    netlist.unlink(missing_ok=True)
    try:
        result = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)],
                                stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True,
                                timeout=YOSYS_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise CheckError(f"Yosys ran past {YOSYS_TIMEOUT_S} s (log {log})")
    if result.returncode != 0 or not netlist.is_file():
        tail = (result.stderr.strip().splitlines() or ["no message"])[-1]
        raise CheckError(f"Yosys failed: {tail} (log {log})")
    return json.loads(netlist.read_text())["modules"][design["top"]]


# ----------------------------------------------------------------------------
# Graph
# ----------------------------------------------------------------------------

def number(value):
    return int(value, 2) if isinstance(value, str) and value and set(value) <= {"0", "1"} else 0


def extended(vector, index, signed):
    if index < len(vector):
        return [vector[index]]
    if signed and vector:
        return [vector[-1]]
    return []


def comb_arcs(name, cell):
    """Pairs of output bit and the input bits it depends on."""
    kind = cell["type"]
    pins = cell["connections"]
    parameters = cell.get("parameters", {})
    a = pins.get("A", [])
    b = pins.get("B", [])
    s = pins.get("S", [])
    y = pins.get("Y", [])
    if kind in BITWISE:
        a_signed = number(parameters.get("A_SIGNED"))
        b_signed = number(parameters.get("B_SIGNED"))
        for index, out in enumerate(y):
            yield out, extended(a, index, a_signed) + extended(b, index, b_signed)
    elif kind in CARRY:
        for index, out in enumerate(y):
            yield out, a[:index + 1] + b[:index + 1]
    elif kind == "$mux":
        for index, out in enumerate(y):
            yield out, [a[index], b[index]] + s
    elif kind == "$bwmux":
        for index, out in enumerate(y):
            yield out, [a[index], b[index], s[index]]
    elif kind == "$pmux":
        width = len(y)
        for index, out in enumerate(y):
            yield out, [a[index]] + b[index::width] + s
    elif kind == "$bmux":
        width = len(y)
        for index, out in enumerate(y):
            yield out, a[index::width] + s
    elif kind == "$demux":
        width = len(a)
        for index, out in enumerate(y):
            yield out, [a[index % width]] + s
    elif kind == "$tribuf":
        for index, out in enumerate(y):
            yield out, [a[index]] + pins["EN"]
    elif kind in WHOLE:
        directions = cell["port_directions"]
        inputs = [bit for pin, bits in pins.items() if directions[pin] == "input" for bit in bits]
        for pin, bits in pins.items():
            if directions[pin] == "output":
                for out in bits:
                    yield out, inputs
    else:
        raise CheckError(f"cell {name} of type {kind} has no model in this check")


# Vector pins of the sequential cells, one bit for each register bit
BIT_PINS = ("D", "Q", "AD", "SET", "CLR")


def register_bits(cell):
    """A multi-bit register as one cell a bit, so that each bit has its own role."""
    width = len(cell["connections"].get("Q", []))
    if width <= 1:
        return [cell]
    parts = []
    for index in range(width):
        part = dict(cell)
        part["connections"] = {
            pin: ([bits[index]] if pin in BIT_PINS and len(bits) == width else bits)
            for pin, bits in cell["connections"].items()
        }
        parameters = dict(cell.get("parameters", {}))
        for key in ("ARST_VALUE", "SRST_VALUE"):
            value = parameters.get(key)
            if isinstance(value, str) and len(value) == width:
                parameters[key] = value[width - 1 - index]
        part["parameters"] = parameters
        parts.append(part)
    return parts


class Element:
    """A register, latch, SRAM macro or clock gate."""

    def __init__(self, name, cell):
        self.cell = name
        self.kind = cell["type"]
        self.clock_bits = []
        self.data = {}
        self.asynchronous = {}
        self.outputs = []
        self.domain = None
        self.reset_value = None
        self.name = name
        self.net = None


class Netlist:
    def __init__(self, module, clocks, resets):
        self.fanin = {}
        self.fanout = {}
        self.loads = {}
        self.elements = []
        self.driver = {}
        self.gated = {}
        self.inputs = {}
        self.names = {}
        self.shallow = {}
        self.clocks = clocks
        self.resets = resets

        for port, entry in module["ports"].items():
            if entry["direction"] == "input":
                for bit in entry["bits"]:
                    self.inputs[bit] = port
        missing = [port for port in clocks + resets if port not in module["ports"]]
        if missing:
            raise CheckError(f"ports {', '.join(missing)} not found in the netlist")

        for name, cell in module["cells"].items():
            self.add_cell(name, cell)
        self.name_bits(module)

    def add_arc(self, out, inputs):
        if not isinstance(out, int):
            return
        sources = [bit for bit in inputs if isinstance(bit, int)]
        self.fanin.setdefault(out, []).extend(sources)
        for bit in sources:
            self.fanout.setdefault(bit, []).append(out)

    def add_cell(self, name, cell):
        kind = cell["type"]
        if kind in NO_OUTPUT:
            return
        if kind in SEQUENTIAL:
            for index, part in enumerate(register_bits(cell)):
                self.add_element(name if index == 0 else f"{name}#{index}", part)
            return
        if not kind.startswith("$"):
            self.add_element(name, cell)
            return
        for out, inputs in comb_arcs(name, cell):
            self.add_arc(out, inputs)

    def add_element(self, name, cell):
        kind = cell["type"]
        pins = cell["connections"]
        directions = cell.get("port_directions", {})
        element = Element(name, cell)
        if kind in SEQUENTIAL:
            clock, asynchronous = SEQUENTIAL[kind]
            clocks = (clock,)
            outputs = ("Q",)
            if kind in ("$aldff", "$aldffe"):
                element.reset_value = pins["AD"]
            elif "ARST_VALUE" in cell.get("parameters", {}):
                element.reset_value = list(cell["parameters"]["ARST_VALUE"])[::-1]
        elif kind.startswith(CLOCK_GATES):
            clocks = (GATE_CLOCK,)
            asynchronous = ()
            outputs = ()
            self.gated[pins[GATE_OUTPUT][0]] = pins[GATE_CLOCK][0]
        elif kind in MACRO_CLOCKS:
            clocks = MACRO_CLOCKS[kind]
            asynchronous = ()
            outputs = tuple(pin for pin in pins if directions.get(pin) == "output")
        else:
            raise CheckError(f"cell {name} of type {kind} has no model in this check")

        for pin, bits in pins.items():
            if pin in clocks:
                element.clock_bits += [bit for bit in bits if isinstance(bit, int)]
            elif pin in asynchronous:
                element.asynchronous[pin] = bits
            elif pin in outputs:
                element.outputs += [bit for bit in bits if isinstance(bit, int)]
            elif directions.get(pin) == "input":
                element.data[pin] = bits
        for pin, bits in list(element.data.items()) + list(element.asynchronous.items()):
            for bit in bits:
                if isinstance(bit, int):
                    self.loads.setdefault(bit, []).append((element, pin))
        for bit in element.outputs:
            self.driver[bit] = element
        self.elements.append(element)

    # ------------------------------------------------------------------------
    # Readable names
    # ------------------------------------------------------------------------

    def name_bits(self, module):
        """The shallowest public name of every bit, and each element's own name."""
        nets = {}
        for name, entry in module["netnames"].items():
            if entry.get("hide_name"):
                continue
            bits = entry["bits"]
            offset = entry.get("offset", 0)
            upto = entry.get("upto", 0)
            nets[name] = entry
            for position, bit in enumerate(bits):
                if not isinstance(bit, int):
                    continue
                index = offset + (len(bits) - 1 - position if upto else position)
                label = name if len(bits) == 1 else f"{name}[{index}]"
                rank = (name.count("."), len(name))
                if bit not in self.names or rank < self.names[bit][0]:
                    self.names[bit] = (rank, label)
        self.names = {bit: label for bit, (rank, label) in self.names.items()}
        self.shallow = dict(self.names)

        for element in self.elements:
            element.name = self.element_name(element, nets)
            for position, bit in enumerate(element.outputs):
                own = element_bit_label(element, position, nets)
                if own:
                    self.names[bit] = own

    def element_name(self, element, nets):
        cell = element.cell.split("#")[0]
        if cell.startswith("$driver$"):
            base = cell[len("$driver$"):]
        elif cell.startswith("$memory\\"):
            base = cell[len("$memory\\"):].rsplit("$", 1)[0]
        elif not cell.startswith("$"):
            return cell
        else:
            base = None
        if base in nets:
            element.net = base
            bits = nets[base]["bits"]
            if element.outputs and sorted(element.outputs) != sorted(bit for bit in bits if isinstance(bit, int)):
                positions = sorted(bits.index(bit) for bit in element.outputs if bit in bits)
                if positions:
                    return f"{base}[{positions[-1]}:{positions[0]}]" if len(positions) > 1 else f"{base}[{positions[0]}]"
            return base
        if base:
            return base
        if element.outputs:
            return self.label(element.outputs[0])
        return cell

    def label(self, bit):
        return self.names.get(bit, f"(net {bit})")


def element_bit_label(element, position, nets):
    base = element.net
    if base is None:
        return None
    bits = nets[base]["bits"]
    bit = element.outputs[position]
    if bit not in bits:
        return None
    return base if len(bits) == 1 else f"{base}[{bits.index(bit)}]"


# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

def assign_domains(netlist):
    """Each element's clock port, traced back through logic and clock gates."""
    memo = {}

    def sources(start):
        if start in memo:
            return memo[start]
        found = set()
        seen = {start}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            if bit in netlist.inputs:
                found.add(netlist.inputs[bit])
                continue
            if bit in netlist.gated:
                following = [netlist.gated[bit]]
            elif bit in netlist.driver:
                found.add(f"register {netlist.driver[bit].name}")
                continue
            else:
                following = netlist.fanin.get(bit, [])
            for nxt in following:
                if nxt not in seen:
                    seen.add(nxt)
                    queue.append(nxt)
        memo[start] = frozenset(found)
        return memo[start]

    faults = []
    for element in netlist.elements:
        found = set()
        for bit in element.clock_bits:
            found |= sources(bit)
        clocks = [name for name in found if name in netlist.clocks]
        if len(clocks) == 1 and len(found) == 1:
            element.domain = clocks[0]
        else:
            faults.append(f"{element.name}: clock from {', '.join(sorted(found)) or 'nothing'}")
    if faults:
        raise CheckError("clocks that do not trace to exactly one clock port:\n  " + "\n  ".join(faults[:20]))


# ----------------------------------------------------------------------------
# Asynchronously changing nets
# ----------------------------------------------------------------------------

def asynchronous_nets(netlist):
    """Bits that can change between clock edges, and the bit that made each one."""
    parent = {}
    cleared = {}
    queue = deque()
    for bit, port in netlist.inputs.items():
        if port in netlist.resets:
            parent[bit] = None
            queue.append(bit)
    while queue:
        bit = queue.popleft()
        for nxt in netlist.fanout.get(bit, ()):
            if nxt not in parent:
                parent[nxt] = bit
                queue.append(nxt)
        for element, pin in netlist.loads.get(bit, ()):
            if pin in element.asynchronous and element not in cleared:
                cleared[element] = (pin, bit)
                for out in element.outputs:
                    if out not in parent:
                        parent[out] = bit
                        queue.append(out)
    return parent, cleared


# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

def reached_from(netlist, domain):
    reached = set()
    queue = deque()
    for element in netlist.elements:
        if element.domain == domain:
            for bit in element.outputs:
                reached.add(bit)
                queue.append(bit)
    while queue:
        bit = queue.popleft()
        for nxt in netlist.fanout.get(bit, ()):
            if nxt not in reached:
                reached.add(nxt)
                queue.append(nxt)
    return reached


def input_bits(element):
    for pin, bits in list(element.data.items()) + list(element.asynchronous.items()):
        for bit in bits:
            if isinstance(bit, int):
                yield pin, bit


def find_crossings(netlist):
    """Launch and capture elements, and the pairs between them."""
    reached = {domain: reached_from(netlist, domain) for domain in netlist.clocks}
    launch = set()
    capture = set()
    pairs = set()
    for element in netlist.elements:
        for other in netlist.clocks:
            if other == element.domain:
                continue
            starts = [bit for pin, bit in input_bits(element) if bit in reached[other]]
            if not starts:
                continue
            capture.add(element)
            seen = set(starts)
            queue = deque(starts)
            while queue:
                bit = queue.popleft()
                source = netlist.driver.get(bit)
                if source is not None:
                    if source.domain == other:
                        launch.add(source)
                        pairs.add((source, element))
                    continue
                for nxt in netlist.fanin.get(bit, ()):
                    if nxt in reached[other] and nxt not in seen:
                        seen.add(nxt)
                        queue.append(nxt)
    return launch, capture, pairs


# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------

class Finding:
    def __init__(self, element, role, pin, source, route):
        self.element = element
        self.role = role
        self.pin = pin
        self.source = source
        self.route = route


def origin_name(netlist, bit):
    if bit in netlist.inputs:
        return netlist.inputs[bit]
    return netlist.label(bit)


def trace(netlist, changing, element, pin, bits):
    """Every origin of asynchronous change that reaches the pin, one route each."""
    starts = [bit for bit in bits if isinstance(bit, int) and bit in changing]
    after = {bit: None for bit in starts}
    queue = deque(starts)
    origins = {}
    while queue:
        bit = queue.popleft()
        if bit in netlist.inputs or bit in netlist.driver:
            key = netlist.driver[bit].name if bit in netlist.driver else netlist.inputs[bit]
            origins.setdefault(key, bit)
            continue
        for nxt in netlist.fanin.get(bit, ()):
            if nxt in changing and nxt not in after:
                after[nxt] = bit
                queue.append(nxt)
    routes = {}
    for key, bit in origins.items():
        route = []
        while bit is not None:
            route.append(bit)
            bit = after[bit]
        routes[key] = route
    return routes


def origin_chain(netlist, changing, cleared, bit):
    """The registers and port behind an asynchronously cleared register."""
    chain = []
    element = netlist.driver.get(bit)
    while element is not None and element in cleared:
        start = cleared[element][1]
        while changing.get(start) is not None and start not in netlist.driver:
            start = changing[start]
        chain.append(origin_name(netlist, start))
        element = netlist.driver.get(start)
    return chain


def pin_label(element, pin):
    if pin in element.data:
        return pin
    value = element.reset_value or []
    if value and all(bit == "0" for bit in value):
        return f"{pin} (asynchronous clear)"
    if value and all(bit == "1" for bit in value):
        return f"{pin} (asynchronous set)"
    if value and all(bit in ("0", "1") for bit in value):
        return f"{pin} (asynchronous reset)"
    return f"{pin} (asynchronous load)"


def route_text(netlist, element, pin, route):
    names = []
    for bit in route:
        name = origin_name(netlist, bit)
        if name.startswith("(net") or (names and names[-1] == name):
            continue
        names.append(name)
    names.append(f"{element.name}/{pin}")
    return " > ".join(names)


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

ROLES = ("launch", "both", "capture")


def collect_findings(netlist, changing, launch, capture):
    findings = []
    for element in launch | capture:
        role = "both" if element in launch and element in capture else "launch" if element in launch else "capture"
        pins = list(element.data.items()) + list(element.asynchronous.items())
        for pin, bits in pins:
            routes = trace(netlist, changing, element, pin, bits)
            for source, route in sorted(routes.items()):
                findings.append(Finding(element, role, pin, source, route))
    findings.sort(key=lambda item: (ROLES.index(item.role), item.element.domain, item.element.name,
                                    item.pin, len(item.route), item.source))
    return findings


def source_text(netlist, changing, cleared, bit):
    text = origin_name(netlist, bit)
    alias = netlist.shallow.get(bit)
    if alias and alias != text:
        text += f" ({alias})"
    chain = origin_chain(netlist, changing, cleared, bit)
    if chain:
        text += ", cleared from " + " < ".join(chain)
    return text


def write_paths(path, netlist, changing, cleared, findings):
    with open(path, "w") as listing:
        for finding in findings:
            element = finding.element
            listing.write(f"{element.name} {pin_label(element, finding.pin)}, {finding.role} on {element.domain}\n")
            listing.write(f"  from {source_text(netlist, changing, cleared, finding.route[0])}\n")
            listing.write(f"  path {route_text(netlist, element, finding.pin, finding.route)}\n")


def summary(netlist, findings):
    """One row per register pin, or per pin of an array's words: paths and the shortest one."""
    rows = []
    groups = {}
    for finding in findings:
        array = re.sub(r"(\[[^\]]*\])+$", "", finding.element.name)
        groups.setdefault((array, finding.pin), []).append(finding)
    for (array, pin), group in groups.items():
        shortest = min(group, key=lambda item: len(item.route))
        element = shortest.element
        count = len({finding.element for finding in group})
        name = f"{array} ({count} bits)" if count > 1 else element.name
        rows.append((name, element.domain, shortest.role, pin_label(element, pin), str(len(group)),
                     route_text(netlist, element, pin, shortest.route)))
    header = ("Register", "Clock", "Role", "Pin", "Paths", "Shortest path")
    widths = [max(len(row[column]) for row in rows + [header]) + 2 for column in range(5)]
    lines = []
    for row in [header] + rows:
        lines.append("".join(f"{value:<{width}}" for value, width in zip(row, widths)) + row[5])
    return lines


def main():
    parser = argparse.ArgumentParser(
        description="List paths from asynchronously asserted resets into registers that launch or capture "
                    "a crossing between the design's clocks.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--liberty", action="append", default=[],
                        help="Liberty file whose cells are read as black boxes")
    parser.add_argument("--out", default="build/reset_crossings")
    args = parser.parse_args()

    started = time.monotonic()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    try:
        design_path = Path(args.design).resolve()
        design = json.loads(design_path.read_text())
        for path in args.liberty:
            if not Path(path).is_file():
                raise CheckError(f"Liberty file {path} not found")
        clocks = [clock["port"] for clock in design["clocks"]]
        resets = [design["reset"]["port"]] + [reset["port"] for reset in design.get("more_resets") or []]
        if len(clocks) < 2:
            raise CheckError("design.json names fewer than two clocks")

        module = run_yosys(design, design_path.parent, args.liberty, out)
        netlist = Netlist(module, clocks, resets)
        assign_domains(netlist)
        changing, cleared = asynchronous_nets(netlist)
        launch, capture, pairs = find_crossings(netlist)

        counts = {clock: sum(1 for element in netlist.elements if element.domain == clock) for clock in clocks}
        say(f"reset_crossings: {design['top']}, functional mode ({', '.join(f'{name} = 0' for name in HOLD)})")
        say("elements:  " + ", ".join(f"{count} on {clock}" for clock, count in counts.items()))
        say(f"crossings: {len(pairs)} register pairs, {len(launch)} launch and {len(capture)} capture elements")
        say(f"resets:    {', '.join(resets)}; {len(cleared)} elements cleared asynchronously from them")
        if not pairs or any(count == 0 for count in counts.values()):
            raise CheckError("no crossing between the clocks was found, so the netlist was not read as intended")

        with open(out / "crossings.txt", "w") as listing:
            for source, target in sorted(pairs, key=lambda pair: (pair[1].name, pair[0].name)):
                listing.write(f"{source.domain:<10} {source.name:<40} {target.domain:<10} {target.name}\n")

        findings = collect_findings(netlist, changing, launch, capture)
        write_paths(out / "paths.txt", netlist, changing, cleared, findings)
        say(f"paths:     {len(findings)}, every one in {out / 'paths.txt'}")
        say()
        if findings:
            for line in summary(netlist, findings):
                say(line)
            say()
            flagged = {finding.element for finding in findings}
            say(f"reset_crossings: FAIL ({len(findings)} paths into {len(flagged)} crossing elements, "
                f"{time.monotonic() - started:.0f} s)")
            status = 1
        else:
            say(f"reset_crossings: PASS (no asynchronously asserted reset reaches a crossing, "
                f"{time.monotonic() - started:.0f} s)")
            status = 0
    except (CheckError, OSError, ValueError, KeyError) as error:
        say(f"reset_crossings: FAIL ({type(error).__name__}: {error})")
        status = 1
    (out / "report.txt").write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
