.. ============================================================================
.. route09.rst: top rebuilt with the via fix and the scan path fixes
.. ============================================================================

===================================================================
Run route09: Top Rebuilt with the TopVia2 Fix and Scan Path Repairs
===================================================================

Run route09 rebuilt the top from its floorplan by ``make top-final
FLOW_THREADS=8`` at commit e608968 and took it through a whole ``signoff run
--record``. The partition is the layout of runs route06 to route08: its
stages' inputs were unchanged, so every stage, its views and its sign-off of
run route08 were kept. The changes against route08 are these:

- ``flow/hmb_top/edge_straps.tcl``: an edge strap's via array to the ring
  leaves out the spans within 2 um of a TopMetal1-to-TopMetal2 via already
  there. The cause of route08's TV2.a and TV2.b errors was found on route08's
  GDS at (2987.59, 3312.50): where a partition strap's 40 um extension ran
  over a 20 um top strap of the same net, its via array
  (``edge_via_40000_6000``) lay over the array that pdngen had put on the
  ring (``via6_7_20000_6000_3_10_1960_1960``), 0.02 um apart. The merged
  cuts measured 0.92 um, and the cuts of the two arrays stood closer than
  1.06 um.
- ``flow/hmb_top/grid_check.tcl``, FLW-0978: the floorplan fails when two
  TopVia2 cut arrays of either net stand closer than the cut spacing. Run on
  route08's floorplan database it failed with 21 pairs; the new floorplan
  passes with 4,969 arrays and 0 pairs.
- ``flow/hmb_top/scan_out_buffers.tcl`` (before global routing): each of the
  16 partition ``scan_out`` pins drives one ``sg13g2_buf_4`` placed 10 um off
  the partition's edge in front of the pin.
- ``flow/hmb_top/post_global_route.tcl``: 0.50 ns of hold margin at partition
  ``scan_in`` pins (0.15 ns elsewhere).

1. Top Rebuild
==============

.. code-block:: text

   floorplan   FLW-0972 edge straps: 24 joined to the rings (21 beside a via
               already on the ring), 74 left
               FLW-0976 0 pairs of VDD and VSS closer than the spacing
               FLW-0978 4,969 TopVia2 cut arrays, 0 pairs closer than 1.06 um
   placement   repair: 7,510 buffers in 889 nets (as route08)
   tree        920 hold buffers (as route08)
   grt         FLW-0982 16 partition scan outputs buffered
               flow repair: 59 buffers, 6 hold buffers; setup left (RSZ-0062)
               delay-cell pass: 1,842 + 9 + 13 = 1,864 cells
   route       4,855 s on 8 threads beside other runs; violations by pass
               23897 7052 6142 147 3 2 1 1 0, then three antenna rounds
               (55, 4, 1 violations) rerouted to 0; antenna 0 at the end
   6_report    setup met (tns 0); hold -0.09 ns (flow's own extraction)

2. Top Sign-off
===============

``signoff run signoff/hmb_top.toml --out build/signoff/hmb_top --record``:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 26 passed; failed: drc; open:
                slack, electrical, levels
   OPEN  slack       setup met at every mode and corner
                     hold -0.129 ns fast on 13 endpoints (0.432 ns in all),
                     -0.002 ns typical on 1: top registers to partition input
                     pins, worst u_regfile.cfg_obstacle[9] to
                     u_part3/cfg_obstacle[9]
   OPEN  electrical  capacitance 377.1 fF against 300 fF on 3 flop outputs
                     at the slow corner (u_ring_table.bound[70] Q,
                     bound[648] Q); no slew miss
   OPEN  levels      the partition's run ends OPEN
   FAIL  drc         3 of 4 items, 3,082 s: the kit's main rules pass (no
                     TV2.a or TV2.b error); the item that failed is the
                     pending row hmb_top:drc, which no longer covered a miss
                     (row now removed)
   PASS  ir          0.46% (5.5 mV) against 0.96%; route07 read 0.10%, and
                     route08's figure was not read; the edge straps now carry
                     smaller via arrays where they share the ring with a via,
                     a likely cause that was not confirmed
   PASS  routing, antenna, rtl, equiv, clocks, gatesim, mutants,
         coverage, power (304.7 mW), grid, macros and the rest
   PASS  lvs         10 of 10 items, 2,450 s (hmb_part as a black box,
                     passed in its own run)

What the changes did:

- TopVia2: the kit's main rules pass. The 567 TV2.a and 630 TV2.b errors of
  route08 are gone, and the grid check now fails a floorplan that would bring
  them back. A second run of the drc check alone passed without the row
  (section 5); the other items that did not pass (slack, electrical, levels)
  are open under pending rows. No whole run without the row was made.
- The partition scan outputs now meet setup: the worst output was
  ``scan_out[1]`` at -0.093 ns in route08, and no setup endpoint misses.
- The scan-input hold misses (route08: -0.192 ns on 16 endpoints) are gone.
  The hold pass put one to three delay cells on each partition scan input.
- New hold misses stand at other partition input pins, driven by top
  registers. The worst, ``u_regfile.cfg_obstacle[9]`` to
  ``u_part3/cfg_obstacle[9]``, has a delay cell already
  (``hold13390``, 0.391 ns into 75 fF over three loads) and meets a library
  hold time of 1.027 ns at the pin. These endpoints were above the pass's
  0.15 ns margin on the global-route estimate. The same holds as for the scan
  inputs in route08: at partition input pins the estimate reads hold better
  than sign-off by more than the margin. The next step is the 0.50 ns margin
  at every partition input pin, not only at ``scan_in``; it is not built.
