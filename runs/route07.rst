.. ============================================================================
.. route07.rst: both levels rebuilt by make signoff and signed off whole
.. ============================================================================

=========================================================
Run route07: Clean Rebuild and Sign-off of Both Levels
=========================================================

``make signoff FLOW_THREADS=8 SIGNOFF_ARGS=--record`` ran from an empty build
folder at commit d20fb8b (the files of run route06, with ``SIGNOFF_ARGS``
added to the target). It synthesized, placed, routed and finished the
partition, wrote its three timing views one corner a session, built the top
to GDS, and started the partition's ``signoff run``. The rest of the
target's list was then run as separate commands beside it, so that the top's sign-off
and the own checks did not wait for the partition's DRC: the target's shell
loop was ended after it had started the partition's run, which went on to
its end, and the top's run (``--record``) and the own checks were started
from the same commit.

1. Rebuild
==========

Both levels came out as in run route06, stage for stage, on eight threads:
the partition's detailed routing passes read the same counts and its final
report the same slack, and the top's clock tree the same splits and hold
buffers.

.. code-block:: text

   hmb_part  synth to 6_report  about 1 h 50 min (detailed routing 4,082 s)
             router  22887 5321 4527 180 41 8 6 6 0 | 648 47 31 0
             final report (typical RC)  setup +0.34 ns, 33 hold misses
   hmb_top   synth to 6_report  about 1 h 20 min (detailed routing 2,853 s)
             tree  2 gated root nets split (6 buffers), 828 hold buffers
             router  24079 6857 5993 77 0 | 1788 402 347 0
             final report (typical RC)  setup +0.23 ns, 12 hold misses

2. Partition Sign-off
=====================

The whole run with ``--record`` read the same figures as run route06's, check
for check, so the partition's rows of ``signoff.csv`` stand:

.. code-block:: text

   OPEN  slack   hold/func/fast -0.063 ns, 61 of 16475 endpoints
                 (u_drain.u_fit.rho_zbar_s9[18] to step_q[6] SCD); setup met
   OPEN  clocks  slew/typ 249.2 ps (at most 150), 32 of 7874 pins,
                 u_window.entry_sum_rz[1][81] CLK
   OPEN  rtl     1442 of 6819 registers' next states differ (tool: row, section 5)
   PASS  electrical, ir (0.10% VDD, 0.13% VSS), lvs, routing, antenna, equiv, gatesim,
         coverage, mutants, power and the rest up to DRC

The partition's DRC (the kit's main and extra rules) was still running,
1 h 45 min in, when this record was written, so the run had no verdict and
its ``--record`` had not rewritten ``signoff.csv``; route06's DRC of the same
layout passed.

3. Top Sign-off
===============

The whole run with ``--record`` (started from commit d20fb8b beside the
partition's run):

.. code-block:: text

   OPEN  slack       setup/func/slow -0.005 ns, 1 endpoint (u_input_slice.head_valid
                     to clock gate _58597_ GATE); hold/func/fast -0.116 ns,
                     22 endpoints (scan_in[7] to u_part1/scan_in[3]); recovery met
   OPEN  electrical  slew 2.804 ns (at most 2.507) on 13 pins, capacitance
                     401.4 fF (at most 300) on 22 pins, slow corner
   FAIL  routing     1 short: VDD to VSS on TopMetal2 at (945.960, 1664.040) um
   PASS  ir          0.10% VDD, 0.08% VSS (route05: 7.84%); the pending row is removed
   PASS  clocks, lvs, rtl, equiv, gatesim, mutants, coverage, antenna, power,
         grid, macros, structure, crossings and the rest up to DRC

Setup went from -1.589 ns (167 endpoints) to -0.005 ns (1), recovery from
-0.902 ns to met, and the clock fanout misses of route05 are gone. The
short is the grid's: the spokes from the north and south taps, each half the
die high, meet end to end at the centre line, and since the two edges hold
their taps in opposite order, one net's north spoke meets the other's south
spoke in every tap column. The grid check of run route06 judged only
connectivity. It now also fails on VDD and VSS shapes closer than the
layer's spacing (6 pairs on this run's floorplan), and the spokes stop 5 um
short of the centre line (none on a floorplan built with the gap, commit
4081ef4). No top has been built with the gap in this run. The drop of 0.10%
is sign-off's, far below the 1.49% of the grid trial, which draws each
partition's current at one node (review row 27).

The top's DRC (main rules only) was still running, 1 h 25 min in, when this
record was written, so the run had no verdict and its ``--record`` had not
written the top's rows; ``signoff.csv`` still holds route05's top figures,
and the ``record`` check will fail on the top until a whole run records it.

4. Own Checks
=============

From commit d20fb8b on this run's layouts; the flat checks on sign-off's
netlists and SPEF:

==============================  ========================================  =========
Check                           Result                                    Limit
==============================  ========================================  =========
``make scan-shift`` hmb_part    pass (4 chains)                           pass
``make xcheck`` hmb_part        pass                                      pass
``make scan-shift`` hmb_top     pass (20 chains)                          pass
``make xcheck`` hmb_top         pass                                      pass
``make flat-timing``            setup -0.673 ns func slow (top, at        0 ns
                                u_input_slice.s_axis_tready); crossing
                                hold -0.159 ns fast; port and reset
                                hold -0.982 ns slow
