.. ============================================================================
.. route12.rst: both levels rebuilt on the committed RTL, side by side
.. ============================================================================

=========================================================
Run route12: Both Levels Rebuilt on the Committed RTL
=========================================================

Run route12 rebuilt both levels from synthesis on the committed RTL (the
power changes of run power04), the constraints of run route11 (scan inputs
timed in shift mode alone) and the tree-leaf split of route11, section 5.2.
For the first time the top was built beside the partition rather than after
it, on the partition's early views. Both layouts were judged by sign-off's
timing and electrical checks; neither level has had a whole sign-off run on
these layouts. Flow commits 0f46a27 and f4db681; the RTL, constraints and
tree scripts are those of commit 0d23aa2.

1. Flow Change: the Top on Early Views
======================================

Until now the top waited for the partition's routing, ECO rounds and whole
sign-off (about 6 h), because its synthesis read the partition views written
from sign-off's extraction. ``make part-early-views`` now writes the
partition's LEF and one Liberty view a corner from its clock-tree database
with placement estimates (``build/flow/views_early``), and the top's
synthesis to detailed routing read those. The abstract is the same as the
routed one: Metal1 to Metal5 are blocked over the whole partition and the
pins are fixed at IO placement (a diff of the early LEF against the routed
one shows no change). The top's final stage, its ECO rounds and its sign-off
read the views of the judged partition layout, written from sign-off's
extraction of that layout (``build/signoff/hmb_part_VARIANT/parasitics``,
used only when the folder's ``layout.sha1`` matches the layout's contents).

The digest first compared sha1sum's output with paths in it, relative in
``eco_rounds.sh`` and absolute in the Makefile, so the two never matched and
the first set of partition views of this run came from the flow's own
extraction. Both now hash the contents alone (f4db681), and the views were
written again from sign-off's extraction.

``make signoff`` now builds the partition (8 threads) and the top to
detailed routing (7 threads) side by side, runs the partition's ECO rounds,
the top's final stage, the partition's whole sign-off beside the top's ECO
rounds, and then the top's sign-off and the own checks.

2. Partition
============

2.1 Flow
--------

``make part-final FLOW_THREADS=8``, from synthesis:

.. code-block:: text

   synthesis     46,090 cells without buffers and ties (limit 48,000),
                 95,718 with them; 7,839 flops
   tree          103 delay buffers, 3 trimmed; 142 leaf nets split, 633
                 buffers; setup +0.003 ns and hold +0.089 ns after repair
                 (54 hold buffers), flow estimate
   global route  no overflow; repair 101 min: setup -0.230 ns to -0.146 ns
                 on one endpoint (a clock gate's GATE pin behind the link
                 receive decode), hold -0.301 ns to +0.090 ns
   route         0 violations after the antenna round

The hold repair at global route ran 101 minutes, most of it at +0.090 ns
against the 0.10 ns margin on one scan data pin. Route11's record gave
other figures for this stage (setup -0.407 ns to met, hold -0.150 ns to
+0.100 ns); they were read from the repair log of a run that was stopped
before the stage wrote its database, and this run repeated the stage from
the same clock tree.

2.2 Sign-off's Timing and Electrical Checks
-------------------------------------------

``scripts/eco_rounds.sh hmb_part 2`` judged the flow's layout
(``build/signoff/hmb_part_base``, 8 min):

.. code-block:: text

   PASS  electrical   worst slew A_DIN[50] 0.518 ns (limit 0.595); fanout 8
   PASS  clocks       slew 85.4 ps at typical (limit 150); port skew
                      0.224 ns (limit 0.5)
   OPEN  slack        setup +0.100 ns func slow; hold -0.065 ns func and
                      shift fast on 12 and 7 endpoints, cfg_obstacle[5] to
                      obstacle_q[5] (configuration inputs into their copies)
   PASS  routing, antenna, parasitics

The three pending items of route10 no longer miss on this layout. The
``A_WEN`` slew and the clock slew are met without the ECO: the tree step's
leaf split of route11, section 5.2, keeps every clock pin under 86 ps. The
pending rows ``hmb_part:clocks`` and ``hmb_part:electrical`` are removed.

2.3 ECO Round 1
---------------

.. code-block:: text

   repair_design   13 buffers on 13 nets over the fanout limit
   setup repair    9 cells sized up (122 endpoints under the margin)
   hold repair     616 endpoints under the 0.10 ns margin, 493 buffers
   SRAM inputs     3 sg13g2_buf_1 drivers sized to sg13g2_buf_8
   reroute         496 nets with wires destroyed, 506 without wires;
                   0 violations, 0 antenna violations

