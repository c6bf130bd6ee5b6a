.. ============================================================================
.. mutants03.rst: testbench checks for the survivors of route14's sources
.. ============================================================================

=================================================
Run mutants03: Checks for the Surviving Mutants
=================================================

Sign-off's mutants check passed its bars at both levels on the committed
sources of run route14, but left eight mutants alive: three in the
partition's run and five in the top's. Each survivor was simulated on
sign-off's mutated netlist, or applied to a scratch copy of
``rtl/``, and traced to the behaviour that it changes. The testbench
(``tb/hmb_tb.sv``) gained two checks at the ports, which sign-off's runs
see, and two in its RTL monitor (``HMB_GATING_CHECK``), which sign-off's
runs do not compile. An existing check of that monitor answers a third
survivor. No RTL was changed, so the draw is that of the earlier runs.
The bench keeps its twelve runs.

1. Survivors
============

The following table lists the survivors and what answers each of them now.
Numbers are sign-off's draw.

=====  ======  ==========================================  ===============================
Level  Number  Change                                      Check or reason
=====  ======  ==========================================  ===============================
part   13      ``SCE`` of the drain branch gate inverted,  RTL monitor, drain branch clock
               so the gate is open in functional mode      (section 2.3)
part   92      ``bist_armed`` stuck at 0                   left alive, equivalent at the
                                                           top's ports (section 4)
part   102     slot 3 of window entry 4 loads on every     RTL monitor, window sums
               merge, not only on the third                (section 2.3)
top    17      link hold of root gate 1 set to 7 cycles    root gate hold (section 2.1)
               instead of 6
top    22      ``SCE`` of ``u_cg_part2`` stuck at 1, so    RTL monitor, partition clocks
               partition 2's clock is never gated          at idle (section 2.3)
top    29      age of entries 0 and 2 of ``u_part3``'s     left alive (section 4)
               window toggles every cycle
top    100     ``element`` of ``u_part0``'s BIST cleared   left alive, equivalent
               in IDLE instead of in LEAD                  (section 4)
top    103     BIST tail of ``u_part2`` 1 cycle long       partitions leaving BIST in
               instead of 3                                step (section 2.2)
=====  ======  ==========================================  ===============================

2. New Checks
=============

2.1 Root gate hold
------------------

A root enable is a register that is high while a link transfer to its
partition took place in one of the last seven cycles, or while the
partition's ``part_busy``, registered at the top, is high (specification,
section 5). STATUS shows both at bits 7:4 and 11:8 (interface
specification, section 3). A second return to a cell that arrives three
cycles after the first merges at the last edge that rule 1 of section 1.4
allows, so the pair is written at edge 8 after the second return is
accepted (section 1.5), and its link transfer is at edge 4 (section 2).
The partition then holds nothing, and the hold alone keeps the gate open,
which must be closed at edge 12.

The ``quarter`` run now ends with this pair in each quadrant, after 40
quiet cycles. The bench presents the pair so that edge 11 is a control
edge and has the STATUS read accepted on it. A read samples the core state
after the core edge that follows its accepting control edge, because the
register file takes two core-clock stages (interface specification,
section 1.4). Bits 11:4 must read zero. A sample that cannot be placed on
that edge fails the run.

2.2 Partitions leaving BIST in step
-----------------------------------

BIST starts in all four partitions on one edge and runs the same sequence
(specification, section 6), and each partition's ``part_busy`` is high
during BIST (section 5). Their ``part_busy`` bits must therefore fall in
one cycle, and their root enables in one later cycle. In the ``bist`` run
the second start and the test mode start are now followed by STATUS reads
back to back, one every four control cycles, from cycle 5,000 and 5,004
after the start until bits 11:4 read zero. Every sample must show bits 7:4
and bits 11:8 each at 0x0 or 0xF. A read always samples the core edge
after a control edge, and the two traces are two control cycles apart, so
between them they sample one core cycle in four. A trace that starts after
the partitions went idle, or does not see them idle within 100 samples,
fails.

With survivor 103 partition 2 closes its bank gates and drops
``part_busy`` two cycles early, so STATUS reads 0xB in bits 7:4 for two
cycles and then 0xB in bits 11:8 for two more. One of these four cycles is
always sampled. A partition that ran out of step for only two cycles could
fall between the samples.

