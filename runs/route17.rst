.. ============================================================================
.. route17.rst: ECO rounds, views, sign-off and layout checks on route16's
.. routed layouts
.. ============================================================================

====================================================================
Run route17: ECO Rounds and Sign-off on Route16's Routed Layouts
====================================================================

1. Purpose
==========

Run route16 routed both levels with the top's grid within the kit's slit
and wide-line rules and with antenna diodes beside the gates that the
macros' wires charge, but its partition's ECO rounds missed timing, so the
partition's views, the top's final stage on them, the top's ECO rounds,
both whole sign-off runs and the layout checks on the final layouts had not
run. Run route17 takes them, as ``make signoff`` with the threads pinned:

.. code-block:: sh

   make signoff FLOW_THREADS=8 TOP_THREADS=7 PART_SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

in the build folder of route16. Every stage up to the partition's final
stage and the top's detailed route was kept by its stamp ("inputs
unchanged, stage kept"): their inputs' content equals route16's. The ECO
rounds now count a diode of the net within 50 um (commit bb4c28e).

2. First Start (commit 61aa662)
===============================

The first start began at 10:20 UTC.

Partition ECO rounds (``scripts/eco_rounds.sh hmb_part 3``, each variant
judged by sign-off's parasitics, slack, clocks, electrical, routing and
antenna checks):

==========  =========================================================  ======
Variant     Checks that failed                                         Diodes
==========  =========================================================  ======
base        hold -0.016 ns at fast (``drn_ring_ref`` to                --
            ``_173029_/GATE``); clock slew 209 ps at typ (2 pins)
eco1        setup -0.272 ns at slow, ``cfg_obstacle[5]`` to            31
            ``_173028_/GATE`` (3 endpoints); hold -0.018 ns at fast,
            ``drn_ring_ref[12]`` to ``_173029_/GATE`` (1 endpoint);
            clock slew met (127 ps)
eco2        setup -0.009 ns at slow, ``cfg_ground[1]`` to              12
            ``_173028_/GATE`` (2 endpoints)
eco3        none: setup +0.029 ns, hold +0.019 ns                      10
==========  =========================================================  ======

The diode column gives the diodes that each round added (FLW-0991, of
1,478 targets); route16's rounds, which counted a diode only within 20 um,
added 129, 87 and 92. The link ``eco`` names eco3, and the partition's
whole run ended **SIGNOFF PASS** (29 checks passed; ``frozen``,
``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable).

Round 1's setup miss came from its one hold buffer: ``repair_timing
-hold`` put ``hold34052`` (``sg13g2_dlygate4sd3_1``) on the input port
``cfg_obstacle[5]``, at the partition's edge (1,585.9, 1,209.6 um), where
it drove the 128 fF wire to the next cell at (1,398.7, 1,069.7 um) with a
0.81 ns slew and 1.26 ns of delay. Rounds 2 and 3 mended the path; the
ECO step was not changed for it.

The top's final stage on the partition's eco3 views passed sign-off's
timing (setup +0.079 ns, hold +0.007 ns) and failed port skew: 0.603 ns
against 0.5 ns at ``u_input_slice.skid[29]`` (8 of 199 port registers).
Its three ECO rounds then missed hold at the fast corner into ``u_part0``
(-0.460, -0.204 and -0.257 ns; 73, 42 and 70 endpoints) and setup from
``u_part0/scan_out[2]`` (-0.827 ns after round 1, -0.699 ns after round 3),
and with eco3 linked, the top's whole run, flat timing (hold -0.361 ns),
the interface comparison (0.24 ns apart) and the insertion delay
(6.907 ns against 5.1 ns) failed. The insertion-delay report showed the
cause:

.. code-block:: text

   top       partition driver   0.187   0.546    2.576  part_clk_buffer_0 (sg13g2_buf_16)
   top       sg13g2_buf_8       0.366   0.001    2.943  clk_split_eco0_0 (sg13g2_buf_8)
   top       sg13g2_buf_8       0.126   0.001    3.070  clk_split_eco0r1_0 (sg13g2_buf_8)
   top       sg13g2_buf_8       0.194   0.557    3.822  clk_split_eco0r2_0 (sg13g2_buf_8)
   partition repeaters          0.408   0.018    4.248  u_part0/wire31576 (sg13g2_buf_16)

