.. ============================================================================
.. route15.rst: both levels rebuilt on the repaired RTL
.. ============================================================================

============================================
Run route15: Both Levels on the Repaired RTL
============================================

1. Purpose
==========

Run route15 rebuilds both levels from synthesis on the RTL after release
1.1: the sampled resets and the control port's request handshake (commits
b154a42 and d98ee23), and the window's read order (commit 4715f06). It is
``make signoff`` from a clean clone, with the threads pinned:

.. code-block:: sh

   make signoff FLOW_THREADS=8 TOP_THREADS=7 PART_SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

The clone was taken at commit 67afadf with the window's RTL of 4715f06
(the same file, sha1 8bd8f1a6), and pulled to c87ac4b before the second
start. No commit in between changes a stage input other than the partition's
global-route step (section 3).

2. First Start
==============

The first start began at 23:31 UTC. The partition's synthesis reads only the
partition's own sources now (commit 67afadf), so later changes to the top's
RTL leave its stages in place.

The following table gives the stages reached.

==========  ================  ===========================================
Level       Stage             Result
==========  ================  ===========================================
hmb_part    synthesis         46,539 cells without buffers and ties
                              (route12: 46,090), 7,847 flops, 128 clock
                              gates
hmb_part    early views       23:51, 20 minutes after the start
hmb_top     synthesis         31,116 cells without buffers and ties
                              (route12: 30,933), 8,174 flops, 318 clock
                              gates
hmb_top     global route      0 overflow; the flow's slack after repair
                              -0.64 ns (ring encode, placement parasitics)
hmb_top     detailed route    0 violations after 18 passes, 55 minutes
hmb_part    global route      failed, GRT-0116, at 01:12
==========  ================  ===========================================

The top's global-route slack is the flow's own estimate. The same routed
database, extracted with OpenRCX and timed at the slow corner with the
partition's early views (a scratch timing run, not sign-off), gives a worst
setup slack of +0.83 ns on ``scan_out`` and +4.63 ns on the reset recovery
paths, so the ring encode's -0.64 ns is the estimate's pessimism.

.. figure:: images/route15_hmb_top_route.png
   :width: 600

   hmb_top after detailed routing, on the partitions' early views (run
   route15)

3. Partition Global Route
=========================

The partition's global route ended without overflow after six extra
iterations, with Metal3 at 70% and Metal5 at 35% of their reduced
capacity. Hold repair then took 71 minutes (4,266 s) on one clock gate
enable, whose path starts at a partition input through four levels of
logic:

.. code-block:: text

         360 |       2 |      47 |            0 |    +0.2% |   0.084 |   0.000 | _173029_/GATE
       final |       2 |      48 |            0 |    +0.2% |   0.100 |   0.000 | u_window.entry_sum_rz[1][59]$_DFFE_PP_/SCD
   [INFO RSZ-0032] Inserted 48 hold buffers.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The incremental route after that repair left a few gcells over capacity by
one track on the horizontal layers, in the window's area of the partition
(the first iteration's report lists ``u_window.entry_sum_z`` and
``copy_sum_z`` nets among the sources). The window's read-order change adds
a registered mark and a pairwise precedence term to each bank's read
select, which is where the demand rose.

