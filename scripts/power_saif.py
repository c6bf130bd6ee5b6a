#!/usr/bin/env python3
# ============================================================================
# power_saif.py: window SAIF of one netlist scope
# ============================================================================

"""Cut a Verilator SAIF down to one netlist scope for OpenSTA's read_saif.

The scope becomes the root instance, its own nets stay (the netlist's
ports), each cell below it keeps its pin nets, and scopes inside a cell
model are dropped. Verilator counts the time before the record opened as
low time, so the duration is set to the window and T0 is recomputed from it.
Instance names are escaped the way OpenSTA names them (g_bank\\[0\\].u_bank).

usage: power_saif.py RAW_SAIF WINDOW_SAIF OPENED_NS SCOPE
"""

import re
import sys

TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()])+")
READABLE = re.compile(r"[A-Za-z_][A-Za-z0-9_$\[\]\\.]*$")


def fail(message):
    sys.exit(f"POWER ERROR: {message}")


def parse(text):
    text = re.sub(r"^\s*//.*$", "", text, flags=re.MULTILINE)
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) == 1:
                raise ValueError("unbalanced SAIF")
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced SAIF")
    return stack[0][0]


def children(node, keyword):
    return [child for child in node if isinstance(child, list) and child and child[0] == keyword]


def find_instance(node, name):
    for child in children(node, "INSTANCE"):
        if child[1] == name:
            return child
    return None


def escaped(name):
    name = re.sub(r"([\[\]])", r"\\\1", name)
    if not READABLE.match(name):
        fail(f"instance name {name} cannot be written for read_saif")
    return name


def net_lines(node, duration, indent):
    lines = []
    for block in children(node, "NET"):
        for net in block[1:]:
            if not isinstance(net, list) or len(net) < 2:
                fail(f"unread NET entry {net}")
            fields = {}
            for value in net[1:]:
                if not isinstance(value, list) or len(value) != 2 or not value[1].isdigit():
                    fail(f"unread state of net {net[0]}")
                fields[value[0]] = int(value[1])
            for state in ("T1", "TC"):
                if state not in fields:
                    fail(f"net {net[0]} has no {state}")
            high = fields["T1"]
            unknown = fields.get("TX", 0)
            floating = fields.get("TZ", 0)
            if high + unknown + floating > duration:
                fail(f"net {net[0]} is high for longer than the window")
            low = duration - high - unknown - floating
            lines.append(f"{indent}({net[0]} (T0 {low}) (T1 {high}) (TX {unknown}) (TZ {floating}) (TC {fields['TC']}))")
    if not lines:
        return []
    return [f"{indent[:-1]}(NET"] + lines + [f"{indent[:-1]})"]


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__.strip().splitlines()[-1])
    raw, window, opened_ns, scope = sys.argv[1:]

    with open(raw) as source:
        try:
            root = parse(source.read())
        except ValueError as error:
            fail(f"{raw}: {error}")
    header = {entry[0]: entry[1:] for entry in root[1:] if isinstance(entry, list) and entry[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"] or "DURATION" not in header:
        fail(f"{raw} has no 1ps timescale or no duration")
    opened = round(float(opened_ns) * 1000)
    duration = int(header["DURATION"][0]) - opened
    if duration <= 0:
        fail(f"{raw} ends before {opened_ns} ns")

    # Scope path below Verilator's TOP
    node = root
    top = find_instance(root, "TOP")
    if top:
        node = top
    for name in scope.split("."):
        node = find_instance(node, name)
        if node is None:
            fail(f"no scope {scope} in {raw}")
    root_name = scope.split(".")[-1]

    lines = [
        "(SAIFILE",
        '(SAIFVERSION "2.0")',
        '(DIRECTION "backward")',
        f'(DESIGN "{root_name}")',
        '(PROGRAM_NAME "power_saif.py")',
        "(DIVIDER / )",
        "(TIMESCALE 1 ps)",
        f"(DURATION {duration})",
        f" (INSTANCE {root_name}",
    ]
    lines += net_lines(node, duration, "   ")
    cells = 0
    dropped = 0
    for cell in children(node, "INSTANCE"):
        lines.append(f"  (INSTANCE {escaped(cell[1])}")
        lines += net_lines(cell, duration, "    ")
        lines.append("  )")
        cells += 1
        dropped += len(children(cell, "INSTANCE"))
    lines += [" )", ")"]
    if cells == 0:
        fail(f"scope {scope} in {raw} holds no cells")

    with open(window, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"{cells} cells of {scope} over {duration / 1000:.3f} ns, {dropped} model scopes dropped")


if __name__ == "__main__":
    main()