The ECO step splits a clock net whose register clock pin exceeds its slew
goal (0.17 ns at slow). It took ``u_part0``'s clock pin, a hardened
block's pin, for such a register pin, put an ``sg13g2_buf_8`` at the
partition's origin, far from the pin, and did so again in each round, so
that ``u_part0``'s clock entered 1.75 ns after the other three
partitions' (3.822 against 2.055 to 2.096 ns). Sign-off's clock checks on
the top's final stage had passed its slew. The run was stopped at 14:15
UTC, in the strict antenna check of that layout.

3. Second Start (commit 256fec0)
================================

Commit 256fec0 leaves a hardened block's clock pin (a partition at the
top, an SRAM) out of the ECO's clock split. The partition's three rounds
had split one net, ``net31572``, whose loads are all standard cells (the
lock-up latches ``scan_lockup_0`` and ``scan_lockup_2`` and the flop
``bist_fail[1]`` among them), and no other, so the change does not alter them; their stamps were recorded
for the new ``flow/eco.tcl`` with ``STAMP_ONLY=1`` (``make part-eco
ECO_ROUND=N STAMP_ONLY=1`` for N = 1 to 3) rather than by running the
rounds again. The second start began at 14:17 UTC from the same command;
the partition's judged variants, views and the top's final stage were kept,
and the top's ECO rounds ran again.

Top ECO round 1: no clock net split, four delay buffers above the late port
registers taken out of their tree (FLW-0969), 70 hold buffers, 203 diodes
added beside partition inputs and the gates that partition outputs drive
(FLW-0991, of 564 targets), 200 nets rerouted after their wires were
destroyed and 309 without wires. Sign-off's judge: **all six checks
pass**, setup +0.213 ns, hold +0.077 ns, port skew 0.497 ns (limit
0.5 ns), clock slew 112 ps. The link ``eco`` names eco1.

The 203 diodes show that the top's own diodes, placed before its global
route and legalized with every cell free, had moved more than 50 um from
their targets; the round's legalization moved cells up to 90.4 um.

.. figure:: images/route17_hmb_top_eco1.png
   :width: 600

   hmb_top, ECO round 1 (run route17)

.. figure:: images/route17_hmb_part_eco3.png
   :width: 600

   hmb_part, ECO round 3 (run route17)

4. Whole Runs
=============

Both whole runs ran with ``--record`` in the second start, the partition's
beside the top's ECO round (eight cores) and the top's after it (seven):

==========  ==================================================================
Level       Result
==========  ==================================================================
hmb_part    **SIGNOFF PASS**, 29 checks passed (``frozen``, ``rebuilt``,
            ``levels``, ``faults`` and ``record`` not applicable); setup
            +0.029 ns, hold +0.019 ns, port skew 0.460 ns, clock slew
            130 ps, IR drop 0.110% (1.32 mV); DRC 0 markers with the kit's
            SRAM as a black box; the first start's whole run on the same
            layout had also ended SIGNOFF PASS
hmb_top     **SIGNOFF PASS**, 30 checks passed (``frozen``, ``rebuilt``,
            ``faults`` and ``record`` not applicable), 1,859 s; setup
            +0.213 ns, hold +0.077 ns, port skew 0.497 ns against 0.5 ns,
            clock slew 112 ps, IR drop 0.432%; DRC: the kit's main rules,
            the partitions as black boxes (their own run passed), the extra
            rules not run (``decks.extra_rules`` is false above 10,000
            cells) and density not checked
==========  ==================================================================

``runs/signoff.csv`` holds the figures that the two ``--record`` runs
wrote.

5. Own Checks
=============