2.3 RTL gating monitor
----------------------

Survivors 13, 22 and 102 change only which registers are clocked or
loaded, and no value that any output uses. The monitor that the
``bench-gating`` target compiles with ``HMB_GATING_CHECK`` reads RTL names
and answers them at the RTL:

* The ``idle`` run fails when any partition's clock (the root gate's
  output) takes an edge in its 3,000 cycles, because every root gate is
  closed at idle (section 5). This catches 22.
* Any run fails when a drain and fit branch clock ticks after cycle 64 of
  an open frame, while no drain runs and no core reset is asserted. This
  catches 13.
* The existing check that each window sum slot loads only on its
  allocation or on a merge at its count catches 102.

3. Proof on the Mutants
=======================

Survivors 17 and 103 were caught in the top's sign-off run of this record,
on sign-off's own mutated netlist. Survivors 13, 22 and 102 were applied by
hand to a scratch copy of ``rtl/``, each behind a plusarg, with 13 and 102
in every partition as in the partition's run, and 22 in ``u_cg_part2``
alone. That copy was built with ``HMB_GATING_CHECK`` and run with each
plusarg and with none. The following table gives the results (Verilator
5.046, the bench of this record).

==========  ===================  =================================  ==================================
Mutant      Build                Runs                               Result
==========  ===================  =================================  ==================================
none        RTL, gating monitor  all twelve                         BENCH PASS
17          sign-off, mutated    ``quarter``                        BENCH FAIL, STATUS ``00000203``
103         sign-off, mutated    ``bist``                           BENCH FAIL, STATUS ``00000b01``
13          RTL, gating monitor  all but ``idle``                   BENCH FAIL, drain branch clock
22          RTL, gating monitor  ``idle``                           BENCH FAIL, partition 2 clock
102         RTL, gating monitor  ``workload``, ``samecell``,        BENCH FAIL, entry 4 slot 3
                                 ``fullwindow``, ``backpressure``,
                                 ``resets``, ``ringtable``
==========  ===================  =================================  ==================================

Some lines from the failing runs:

.. code-block:: text

   77319.4 ns ERROR: root hold check in quadrant 1: STATUS 00000203 at edge 12 after the last return, expected 00000000 under mask 00000FF0
   132500.5 ns ERROR: second BIST: STATUS 00000b01, the partitions leave BIST out of step
   5104.0 ns ERROR: u_part0: drain branch clock ticked 65 cycles into an open frame
   30171.3 ns ERROR: idle: partition 2 clock took 3010 edges with its root gate closed
   4983.1 ns ERROR: u_part0: window entry 4 slot 3 changed without its allocation or merge

With survivor 17 the sample shows partition 1's ``part_busy`` low and its
root enable still high. With survivor 103 the second BIST's trace caught
the root enables at 0xB, and the test mode run's trace sampled none of the
four cycles. The gating monitor first failed the ``resetboth`` run on the
unchanged RTL, because a core reset opens every drain branch gate while a
frame is open. Edges under an asserted core reset are no longer counted,
and the twelve runs then passed.

4. Left Alive
=============

Six survivors stay in sign-off's figures. Five of them change nothing at
the ports, and 29 changes only timing that the specification leaves free:

* 92: ``bist_armed`` holds ``bist_busy`` between a registered start and
  ``running``, which rises on the edge after the start whenever the
  controller is IDLE. The controller sets ``done`` in its FLUSH state and
  is IDLE on the next edge. The top accepts a new start only after its
  register file has seen every partition's ``done``, two registers later
  (specification, section 6), so every start reaches an IDLE controller
  and ``bist_armed`` never holds the partition busy alone. A start in
  FLUSH is allowed at the partition's ports, but the top never sends one.
* 100: the LEAD item of the controller's case statement matches IDLE for
  ``element`` alone, so ``element`` is cleared in every IDLE cycle and held
  in LEAD. Every path into LEAD passes through IDLE, and ``element`` is read
  only in RUN, so every memory control is unchanged.
* 102 at the ports: slot 3 of an entry is read only when the entry holds
  four returns, and the merge of the fourth writes it last. The write stage
  and the drain fold select the prefix by the count (section 5, window
  entry sums).
* 13 and 22 at the ports: a gate left open clocks registers whose enables
  are low, and section 5 requires that such a register holds the value of
  an unenabled load wherever that value is used. 13 also closes the drain
  gate in shift mode, which only a scan shift of a netlist could show,
  because the RTL has no chains.