- Capacitance: the three flop outputs drive nets that detailed routing took
  about 2.5 times their span. ``bound[70]``: 1,671 um of wire for a span of
  about 670 um (flop at x 1,163 um, loads to x 1,784 um); in route08
  ``bound[483]`` had 1,745 um for about 600 um, and its placement estimate
  (with the flow's 1.35 wire-capacitance factor) was 157 fF against 399 fF
  extracted. The flow's repair, at 40% margin on the estimate, does not see
  such detours.

3. Own Checks
=============

Started by a script beside the top's sign-off: the chain trace and shift
simulation and the four-state check on the flow's final netlist, then flat
timing, insertion delay and the power ratios on sign-off's netlists and SPEF
once sign-off had written them.

.. code-block:: text

   make scan-shift LEVEL=hmb_top   PASS: 20 chains, all 39,662 scan flops, shift
                                   simulation through every chain (2,419 s)
   make xcheck LEVEL=hmb_top       PASS: no control output unknown after reset
                                   (2,655 cycles, 198 s)
   make flat-timing                FAIL
     func slow   setup -1.199 ns, hold -1.164 ns, crossing setup -0.726 ns,
                 crossing hold +0.121 ns, 0 unannotated
     func fast   setup +2.198 ns, hold -0.590 ns, crossing hold -0.180 ns
     shift slow  setup +25.879 ns, hold -1.164 ns
     shift fast  setup +28.339 ns, hold -0.590 ns, crossing hold -0.180 ns
   make insertion-delay            FAIL: 5.475 ns against 5.1 ns
     top registers 2.834 to 3.582 ns, partition flops 4.810 to 5.475 ns
     (latest u_part0/u_window.entry_sum_z[0][168]), SRAM clocks 4.981 to
     5.148 ns
   make power-ratios               FAIL: idle 17.88% and quarter 57.67% of full
                                   load against 15% and 40%
     mW, typical   part cells  part SRAM  top cells  chip cells  chip SRAM
     idle              0.0322     0.0050     8.4359      8.5647     0.0200
     quarter           4.6589     0.0918     9.5242     28.1598     0.3672
     workload          8.6262     0.3906    13.3972     47.9020     1.5624
     (top bench built in 899 s; route05: 17.97% and 58.34%)

Flat setup misses on 12 endpoints. Nine are the top's own, as in route07:
clock-gate enable ``_58523_/GATE`` (-1.20 ns), ``u_input_slice.s_axis_tready``
(-1.06 ns), ``u_regfile.bist_ignored`` (-0.93 ns). Three are scan data inputs
inside the partitions: ``u_part1/g_bank[0].u_bank.write_data_q[22]`` SCD
(-0.73 ns) is reached from ``scan_in[4]`` through the two delay cells that the
top's hold repair put on that scan input (1.28 and 1.01 ns at the slow
corner), and is timed in ``func`` mode against the scan input's 3.3 ns budget.
The top's own run, which times the partitions by their Liberty views, meets
setup. Flat hold misses at output ports (``m_axis_grid_tdata``, -1.16 ns),
where the flat check's port budgets count from the mean arrival of all
registers.

The partition's own checks stand from run route07, which has the same
layout (scan shift with 4 chains, four-state check: pass).

4. Partition ECO Trial
======================

``make part-eco FLOW_THREADS=6 ECO_SPEF_DIR=build/signoff/hmb_part/parasitics``
with ``ECO_HOLD_SETUP_MARGIN`` 0.15 ns on the hold repair (new in
``flow/eco.tcl``), then ``signoff run build/scratch/hmb_part_eco.toml --only
slack,electrical,clocks,routing,antenna --out build/signoff/hmb_part_eco``:

- the repair placed the same 235 hold buffers as route08's trial;
- hold met at every mode and corner; electrical and antenna pass;
- setup -0.083 ns func slow on 2 endpoints (u_window.fold_count[1] to
  u_drain.fit_word[48]), the same as route08's trial. On that path
  ``_088146_`` (sg13g2_a221oi_1) drives 106 fF at 1.74 ns, so the loss lies
  in a rerouted load rather than in a hold buffer, and the setup margin of
  the hold repair cannot reach it;
- clock slew 248.9 ps on 32 pins, as on the signed-off layout;
- routing passes.

The trial is not adopted.

5. DRC Without the Pending Row
==============================

``signoff run signoff/hmb_top.toml --only drc --out build/signoff/hmb_top_drc``
at commit 5e1afb5 (pending row removed), on the same GDS:

.. code-block:: text

   PASS  drc  3 of 3 items passed, 2790 s (the kit's main rules; hmb_part
              as a black box, passed in its own run; extra rules not run)
   SIGNOFF PARTIAL hmb_top (not signed off): 1 passed; the other checks not
              run, as --only asks

With the row gone, the top's open items are slack, electrical and levels,
each a pending row.

The grid check was rewritten after this run (commit e70d9d9: both pair
searches share one procedure). On route09's floorplan database it reports
the same counts, and it fails on a copied via array (FLW-0978) and on a VSS
shape 0.5 um from a VDD one (FLW-0977). The top's stage stamps were renewed
with ``STAMP_ONLY=1``, as the check changes nothing in the floorplan.

6. Open
=======

- Top: hold at 13 partition input pins (the margin at every partition input
  pin, then a top rebuild from global routing); capacitance on 3 detoured
  nets; the partition's verdict.
- Partition: hold -0.063 ns and clock slew 249 ps, as in route08; the
  ``rtl`` ``tool:`` row.
- Own checks: insertion delay 5.475 ns, flat timing and the power ratios
  (17.88% and 57.67%) miss; scan shift and the four-state check pass.
