.. ============================================================================
.. route05.rst: both levels from the gated RTL, both through sign-off
.. ============================================================================

=======================================================
Run route05: Both Levels from the Gated RTL, Signed Off
=======================================================

Both levels were rebuilt with ``make part-views`` and then ``make top-final``
from the RTL after the clock-gating changes of run power02 (commit
``25b214c``), on eight threads, with the top's new clock-tree and routing
settings (commit ``a47374e``). Each level then went through ``signoff run``
whole. The top's run is the first whole top-level sign-off of the project.
The fit's assertions changed after the layout was built (commit
``83bbce6``, simulation-only code; section 6), and the stage records were
then carried over with ``STAMP_ONLY=1`` because the synthesized netlists of
both levels are byte-identical. Both levels' final sign-off runs are of that
commit's RTL.

1. Top Routing: Cause and Fix
=============================

Run route04's top did not finish detailed routing in over four hours. Its
remaining violations were Metal2 shorts and spacing at the spine's west end
(x 300 to 700 um, y 1,600 to 1,700 um). Reading the nets of those markers
on route04's global-route database showed a different cause from the one
that route04's record gave: the nets were the root nets of gated clock
trees (``clknet_0__29230_`` and others), each routed with the tree's
non-default rule (double spacing), and the patch held 255 ``buf_16`` clock
buffers and 63 clock gates. The top has 296 clock gates, each with its own
tree of ``buf_16`` (2,903 tree buffers, 131,000 um2).

The top's tree is now built of ``buf_8`` without the non-default rule
(``TOP_CTS_ARGS`` in the Makefile: ``-apply_ndr none -buf_list sg13g2_buf_8
-root_buf sg13g2_buf_8``), and global routing keeps more of each layer in
reserve (``flow/hmb_top/fastroute.tcl``: 0.50, 0.40 and 0.15 of Metal2,
Metal3 and above, where route04 had 0.35, 0.25 and 0.10). On route04's
clock-tree database, global routing alone gave no overflow at 0.50/0.40/0.15
and overflow at the partition's 0.65/0.50/0.15. A trial through detailed
routing (four passes) on route04's placement:

==============================  =============  ======================
Figure                          route04        Trial (buf_8, no NDR,
                                               0.50/0.40/0.15)
==============================  =============  ======================
Tree buffers                    2,903 buf_16   2,906 buf_8
Mean latency clk_core / ctrl    3.197 / 1.349  3.289 / 1.288 ns
Hold buffers after the tree     762            861
Violations after pass 0         43,730         25,051
Violations after pass 3         2,112          134
First detailed route            (4 h, open)    17.6 min
==============================  =============  ======================

2. Partition Flow
=================

The partition took 54 minutes from synthesis to its three timing views
(route04: 78). Global routing ended without overflow (Metal2 66.5%, Metal3
70.0%), and the flow's view after repair was -0.07 ns of setup. Detailed
routing took 35 minutes: 22,167 violations after the first pass, none after
eight, and two rounds of antenna repair, each back to none in four passes.
The clock tree has 270 delay buffers and 424 hold buffers, and global-route
repair added 177 hold buffers. The flow's own final report read -1.26 ns of
setup.

3. Partition Sign-off
=====================

The first whole run (52 min 38 s) was of commit ``a47374e``. It ended FAIL
only on ``record``, whose figures come from route04's RTL; a second whole
run with ``--record``, of commit ``83bbce6``, replaced them (section 8). The
first run's figures:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 3148 s
   PASS  lvs          10 of 10 items passed, 600 s
   PASS  ir           2 of 2 items passed (0.130%)
   PASS  power        71.1 mW at the frame-end drain
   OPEN  slack        setup/func/slow -1.8794 ns, u_drain.read_hold$_DFF_PN0_/Q to
                      _173934_/GATE; 545 of 16475 endpoints; hold/func/fast -0.0848 ns,
                      39 endpoints
   OPEN  clocks       slew/func/typ 174.4 ps (at most 150), 10 of 7874 pins
   OPEN  electrical   slew 8 pins (worst 2.752 ns), capacitance 7 pins (worst 328.9 fF),
                      fanout 16 on clkbuf_0__085616_/X