* 29: entries 0 and 2 of partition 3 swap their read order in every other
  cycle when both wait in one bank. Results do not depend on that order
  (section 1.4). It can move which entries are still open when a later
  return of one of their cells arrives, and with them the cycles in which
  returns are accepted, which the bench does not predict cycle by cycle.

5. Sign-off Figures
===================

The following table gives sign-off's mutants check before this run (the
partition's and the top's runs on route14's sources) and after it
(``signoff run signoff/hmb_part.toml --only lock,design,bench,coverage,mutants
-j 2``, and the same for ``signoff/hmb_top.toml`` with ``-j 3``, run
mutants03). The draw is the same, because no RTL changed.

========  =======  ============  ============  ==========================
Level     Draw     Before        After         Survivors after
========  =======  ============  ============  ==========================
hmb_part  all      29 of 30      29 of 30      13
hmb_part  control  18 of 20      18 of 20      92, 102
hmb_top   all      27 of 30      28 of 30      22, 29
hmb_top   control  18 of 20      19 of 20      100
========  =======  ============  ============  ==========================

In the partition's run three mutants of each draw were again proved
equivalent and replaced. In the top's run survivor 17 was caught by the
``quarter`` run and 103 by ``bist``. An earlier run of the top, on the
bench before two comment edits and the reset exclusion of section 3, gave
the same figures. The bench passed on the RTL at both levels (15 of 15 and
16 of 16 items), and coverage passed with the figures of the earlier runs
(partition 100% of lines and branches, top 99.85% of lines and 99.82% of
branches). The lock check had nothing to compare in
this working copy and reported N/A.

The following table gives the bench's run time as sign-off measures it
(the twelve runs on the RTL, one after another) and the simulated time of
the two runs that changed. Wall times depend on the machine's load.

========  ===============  ===============  ===================  ===================
Level     Before (s)       After (s)        ``quarter`` (us)     ``bist`` (us)
========  ===============  ===============  ===================  ===================
hmb_part  11.08            10.83            95 to 97             224 to 225
hmb_top   13.58            11.70            95 to 97             224 to 225
========  ===============  ===============  ===================  ===================

6. Netlists
===========

Sign-off's gatesim check needs the netlists, which this working copy does
not hold, so it was not run. The twelve runs were instead repeated on the
final netlists of route14's sign-off runs, built as gatesim builds them
(the partition's netlist inside the top's RTL, and the top's netlist
around the partition's RTL). The ``quarter`` and ``bist`` runs, which hold
the new port checks, started from random starts 1 to 3 and from all ones,
and the other ten from random start 1. The following table gives the
results.

==============================  ==========================  ======  ======
Netlist                         Runs and starts             Runs    Result
==============================  ==========================  ======  ======
hmb_part final, top RTL         ``quarter``, ``bist``:      8       pass
                                seeds 1 to 3, ones
hmb_part final, top RTL         other ten: seed 1           10      pass
hmb_top final, partition RTL    ``quarter``, ``bist``:      8       pass
                                seeds 1 to 3, ones
hmb_top final, partition RTL    other ten: seed 1           10      pass
==============================  ==========================  ======  ======

On every netlist both BIST traces saw the partitions idle after 18 and 17
samples, as on the RTL, and every root hold sample read zero.

7. Not Checked
==============

* Sign-off's own gatesim check was not run on this bench, and neither
  were the synthesized netlists. The ten runs that did not change were
  repeated on the final netlists from one start only.
* The root hold check reads one cycle, the first in which the gate must be
  closed. It does not check that the gate stays open for the whole hold.
  The specification's hold read "fewer than six cycles" after the transfer,
  while the RTL keeps the enable high for seven cycles after the transfer's
  cycle. The check expects the gate closed at edge 12 after the return,
  which both readings give. The specification's section 5 now states the
  seven cycles of the RTL.
* The root hold check needs the partition to be idle by edge 10. If a later
  change makes the partition slower, the check fails on ``part_busy``
  rather than passing.
* The BIST traces sample one core cycle in four, so a skew of two cycles
  between partitions could be missed.
* The RTL monitor is not compiled by sign-off, so survivors 13, 22 and 102
  stay in sign-off's figures.
