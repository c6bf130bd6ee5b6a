.. ============================================================================
.. route16.rst: the top's grid within the kit's slit and wide-line rules,
.. antenna diodes beside the gates that macros' wires charge
.. ============================================================================

===========================================================
Run route16: Grid Within the Kit's Rules, Macro-Pin Diodes
===========================================================

1. Purpose
==========

Release 1.2's top layout (run route15) breaks three of the kit's rules that
sign-off's run of the top does not look for:

- ``Slt.c.TM1``: the top's TopMetal1 straps over the partitions were 40 um
  wide, above the 30 um at which the kit asks for slits;
- ``TM2.bR``: the ring (6 um wide, 3 um apart) and the TopMetal2 strap
  pairs (20 um, 4 um apart) stood closer than the 5 um that the rule asks
  beside a line wider than 5 um over a run of more than 50 um;
- antenna ratios on the GDS, with the metal and gates inside the macros and
  a diode or driver counted only from the metal that joins it:
  ``u_part0/cfg_obstacle[1]`` 724 on Metal4, ``u_part2/cfg_obstacle[1]``
  228 and ``u_part2/cfg_obstacle[7]`` 220, against 200. The partition's
  abstract hides the gates that the top's wire charges.

Run route16 rebuilds both levels with the following changes, from an empty
build folder on a new machine, at commit a2b7259 (the later commits of this
run change checks and documents, no stage input):

- the top's grid: TopMetal1 straps over the partitions 30 um wide, the ring
  and the TopMetal2 pairs 5 um apart (``flow/hmb_top/pdn.tcl``); the other
  net's TopMetal1 that a spoke leaves less than 3 um clear on either side
  is removed, as one wholly under a spoke was (``flow/hmb_top/taps.tcl``);
  the floorplan's grid check fails on a shape wider than 30 um or a wide
  TopMetal2 pair closer than 5 um (``flow/hmb_top/grid_check.tcl``);
- antenna diodes (``flow/antenna_diodes.tcl``): in the partition, before
  global routing, beside each standard-cell input on an input port's net,
  beside each SRAM input and beside each gate that an SRAM output drives;
  each ECO round at either level adds one beside a gate that its repair
  puts on such a net. The top keeps its diodes beside each partition input
  and each gate that a partition output drives
  (``flow/hmb_top/antenna_diodes.tcl``);
- new checks that stand in for what sign-off does not run:
  ``make antenna-strict`` and ``make drc-extra`` (the kit's main and extra
  decks and an own TM2.bR, in tiles), each seen to fail on a fixture
  (``make antenna-fixture``, ``make drc-fixture``).

The stages ran as ``make part-early-views``, ``make part-final``,
``make top-route`` (seven threads), ``scripts/eco_rounds.sh hmb_part 3``
and ``make top-final PART_VARIANT=base``, with eight threads where not
stated, rather than as one ``make signoff``: the top's floorplan stopped the
first ``make signoff`` on its grid check (section 2) and was restarted
alone, while the partition went on.

2. Top Floorplan and Grid Check
===============================

The first floorplan with 30 um straps stopped on the grid check (FLW-0974):
the VDD strap at x 2,092.62 to 2,122.62 um over the north-east partition
lay under the middle VSS spoke (2,086.92 to 2,116.92 um) but for 2.7 um
beyond the spoke's 3 um clearance, too narrow for a via array, so it
reached no tap. Such a strap is now removed with its vias (commit a2b7259).
The floorplan then passed:

.. code-block:: text

   [INFO FLW-0975] spokes: 3 TopMetal1 shapes of the other net removed under them
   [INFO FLW-0972] edge straps: 24 partition straps joined to the rings (21 of them beside a via already on the ring), 73 left
   [INFO FLW-0973] VDD: 392 TopMetal1 and TopMetal2 shapes, 2407 vias, 0 not joined to a tap
   [INFO FLW-0973] VSS: 419 TopMetal1 and TopMetal2 shapes, 2476 vias, 0 not joined to a tap
   [INFO FLW-0976] 811 TopMetal1 and TopMetal2 shapes, 0 pairs of VDD and VSS closer than the layer's spacing
   [INFO FLW-0980] 0 TopMetal1 and TopMetal2 shapes wider than 30 um, 0 pairs of wide TopMetal2 shapes closer than 5 um over more than 50 um

