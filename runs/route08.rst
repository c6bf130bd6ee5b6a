.. ============================================================================
.. route08.rst: top rebuilt with the spoke gap; both levels signed off whole
.. ============================================================================

==========================================================
Run route08: Top Rebuilt with the Grid Fix, Whole Sign-off
==========================================================

Run route08 took both levels through a whole ``signoff run --record`` to a
verdict. The partition is the layout of runs route06 and route07: its stages'
inputs were unchanged, so every stage was kept. The top was rebuilt from
synthesis by ``make top-final FLOW_THREADS=8`` at commit b0381ff, with three
changes against route07:

- the spoke gap of commit 4081ef4: tap spokes stop 5 um short of the die
  centre;
- ``flow/hmb_top/post_global_route.tcl``: one ``sg13g2_dlygate4sd3_1`` in
  front of each endpoint that is still under 0.15 ns of hold slack after the
  flow's repair, where setup slack exceeds 1.0 ns at every corner;
- ``CAP_MARGIN`` and ``SLEW_MARGIN`` of 40 for the top's repair.

The partition's run was started from commit 73d19b9, before the top's
changes, which do not touch it. The top's run was started from b0381ff once
the top's GDS existed.

1. Top Rebuild
==============

.. code-block:: text

   floorplan   grid check: 812 TopMetal1/TopMetal2 shapes, 0 pairs of VDD and
               VSS closer than the layer's spacing (FLW-0976)
   placement   repair at 40% margin: 7,510 buffers in 889 nets
   tree        920 hold buffers (route07: 828)
   grt         flow repair: setup -0.286 ns left (RSZ-0062); hold repair
               found 414 endpoints and inserted no buffer (RSZ-0064)
               delay-cell pass: 1,802 + 2 + 16 = 1,820 cells, none skipped
   route       51 min 59 s on 8 threads; violations by pass
               24760 7067 6241 86 6 4 4 0 | 1393 291 240 9 (final 0); antenna 0
   6_report    setup -0.01 ns; hold -0.12 ns fast, scan_in[15] to
               u_part3/scan_in[3] (flow's own extraction)

2. Partition Sign-off
=====================

``signoff run signoff/hmb_part.toml --out build/signoff/hmb_part --record``:

.. code-block:: text

   SIGNOFF OPEN hmb_part (not signed off): 25 passed; open: rtl, slack, clocks
   OPEN  slack   hold -0.063 ns fast, 61 endpoints (as route06 and route07)
   OPEN  clocks  slew 249.2 ps typical against 150 ps, 32 pins
   OPEN  rtl     1442 of 6819 registers' next states differ (tool: row)
   PASS  drc     3 of 3 items, 7071 s (main and extra rules)
   PASS  lvs, ir, routing, antenna, electrical, equiv, gatesim, coverage,
         mutants, power and the rest

The ``rtl`` check was run again with signoff 1.6d and read the same 1,442
registers. Its list of points (``rtl/points.txt``) holds 1,086 RTL and 1,044
netlist registers without a partner. Most of them are the merge window's
entry sums. Their netlist names (``u_window.entry_sum_rz[1][0..255]``) are
the synthesized netlist's own, which the check matches on the synthesized
and placed netlists. The row stays ``tool:``.

3. Top Sign-off
===============

``signoff run signoff/hmb_top.toml --out build/signoff/hmb_top --record``:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 25 passed; failed: routing, drc;
                open: slack, electrical, levels
   FAIL  routing  the short is gone; the check failed only because the
                  pending row hmb_top:routing no longer covered a miss (row
                  now removed)
   FAIL  drc      TV2.a 567 (TopVia2 width 0.9 um), TV2.b 630 (TopVia2
                  space 1.06 um), at the north (y 3310 to 3315 um) and south
                  (y 15 to 19 um) edges between x 2223 and 3753 um; main
                  rules only
   OPEN  slack    setup -0.093 ns func slow, u_part0/scan_out[1] to the
                  output scan_out[1] (1 of 167 output endpoints)
                  hold -0.192 ns fast on 16 endpoints, -0.125 ns typical on 3,
                  scan_in[15] to u_part3/scan_in[3]
   OPEN  electrical  slew 2.545 ns against 2.507 on 2 pins; capacitance
                  398.6 fF against 300 on 5 flop outputs (route07: 13 and 22)
   OPEN  levels   the partition's run ends OPEN
   PASS  rtl, equiv, lvs, ir, clocks, antenna, gatesim, mutants, coverage,
         power and the rest

``runs/signoff.csv`` holds the top's figures of this run (written by
``--record``): setup -0.0928 ns, hold -0.1924 ns, cell area 979,232 um2,
power 304.6 mW.

