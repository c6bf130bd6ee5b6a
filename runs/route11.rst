.. ============================================================================
.. route11.rst: top sign-off on the latency plan, and ECO rounds
.. ============================================================================

==========================================================
Run route11: Top Sign-off on the Latency Plan, ECO Rounds
==========================================================

Run route11 signed off the top that run route10 built on the new partition
views, ran the project's own checks on both levels of route10, and took
each level through the scripted ECO round on sign-off's parasitics
(``scripts/eco_rounds.sh``, commit of this record). The layouts of sections
1 and 2 are route10's, built at commit 49116e6. The constraint and clock
tree changes of section 5 are committed but not yet built.

1. Top Sign-off
===============

``signoff run signoff/hmb_top.toml --out build/signoff/hmb_top --record`` on
route10's top, whole, in 1 h 4 min:

.. code-block:: text

   SIGNOFF FAIL hmb_top (not signed off): 27 passed; failed: electrical;
                open: slack, levels
   FAIL  electrical  "nothing fails under the pending row
                     hmb_top:electrical: remove the row"
   OPEN  slack       setup -0.049 ns func slow on 1 of 17,002 endpoints
                     (u_input_slice.head_range[6] to
                     u_ring_map.compare_hit[43]); recovery -0.043 ns func
                     slow on 6 of 2,650 (u_sync_core.stage[1] to
                     u_output_slice.m_axis_tdata[109] RESET_B)
   PASS  slack items hold +0.054 ns fast, +0.097 ns typical
   PASS  drc         3,678 s, the kit's main rules
   PASS  ir          0.43% (5.2 mV); power 288.8 mW over the drain window
   PASS  lvs, routing, antenna, clocks, equiv, rtl, gatesim, mutants,
         coverage and the rest
   OPEN  levels      the partition's run (route10) ends SIGNOFF FAIL

The top's hold now meets at every mode and corner (route09: -0.129 ns at 13
partition input pins), and no capacitance limit is missed (route09: 377 fF
on the ring table's bounds), so the bound buffering of run capfix01 and
the 0.45 ns margin at partition inputs work as intended. The pending row
``hmb_top:electrical`` is removed. The recovery miss runs through a reset
net of eight ``sg13g2_buf_1`` and ``sg13g2_buf_2`` fanout buffers (6.1 ns)
behind the core reset synchronizer, sized on the flow's extraction.

.. image:: images/route10_hmb_top.png
   :width: 600
   :alt: hmb_top routed in run route10, the four partitions around the spine

2. Own Checks on Route10's Layouts
==================================

All on sign-off's netlists and SPEF of route10's partition and top, slow
and fast corners.

.. code-block:: text

   make scan-shift LEVEL=hmb_top    PASS, 20 chains, 39,662 flops, 16 lock-up
                                    latches
   make xcheck LEVEL=hmb_top        PASS, 2,655 cycles, 191 s
   make insertion-delay             PASS, partition flops 3.805 to 4.541 ns
                                    (limit 5.1 ns; route09: 5.475 ns)
   make flat-timing                 FAIL (see below)
   make interface-compare           done (see below)
   make power-ratios                idle 18.87%, quarter 51.03% (limits 15%
                                    and 40%; route09: 17.88% and 51.09%)

The insertion delay follows the latency budget of specification section 4.4.

.. code-block:: text

   top pin to partition clock pins      1.994 to 2.045 ns   (budget 2.2)
   partition pin to its latest flop     2.496 ns            (budget 2.6)
   top registers                        2.996 to 3.613 ns
   partition SRAM clocks                3.756 to 4.263 ns
   flops across the boundary            skew 1.546 ns       (budget 1.5)

The top's registers reach 3.613 ns in the flat session, 13 ps above the
budget's 3.6 ns, and the boundary skew reads 1.546 ns against 1.5 ns. The
top's own sign-off, with the views, puts its registers at 2.853 to
3.441 ns. Both are budget figures of the specification and no check of
sign-off, and neither sets a path below zero in the flat session.

Flat timing per mode and corner:

============  ==========  =========  ==============  =============
Session       Setup (ns)  Hold (ns)  Crossing setup  Crossing hold
============  ==========  =========  ==============  =============
func slow     -0.854      +0.110     -0.854          +1.356
func fast     0.000       -0.020     0.000           +0.481
shift slow    0.000       +0.163     0.000           +1.356
shift fast    0.000       +0.026     0.000           +0.481
============  ==========  =========  ==============  =============

Setup reads 0.000 where a path ends at a lock-up latch that borrows time.
The func slow miss is ``scan_in[12]`` to ``u_part3/scan_lockup_0``: the
top's 3.3 ns input budget for a scan input, 1.41 ns of top buffers and wire
and the partition's input buffer bring the data 0.854 ns after the latch
closes. In func mode the latch feeds only the scan data pin of the chain's
first flop, which ``scan_en`` holds deselected, so the path carries no
function there (section 5.1). The func fast miss is at the SRAMs'
``A_DIN[42]`` and ``A_DIN[59]`` inside each partition, -0.020 ns, where the
partition alone reads the same pins +0.036 ns at typical and passes hold at
fast. The root-gate enables and status paths keep at least 0.773 ns of hold
and 4.186 ns of setup.

The interface comparison (views against flat, same netlists and SPEF)
still reads the views optimistic on two classes:

=============  =========  ========  ========  ===========================
Class          Check      Corner    Diff      Worst pin
=============  =========  ========  ========  ===========================
reg_to_part    setup      slow      -0.653    u_part3/drn_ring_ref[7]
reg_to_part    setup      fast      -0.233    u_part1/drn_ring_ref[7]
reg_to_part    hold       fast      -0.040    u_part3/cfg_step[8]
scan_in        hold       all       -0.032    u_part2/scan_in[1]
part_to_reg    hold       fast      +0.030    u_part3/drn_data[27]
=============  =========  ========  ========  ===========================

The flat slacks behind the setup rows are +3.264 and +6.303 ns, and the hold
rows lie within the 0.45 ns margin that the top keeps at partition inputs.
The views' own session matches the top's sign-off record to the last digit
in every mode and corner.

3. ECO Rounds
=============

``scripts/eco_rounds.sh LEVEL ROUNDS`` now drives the ECO. Each variant,
the flow's own first, is extracted and timed by sign-off (``--only
parasitics,slack,clocks,electrical,routing,antenna`` into
``build/signoff/LEVEL_VARIANT``). The first variant on which those checks
pass is linked as ``eco``. Otherwise round N repairs it on those
parasitics into the flow variant ``ecoN`` (``make part-eco ECO_ROUND=N``).
Sign-off's configurations take ``-D variant=eco`` and ``-D part_variant=``,
and ``PART_VARIANT`` and ``TOP_VARIANT`` select what the views, the top's
GDS merge, the hand-off and ``make signoff`` read. A check counts as passed
when its only failing item is a pending row that no longer covers a miss.