The grid check's two new rules were run once on the old grid: the same
floorplan's supply step in a scratch folder, with ``GRID_FREE_TM1_UM=40
GRID_TM2_GAP_UM=4 GRID_RING_GAP_UM=3``. It failed as it should:

.. code-block:: text

   [INFO FLW-0980] 108 TopMetal1 and TopMetal2 shapes wider than 30 um, 176 pairs of wide TopMetal2 shapes closer than 5 um over more than 50 um
   [ERROR FLW-0981] 108 supply shapes wider than 30 um without slits, first: VDD at (907.020, 3261.880) to (947.020, 3324.500) on TopMetal1, 40.000 um wide
   wide spacing: VDD at (2915.880, 671.480) to (3900.680, 691.480) against VSS at (2975.880, 647.480) to (3891.680, 667.480), 4.000 um apart

.. figure:: images/route16_hmb_top_grid.png
   :width: 600

   TopMetal1 (blue) and TopMetal2 (red) of the top's GDS with the flow's
   own partition layout (run route16, ``make grid-image``)

3. Stages
=========

The following table gives the stages reached and their times.

==========  =====================  ==========================================
Level       Stage                  Result
==========  =====================  ==========================================
hmb_part    synthesis to views     03:29 to 03:52 UTC, early views from the
                                   clock-tree stage
hmb_part    global route           11 min 17 s; 1,478 gates and macro inputs
                                   given 1,367 diodes (FLW-0991), legalized
                                   with every other cell locked, at most
                                   36.5 um from where they were put; 0
                                   overflow; the flow's antenna repair ended
                                   with 0 violations
hmb_part    detailed route         43 min 20 s, 0 violations
hmb_top     floorplan to route     grid check as in section 2; global route
                                   17 min 49 s, 0 overflow, 564 diodes on
                                   partition nets (FLW-0930); detailed route
                                   40 min 11 s, 0 violations
hmb_top     final (base)           on the partition's flow layout and views
                                   (``make top-final PART_VARIANT=base``)
==========  =====================  ==========================================

.. figure:: images/route16_hmb_top_route.png
   :width: 600

   hmb_top after detailed routing, on the partition's early views (run
   route16)

.. figure:: images/route16_hmb_part_route.png
   :width: 600

   hmb_part after detailed routing (run route16)

4. Partition ECO Rounds
=======================

``scripts/eco_rounds.sh hmb_part 3`` judged each variant by sign-off's
parasitics, slack, clocks, electrical, routing and antenna checks
(``signoff run --only``, eight cores):

==========  ==================================================================
Variant     Checks that failed
==========  ==================================================================
base        hold -0.016 ns at the fast corner, ``drn_ring_ref[10]`` to
            ``_173029_/GATE`` (4 of 16,432 endpoints); clock slew 209 ps at
            typ on ``scan_lockup_0/GATE`` (2 pins) against 150 ps
eco1        setup -0.263 ns at slow, ``cfg_obstacle[5]`` to
            ``_173028_/GATE`` (3 endpoints); hold -0.022 ns,
            ``drn_ring_ref[12]`` to ``_173029_/GATE`` (1 endpoint); clocks
            pass
eco2        setup -0.022 ns at slow, ``drn_ring_ref[12]`` to
            ``_173029_/GATE`` (1 endpoint)
eco3        setup -0.231 ns at slow, ``u_bist.data_bit`` to
            ``g_bank[3].u_bank.u_sram.u_sram/A_BIST_DIN[60]`` (12 endpoints,
            2.183 ns in all); hold +0.057 ns
==========  ==================================================================