From the recipe, on the final netlists: ``make scan-shift`` PASS at both
levels (partition 4 chains, 7,847 flops, 4 lock-up latches; top 20 chains,
39,562 flops, 16 lock-up latches); ``make xcheck`` PASS on the partition.
``make xcheck`` on the top PASS. Then, on sign-off's netlists and SPEF:

==========================  ==================================================
Check                       Result
==========================  ==================================================
``make flat-timing``        PASS: func slow setup +0.164 ns, hold +0.123 ns;
                            func fast hold +0.077 ns; shift hold +0.261 ns
                            (slow) and +0.077 ns (fast); no unannotated net
``make interface-compare``  **FAIL**: the class ``scan_in`` hold reads the
                            views 26 ps optimistic against flat timing at
                            the slow corner (+2.952 against +2.926 ns, at
                            ``u_part0/scan_in[2]``, in func and shift mode),
                            against 20 ps allowed; every other class within
                            20 ps. Not traced; the slack itself is +2.9 ns
``make insertion-delay``    PASS: 4.994 ns to the latest partition flop
                            against 5.1 ns (slow); partitions' clock pins
                            2.055 to 2.124 ns
``make power-ratios``       idle 13.85% (limit 15%) met; quarter load
                            44.46% against 40% **missed** (as in route15)
``make bist-faults``        PASS, 16 banks, on the netlists
==========================  ==================================================

The recipe was stopped at 16:12 UTC, as it began its own
``make antenna-strict``, since that check had already run on the same GDS
(section 6) and ``make drc-extra`` was running on it; ``make signoff``
therefore ended without a verdict of its own.

6. Layout Checks on the Final GDS
=================================

``make antenna-strict`` on the top's final GDS
(``build/flow/results/ihp-sg13g2/hmb_top/eco1/6_final.gds``, with the
partition's eco3 layout and the SRAMs inside), run as ``make
antenna-strict LAYOUT_CHECK_JOBS=3`` beside the partition's whole run
(deck 2,573 s):

.. code-block:: text

   antenna-strict: 4 gates at or over the limit of 200 without a diode or driver joined below the level: 0 over 220, 4 from 200 to 220
     standing:     200.4 from Metal4, gate in cell hmb_part at (1359.530, 338.480) to (1359.660, 339.480) in its own coordinates
     standing:     200.4 from Metal4, gate in cell hmb_part at (1359.790, 337.010) to (1359.920, 337.750) in its own coordinates
     standing:     200.0 from Metal4, gate in cell hmb_top at (1162.140, 1871.700) to (1162.270, 1872.540) in its own coordinates
     standing:     200.0 from Metal4, gate in cell hmb_top at (1162.140, 1873.570) to (1162.270, 1874.120) in its own coordinates
   antenna-strict: PASS

The gates are those of route16's top before its ECO rounds: the partition's
``g_bank[3].u_bank.write_data_q[46]`` in each of the four placements and the
top's ``fanout12337``.

``make drc-extra`` on the same GDS: **PASS** on all 56 tiles. It ran from 14:35 UTC
four tiles at a time and was restarted at 15:54 UTC with eleven and at
16:19 UTC with fourteen, each time keeping the deck runs that had ended
(36 and 59 of 168); it ended at 17:55 UTC:

.. code-block:: text

   drc-extra: .../hmb_top/eco1/6_final.gds (hmb_top), 56 tiles, decks maximal, main, own: 0 markers in 0 rules
   drc-extra: inside the kit's SRAM layout (a black box to sign-off), not counted: main metal1_pin_Offgrid 256
   drc-extra: PASS

7. Route16's Top Layout
=======================

``make drc-extra`` on route16's top layout on the partition's flow layout
(``TOP_VARIANT=base``) ended on all 56 tiles during this run (the last four
extra-rule runs from 10:21 UTC, four at a time):

.. code-block:: text

   drc-extra: .../hmb_top/base/6_final.gds (hmb_top), 56 tiles, decks maximal, main, own: 0 markers in 0 rules
   drc-extra: inside the kit's SRAM layout (a black box to sign-off), not counted: main metal1_pin_Offgrid 256
   drc-extra: PASS
