.. ============================================================================
.. latency01.rst: why the top's clk_core registers exceed their budget
.. ============================================================================

===============================================================
Run latency01: The Top's Register Latency Traced (route14)
===============================================================

The top's ``clk_core`` registers reach up to 3.924 ns in sign-off's timing
of route14 against the budget of 2.8 to 3.6 ns (specification, section
4.4). Run latency01 traced the top's clock tree in sign-off's database and
slow-corner extraction of route14's top (ECO round 1, ``func`` mode) to find
why. It used a one-off OpenROAD script that walks every register's clock
path back to the port and counts its stages and delay buffers; the script is
not committed, and its output was lost with the build folder when the
machine was replaced (run clean01). The figures below were read from that
output. This run changes no layout.

1. Registers Past the Budget
============================

1,240 of the 8,101 ``clk_core`` registers arrive after 3.6 ns:

==================  =========
Group               Registers
==================  =========
``u_ring_map``      776
``u_ring_table``    315
``u_link_tx``       85
``u_input_slice``   64
==================  =========

2. The Deepest Branch Without Padding
=====================================

The latest register with no delay buffer above it is
``u_ring_table.centre[715]`` at 3.653 ns, 15 stages below the port: a
repeater, four levels of the core tree, the ring table's root gate
``u_ring_table.u_gate``, four levels of the ``table_clk`` tree, the clock
gate ``_58427_`` that synthesis inferred from a register enable, three more
levels and a leaf split. 275 registers have no padding above them.
Because this branch alone lies 0.053 ns past 3.6 ns, no trimming of the
delay buffers elsewhere can bring every register inside the budget. A
shallower ring-table tree is needed: fewer levels between the root gate
and the registers, or the inferred gates nested under fewer levels.

3. The Trim Target
==================

``flow/clock_trim.tcl`` removes each delay buffer whose sinks would still
arrive after the target: the latency of the latest unpadded register as the
timer estimates it from placement at the clock-tree stage, plus 0.02 ns.
On route14's top the target was 3.217 ns and 44 of the 190 delay buffers
were removed (``4_1_cts.log``, message FLW-0995). On the routed layout the
latest unpadded register arrives at 3.653 ns, about 0.44 ns later than the
target. The other gated branches kept 9 to 15 delay buffers each, set
against the estimate, and land at 3.68 to 3.92 ns.
The ring map's gate ``_58465_`` (102 registers, 3.677 to 3.924 ns) holds the
latest registers of all; its last ones sit behind a buffer that splits a
leaf after the trim and adds about 0.22 ns.

ECO round 1 moved neither mean: 3.408 ns for ``clk_core`` and 3.102 ns for
``clk_ctrl``, as on the flow's layout. The ``clk_ctrl`` registers lie
0.306 ns before the ``clk_core`` mean (route13: 0.207 ns); that change came
with route14's rebuild from global routing and was not traced further.

4. What a Fix Would Take
========================

Each of the following changes the top's clock tree, so the top must be
rebuilt from its clock-tree stage and signed off again:

- a shallower ring-table tree below ``u_ring_table.u_gate`` (the 15-stage
  branch of section 2);
- the trim run after the leaf split, or against the routed latency rather
  than the placement estimate;
- a trim target taken from the budget (3.6 ns less a margin) rather than
  from the latest unpadded register.

None of them was tried in this run.