What the changes did:

- The spoke gap removed the VDD-to-VSS short.
- The DRC now finds TopVia2 errors in the grid's tap region on the north and
  south edges, east half only. The cuts there are 0.92 um wide (the rule
  asks for exactly 0.9 um) and stand closer than 1.06 um. route05's grid
  passed the same deck. The grids of route06 and route07, which changed the
  taps for IR, never had a DRC verdict. So the error may come from those
  changes or from the gap. The cause is not yet found.
- The delay-cell pass did not reach the worst hold misses. They are the
  scan inputs wired straight to a partition's scan_in pin. The pass placed
  1,820 cells elsewhere, but these ports were above its 0.15 ns margin on
  the global-route estimate, and routed they read -0.12 ns (flow) and
  -0.19 ns (sign-off). So the estimate at this step misses by 0.27 ns or
  more on these nets. Each is one sg13g2_buf_1 driving about 0.11 pF to the
  partition's pin. Not yet explained.
- The 40% repair margin cut the electrical misses from 13 slew and 22
  capacitance pins to 2 and 5.
- Setup at the clock-gate enable is met. The top's worst setup is now an
  output budget: a partition's scan output wired to a top port.

4. Own Checks
=============

Started after the top's sign-off, from its folder, one after another:

- ``make scan-shift LEVEL=hmb_top``: the chain trace passes, with 20 chains
  and all 39,662 scan flops of the netlist on them. The shift simulation
  was still running when this record was written.
- ``make xcheck LEVEL=hmb_top`` and ``make insertion-delay``: queued behind
  it, no result at writing.

The partition's own checks stand from run route07, which has the same
layout. Flat timing and the power ratios were not run on this top.

5. Partition ECO Trial
======================

``make part-eco FLOW_THREADS=6 ECO_SPEF_DIR=build/signoff/hmb_part/parasitics``
(variant ``eco``, not the signed-off layout):

- The "0 nets rerouted" of route07's second trial is explained.
  ``repair_timing -hold`` destroys the wires of every net that it edits or
  tries when it guards setup. An instrumented rerun counted 68,656 wired
  nets before the repair and 65,671 after. So the changed nets had no wires
  left to destroy, and the detailed router routed them anyway. FLW-0960 now
  counts both kinds (this trial: 3,472 nets without wires).
- 490 hold endpoints, 235 hold buffers.
- ``signoff run`` on the variant, ``--only slack,electrical,clocks,routing,antenna,parasitics,equiv,rtl``
  (``--out build/signoff/hmb_part_eco``):
  - hold is met at every mode and corner;
  - setup -0.083 ns func slow on 2 endpoints (u_window.fold_count[1] to
    u_drain.fit_word[48]);
  - electrical, antenna, equiv and parasitics pass;
  - routing passes;
  - clock slew 248.9 ps on 32 pins, as on the signed-off layout;
  - rtl fails as on the signed-off layout (5 of 6 items).

  Adopting the ECO means new partition views and a new top.

6. Open
=======

- Top:
  - DRC: TopVia2 errors on the north edge;
  - hold at the scan inputs into the partitions;
  - one output setup budget;
  - 2 slew and 5 capacitance pins.
- Partition:
  - hold (the ECO trial meets it but leaves 0.083 ns of setup to recover);
  - clock slew under the window's gates;
  - the ``rtl`` tool row.
- Own checks: insertion delay, flat timing and the power ratios are not
  measured on this top.