The base layout met setup by +0.203 ns. Each round added diodes beside
gates that already had one (FLW-0991: 129, 87 and 92 diodes for the same
1,478 targets), because the round counted only a diode of the net within
20 um, while legalization before global routing had moved diodes up to
36.5 um from where they were put. Each round thus loaded and rerouted nets
on the SRAM inputs and the partition inputs (567, 130 and 132 nets rerouted
after their wires were destroyed). Round 3's setup miss lies on the BIST
data bit, which fans out to the ``A_BIST_DIN`` pins of all four SRAMs, and
the clock-gate enables from the partition inputs ``drn_ring_ref`` and
``cfg_obstacle`` stand between setup and hold in every round. A round now
counts a diode within 50 um (commit bb4c28e). Run route17 takes the
rounds again on the same routed layout, with the views, the top's final
stage and ECO rounds, and both whole sign-off runs.

5. Layout Checks
================

``make antenna-strict`` on the partition's flow layout
(``LAYOUT_CHECK_LEVEL=hmb_part PART_VARIANT=base``, 1,174 s): no gate over
220, and two over 200:

.. code-block:: text

   antenna-strict: 2 gates at or over the limit of 200 without a diode or driver joined below the level: 0 over 220, 2 from 200 to 220
     standing:     200.4 from Metal4, gate in hmb_part at (1359.530, 338.480) to (1359.660, 339.480), 1 placement(s)
     standing:     200.4 from Metal4, gate in hmb_part at (1359.790, 337.010) to (1359.920, 337.750), 1 placement(s)
   antenna-strict: PASS

Both gates belong to ``g_bank[3].u_bank.write_data_q[46]``
(``sg13g2_sdfrbpq_1``), an SRAM write-data register. The partition alone
does not hold the top's wires to its inputs; the top's run below does.

``make antenna-strict`` on the top's final layout with the partition's flow
layout (``TOP_VARIANT=base``, 3,070 s), which holds the four partitions'
and sixteen SRAMs' layouts, passes:

.. code-block:: text

   antenna-strict: 4 gates at or over the limit of 200 without a diode or driver joined below the level: 0 over 220, 4 from 200 to 220
     standing:     200.4 from Metal4, gate in cell hmb_part at (1359.530, 338.480) to (1359.660, 339.480) in its own coordinates
     standing:     200.4 from Metal4, gate in cell hmb_part at (1359.790, 337.010) to (1359.920, 337.750) in its own coordinates
     standing:     200.0 from Metal4, gate in cell hmb_top at (1162.140, 1873.570) to (1162.270, 1874.120) in its own coordinates
     standing:     200.0 from Metal4, gate in cell hmb_top at (1162.140, 1871.700) to (1162.270, 1872.540) in its own coordinates
   antenna-strict: PASS

The partition's gate is the write-data register above, in each of the four
placements; the top's is the input of ``fanout12337`` (``sg13g2_buf_1``).
None of the partition inputs that release 1.2 broke the limit on
(``cfg_obstacle[1]`` of ``u_part0`` and ``u_part2``, ``cfg_obstacle[7]`` of
``u_part2``) is listed. This layout has no ECO round at either level.

``make drc-extra`` on the same GDS (``TOP_VARIANT=base``, 56 tiles of
488 by 475 um with 60 um borders) ran from 05:31 UTC, six tiles at a time
until 06:35 and fourteen after, resumed from the deck runs that had ended;
its last four extra-rule runs ended during run route17 (section 7 of its
record). A tile's extra rules took 1,011 to 2,374 s, its main
rules about 300 s. The summary of the 56 tiles (``scripts/drc_summary.py``
on their reports):

.. code-block:: text

   drc-extra: ... 56 tiles, decks maximal, main, own: 0 markers in 0 rules
   drc-extra: inside the kit's SRAM layout (a black box to sign-off), not counted: main metal1_pin_Offgrid 256
   drc-extra: PASS

The markers that the extra rules give in the tiles' borders, where the
clip cuts cells (NW.c, Act.c and others in every tile), fall outside the
cores and are not counted.
