#!/usr/bin/env python3
# ============================================================================
# power_saif.py: RTL activity renamed to the flat netlist
# ============================================================================

"""Turn an RTL SAIF of hmb_tb into one line per net of the flat netlists:
name, transitions per ns and duty. Synthesis flattens each level, so a
signal of a submodule survives as one net named by its dotted path
(g_bank[0].u_bank.addr_q[3]). Every scope below dut is therefore folded into
a dotted name, except the four partition instances, which keep their own
level (u_part0/g_bank[0].u_bank.addr_q[3]).

Verilator counts the time before the record opened as low time, so the
duration is taken from the window alone and T1 is the high time in it."""

import re
import sys

PARTITION = re.compile(r"u_part[0-3]$")
TOKEN = re.compile(r"\(|\)|(?:\\.|[^\s()])+")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def parse(text):
    text = re.sub(r"^//.*$", "", text, flags=re.MULTILINE)
    stack = [[]]
    for token in TOKEN.findall(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            node = stack.pop()
            stack[-1].append(node)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1:
        raise ValueError("unbalanced SAIF")
    return stack[0][0]


def find_instance(node, name):
    for child in node:
        if isinstance(child, list) and child and child[0] == "INSTANCE" and unescape(child[1]) == name:
            return child
    return None


def collect(node, prefix, nets, partitions, at_top):
    """Gather the nets of an INSTANCE node under dotted names."""
    for child in node[2:]:
        if not isinstance(child, list) or not child:
            continue
        if child[0] == "NET":
            for net in child[1:]:
                nets[prefix + unescape(net[0])] = net[1:]
        elif child[0] == "INSTANCE":
            name = unescape(child[1])
            if at_top and PARTITION.match(name):
                partition_nets = {}
                collect(child, "", partition_nets, partitions, False)
                partitions[name] = partition_nets
            else:
                collect(child, prefix + name + ".", nets, partitions, at_top)


def activity(values, duration):
    """Transitions per ns and share of time high within the window."""
    fields = {value[0]: int(value[1]) for value in values}
    high = fields["T1"]
    return fields["TC"] * 1000.0 / duration, min(1.0, high / duration)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: power_saif.py RTL_SAIF ACTIVITY_TABLE OPENED_NS")
    with open(sys.argv[1]) as source:
        try:
            root = parse(source.read())
        except ValueError as error:
            sys.exit(f"POWER ERROR: {sys.argv[1]}: {error}")
    header = {entry[0]: entry[1:] for entry in root[1:] if isinstance(entry, list) and entry[0] != "INSTANCE"}
    if header.get("TIMESCALE") != ["1ps"] or "DURATION" not in header:
        sys.exit(f"POWER ERROR: {sys.argv[1]} has no 1ps timescale or no duration")
    opened = round(float(sys.argv[3]) * 1000)
    duration = int(header["DURATION"][0]) - opened
    if duration <= 0:
        sys.exit(f"POWER ERROR: {sys.argv[1]} ends before {sys.argv[3]} ns")

    top = find_instance(root, "TOP")
    bench = find_instance(top if top else root, "hmb_tb")
    design = find_instance(bench, "dut") if bench else None
    if design is None:
        sys.exit(f"POWER ERROR: no hmb_tb/dut scope in {sys.argv[1]}")

    nets, partitions = {}, {}
    collect(design, "", nets, partitions, True)
    if len(partitions) != 4:
        sys.exit(f"POWER ERROR: {len(partitions)} partition scopes in {sys.argv[1]}, 4 expected")

    with open(sys.argv[2], "w") as out:
        for name, values in sorted(nets.items()):
            out.write("%s %.6g %.4f\n" % (name, *activity(values, duration)))
        for partition, partition_nets in sorted(partitions.items()):
            for name, values in sorted(partition_nets.items()):
                out.write("%s/%s %.6g %.4f\n" % (partition, name, *activity(values, duration)))
    count = len(nets) + sum(len(found) for found in partitions.values())
    print(f"{count} nets written from {sys.argv[1]}")


if __name__ == "__main__":
    main()