The ECO gained a clock step. A clock leaf net with a pin over 0.17 ns of
slew at the slow corner is split by tiles of 150 um
(``flow/clock_split.tcl``, shared with the tree step). Sign-off reads these
pins 1.26 times slower at the slow corner than at typical, so 0.17 ns
stands for about 135 ps at typical, against the limit of 150 ps. The
partition's ECO runs ``repair_design`` as well, for the ``A_WEN`` slew.

3.1 Partition, Round 1
----------------------

.. code-block:: text

   clock split      14 leaf nets behind 81 sg13g2_buf_8
   repair_design    16 buffers on 12 nets (11 of them over the fanout
                    limit only where antenna diodes count, which sign-off
                    does not count)
   setup repair     -0.108 ns to 0.000 ns, 1 buffer removed
   hold repair      -0.038 ns to +0.084 ns, 387 buffers (0.10 ns margin)
   reroute          424 nets with wires destroyed, 505 without wires;
                    antenna rounds to 0

Sign-off's checks on round 1 (``build/signoff/hmb_part_eco1``):

.. code-block:: text

   PASS  clocks      every pin under 150 ps ("nothing fails under the
                     pending row hmb_part:clocks")
   PASS  hold, removal at every mode and corner
   OPEN  slack       setup -0.064 ns func slow on 3 of 16,479 endpoints
                     (u_window.entry_count[0][1] to
                     g_bank[1].u_bank.copy_sum_rz[15]), lost in rerouting
   OPEN  electrical  A_WEN slew 0.660 ns, unchanged
   PASS  parasitics, routing, antenna

The clock split closed the clock slew and the hold repair closed hold and
removal. The ``A_WEN`` driver stayed an ``sg13g2_buf_1``: the setup repair
removed one buffer after ``repair_design``, and the pin's slew is as
before. Setup repair now keeps repair_design's buffers
(``-skip_buffer_removal``), and round 2 repairs round 1's setup loss on its
own extraction.

3.2 Partition, Round 2
----------------------

Round 2 (``make part-eco ECO_ROUND=2``, from round 1 on
``build/signoff/hmb_part_eco1``) ran with the revised setup repair.

.. code-block:: text

   repair_design    1 buffer on 2 nets; the A_WEN driver again unchanged
   setup repair     -0.064 ns to 0.000 ns, 2 cells sized up, none removed
   hold repair      +0.004 ns to +0.100 ns, 55 buffers
   reroute          60 nets with wires destroyed, 56 without wires

Sign-off on round 2, every check but drc and the RTL checks that the ECO
cannot change (``build/signoff/hmb_part_eco2``, 25 min):

.. code-block:: text

   SIGNOFF FAIL hmb_part (not signed off): 22 passed; failed: slack,
                clocks; open: electrical
   PASS  slack       setup met (0 ns at the lock-up latches that borrow),
                     hold +0.078 ns ("nothing fails under the pending row
                     hmb_part:slack")
   PASS  clocks      worst clock slew 126.6 ps at typical ("nothing fails
                     under the pending row hmb_part:clocks")
   OPEN  electrical  A_WEN slew 0.660 ns against 0.595 ns
   PASS  lvs, ir (0.10%), power (68.1 mW), gatesim, equiv, rtl, routing,
         antenna, parasitics, sdc, constrained, exceptions and the rest

So two rounds met setup, hold, removal and clock slew on sign-off's own
extraction, and only the ``A_WEN`` slew is left. ``A_WEN`` is driven by an
``sg13g2_buf_1`` at (617.8, 253.3) um over 66 fF of wire to the SRAM's pin,
and ``repair_design`` on the annotated net left it in both rounds. The ECO
now sizes up any ``sg13g2_buf_1``, ``_2`` or ``_4`` that drives an SRAM
input slower than 0.50 ns at the slow corner (``ECO_MACRO_SLEW``).

3.3 Partition, Round 3
----------------------

Round 3 ran from round 2 on ``build/signoff/hmb_part_eco2`` with the sizing
step. It was started by the flow's own commands for the variant ``eco3``
rather than by ``make part-eco``, because the RTL of section 5 was being
committed beside it, and with the scan input exception of section 5.1 in the
SDC that the repair read.

.. code-block:: text

   sizing           FLW-0963 A_WEN driver place30378 sg13g2_buf_1 to
                    sg13g2_buf_8; A_DIN[1] of bank 3 as well
   hold repair      9 buffers
   reroute          14 nets with wires destroyed, 10 without wires

Sign-off's checks on round 3 (``build/signoff/hmb_part_eco3``,
``--only parasitics,slack,clocks,electrical,routing,antenna,lvs``):

.. code-block:: text

   PASS  electrical  worst SRAM input slew 0.431 ns (A_MEN) against 0.595 ns
   PASS  slack       setup met, hold +0.078 ns at every mode and corner
   PASS  clocks      worst clock slew 126.6 ps at typical
   PASS  routing, antenna, lvs, parasitics

Each of slack, clocks and electrical fails only with "nothing fails under
the pending row", so ``eco`` now names ``eco3``. The partition's ECO
therefore converged in three rounds on sign-off's own extraction. DRC with
the extra rules, IR, power and the RTL checks were not run on round 3; round
2 passed IR, power, LVS, equiv, rtl and gatesim, and round 3 changed 33
cells.

3.4 Top, Round 1
----------------

On the top's sign-off parasitics, with route10's partition views:

.. code-block:: text

   clock split      5 leaf nets behind 21 sg13g2_buf_8 (slow-corner slew
                    over 0.17 ns, every pin under 150 ps at typical)
   setup repair     -0.049 ns to +0.035 ns on 7 endpoints (1 buffer, 1
                    resized), the recovery endpoints among them
   hold repair      +0.022 ns to +0.100 ns, 75 buffers
   reroute          83 nets with wires destroyed, 97 without; 0
                    violations, 0 antenna violations

Sign-off's checks on round 1 (``build/signoff/hmb_top_eco1``): parasitics,
slack (setup +0.035 ns, hold +0.072 ns), clocks, electrical, routing and
antenna pass, so ``eco`` names ``eco1``. The pending row ``hmb_top:slack``
no longer covers a miss and is removed.

Sign-off then ran whole on round 1 (``signoff run signoff/hmb_top.toml -D
variant=eco -D part_variant=base --out build/signoff/hmb_top --record``,
51 min):

.. code-block:: text

   SIGNOFF OPEN hmb_top (not signed off): 29 passed; open: levels
   PASS  slack       setup +0.035 ns, hold +0.072 ns, every mode and corner
   PASS  electrical, clocks (worst clock slew 111 ps at typical)
   PASS  drc         3,059 s, the kit's main rules; lvs, routing, antenna
   PASS  ir          0.43% (5.2 mV); power 288.8 mW over the drain window
   PASS  equiv, rtl, gatesim, mutants, coverage, bench and the rest
   OPEN  levels      the partition's run (route10) ends SIGNOFF FAIL

Every check of the top itself passes. Only ``levels`` stays open, under its
pending row, until the partition that the top reads passes its own
sign-off. The run's ``--record`` renewed the top's rows of
``runs/signoff.csv``.

4. Result
=========

The following table gives sign-off's timing figures of route10's layouts
and of each ECO round.

============  ========  ========  ==========  ===========  ==============
Layout        Setup     Hold      Clock slew  A_WEN slew   Sign-off
              (ns)      (ns)      (ps, typ)   (ns, slow)
============  ========  ========  ==========  ===========  ==============
part base     0.000     -0.052    181.8       0.660        FAIL (whole)
part eco1     -0.064    +0.004    under 150   0.660        6 checks
part eco2     0.000     +0.078    126.6       0.660        25 checks
part eco3     0.000     +0.078    126.6       0.431 (max)  7 checks, pass
top base      -0.049    +0.054    142.4       --           FAIL (whole)
top eco1      +0.035    +0.072    111.3       --           OPEN (whole)
============  ========  ========  ==========  ===========  ==============

The own checks on the top's round 1 with route10's partition, flat: setup
-0.855 ns (the scan input path of section 2), hold -0.020 ns at the SRAM data
inputs at the fast corner, shift met; insertion delay 4.541 ns, with the
top's registers at 2.996 to 3.745 ns, since the ECO's clock split delayed a
few of them.

5. Changes Not Yet Built
========================

5.1 Scan Inputs Outside Shift Mode
----------------------------------

Both SDCs now leave the setup of the scan inputs untimed outside shift mode
(``set_false_path -setup -from`` the ``scan_in`` ports) and keep hold. The
partition's timing views keep the arcs, for the top's shift mode. The
reason is structural: outside shift mode a scan input reaches only a
lock-up latch or a scan data pin, and a lock-up latch drives only the scan
data pin of its chain's first flop, both deselected by ``scan_en``. The
chain trace (``scripts/scan_chains.py``, run by ``make scan-shift``) now
fails when either is not so. It passes on route10's netlists of both levels
and was seen failing on a copy of the partition's netlist with one NAND
added on a latch output and a scan input:

.. code-block:: text

   scan_chains: FAIL lock-up latch scan_lockup_0 drives probe_extra.A
                (sg13g2_nand2_1), not only scan data
   scan_chains: FAIL scan_in[0] drives probe_extra.B (sg13g2_nand2_1), not
                only scan data

``signoff run --only sdc,constrained,exceptions,slack`` on route10's
partition with the new SDC passes sdc, constrained and exceptions (3
exceptions, 4 excepted endpoints).

5.2 Tree Leaf Nets
------------------

The tree step now splits a leaf net of the tree builder whose loads spread
over more than 500 um of half-perimeter (``HMB_CLOCK_LEAF_UM``), by tiles of
150 um, as it splits a gate's net. The six nets whose pins missed the
clock slew limit in route10 spread over 614 to 955 um. On route10's routed
partition 134 leaf nets lie over 500 um. The ECO's clock step stays as the
check on what is left after routing.

5.3 Rebuild on the New RTL
--------------------------

The partition was started from synthesis on the committed tree (RTL of run
power04, the constraints of section 5.1, the tree split of 5.2) at the end
of this run, with ``make part-final FLOW_THREADS=8``. It reached the clock
tree before this record was written:

.. code-block:: text

   synthesis        95,718 cells with buffers, 1,835,835 um2
   tree             103 delay buffers (3 trimmed); 142 nets split, 633
                    buffers (route10: 7 nets, 14 buffers)
   setup repair     -1.333 ns at _171291_/GATE (u_link_rx.slot_data[2]'s
                    gate) to -0.153 ns at g_bank[1].u_bank.copy_sum_rz[42]
   hold repair      1,477 endpoints, -0.775 ns at ring_ref_q[6]; 54 buffers
                    before the setup margin stopped it

The copies that now load on a compare sit behind a gate, so their capture
clock comes later while their data still changes 0.8 ns before the mean
edge, and the link slots' gate enable reaches a gate near the root.

Global routing then finished before landing, with no overflow. Its repair
took setup from -0.407 ns (76 endpoints, worst
g_bank[1].u_bank.copy_sum_rz[31]) to met (tns 0), and hold from -0.150 ns
(149 endpoints, worst u_link_rx.in_data[9]) to +0.100 ns on the flow's
estimate. Detailed routing was started and did not finish in this run.

6. Not Run
==========

- Whole sign-off of the partition's round 3, DRC with the extra rules among
  it. Its pending rows stay until then, with route10's whole run as their
  figures.
- The top on round 3's partition views: the views change, so the top is
  rebuilt from synthesis, and the partition's RTL changed after this run
  (section 5.3).
- Flat timing, power ratios and the BIST fault test on the ECO rounds.
- The typical corner of the interface comparison.