Sign-off's checks on round 1 (``build/signoff/hmb_part_eco1``, 9 min):

.. code-block:: text

   PASS  clocks, electrical, routing, antenna, parasitics
   PASS  hold       +0.052 ns at the fast corner (lnk_rz[0] to
                    u_link_rx.in_data[0]); +0.126 ns at typical
   OPEN  slack      setup -0.223 ns func slow on 8 of 16,412 endpoints
                    (u_window.entry_count[1][3] to
                    g_bank[3].u_bank.copy_sum_z[11]), lost in rerouting

Round 1 closed hold and left setup as route11's round 1 did: the 493 hold
buffers and their rerouting cost the window-count-to-copy paths 0.32 ns.
Round 2 (from round 1, on ``build/signoff/hmb_part_eco1``) sized 6 cells
and put in 2 fanout and 33 hold buffers, and rerouted 73 nets. Sign-off's
checks on round 2 (``build/signoff/hmb_part_eco2``):

.. code-block:: text

   PASS  slack      setup +0.032 ns func slow (u_link_rx.slot_valid[0] to
                    g_bank[1].u_bank.copy_sum_rz[42]); hold +0.063 ns fast
                    (lnk_z[0] to u_link_rx.in_data[14]); every mode and
                    corner
   PASS  clocks, electrical, routing, antenna, parasitics

``eco`` now names round 2, and the pending row ``hmb_part:slack`` is
removed. Round 2 has had no whole run.

3. Top
======

3.1 Flow
--------

``make top-route FLOW_THREADS=7`` on the early views, then ``make
top-final PART_VARIANT=base`` on the views of the judged partition:

.. code-block:: text

   synthesis     30,933 cells without buffers and ties (limit 42,000);
                 8,171 flops; 21 min from synthesis to the clock tree
   tree          189 delay buffers; 80 leaf nets split, 337 buffers;
                 clk_ctrl chain 22 buffers; setup -3.210 ns to -0.610 ns
                 after repair (the packer's root gate enable, the packer's
                 output word); 1,395 hold buffers
   global route  776 ring table bound branches and 16 scan outputs
                 buffered; repair to setup +0.001 ns, hold +0.100 ns;
                 1,344 delay cells; -0.12 ns on the estimate after the
                 last reroute
   route         0 violations, 0 antenna violations, 4.725 m of wire

3.2 Sign-off's Timing and Electrical Checks
-------------------------------------------

``scripts/eco_rounds.sh hmb_top 0 -D part_variant=base`` with
``PART_VARIANT=base`` (``build/signoff/hmb_top_base``):

.. code-block:: text

   FAIL  slack      setup -0.394 ns func slow on 3 of 16,998 endpoints
                    (u_input_slice.head_range[4] to
                    u_ring_map.compare_hit[47]); hold -0.012 ns fast on 2
                    (u_ring_table.state[2] to table_busy)
   FAIL  clocks     port skew 0.907 ns against 0.5 at slow (73 of 198 port
                    registers), 0.550 ns at typical (32)
   PASS  electrical, routing, antenna, parasitics

The setup miss runs through an ``sg13g2_o21ai_1`` that takes 1.31 ns
into a long net in the ring map's compare, an ECO repair. The port skew is
new and is a tree problem. The top's registers on ``clk_core`` now arrive
at 3.25 to 4.60 ns at the slow corner (route11: 2.996 to 3.613 ns flat).
The following table gives the latency of each group of registers (sign-off's
netlist and SPEF, slow corner).

==================  =======  ===========  ==========  ==========
Group               Flops    Min (ns)     Mean (ns)   Max (ns)
==================  =======  ===========  ==========  ==========
u_input_slice       69       4.107        4.357       4.519
u_link_tx           165      3.980        4.293       4.593
u_ring_map          991      3.902        4.144       4.601
g_root              49       3.957        4.031       4.150
u_regfile           203      3.623        3.744       4.014
u_output_slice      237      3.560        3.665       4.148
u_ring_table        2,365    3.269        3.492       4.474
u_packer            4,012    3.252        3.402       4.010
u_axil              66       3.335        3.361       3.382
==================  =======  ===========  ==========  ==========

