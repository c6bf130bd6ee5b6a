#!/usr/bin/env python3
# ============================================================================
# power_cells.py: kit cell models rewritten for Verilator
# ============================================================================

"""Copy the kit's standard-cell models with every UDP replaced by a module.

usage: power_cells.py KIT_STDCELL_V OUT_V
"""

import re
import sys

# Verilator evaluates a sequential UDP with blocking assignments, so a flop
# that reads a neighbour on the same clock edge takes its new value. Each
# table is therefore replaced by a module whose state is written with
# nonblocking assignments. The unknown-clock helpers (the _err tables)
# only serve X propagation and are tied low.
MODULES = {
    "ihp_latch": """\
module ihp_latch (output reg q, input v, clk, d);
  always_latch
    if (clk)
      q = d;
endmodule
""",
    "ihp_latch_r": """\
module ihp_latch_r (output reg q, input v, clk, d, r);
  always_latch
    if (r)
      q = 1'b0;
    else if (clk)
      q = d;
endmodule
""",
    "ihp_latch_s": """\
module ihp_latch_s (output reg q, input v, clk, d, s);
  always_latch
    if (s)
      q = 1'b1;
    else if (clk)
      q = d;
endmodule
""",
    "ihp_latch_sr_0": """\
module ihp_latch_sr_0 (output reg q, input v, clk, d, s, r);
  always_latch
    if (r)
      q = 1'b0;
    else if (s)
      q = 1'b1;
    else if (clk)
      q = d;
endmodule
""",
    "ihp_latch_sr_1": """\
module ihp_latch_sr_1 (output reg q, input v, clk, d, s, r);
  always_latch
    if (s)
      q = 1'b1;
    else if (r)
      q = 1'b0;
    else if (clk)
      q = d;
endmodule
""",
    "ihp_dff": """\
module ihp_dff (output reg q, input v, clk, d, xcr);
  always @(posedge clk)
    q <= d;
endmodule
""",
    "ihp_dff_r": """\
module ihp_dff_r (output reg q, input v, clk, d, r, xcr);
  always @(posedge clk or posedge r)
    if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
""",
    "ihp_dff_s": """\
module ihp_dff_s (output reg q, input v, clk, d, s, xcr);
  always @(posedge clk or posedge s)
    if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule
""",
    "ihp_dff_sr_0": """\
module ihp_dff_sr_0 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (r)
      q <= 1'b0;
    else if (s)
      q <= 1'b1;
    else
      q <= d;
endmodule
""",
    "ihp_dff_sr_1": """\
module ihp_dff_sr_1 (output reg q, input v, clk, d, s, r, xcr);
  always @(posedge clk or posedge s or posedge r)
    if (s)
      q <= 1'b1;
    else if (r)
      q <= 1'b0;
    else
      q <= d;
endmodule
""",
    "ihp_dff_err": """\
module ihp_dff_err (output q, input clk, d);
  assign q = 1'b0;
endmodule
""",
    "ihp_dff_r_err": """\
module ihp_dff_r_err (output q, input clk, d, r);
  assign q = 1'b0;
endmodule
""",
    "ihp_dff_s_err": """\
module ihp_dff_s_err (output q, input clk, d, s);
  assign q = 1'b0;
endmodule
""",
    "ihp_dff_sr_err": """\
module ihp_dff_sr_err (output q, input clk, d, s, r);
  assign q = 1'b0;
endmodule
""",
    "ihp_mux2": """\
module ihp_mux2 (output z, input a, b, s);
  assign z = s ? b : a;
endmodule
""",
    "ihp_mux4": """\
module ihp_mux4 (output z, input a, b, c, d, s0, s1);
  assign z = s1 ? (s0 ? d : c) : (s0 ? b : a);
endmodule
""",
    "ihp_mux8": """\
module ihp_mux8 (output z, input a, b, c, d, e, f, g, h, s0, s1, s2);
  wire [7:0] inputs = {h, g, f, e, d, c, b, a};
  assign z = inputs[{s2, s1, s0}];
endmodule
""",
}

PRIMITIVE = re.compile(r"^primitive\s+(\w+)\s*\(.*?^endprimitive\s*$", re.MULTILINE | re.DOTALL)
MODULE = re.compile(r"^module\s+\w+.*?^endmodule\s*$", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^(\s*)(ihp_\w+)\s*\(", re.MULTILINE)


def fail(message):
    sys.exit(f"power_cells.py: FAIL {message}")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__.strip().splitlines()[-1])
    source, target = sys.argv[1:]
    with open(source) as kit:
        text = kit.read()

    # Tables
    found = PRIMITIVE.findall(text)
    unknown = sorted(set(found) - set(MODULES))
    if unknown:
        fail(f"no replacement for {' '.join(unknown)}")
    if not found:
        fail(f"no UDP in {source}")
    text = PRIMITIVE.sub(lambda match: MODULES[match.group(1)].rstrip("\n"), text)

    # Instance names, which a module needs and a UDP does not
    named = 0

    def name_instances(module):
        nonlocal named
        count = 0

        def rename(match):
            nonlocal count, named
            if match.group(2) not in MODULES:
                return match.group(0)
            label = f"{match.group(1)}{match.group(2)} u_table{count} ("
            count += 1
            named += 1
            return label

        return INSTANCE.sub(rename, module.group(0))

    text = MODULE.sub(name_instances, text)
    if named == 0:
        fail(f"no UDP instance found in {source}")

    # Timing-check copies of each pin
    text = re.sub(r"delayed_(\w+)", r"\1", text)

    with open(target, "w") as out:
        out.write(f"// Generated by scripts/power_cells.py from {source}\n")
        out.write(text)
    print(f"{len(found)} UDPs replaced, {named} instances named")


if __name__ == "__main__":
    main()
