.. ============================================================================
.. route14.rst: partition outputs buffered at the top, top signed off again
.. ============================================================================

=================================================================
Run route14: Partition Outputs Buffered at the Top, Top Re-signed
=================================================================

Run route14 rebuilt the top from global routing with a buffer beside every
partition output pin, ran one ECO round on it and signed it off whole and as
a release. The partition is route12's ECO round 2 (``eco2``), unchanged, with
its whole and release runs of route13. The RTL, constraints and the top's
stages up to the clock tree are those of route13. Flow commit 7d7ee75; the
top's view read-back 559d323.

1. Cause
========

Run route13's interface comparison failed by 23 ps. The partition views read
partition-output setup 43 ps better than flat timing at the slow corner
(``u_part0``'s ``bist_fail[0]``) and 23 ps better at the fast one
(``u_part1``'s ``drn_ring[3]``), against 20 ps allowed. Both outputs leave
the partition through its ``sg13g2_buf_2`` port buffer into long top wires.
The total capacitance of each net that a partition output drives, as the
``*D_NET`` lines of sign-off's slow-corner extraction of route13's top give
it, was counted with a one-off script that is not committed:

.. code-block:: text

   outputs read by the top   188 of 204 (drn_last and drn_data[31:29] unread)
   over 0.30 pF              4 (u_part1/drn_ring[0,2,3,4], up to 0.348 pF)
   over 0.20 pF              10
   over 0.10 pF              73

``bist_fail[0]`` of ``u_part0`` is not among the four, although route13's
trace gave its driver 0.345 pF. That trace read the load in the timer, and
the count above the SPEF's totals; the difference was not resolved before
route13's extraction was replaced by route14's.

A view gives each output arc against a lumped load, while flat timing sees
the port buffer drive the RC wire. On the 0.345 pF of ``bist_fail[0]`` the
two differ by 34 ps at the register, and the slower far-end slew costs 9 ps
more of setup time (route13, section 3).

2. Fix
======

``flow/hmb_top/part_out_buffers.tcl`` (7d7ee75) replaces the top's scan-output
buffers. Before global routing it places one ``sg13g2_buf_4`` 10 um off the
partition's edge in front of every output pin that the top reads, and the
buffer drives the rest of the net. Each partition output then sees about
10 um of wire and one buffer input, inside the range of loads over which
the views were written. The step now runs ahead of the antenna diodes, so
that each new buffer, a gate that a partition drives, gets its diode. The
top was rebuilt from global routing (``make top-final FLOW_THREADS=7``,
83 min 43 s beside other runs):

.. code-block:: text

   global route  188 partition outputs buffered, 16 of them scan outputs;
                 564 antenna diodes; 777 ring table bound branches
                 buffered; repair to setup -0.089 ns on the estimate
                 (route13: -0.026); 1,855 hold delay cells (route13: 1,908);
                 0 overflow
   route         0 violations; flow's final report setup +0.50 ns

3. ECO Round
============

``scripts/eco_rounds.sh hmb_top 3 -D part_variant=eco`` judged the flow's
layout first (``build/signoff/hmb_top_base``):

.. code-block:: text

   FAIL  slack       setup -0.034 ns func slow, one endpoint
                     (u_input_slice.head_range[4] to
                     u_ring_map.compare_hit[47]); hold -0.011 ns func and
                     shift fast, one endpoint (u_regfile.done_cleared[1] to
                     u_output_slice.m_axis_tlast's scan-data pin)
   PASS  clocks, electrical, routing, antenna, parasitics

The same endpoint held route13's worst setup path before its ECO
(+0.252 ns, from ``head_range[2]``); the difference was not traced.
ECO round 1 split four clock leaf nets, moved the two late port registers
as in route13 (``u_sync_core.stage[0]`` and ``u_input_slice.s_axis_tready``),
resized two cells for setup and placed 125 hold buffers, and rerouted 279
nets to 0 violations with two antenna diodes. Sign-off's checks on round 1
(``build/signoff/hmb_top_eco1``):

.. code-block:: text

   PASS  slack       setup +0.137 ns func slow; hold +0.060 ns fast
   PASS  clocks, electrical, routing, antenna, parasitics

``eco`` names round 1.

.. figure:: images/route14_hmb_top.png
   :width: 60%
   :alt: hmb_top routed, run route14, ECO round 1

   The top of route14 after ECO round 1 (``flow/image.tcl``, cells, macros
   and routing without names or supply straps).

4. Whole Sign-off Runs
======================

``signoff run signoff/hmb_top.toml -D variant=eco -D part_variant=eco -j 7
--record`` on ECO round 1 (54 min 27 s, beside the flat checks) ended
**SIGNOFF PASS**: 30 checks passed, and frozen, rebuilt, faults and record
had nothing to judge.

.. code-block:: text

   slack         setup +0.137 ns func slow (u_input_slice.head_range[1]
                 to u_ring_map.compare_hit[63]); hold +0.060 ns fast;
                 recovery +0.820 ns
   clocks        port skew 0.355 ns at slow (limit 0.5), 0.218 ns typical,
                 0.144 ns fast; clock slew 105.0 ps at typical (limit 150)
   electrical    worst slew 1.862 ns at a clock gate's GATE pin (limit
                 2.507); capacitance 234.7 fF (limit 300); fanout 8
   levels        hmb_part's whole run (route13) says PASS
   drc           0 markers, 590 rules (the kit's main rules)
   lvs           pass; the partitions and SRAMs as black boxes
   ir            0.393% (VSS, 4.72 mV over partition 0; limit 0.96%)
   power         268.0 mW over the workload, typical corner
   routing       0 violations, 0 opens of 51,697 nets, 4.734 m of wire
   equiv, rtl, structure, crossings, gatesim, coverage (lines 99.85%,
   branches 99.82%), mutants (27 of 30, control 18 of 20), size (30,929
   cells, limit 42,000)   pass

``signoff run ... --release --out build/signoff/release/hmb_top -j 6``,
started once the record was written, ended **SIGNOFF PASS** in 44 min 32 s:
31 checks, ``levels`` (the partition's release run of route13) and
``record`` (24 of 24 figures within 2% of ``runs/signoff.csv``) among them.
The partition was not run again.

5. Own Checks
=============

The flat checks read sign-off's netlists and SPEF of the partition's ``eco2``
and the top's ``eco1`` from the folders of their judged runs, linked as
``build/flat/judged14/LEVEL``.

.. code-block:: text

   make interface-compare PASS  every class within 20 ps; partition output
                                to top register setup +3 ps at slow and
                                -3 ps at fast (route13: -43 and -23 ps);
                                the largest optimism now 17 ps (scan_out
                                setup at slow, u_part0/scan_out[2])
   make flat-timing       PASS  func slow  setup +0.032  hold +0.153
                                func fast  setup +3.007  hold +0.060
                                shift slow setup  0.000  hold +0.266
                                shift fast setup  0.000  hold +0.060
                                crossing hold +0.493 ns; root-gate paths
                                +0.816 ns hold, +4.512 ns setup; 0
                                unannotated drivers
   make insertion-delay   PASS  partition flops 3.939 to 4.778 ns (limit
                                5.1); top registers 3.292 to 4.120 ns;
                                SRAM clock pins 3.966 to 4.362 ns;
                                partition pins 2.143 to 2.210 ns; skew
                                1.486 ns
   make xcheck            PASS  hmb_top (206 s)
   make scan-shift        PASS  hmb_top, 20 chains, 39,527 flops
   make power-ratios      FAIL  idle 14.98% (limit 15%) met; quarter
                                44.49% (limit 40%) missed
   make bist-faults       PASS  16 banks, a stuck read bit and a coupling
                                fault each, 64 BIST runs (build 1,900 s,
                                runs 2,549 s on three threads)

The following table compares the views with flat timing by class (views
less flat slack, in ps; positive where the views are optimistic).

=================================  ==========  ==========  ==========  ==========
Class                              Setup,      Setup,      Hold,       Hold,
                                   slow        fast        slow        fast
=================================  ==========  ==========  ==========  ==========
partition output to top register   -3          +3          -2          +2
scan output                        +17         +11         +13         +5
scan input (shift mode)            +17         +9          -13         -4
top register to partition input    -963        -329        -9          -3
=================================  ==========  ==========  ==========  ==========

The power of each window (typical corner, mW) follows.

==========  ==========  =========  =========  ==========  =========  ==========
Run         Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM  Chip total
==========  ==========  =========  =========  ==========  =========  ==========
idle        0.032       0.005      5.068      5.194       0.020      5.214
quarter     2.940       1.206      6.254      18.015      4.824      22.838
workload    6.127       4.163      10.172     34.681      16.653     51.334
==========  ==========  =========  =========  ==========  =========  ==========

The top's own power at idle rose by 0.016 mW (5.052 to 5.068 mW), so the
idle ratio rose from 14.94% to 14.98% and stays under its limit. The quarter
ratio is unchanged in substance (44.46% to 44.49%); its cause is in route13,
section 3.

6. Hand-off
===========

``make handoff`` (2 min 30 s) wrote the top's LEF and three Liberty views
from ECO round 1 with sign-off's extraction (``make top-views``), copied
sign-off's netlists and SPEF of both whole runs, and read the views of both
levels back (``make view-check``, the top's added in 559d323):

.. code-block:: text

   view_check: build/handoff/hmb_part/hmb_part.lef ... PASS (31 checks)
   view_check: build/handoff/hmb_top/hmb_top.lef ... PASS (34 checks)

``make analyses ANALYSES_RUN=route14 ANALYSES_PART_RUN=route13
ANALYSES_RECORD=analyses03`` wrote ``runs/analyses03.rst`` and the drop
pictures. Two figures of the specification's latency budget (section 4.4)
are missed there, both at the slow corner and neither a sign-off limit: the
top's ``clk_core`` registers reach 3.924 ns in sign-off's timing against
2.8 to 3.6 ns (route13: 3.843 ns), and the mean of the ``clk_ctrl``
registers lies 0.306 ns before that of the ``clk_core`` registers against
0.3 ns (route13: 0.207 ns). The ``clk_core`` mean moved from 3.350 to
3.408 ns and the ``clk_ctrl`` mean from 3.143 to 3.102 ns; the clock tree
stage is route13's, and the cause in the rebuilt routing and ECO was not
traced.

7. Clean Rebuild
================

``make signoff FLOW_THREADS=8 TOP_THREADS=7 PART_SIGNOFF_CORES=8`` was
started at 23:04 in a fresh clone of commit 0e41f5a, brought to 7d7ee75
before its top reached global routing, with an empty build folder of its
own (``nice 19``, beside this run's stages). By 02:31 it had built the
partition to its final report and the top to detailed routing. The flow's
digests of the routed databases equal those of the layouts signed off:

.. code-block:: text

   stage              this build (route12 / route14)   clean build
   hmb_part 5_2_route 5863b778ffeac0039956             5863b778ffeac0039956
   hmb_part 6_1_fill  9384bb964666ec817140             9384bb964666ec817140
   hmb_top  5_2_route 61d25588085971f889e6             61d25588085971f889e6

Every earlier partition stage from floorplan to clock tree gives equal
digests too; those of synthesis and global routing differ, while the
databases after them agree. Sign-off's judgement of the flow's partition
failed ``slack`` as route12's did, and the clean build's ECO round 1 wrote
a database equal to route12's (``6_1_fill.odb`` sha1 ee7f6112 in both; the
GDS files differ in their digests, which was not examined further). At
landing the clean build was in the partition's ECO round 2. Its ECO rounds, the top's final
stage and ECO, the whole runs and the own checks had not ended, so no
end-to-end time or figure of it is given.

8. Not Run
==========

- The partition was not rebuilt or run again. Its whole and release runs of
  route13 stand, and the top's ``levels`` check reads the whole run.
- The boundary skew was not measured (route14 or at the fast corner).
