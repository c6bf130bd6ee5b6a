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

Section 5 tries the second and third at the clock-tree stage, and three
changes to the gated branches: nested gates lifted, and gates cloned by
location at two sizes.

5. Trials at the Clock-Tree Stage
=================================

Five changes were tried on the top's placed database of run clean02, built
from the same committed inputs as route14's top (in run clean01 the same
inputs gave a routed database bit-identical to route14's). Each reran the
top's clock-tree stage alone (``make top-cts FLOW_THREADS=7``) in a scratch
clone, and every register's clock arrival was read at the slow corner with
parasitics estimated from placement, the estimate that the trim itself reads. At this stage the
estimate runs above sign-off's routed figures (a mean of 3.650 ns for the
tree as built, where sign-off read 3.408 ns on route14's routed top), so
only the differences between rows count. No change was committed.

=============================  ===========  ======================  ============
Tree                           Trim target  ``clk_core`` mean /     Trim removed
                               (ns)         max (ns)                (buffers)
=============================  ===========  ======================  ============
as built (clean02)             3.217        3.650 / 3.978           44 of 190
A: trim after the splits       3.388        3.689 / 4.076           26 of 190
B: trim target 0.27 ns lower   2.947        3.519 / 3.938           96 of 190
C: nested gates lifted         3.104        3.481 / 3.871           22 of 154
D: gates cloned, 100 um / 16   3.460        3.838 / 4.089           365 of 2,313
E: inferred, 250 um / 64       3.926        4.249 / 4.668           151 of 743
=============================  ===========  ======================  ============

Trial A lets the trim see the buffers that the fanout step adds
(``flow/clock_fanout.tcl``), but the deepest unpadded branch carries such
buffers too, so the target rose by 0.17 ns and fewer delay buffers came out:
every figure got worse, and the trial was stopped in global routing. Trial
B (``CLOCK_TRIM_MARGIN=-0.25``) brought the mean down by 0.13 ns, but the
maximum by only 0.04 ns, because the latest registers were then those of
the ring table's unpadded branches.

Trial C ran the partition's ``flow/gate_flatten.tcl`` ahead of the top's
pre-tree step: each of the 276 gates that synthesis inferred below the
packer's and the ring table's root gates takes ``clk_core`` with its enable
joined to the root gate's by an AND, as the partition's gates do since run
route09. The mean fell by 0.17 ns and the maximum by 0.11 ns. The latest
register, ``u_ring_table.centre[8]``, then passes nine levels of the larger
core tree, a split, a delay buffer, its gate, three levels of that gate's
own tree and a second split (3.871 ns). The lifted gates' clock pins and the
larger core tree toggle while the root gates are closed, so the trial
raises idle power, whose ratio stood at 14.98% against 15% (route14); that
was not measured.

Trials D and E gave each clock gate whose registers spread over more than
one tile, or outnumber a group, a copy per group within a tile, placed at
the group's centre, with the same clock, enable and scan-enable nets (a
scratch script ahead of the pre-tree step). D cloned all 296 leaf gates in
tiles of 100 um and groups of 16 (3,774 copies), E only the gates that
synthesis inferred, in tiles of 250 um and groups of 64 (1,288 copies).
Both made every figure worse: the tree above the gates must now reach
every copy, the tree builder balanced them with many more delay buffers
(2,313 and 743 against 190), and the trim target rose with the deeper
unpadded branches.

6. The Latest Paths at the Clock-Tree Stage
===========================================

The clock paths of the latest registers were listed from the port, stage
by stage, with the same scratch script. Three causes stand out:

- **Splits after the trim.** The fanout step adds one ``sg13g2_buf_8`` level
  wherever a net drives more than eight loads, a clock gate drives three or
  more, or a leaf net spans more than 500 um, and it runs after the trim.
  A split buffer costs 0.15 to 0.31 ns. The latest register of trial B,
  ``u_ring_table.apply_centre[2]``, passes three of them (0.15, 0.18 and
  0.20 ns) on its way from the root gate through the inferred gate
  ``_58245_``: 16 stages, 3.938 ns.
- **Shared padding.** ``u_ring_map.encode_sector[6]`` (3.978 ns as built)
  sits below ten delay buffers (1.28 ns) that also feed a branch of plain
  registers, and then below a clock gate, its own four-level tree and a
  split. The trim keeps a delay buffer while any register below it would
  end before the target, so the gated branch keeps the padding that the
  plain branch needs.
- **Wide leaves.** ``u_ring_table.table_busy`` (3.907 ns as built) is the
  only load of a split buffer that adds 0.31 ns at the end of the ungated
  register tree, because its leaf net spread over more than 500 um.

Cloning the gates by location (trials D and E) only moved the depth
above them. What remains is to keep the splits inside the tree builder's
own levels, to move delay buffers below the point where a gated and a plain
branch part, or to lift the nested gates (trial C) with a saving of idle
power elsewhere. Each is a change to the top's clock-tree stage and a
rebuild of the top.