The worst path is new with the gated RTL: a clock gate's enable, launched
from ``u_drain.read_hold`` through 8.7 ns of logic with a ``buf_1`` into
228 fF (1.15 ns) and a ``nand2_1`` into 140 fF (1.84 ns). The gate's clock
pin sees the clock 0.65 ns before the launching register does (2.63 against
3.28 ns), because the ungated registers sit behind a chain of delay buffers
that balances them with the gated branches. The other misses run as in
route04, from the window to the banks' batch copies.

4. Why the Flow Reads Better than Sign-off
==========================================

Two causes were found on the routed partition.

- **RC corner.** The flow's final extraction (``6_final.spef``) carries
  863.4 pF of wire capacitance, which is exactly sign-off's typical corner;
  sign-off's slow corner extracts at maximum RC, 967.1 pF (+12%).
- **Estimates before routing.** Net by net, the capacitance that global
  routing estimated against the flow's extraction (``scripts/rc_estimate.tcl``
  on ``5_1_grt.odb`` with the platform's wire figures, then
  ``scripts/rc_compare.py`` against ``6_final.spef``):

  ==================  ========  ============  ==============
  Estimated (fF)      Nets      Median ratio  90th percentile
  ==================  ========  ============  ==============
  0 to 5              37,092    0.43          0.82
  5 to 20             16,181    0.73          1.04
  20 to 50            8,017     0.93          1.59
  50 to 100           3,591     1.16          1.69
  100 to 300          677       1.37          1.74
  ==================  ========  ============  ==============

  In total the estimate is within 2%, but the long nets, where the slow
  paths' loads lie, carry 1.2 to 1.7 times their estimate, so repair sizes
  their drivers for too little load.

A trial (variant ``rc135``) reran the partition from global placement with
the flow's wire capacitance raised 1.35 times on Metal2 to Metal5 and on
signal wires (``flow/set_rc.tcl``, through ``LAYER_PARASITICS_FILE``; not
yet in the configuration). Judged by ``signoff run --only
slack,electrical,clocks`` on a scratch copy of the configuration naming it:

=========================  ==============  ==============
Figure                     route05 base    Trial rc135
=========================  ==============  ==============
Flow's final setup (typ)   -1.26 ns        -0.54 ns
Sign-off setup, slow       -1.879 ns       -0.946 ns
Setup endpoints missed     545             177
Sign-off hold, fast        -0.085 ns       -0.112 ns
Hold endpoints missed      39              197
Clock slew, typical        174.4 ps        193.2 ps
=========================  ==============  ==============

The trial halves the setup miss and worsens hold, whose flow margin (0.05
ns) was already short. A second trial with the same capacitance and a hold
margin of 0.15 ns (variant ``rc135h``, judged the same way) read -0.62 ns
of setup in the flow and -1.068 ns at sign-off (165 endpoints), and met hold
inside the partition; 18 endpoints missed hold at the fast corner by up to
-0.069 ns, all from input ports (``drn_ring_ref`` to ``ring_ref_q``). It
took 3,587 hold buffers at the clock tree, against 424, so the margin wants
a value between the two, or hold repair after extraction.

5. Top Flow
===========

The top took 40 minutes from synthesis to GDS. At the clock tree:

.. code-block:: text

   [INFO CTS-0037] Total number of delay buffers: 136
   [INFO FLW-0951] clock trunk of 9 buffers over 2101 um
   [INFO FLW-0941] mean latency clk_core 3.314 ns, clk_ctrl 1.270 ns: 22 buffers
   [INFO RSZ-0032] Inserted 415 hold buffers.

Global routing ended without overflow (Metal2 41.6%, Metal3 42.7%), with
+0.02 ns of setup after repair. Detailed routing took 21 minutes, from
25,066 violations after the first pass to none after six, and two rounds of
antenna repair each back to none in four passes:

.. code-block:: text

   25066 7344 6553 129 1 0 | 2077 609 562 0 | 199 70 49 0

The flow's own final report read -0.92 ns of setup, a reset recovery path.

6. Top Sign-off
===============

The first whole run stopped after 12 minutes: the kit's extra DRC rules run
flat over the whole top, and their decks (one past 33 GB) exhausted the
machine's 47 GB, so processes were killed. Its finished checks also showed
13 constant outputs and 41 unread inputs of the control and return ports
that were not listed, and a gate-level simulation that stopped in every test
from seed 3 at the fit's pending-write assertion.

