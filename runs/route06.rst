.. ============================================================================
.. route06.rst: both levels with raised wire loads and the spoke grid
.. ============================================================================

==============================================================
Run route06: Raised Wire Loads, Hold Margin and the Spoke Grid
==============================================================

Both levels were rebuilt from an empty build folder with ``make part-views``
and then ``make top-final`` on eight threads, from the frozen RTL with the
clock-gating changes (as in run route05). Three flow changes came from run
route05's diagnosis, and the top's power grid was redesigned after a grid
trial on a placed top:

- The flow's wire capacitance before extraction is 1.35 times the
  platform's on Metal2 to Metal5 and on signal wires (``flow/set_rc.tcl``,
  now ``LAYER_PARASITICS_FILE`` in ``flow/common.mk``), because run
  route05 found long nets 1.16 to 1.37 times their estimate after
  extraction.
- The hold margin is 0.10 ns (was 0.05 ns, which left 39 endpoints short at
  sign-off's fast corner).
- After each tree, clock nets over the Liberty fanout limit of 8 and clock
  gates that drive registers directly get ``sg13g2_buf_8`` drivers
  (``flow/clock_fanout.tcl``).

1. Partition Flow
=================

The partition ran alongside the grid trials of section 3, so its times are
longer than route05's. Global routing ended without overflow (Metal2 69.0%,
Metal3 73.8%) at -0.09 ns of setup after repair. The clock tree has 265
delay buffers and 1,630 hold buffers (route05: 424). No clock net needed a
buffer from ``clock_fanout.tcl``. Detailed routing took 70 minutes, with one
round of antenna repair:

.. code-block:: text

   22887 5321 4527 180 41 8 6 6 0 | 648 47 31 0

The flow's own final report, on its typical-RC extraction, read +0.34 ns of
setup (route05: -1.26 ns) and 33 hold misses.

2. Partition Sign-off
=====================

The whole run with ``--record`` (about 2 h 10 min, its DRC 7,809 s while the
top was built beside it) ended SIGNOFF FAIL: 24 checks passed, among them
DRC with the kit's extra rules, LVS, IR (0.135%), power (71.7 mW), gatesim,
equiv, coverage and mutants.

.. code-block:: text

   OPEN  slack        setup met (+0.0006 ns func slow); hold/func/fast -0.063 ns,
                      61 of 16475 endpoints (u_drain.u_fit.rho_zbar_s9 to step_q SCD)
   OPEN  clocks       slew/typ 249.2 ps (at most 150), 32 of 7874 pins,
                      u_window.entry_sum_rz[1][81] CLK
   FAIL  electrical   nothing fails under the pending row: the row is now removed
   FAIL  rtl          1442 of 6819 registers' next states differ from the RTL

Setup went from -1.879 ns (545 endpoints) to met, hold from -0.085 ns
(39 endpoints) to -0.063 ns (61), and the electrical limits are all met.
The rtl failure is new. The same command's ``equiv`` passes (final netlist
against the synthesized one), and its rtl check, run alone on scratch
configurations naming other databases, passes on the synthesized netlist
and on the placed, scan-inserted one (3_place) and fails from the clock-tree
database (4_cts) on. It stands as a ``tool:`` row in the pending list.
``make scan-shift LEVEL=hmb_part`` (4 chains, 425 s) and ``make xcheck
LEVEL=hmb_part`` (54 s) pass on the routed partition.

3. Top Grid
===========

Run route05's top dropped 7.84% at sign-off against 0.96%. A grid trial
(``scripts/ir_trial.tcl``) rips up the top's grid on a placed top, rebuilds it
from ``flow/hmb_top/pdn.tcl`` and ``taps.tcl`` with the ``GRID_*`` settings,
gives each partition its sign-off power (71.1 mW) at the centre of its pins
and runs OpenROAD's static analysis. The placed top came from the
partition's placed views in a scratch folder. On route05's grid it read
6.74% (VDD) against sign-off's 7.84%, with 5.6% of average drop, so the
drop lay between the taps and the grid rather than along the straps. Along
the channel the cells stood at 1.1999 V at the taps and 1.178 V 100 um in.
The database showed why: the TopMetal1 straps over the partitions end 20 um
inside them, so the taps reached the grid only along the 6 um ring to the
channel and the die corners.

==========================================================  ========  ========
Trial (VDD / VSS worst drop)                                VDD       VSS
==========================================================  ========  ========
Route05's grid                                              6.74%     5.58%
TopMetal1 over partitions 40 um                             6.00%     4.96%
TopMetal2 straps 16 um                                      5.83%     4.87%
Both, spine TopMetal1 10 um                                 3.59%     3.26%
Route05's grid, partition straps joined to the ring         3.42%     2.98%
Spokes to the spine, 30 um taps, wider straps               1.55%     1.08%
Spokes to the die centre, spine 20 um, TopMetal2 20 um      0.83%     0.88%
As above, taps in opposite order on the two edges           0.88%     (1)
Final: middle pair moved 120 um east, rail stacks 6 cuts    1.49%     1.19%
==========================================================  ========  ========

(1) The analysis stopped on the channel's VSS rails, which the removal of
TopMetal1 under a spoke had cut off; the middle pair of taps was moved off
the channel.

A review of the first spoke grid found that spokes in one order on both
edges cut the other net's TopMetal2 from edge to edge (review row 26), which
the trial could not show, because its partitions draw their current at one
node. ``flow/hmb_top/grid_check.tcl`` now fails the floorplan when any
TopMetal1 or TopMetal2 shape of the top's grid reaches no tap over those two
layers. On the first spoke grid it failed with 190 shapes; on the final grid
it passes (393 VDD and 419 VSS shapes). The first top of this run, built on
the first spoke grid with rail stacks as wide as the 20 um spine straps,
overflowed global routing by 1,385 (Metal2 to Metal5 in the spine, where the
stacks blocked half of each layer) and was stopped. With the stacks at most
six cuts wide, the drop in the trial rose from 0.88% to 1.49%.

4. Top Flow
===========

The top, rebuilt on the final grid, passed the grid check at its floorplan
(0 shapes unjoined) and routed globally without overflow (Metal2 40.3%) at
-0.195 ns of setup after repair (u_ring_map.compare_hit). The tree split two
gated root nets (32 and 16 loads) with six buffers, and 828 hold buffers
were added. Detailed routing reached 0 violations, with one antenna round,
and the flow wrote the GDS. Its own final report read +0.23 ns of setup
and 12 hold misses at typical RC:

.. code-block:: text

   24079 6857 5993 77 0 | 1788 402 347 0

5. Top Sign-off
===============

Not run. The top's GDS was written after this pass's time was spent, so the
top has no sign-off of this run; route05's top figures stand in the pending
list, and its drop of 7.84% is expected to change with the new grid.

6. Own Checks
=============

Run on the partition only (section 2). The top's scan shift and four-state
check, flat timing, insertion delay and the power ratios were not run in this
run, so their route05 figures stand.

7. Open
=======

- The top's whole sign-off on this run's layout, then its own checks.
- Partition hold (-0.063 ns, 61 endpoints) and clock slew under the window
  gates, by ECO on the routed partition.
- The rtl check's failure from the clock-tree database on (``tool:`` row).
- The grid trial's 1.49% against 0.96% for the top: the rail stacks in the
  spine limit the drop now.

.. image:: images/route06_hmb_part.png
   :width: 60%