The packer and the ring table now sit behind the root gates of run power04
(T1), and their trees were built below those gates. The tree builder
balanced the other gated branches to its own estimate of the deepest gated
branch and padded them: the input slice's gate sits behind a chain of 18
``sg13g2_buf_8`` delay buffers (``delaybuf_150`` to ``delaybuf_167``,
about 2.0 ns) and its flops arrive 0.96 ns after the mean of the port
registers. The partition's tree step already removes such padding
(``flow/clock_trim.tcl``); the top's does not. The fix is in the top's tree
step, with the mean of the port registers as the limit, and needs the top
rebuilt from the clock tree.

4. Own Checks
=============

The flat checks read sign-off's netlists and SPEF of the partition's base
layout (before its ECO) and of the top's base layout
(``build/signoff/hmb_part_base``, ``build/signoff/hmb_top_base``, linked
as ``build/flat/judged/LEVEL``). A first flat run read the flow's
``6_final.v`` with sign-off's SPEF and reported 346 unannotated drivers: the
flow's netlist leaves out the antenna cells that sign-off's netlist and
extraction contain, so the nets that reach them lost their parasitics. The
check failed on it as it should, and the runs below read sign-off's
netlists.

.. code-block:: text

   make insertion-delay   PASS  partition flops 3.951 to 4.769 ns (limit
                                5.1); top registers 3.252 to 4.601 ns;
                                SRAM clock pins 3.976 to 4.348 ns; partition
                                pins 2.155 to 2.206 ns; skew 1.517 ns
   make flat-timing       func slow  setup -0.394  hold +0.076
                          func fast  setup +2.797  hold -0.022 (tns -0.477)
                          shift slow setup  0.000  hold +0.103
                          shift fast setup  0.000  hold -0.012
                          crossing hold +0.371 ns; root-gate paths +0.633 ns
                          hold, +4.120 ns setup; 0 unannotated drivers
   make interface-compare FAIL  part_to_reg setup: the views read 25 ps
                                better than flat at slow and fast (20 ps
                                allowed); every other class within 19 ps
   make power-ratios      FAIL  idle 16.07% (limit 15%), quarter 45.01%
                                (limit 40%)
   make scan-shift        PASS  hmb_part 4 chains (6 min 47 s); hmb_top 20
                                chains, 39,527 flops, 16 lock-up latches
                                (41 min 48 s)
   make xcheck            PASS  hmb_part (37 s), hmb_top (3 min 9 s)
   make bist-faults-rtl   PASS  16 banks, RTL of commit 0d23aa2 (14 min)
   make bist-faults       not finished: the netlists of both levels built
                          (1,111 s) and the fault cases were running at the
                          end of this run

The scan input into a partition's lock-up latch, which missed by 0.854 ns
in func mode on route10's layouts, no longer appears: the SDCs of route11
time it in shift mode alone. The flat check prints no path for its two
hold figures; alone, the partition's base layout reads -0.065 ns at its
configuration copies and the top -0.012 ns at ``table_busy``.

The following table gives the power of each window (typical corner, mW).

==========  ==========  =========  =========  ==========  =========  ==========
Run         Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM  Chip total
==========  ==========  =========  =========  ==========  =========  ==========
idle        0.031       0.005      5.496      5.622       0.020      5.642
quarter     2.936       1.206      6.677      18.421      4.824      23.245
workload    6.112       4.163      10.539     34.989      16.653     51.642
==========  ==========  =========  =========  ==========  =========  ==========

Both ratios improved on route11's (18.87% and 51.03%), and a partition at
idle now takes 0.031 mW of cells against its full-load 6.112 mW. The top's
own cells decide the idle ratio: 5.496 mW, 97% of the idle total. The
top's tree above its gates carries the 189 delay buffers of section 3.2,
which switch on every edge; their share was not measured.

5. Not Run
==========

- A whole sign-off run of either level on route12's layouts (DRC, LVS,
  IR, power, gate-level simulation, equivalence and the RTL checks among
  it). The pending row ``hmb_top:levels`` stays until the partition's
  whole run passes.
- The top's ECO rounds, and its tree fix for the port skew (section 3.2).
- The partition views, the top's judge and the own checks on the
  partition's ECO round 2: all of section 4 reads the partition's base
  layout.
- The BIST fault cases on the netlists (stopped unfinished).
- The typical corner of the interface comparison.

At 15:02 a command meant to stop one of this run's own process trees
looked up a parent that had already exited, so it signalled every process
on the machine. It stopped the partition's ECO round 1 in its final report,
the flat timing, the top's scan shift and the netlist BIST run. Each was
started again: round 1's results were in place (its database and SDC were
written before the stop), so only the flow's final report and GDS were run
again, and the stage was stamped without rerunning the ECO
(``STAMP_ONLY=1``); the other runs were repeated whole.