- The constant outputs and unread inputs are each by the interface's
  definition and are now listed under ``[[allow]]`` with their reasons.
- The assertion fired at the first clock edge: the top's gate-level runs
  keep the partition as RTL, start from random register values with reset
  low from time zero, and so have no reset edge. The three assertions of
  ``hmb_fit`` now wait for a clock edge with reset low and are disabled
  during reset (commit ``83bbce6``). The new guard was seen to fire: with the
  ring-shift bound lowered from 10 to 2, the workload run stopped at
  72.6 us. The synthesized netlists of both levels are byte-identical before
  and after the change.
- The top now runs the kit's main DRC rules, in tiles, and not the extra
  rules (``[decks] extra_rules = false``, as a release of over 10,000 cells
  does; the partition's runs include them).

The second whole run (30 min 51 s, ``--record``) ended FAIL on ``ir`` only,
whose pending row was written while it ran; everything else passed or is on
the pending list (the third run, section 8, gave the same figures):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1841 s (main rules; the partition as a black box,
                      passed in its own run)
   PASS  lvs          10 of 10 items passed, 1225 s
   PASS  gatesim      24 of 24 items passed
   PASS  structure, crossings, equiv, rtl, placement, macros, grid, routing, antenna,
         power (302.0 mW), corners, parasitics, clocks, sdc, constrained, exceptions,
         coverage, mutants, bench, design, size, goals
   FAIL  ir           drop/VDD 7.8446 % (at most 0.96), 94.1 mV at clkbuf_3_4__f__29224_
                      (2720.12, 1938.69); drop/VSS 6.7213 %
   OPEN  slack        setup/func/slow -1.5885 ns, u_input_slice.head_range[1] to
                      u_ring_map.compare_hit[15], 167 of 17002 endpoints; recovery -0.902 ns,
                      45 endpoints (core reset synchronizer to the output slice); hold/fast
                      -0.0753 ns, 17 endpoints (scan_in ports to a partition's scan_in pin)
   OPEN  electrical   slew 45 pins (worst 3.384 ns, u_link_tx.lnk_cell), capacitance 16 pins
                      (worst 405.7 fF), fanout 32 and 16 on two gated trees' root buffers
   OPEN  levels       the partition's report predates the fit's assertion change

The drop is the largest new miss. The top's grid runs TopMetal2 east-west
and leaves the north-south current to TopMetal1 straps over the
partitions; fed from the six taps per rail on the north and south edges,
the spine's cells draw their current over about 1,380 um of TopMetal1. The
plan needs a north-south path of low resistance into the spine.

Clock figures at the slow corner: mean register arrival 3.156 ns, skew
0.518 ns, port skew 0.274 ns.

7. Own Checks
=============

All on the sign-off folders' final netlists and SPEF.

====================================  ========================================
Check                                 Result
====================================  ========================================
``make scan-shift LEVEL=hmb_top``     pass, 20 chains (1,968 to 2,042 flops),
                                      4,148 cycles at 50 ns, 1,001 s
``make xcheck LEVEL=hmb_top``         pass, 85 s
``make scan-shift LEVEL=hmb_part``    pass, 4 chains (7,874 flops), 129 s
``make xcheck LEVEL=hmb_part``        pass, 12 s
``make insertion-delay``              5.443 ns against 5.1 ns (missed):
                                      partition flops 4.730 to 5.443 ns, top
                                      registers 3.026 to 3.570 ns, SRAM clocks
                                      4.929 to 5.240 ns
``make flat-timing``                  see below
``make power-ratios``                 see below
====================================  ========================================

Flat timing (``make flat-timing``, 9 min 19 s) links both final netlists
with each level's SPEF from sign-off. Its first run counted 3,003
unannotated drivers, all outputs of the clock tree's dummy loads, which
drive nothing; the check now counts a driver only if its net has a load
(commit ``74e791d``), and still counted 2,628 with one net in a hundred
dropped from the partition's SPEF.

.. code-block:: text

   func_slow  setup -1.843  hold -0.920  crossing setup -0.636  crossing hold  0.144
   func_fast  setup  2.145  hold -0.516  crossing setup  2.903  crossing hold -0.169
   shift_slow setup 23.359  hold -0.920  crossing setup 31.955  crossing hold  0.145
   shift_fast setup 27.555  hold -0.516  crossing setup 36.841  crossing hold -0.169

The setup miss is the partition's clock-gate enable path of section 3. The
crossing misses run from ``scan_in`` ports through hold buffers to a
partition's scan data input (setup) and from ``u_link_tx.lnk_rz`` to
``u_part0``'s link register (hold, fast). The hold misses of -0.920 and
-0.516 ns lie at grid-stream output ports: the top's SDC sets port budgets
from the mean clock arrival of all registers, and flat that mean includes
the partitions' 31,496 flops at about 5 ns, so these port figures are a
weakness of the flat check; sign-off's top run (hold +0.102 ns slow) judges
the ports.

Power ratios (``make power-ratios``) on both routed netlists with sign-off's
SPEF, at the typical corner (mW; part figures are per partition):

.. code-block:: text

   run         part cells    part SRAM    top cells   chip cells    chip SRAM   chip total
   idle            0.0297       0.0050       8.1698       8.2886       0.0200       8.3086
   quarter         4.5529       0.0918       9.2475      27.4591       0.3672      27.8263
   workload        8.2801       0.3906      13.0108      46.1312       1.5624      47.6936
   idle cells / full-load cells:               17.97% (limit 15%) missed
   quarter cells+SRAM / full-load cells+SRAM:  58.34% (limit 40%) missed

Power01 had measured 28.25% and 66.58% with only the partition routed and
before the gating changes. At idle the top's own cells take almost all the
power; in the quarter run the top still takes 71% of its full-load power
and each partition 55%.

8. Record
=========

The partition's second whole run, with ``--record``, of commit ``83bbce6``
(53 min 33 s) ended SIGNOFF OPEN: 25 checks passed (DRC 3,203 s with the
extra rules, LVS, IR 0.130%, power 71.1 mW, gatesim, equiv, rtl, coverage,
mutants and the rest), and slack, clocks and electrical are open with the
figures of section 3. Its figures replaced route04's partition rows in
``runs/signoff.csv``; the top's rows come from the top's second run.

The top's third whole run, after the partition's second and with the drop's
pending row in place (28 min 30 s, of commit ``74e791d`` plus the pending
rows), ended SIGNOFF OPEN: 27 checks passed, ``record`` among them against
the second run's rows, and ir, slack, electrical and levels are open (levels
because the partition's run is OPEN). DRC took 1,699 s.

The following table gives the main figures of both levels.

=========================  ==============  ==============  =========
Figure                     hmb_part        hmb_top         Limit
=========================  ==============  ==============  =========
Setup slack, func, slow    -1.879 ns       -1.589 ns       0
Setup endpoints missed     545             167
Hold slack, worst corner   -0.085 ns       -0.075 ns       0
Static drop                0.130%          7.84%           0.64% / 0.96%
Power at frame-end drain   71.1 mW         302.0 mW
Placed cells               66,039          48,888
Logic cells (synthesis)    46,683          31,091          48,000 / 42,000
Cell area                  1,120,922 um2   917,754 um2
Wire length                4.85 m          4.66 m
DRC / LVS                  clean / clean   clean / clean
=========================  ==============  ==============  =========


9. Open
=======

- Partition timing: adopt the raised wire capacitance (section 4) with a
  larger hold margin, and time the clock gates' enables, whose clock pins
  see the clock earlier than the launching registers; then the ECO stage on
  sign-off's SPEF for what remains (section 4: -1.068 ns with both
  settings, at the cost of 3,587 hold buffers).
- Top drop: the grid needs a north-south path into the spine (section 6).
- Top setup and recovery: the ring map's compare and the reset fan-out to
  the output slice; the flow read both 0.7 ns kinder than sign-off, as the
  partition does, so the same capacitance setting applies.
- Insertion delay (5.443 ns) and the power ratios (17.97%, 58.34%) as in
  section 7.
- The top's DRC leaves out the kit's extra rules (section 6).


.. image:: images/route05_hmb_top.png
   :width: 70%

.. image:: images/route05_hmb_part.png
   :width: 60%