``make insertion-delay``        5.470 ns (partition flops 4.821 to        5.1 ns
                                5.470 ns; top registers 3.086 to 3.745)
``make power-ratios``           not finished when this record was         15% / 40%
                                written (route05: 17.97% / 58.34%)
==============================  ========================================  =========

The flat setup miss lies in the top's own paths (nine endpoints, three of
them clock-gate enables) that the top's run reads at -0.005 ns at worst; the
flat check gives the top's registers the partitions' clock arrivals as
well, so its port budgets and this figure differ from sign-off's.

5. The rtl Check on the Partition
=================================

The partition's ``rtl`` check fails as in run route06 (1,442 of 6,819
registers). Run alone on scratch configurations that name other databases,
all built from this run's placed partition with the flow's tree settings:

==============================================================  ======
Database                                                        rtl
==============================================================  ======
3_place (placed, scan inserted)                                 pass
Tree and clock fan-out split, no repair                         pass
Tree, fan-out split and hold repair alone (1,631 hold buffers)  pass
4_cts (tree, split, the flow's setup and hold repair)           fail
4_cts with the 23 upsized flops returned to sdfrbpq_1           fail
==============================================================  ======

The failure follows the flow's setup repair after the tree. The registers
named as unmatched keep their RTL names and Q nets in the failing netlist,
and ``equiv`` passes on it. The row stays a ``tool:`` row.

6. Partition Trials
===================

ECO on the flow's extraction
----------------------------

``make part-eco`` (the ECO stage as committed at d20fb8b, six threads) on
the routed partition inserted 29 buffers in repair_design and 78 hold
buffers, rerouted 129 nets to 0 violations, and was judged by ``signoff run
--only slack,electrical,clocks,routing,antenna`` on a scratch configuration
naming the ECO's database:

.. code-block:: text

   FAIL  slack   setup/func/slow -0.464 ns, 11 endpoints (u_drain.merge_word to fit_word,
                 through fanout35209, an sg13g2_buf_1 into 195 fF)
                 hold/func/fast -0.018 ns, 1 endpoint (was -0.063 ns, 61)
   FAIL  antenna 6 nets (ratios 206 to 270 against 200)
   PASS  electrical
   FAIL  clocks  slew/typ 248.8 ps on 31 pins (unchanged)

The ECO stage now runs repair_design only on request, repairs hold at the
flow's margin without leave to break setup, and repeats antenna repair and
detailed routing after the reroute (commit 8427083).

A second trial ran the revised stage on sign-off's extraction of this run
(``make part-eco ECO_SPEF_DIR=`` a copy of the partition's sign-off
parasitics, six threads). With sign-off's SPEF, 490 endpoints stood under
the 0.10 ns hold margin; setup repair resized 2 cells (+0.024 ns) and hold
repair inserted 235 buffers, after which the flow read +0.100 ns of hold.
The stage then reported 0 nets to reroute (FLW-0960), so detailed routing
began from wires that no longer matched the netlist (10,078 violations in
the first pass); it still converged to 0 in eight passes. check_antennas
found 19 nets, repair inserted 27 diodes, and the second detailed routing
was stopped in its first pass to free the cores for the sign-off runs. The
trial has no sign-off figures, and why the stage's net comparison found no
changed net after hold repair (it found 129 in the first trial) is not yet
known.

Clock slew under the window's gates
-----------------------------------

The flow's own typical extraction gives the same 249 ps as sign-off at
u_window.entry_sum_rz[1][81] CLK. Its leaf net, clknet_2_2_0__085672_, is
driven by an sg13g2_buf_16 and has seven loads, but they stand between
x = 490 and 1,176 um (0.25 pF of wire): the gated trees of the window's
entry registers have four leaves of seven registers each, and the registers
of one entry spread over the partition towards the four banks that they
feed. All 13 clock nets with a pin over 140 ps drive only registers spread
over 450 um or more (half-perimeter); 155 nets are that wide.
``scripts/clock_span_trial.tcl`` splits such nets into groups of at most
250 um behind an sg13g2_buf_8 each; on this run's placed partition it split
159 nets with 580 buffers. At global route the estimates cannot show the
miss (the unchanged partition reads 89 ps there against 249 ps routed), and
the trial's detailed routing was stopped to free the cores for the sign-off
runs, so the split is untried on a routed partition.

7. Open
=======

- Top: rebuild with the spoke gap, then its whole sign-off again; hold on
  the 22 scan inputs that reach a partition's scan_in pin directly, and the
  13 slew and 22 capacitance pins, by the ECO stage on sign-off's SPEF.
- Partition: hold (61 endpoints) by the revised ECO stage on sign-off's
  SPEF, once its net comparison is understood (section 6); clock slew under
  the window's gates by a split of the wide leaf nets, to be judged on a
  routed partition.
- Insertion delay 5.470 ns against 5.1 ns; flat setup -0.673 ns; the power
  ratios.
- The rtl check's failure after the flow's setup repair (``tool:`` row).

.. image:: images/route07_hmb_top.png
   :width: 60%