A first fix (commit c87ac4b) gave global routing alone 40% of Metal3 and 10%
of Metal5 in reserve in place of 50% and 15%, by a partition hook for the
global-route step (``flow/hmb_part/pre_global_route.tcl``), so the second
start reran only that step, from 01:33. It ended the same way at 02:57: no
overflow after four extra iterations, 4,422 s of hold repair (38 buffers,
the last at an SRAM's ``A_DIN`` pin), then GRT-0116. The error stops the
step before the incremental route's congestion report is written, so the
place of the overflow was never seen. The guess that it lay in the window's
area rested on the first route's iteration report alone, and the capacity
change is taken back.

The hook now lets the incremental routes after repair run with
``-allow_congestion`` and write their report (commit f8b1f77), so that the
overflow can be read and judged before detailed routing clears it. The
third start began at 03:03 from the global-route step and took 11 minutes.
Its repair ended after 229 s (10 setup buffers, 48 hold buffers), against
71 and 74 minutes before, and its incremental routes left no overflow, so
no congestion report was written and the allowance did not act. The first
and third starts read the same ``4_cts.odb`` with the same capacities and
eight threads, so the repair's run time and result vary between runs of the
same input here. That was not traced further. Detailed routing began at
03:15.

4. State
========

This record is written while the run continues. Section 4 is extended as
stages end, and the run's sign-off verdicts are given here once they exist.

==========  ================  ===========================================
Level       Stage             Result
==========  ================  ===========================================
hmb_part    global route      third start 03:03 to 03:15, 0 overflow
hmb_part    detailed route    03:15 to 04:16, 0 violations
hmb_part    judged (base)     setup met, hold -0.028 ns at fast on 6 of
                              16,432 endpoints (``cfg_ground[5]`` to
                              ``ground_q[5]``, the configuration copies, as
                              in route12); clock slew 197 ps at typ on 3
                              pins against 150 ps (``scan_lockup_1/GATE``);
                              electrical, routing, antenna and parasitics
                              pass
hmb_part    ECO round 1       04:27 to 05:31; the clock split of the
                              ECO put the lock-up latches' clock nets
                              behind two ``sg13g2_buf_8`` each, so clocks
                              pass; setup -0.038 ns at slow
                              (``cfg_ground[5]`` to a clock gate's enable
                              of the configuration copies) and hold
                              -0.007 ns at fast (``drn_ring_ref[13]`` to
                              the other copy gate), one endpoint each;
                              electrical, routing, antenna and parasitics
                              pass
hmb_part    ECO round 2       started 05:31, stopped in its detailed
                              route when the run was stopped, and
                              run again from its start, 07:33 to 08:11; the
                              ECO's fanout repair put 3 buffers on 2 nets
                              over the fanout limit of 8 (13 and 10
                              loads), which took the reset recovery to
                              -1.268 ns in the ECO's estimate until setup
                              repair resized 10 cells; 27 hold buffers.
                              Sign-off: setup met, but removal at the
                              fast corner in shift mode -0.040 ns on 8
                              of 388 endpoints (``rst_core_n`` through
                              the test-mode reset mux to
                              ``u_drain.u_fit.out_result[19]``), where
                              the ECO's own timing had read +0.023 ns
                              after repair
hmb_part    ECO round 3       08:11 to 08:38; 2 cells sized up, 7 hold
                              buffers, 32 nets routed again, 0 violations.
                              Sign-off passes every judged check: worst
                              setup +0.073 ns (slow, ``cfg_obstacle[0]``
                              to a copy gate's enable), hold +0.028 ns
                              (fast), removal in shift mode +0.116 ns
                              (fast); eco is round 3
hmb_part    whole run         08:49 to 10:18, beside the top's ECO
                              rounds: SIGNOFF PASS (section 6)
hmb_part    ``--release``     10:29 to 11:17: SIGNOFF PASS, 30 checks,
                              ``record`` 25 of 25
hmb_top     final             08:38 to 08:49, on the views of the
                              partition's ECO round 3
hmb_top     judged (base)     setup +0.107 ns; hold -0.001 ns at fast on
                              1 endpoint (``s_axis_ret_tdata[33]`` to
                              the input slice's skid register); port
                              skew 0.604 ns against 0.5 at slow on 8 of
                              199 port registers (the input slice's);
                              electrical, routing, antenna and
                              parasitics pass
hmb_top     ECO round 1       08:55 to 09:28 (first pass, section 5):
                              5 port registers moved, clock slew split
                              of one leaf net; sign-off: setup -0.005 ns
                              on 1 endpoint, hold +0.036 ns, port skew
                              0.587 ns on 7 port registers
hmb_top     ECO round 2       stopped at its clock split (section 5)
hmb_top     ECO round 1,      10:22 to 10:54 (third pass, section 5): 4
            third pass        delay buffers taken out of the tree, 65
                              hold buffers. Sign-off passes every judged
                              check: setup +0.174 ns (slow), hold +0.077
                              ns (fast), port skew 0.340 ns at slow
                              (``u_input_slice.skid[5]``) and 0.134 ns
                              at fast; eco is round 1
hmb_top     whole run         10:55 to 11:50: SIGNOFF PASS (section 7)
hmb_top     ``--release``     11:52 to 12:59: SIGNOFF PASS, 31 checks,
                              ``levels`` and ``record`` (25 of 25) among
                              them
==========  ================  ===========================================

.. figure:: images/route15_hmb_top_eco1.png
   :width: 600

   hmb_top after its ECO round 1, third pass (run route15)

.. figure:: images/route15_hmb_part_eco3.png
   :width: 500

   hmb_part after its ECO round 3 (run route15)

.. figure:: images/route15_hmb_part_route.png
   :width: 500

   hmb_part after detailed routing (run route15, third start)

5. The Top's ECO Rounds
=======================

The top's first ECO round moved five port registers, and sign-off still
read seven of the input slice's port registers over the port skew limit.
The ECO's port-skew step (``flow/port_skew.tcl``) had judged each register
against the mean arrival of the port registers alone, 3.519 ns in its
timing (slow corner, late derate), while sign-off judges against the mean
over all 8,106 ``clk_core`` registers, 3.152 ns without the derate (the
mean of the sink arrivals in sign-off's timing facts of the round). The
port registers sit late as a group: the input slice's registers hang
below the slice's own clock gate, which the tree put behind ten delay
buffers, so the ECO saw none of them 0.40 ns over its own mean. Its second
round then stopped in the clock split with ``invalid command name
"NULL"``: each round starts the split's instance names at ``eco0``, and
the database refuses a name that the first round holds.

Both are mended in commit 9de4520: the mean is taken over all of a clock's
registers, the latest registers move first, onto a buffer above their own
driver up to the whole goal over the mean, and a later round's split takes
a name suffix. On the first round's database, read with sign-off's slow
extraction in a scratch session, the new step moves the seven registers
that sign-off reads over the limit, among others.

The recipe of ``make signoff`` was stopped while the partition's whole run
went on by itself (its process was left running). The two mended files
were taken into the run's clone, and the top's ECO rounds were started
again from the flow's layout at 09:43 with the recipe's command
(``ECO_SIGNOFF_CORES=6 scripts/eco_rounds.sh hmb_top 3 -D
part_variant=eco``); the base layout's judgement was kept by its digest.
The recipe's remaining steps (the top's whole run with ``--record``, the
simulations, power ratios, the BIST fault test and the flat checks) run
after both, by the same commands (a script outside the repository that
repeats the recipe's lines).

This second pass of round 1 moved 47 port registers, most of them onto
the first buffers below the input slice's two clock gates. Sign-off then
read setup +0.122 ns and hold +0.036 ns, but port skew 0.563 ns on 17
port registers: the moved registers loaded those buffers, whose wires now
reach registers spread over the slice, so that the registers moved to the
first buffer below a gate arrived at 3.678 ns against 3.394 ns at that
buffer's output before, and the registers left in place arrived later
than before. The tree above the slice (the flow's layout timed in a scratch
session) holds eight delay buffers in a row, each with one load, between
``clkbuf_1_0_1_clk_core`` and a branch of 705 registers whose mean
arrival is 3.70 ns against the clock's 3.15 ns.

Commit 163ef5a therefore takes out delay buffers of the tree's own
(``delaybuf_*``) with one load, above a late port register and nearest
it first, until the latest port register below meets the goal, while no
port register below falls the goal before the mean; register moves then
wait for the next round. The round was stopped in its second round and
started again from the flow's layout at 10:22 (third pass of round 1).
It took out ``delaybuf_164`` to ``delaybuf_166`` (0.104 to 0.105 ns each)
above the slice and ``delaybuf_187`` (0.110 ns) above ``skid_valid``, and
moved no register; the ECO's own timing read setup +0.144 ns after that,
and hold repair inserted 65 buffers.

6. The Partition's Whole Run
============================

Sign-off's whole run of the partition's ECO round 3 (``signoff run
signoff/hmb_part.toml -D variant=eco --out build/signoff/hmb_part -j 8
--record``, started by the recipe at 08:49) ended at 10:18 with **SIGNOFF
PASS**, 28 checks passed. ``lock`` was not applicable in the clone, which
has no lock folder beside it (``signoff lock`` in the project's own
checkout: LOCK PASS); ``frozen``, ``rebuilt``, ``levels``, ``faults`` and
``record`` are not applicable at this level or in a whole run with
``--record``. The following table gives its figures.

==============================  ===========================================
Figure                          Value (run route15, partition ECO round 3)
==============================  ===========================================
Setup slack, functional mode    +0.073 ns slow, +1.889 ns typ, +2.467 ns
                                fast
Setup slack, shift mode         0 ns at every corner: the scan input's
                                lock-up latch borrows time
                                (``scan_in[0]`` to ``scan_lockup_0/D``)
Hold slack                      +0.028 ns fast (both modes), +0.156 ns typ,
                                +0.235 ns slow
Removal, shift mode, fast       +0.116 ns
scan_en in shift mode           setup +27.108 ns slow, +29.825 ns fast
                                (at ``g_bank[1].u_bank.u_gate.u_icg/SCE``,
                                with the partition's 18 ns input budget);
                                hold +0.111 ns fast
Port skew                       0.346 ns slow (limit 0.5), ``bist_fail[1]``
Clock slew                      119 ps typ (limit 150)
IR drop, frame-end drain        0.121% VSS (1.45 mV), 0.101% VDD (limit
                                0.64%)
Power, ``workload`` at typ      63.01 mW
DRC                             862 KLayout rules, 0 markers
LVS                             262,883 instances, 69,486 nets, 148 ports
Equivalence to synthesis        47 outputs, 7,851 registers, 1,136 macro
                                inputs proved
Gate-level simulation           24 of 24 runs pass
Coverage, lines / branches      99.72% / 99.65%
Mutants, all / control          29 of 30 / 18 of 20
Cells, registers                46,534 logic cells, 7,847 registers, 69,406
                                placed
Timed endpoints                 41,099 (33,076 recorded before, when shift
                                mode held scan_en)
==============================  ===========================================

``runs/signoff.csv`` holds the run's recorded figures.

7. The Top's Whole Run
======================

Sign-off's whole run of the top's ECO round 1 on the partition's ECO round
3 (``signoff run signoff/hmb_top.toml -D variant=eco -D part_variant=eco
--out build/signoff/hmb_top -j 7 --record``, 10:55 to 11:50) ended with
**SIGNOFF PASS**, 30 checks passed, ``levels`` among them (it read the
partition's ``--release`` run, which had passed). ``frozen``, ``rebuilt``,
``faults`` and ``record`` are not applicable in this run. The following
table gives its figures.

==============================  ===========================================
Figure                          Value (run route15, top ECO round 1)
==============================  ===========================================
Setup slack, functional mode    +0.174 ns slow (``u_ring_map.compare_hit[1]``
                                to ``ring_select[19]``), +1.963 ns typ,
                                +2.867 ns fast
Setup slack, shift mode         +13.942 ns slow (``scan_in[7]`` to
                                ``u_part1/scan_in[3]``)
Hold slack                      +0.077 ns fast (both modes), +0.152 ns typ,
                                +0.272 ns slow
``scan_en`` in shift mode       setup +30.952 ns slow, +34.445 ns typ,
                                +36.468 ns fast, all at ``u_part1/scan_en``
                                (the partition view's setup arc); hold
                                +0.520 ns fast (``u_ring_table.centre[429]``
                                ``/SCE``); 16,992 timed endpoints from
                                ``scan_en`` at each corner
Port skew, functional mode      0.340 ns slow, 0.192 ns typ, 0.134 ns fast
                                (limit 0.5)
Clock slew                      111 ps typ (limit 150)
IR drop, frame-end drain        0.394% VSS (4.73 mV), 0.391% VDD (limit
                                0.96%)
Power, ``workload`` at typ      268.7 mW
DRC                             590 KLayout rules (the kit's main rules),
                                0 markers
LVS                             474,694 instances, 53,118 nets, 336 ports
Equivalence to synthesis        172 outputs, 8,178 registers, 388 macro
                                inputs proved
Gate-level simulation           24 of 24 runs pass
Coverage, lines / branches      99.70% / 99.65%
Mutants, all / control          28 of 30 / 17 of 20
Cells, registers                31,112 logic cells, 8,174 registers, 53,554
                                placed
Timed endpoints                 48,164 (39,660 recorded before, when shift
                                mode held scan_en)
==============================  ===========================================

The shift-mode figures measure what the pending row ``scan_en_timing``
had only estimated: with ``scan_en`` arriving up to 10 ns after the
``clk_core`` reference and a 50 ns shift period, the latest endpoint keeps
30.95 ns at the slow corner, so the enable settles about 9 ns after the
tester drives it (50 ns less the 10 ns and the slack), against the estimate
of about 7 ns. The row is removed.

8. Own Checks and Hand-off
==========================

The project's own checks ran on route15's final netlists and sign-off's
folders, by the recipe's commands, from 11:50 to 12:48. The following table
gives their results.

=============================  ==============================================
Check                          Result (run route15)
=============================  ==============================================
``make scan-shift``            hmb_part: SCAN SHIFT PASS, 4 chains, 7,847
                               flops, 4 lock-up latches (239 s); hmb_top:
                               SCAN SHIFT PASS, 20 chains, 39,562 flops, 16
                               lock-up latches (1,785 s)
``make xcheck``                XCHECK PASS at both levels (21 s and 127 s)
``make flat-timing``           FLAT TIMING PASS: functional mode setup
                               +0.174 ns (slow), hold +0.077 ns (fast);
                               shift mode hold +0.077 ns; no net left
                               unannotated
``make interface-compare``     every class within 17 ps (views against
                               flat timing, at most 20 ps optimistic);
                               the views' session equals the top's sign-off
                               at both corners and modes
``make insertion-delay``       INSERTION DELAY PASS: partition flops 4.179
                               to 5.048 ns against 5.1 ns (slow); top
                               registers 2.965 to 3.829 ns; partition clock
                               pins 2.046 to 2.106 ns; the partition's own
                               tree up to 2.942 ns; SRAM clock pins 4.018
                               to 4.354 ns
``make bist-faults``           PASS on the netlists, 16 banks (a stuck read
                               bit and a coupling fault in each; build
                               1,817 s with the bench of 2ca010d, runs
                               1,499 s), second start
``make power-ratios``          idle 13.80% (limit 15%) met; quarter 44.45%
                               (limit 40%) missed, as listed (pending row
                               ``power_ratios``); ``workload`` 51.33 mW for
                               the chip's cells and SRAMs at typ
``make handoff``               both levels' views gathered; read-back PASS,
                               31 checks (hmb_part) and 34 (hmb_top)
=============================  ==============================================

The flat sessions (``scripts/flat_load.tcl``) print ``Warning 101 ...
object 'NULL' not found`` 3,188 times each, at the line that looks up the
net of each name in the timer's list of unannotated drivers (3,229 names in
the slow functional session). 3,188 is the number of the clock tree's dummy
loads in the two netlists (621 ``clkload`` cells in the partition's, four
times, and 704 in the top's), whose outputs are left open, as the script's
comment says; such a name has no net and is not counted, so
``unannotated=0`` stands.
Insertion delay keeps 52 ps against its limit, against 322 ps in route14,
and the partition's own tree (2.942 ns) and the top's latest registers
(3.829 ns) are over the latency budget of the specification, section 4.4
(2.6 ns and 3.6 ns), while the partition clock pins now meet its 2.2 ns.

The first run of ``make bist-faults`` stopped in its Verilator build: the
bench's drain test (commit 778ec2a) reads ``hmb_pkg::WINDOW_DEPTH``, and the
netlist build read no RTL. Commit 71a3fcd reads the package ahead of the
netlists, and the test was started again at 11:55.

The first read-back of the top's views failed 3 of 34 checks: each corner's
view has a hold arc from ``rst_core_n`` related to ``clk_ctrl``. The
repaired RTL has the control slave sample the core's synchronized reset on
``clk_ctrl`` (``port_open``), and the views are written with ``test_mode``
free, which passes the pin through the synchronizer, so the arc is real in
test mode. The check now derives that clock from the RTL too (commit
5368ee8); it still fails when the slave's connection is tied off in a copy
of the RTL, and on a view whose ``rst_ctrl_n`` arc is related to
``clk_core``.

9. Release
==========

Both levels' ``--release`` runs ended SIGNOFF PASS (the partition with 30
checks at 11:17, the top with 31 at 12:59, each with ``record`` 25 of 25;
the clone sits beside a link to the lock folder, so ``lock`` ran and
passed in both), and ``make handoff`` gathered both levels' views with a
passing read-back. These layouts are release 1.2 (``RELEASE.md``). The run
began at 23:31 and its last step ended at 12:59 the next day. It was
stopped once in the partition's ECO round 2 and resumed from its stage
stamps at 07:33, and its recipe was stopped again for the top's ECO repairs
(section 5), so no end-to-end time is given.

