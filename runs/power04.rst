.. ============================================================================
.. power04.rst: register enables for the window sums and ungated registers
.. ============================================================================

==========================================================
Run power04: Window Sum Enables and Ungated Register Gates
==========================================================

The RTL changes that run power03 proposed (its section 4, items P1, P3, T3
and T1) were made one at a time on the RTL of commit 49116e6, and each was
synthesized and measured before the next. Power was taken with the method of
run power02 on the synthesized pair (partition ``1_2_yosys.v``, top
``1_2_yosys.v`` of ``FLOW_VARIANT=early``, no SPEF, typical corner, the
benches' windows), with the SRAM figure from counted accesses as in run
power03. The partition was placed with ``make part-place FLOW_THREADS=4``
before P1, after P1 and after P3.

1. Cause
========

Run power03 found that the partition's power follows the time that its root
gate is open rather than its returns. Under the open gate the window's 32
entry-sum gates were open for 201.9 entry-percent of the quarter run's
cycles against 6.3 entry-percent of allocations and merges, because a free
entry's first slot and a valid entry's next slot took the current return on
every edge. The partition's 322 ungated flops ran on every open edge. In the
top, 172 flops on ``clk_core`` had no enable, and the clock trees above the
packer's storage gates and the ring table's bound and centre gates ran in
every window although those gates stay closed.

The following table gives the synthesized base of this run by group, in mW.

=========================================  ======  ======  =======  ========
Group                                      Cells   Idle    Quarter  Workload
=========================================  ======  ======  =======  ========
hmb_part window entry sums, registers      896     0.0007  0.4552   0.6321
hmb_part registers on clk_core, ungated    322     0.0003  0.5520   0.6834
hmb_part clock gates (clock pins)          120     0.0000  0.0896   0.1536
hmb_top registers on clk_core, ungated     172     1.1470  1.1759   1.1645
hmb_top clock gates (clock pins)           310     0.5985  0.6347   0.7595
=========================================  ======  ======  =======  ========

2. Changes
==========

2.1 Enables
-----------

The following table gives the registers that each item changed and the
condition on which they now load.

====  ===============================  ==========================================
Item  Registers                        Loaded when
====  ===============================  ==========================================
P1    Window entry sums, slot 0        the entry is allocated (``alloc_load``)
P1    Window entry sums, slots 1 to 3  the entry merges (``merge_load``) and its
                                       count's low bits name the slot
P3    Link input data                  ``lnk_valid`` is high
P3    Batch addresses (bank ``b``)     bank ``b`` has an issued read
P3    Issue and access selects         the stage or the stage before holds an
                                       entry of that bank
P3    Write stage flags                an access or a write stage is occupied
P3    Ring answer and threshold        the port differs from the copy, and on
      copies                           the first edge after reset
T3    Drain ring requests (quadrant    the edge after a cycle with that
      ``q``)                           quadrant's root enable high
T3    Link credit counters             a transfer is sent or a credit returns
T1    Packer below its gate            a result arrives, is buffered or is held,
                                       or a credit pulse is high
T1    Ring table below its gate        a write request or a running update, and
                                       until the first edge after the table reset
====  ===============================  ==========================================

P1 puts the late merge decision on the enables of all 135 flops of an entry.
Slot 0 loads only on allocation, because a merging entry is never full and
holds at least one prefix, so synthesis joins it to the cell's gate. Slots
past the count keep stale values, which no reader uses, because the bank's
write stage and the drain fold select a prefix by the count.

Except for the batch addresses, every P3 and T3 enable keeps the value that
an unenabled register would hold. The top holds the link fields between
transfers and a partition's ``drn_ring`` cannot change while its root gate
is closed, so these registers were only clocked, never changed, in the
cycles that the enables now skip. A batch address now keeps its last cell
instead of dropping to zero, and it is read only while its bank's access
stage is occupied. The copies' reload after reset is there because a
compare of an unknown copy would otherwise keep it unknown in a four-state
simulation.

2.2 Module Gates
----------------

T1 is an RTL matter, because each gate needs an enable that covers every
register of its module. ``u_packer`` and ``u_ring_table`` each have one
``hmb_clock_gate`` ahead of their inferred gates, 141 and 135 of them after
synthesis, and every enable is taken from top registers. The packer's input
registers stay on ``clk_core``, because ``drn_valid`` arrives late from the
partitions, and so do the ring table's busy flag and reset synchronizer,
which must see the reset. The ring table's gate also stays open until the
first edge after its reset, because a simulation that starts with the reset
already low sees no falling edge and loads the table's reset values only by
clock edges.

The depth of the tree below each module gate is a clock-tree matter. The
top's flow lifts no nested gate, as the partition's does, so the module
trees run only while the module gate is open. The clock tree must still
balance these branches, now two gates deep, without adding delay buffers to
the rest of the top.

2.3 Registers Left Ungated
--------------------------

The top keeps 130 flops on ``clk_core`` and 49 on ``clk_ctrl``. The root
gates' registers (49) and the synchronizers (12 and 4) must run. The
register file's second read stage (21) and the control slave's address and
data registers (36 on ``clk_ctrl``) take a synchronous reset, because the
other clock samples them, so an enable would put the reset on a clock gate.
``credit_return``, ``arrive_valid`` and ``lnk_valid`` (12) take partition
outputs or drive partition inputs. The rest are single control flops, the
ring map's per-quadrant load flags and the two upper bits of each threshold,
which synthesis splits off the gate of their byte.

3. Results
==========

3.1 Cell Counts
---------------

The following table gives the synthesized cell counts of each step. Cells
are counted without buffers and ties, and the ungated flops of the top are
given as those on ``clk_core`` plus those on ``clk_ctrl``.

======  ==========  ==========  ==========  ============  =========  =========  =========  ============
Step    Part cells  Part flops  Part gates  Part ungated  Top cells  Top flops  Top gates  Top ungated
======  ==========  ==========  ==========  ============  =========  =========  =========  ============
base    46,692      7,874       120         322           31,095     8,166      310        172 + 49
P1      45,808      7,838       112         322           31,095     8,166      310        172 + 49
P3      46,090      7,839       128         127           31,095     8,166      310        172 + 49
T3      46,090      7,839       128         127           31,086     8,170      315        140 + 49
T1      46,090      7,839       128         127           30,933     8,171      317        130 + 49
======  ==========  ==========  ==========  ============  =========  =========  =========  ============

The partition stays within the specification's 48,000 cells at every step.
P1 removes 884 cells, because slot 0 no longer selects between the return
and a sum and its sign bits merge, and P3 adds 282 for the copies' compares.

3.2 Power
---------

The following table gives the measured power of each step in mW. Each step
contains the ones above it.

=====  ========  ==========  =========  =========  ==========  =========  ==========
Step   Run       Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM  Chip total
=====  ========  ==========  =========  =========  ==========  =========  ==========
base   idle      0.0371      0.0050     2.4626     2.6110      0.0200     2.6310
base   quarter   1.8250      1.2059     2.9809     10.2809     4.8236     15.1045
base   workload  3.7116      4.1632     5.6851     20.5315     16.6528    37.1843
P1     idle      0.0371      0.0050     2.4626     2.6110      0.0200     2.6310
P1     quarter   1.2999      1.2059     2.9809     8.1805      4.8236     13.0041
P1     workload  2.9530      4.1632     5.6851     17.4971     16.6528    34.1499
P3     idle      0.0382      0.0050     2.4626     2.6154      0.0200     2.6354
P3     quarter   1.0280      1.2059     2.9809     7.0929      4.8236     11.9165
P3     workload  2.7348      4.1632     5.6851     16.6243     16.6528    33.2771
T3     idle      0.0382      0.0050     2.2711     2.4239      0.0200     2.4439
T3     quarter   1.0280      1.2059     2.8493     6.9613      4.8236     11.7849
T3     workload  2.7348      4.1632     5.6144     16.5536     16.6528    33.2064
T1     idle      0.0382      0.0050     1.7063     1.8591      0.0200     1.8791
T1     quarter   1.0280      1.2059     2.2902     6.4022      4.8236     11.2258
T1     workload  2.7348      4.1632     5.0724     16.0116     16.6528    32.6644
=====  ========  ==========  =========  =========  ==========  =========  ==========

The following table gives the ratios against the specification's limits.

===============================  ======  ======  ======  ======  ======  ======
Ratio                            base    P1      P3      T3      T1      Limit
===============================  ======  ======  ======  ======  ======  ======
Idle cells / workload cells      12.72%  14.92%  15.73%  14.64%  11.61%  15%
Quarter cells+SRAM / workload    40.62%  38.08%  35.81%  35.49%  34.37%  40%
===============================  ======  ======  ======  ======  ======  ======

The script printed for the last step:

.. code-block:: text

   run         part cells    part SRAM    top cells   chip cells    chip SRAM   chip total
   idle            0.0382       0.0050       1.7063       1.8591       0.0200       1.8791
   quarter         1.0280       1.2059       2.2902       6.4022       4.8236      11.2258
   workload        2.7348       4.1632       5.0724      16.0116      16.6528      32.6644
   idle cells / full-load cells:               11.61% (limit 15%) met
   quarter cells+SRAM / full-load cells+SRAM:  34.37% (limit 40%) met
   POWER RATIOS PASS

The following table gives the partition's cells by group in mW (u_part0,
without SRAMs) in the quarter run and the workload. The idle run is below
0.05 mW in every step.

====================================  ===============  ===============  ===============
Group                                 base             P1               P3
                                      quarter / work   quarter / work   quarter / work
====================================  ===============  ===============  ===============
Window entry registers                0.4797 / 0.7245  0.0663 / 0.2459  0.0664 / 0.2460
Registers on ``clk_core``, ungated    0.5520 / 0.6834  0.5519 / 0.6832  0.2148 / 0.2624
Bank branch registers                 0.2187 / 0.7662  0.2187 / 0.7509  0.2184 / 0.7492
Other gated registers                 0.0181 / 0.0078  0.0181 / 0.0078  0.0635 / 0.1701
Clock gates (clock pins)              0.0896 / 0.1536  0.0530 / 0.1108  0.0665 / 0.1372
Combinational logic                   0.4669 / 1.3765  0.3918 / 1.1549  0.3983 / 1.1704
Cells                                 1.8250 / 3.7116  1.2999 / 2.9530  1.0280 / 2.7348
====================================  ===============  ===============  ===============

The following table gives the top's own cells by group at idle in mW. The
quarter run and the workload fall by 0.69 and 0.61 mW from base to T1,
against 0.76 mW at idle.

====================================  ======  ======  ======
Group at idle                         base    T3      T1
====================================  ======  ======  ======
Registers on ``clk_core``, ungated    1.1470  0.9463  0.8833
Registers on ``clk_ctrl``, ungated    0.1644  0.1644  0.1644
Clock gates (clock pins)              0.5985  0.6077  0.1057
Gated registers                       0.5222  0.5223  0.5223
Combinational logic                   0.0307  0.0307  0.0306
Cells                                 2.4626  2.2711  1.7063
====================================  ======  ======  ======

P1 takes 0.53 mW per partition out of the quarter run and 0.76 mW out of
the workload, in the window's entry registers and in the logic behind the
sums, which no longer follows the return on every edge. P3 takes another
0.27 mW out of the quarter run, mostly from the ungated registers. Both
also lower the workload, which divides both ratios, so each partition change
raises the idle ratio, to 15.73% after P3. T3 and T1 take power out of every
run alike, and T1 alone takes 0.50 mW of clock gate pins out of the idle
run, because 276 of the top's 311 inferred gates now sit below a closed
module gate.

The base reproduces run power02's synthesized figures for the partition and
for the top at idle. The top's quarter and workload figures are 0.02 and
0.03 mW lower, from the benches' changes since that run.

Of the top's 0.52 mW of gated registers at idle, 0.44 mW is the register
file's read stage (``u_regfile.ring_group`` and ``register_value``), which
loads every boundary group for each of the idle run's STATUS polls.

3.3 Timing of the New Enables
-----------------------------

The partition was placed on the synthesized netlists of the base, of P1 and
of P3 (``make part-place FLOW_THREADS=4``), and timed with the flow's report
(``make flow-timing LEVEL=hmb_part STAGE=3_place``) and with the slack at
every clock gate's ``GATE`` pin, both at the slow corner with placement
parasitics and ideal clocks. The following table gives the figures in ns.

===================================================  ======  ======  ======
Figure                                               base    P1      P3
===================================================  ======  ======  ======
Setup WNS                                            -0.557  0.000   -0.167
Setup TNS                                            -2.09   0.00    -0.17
Worst clock gate                                     1.579   1.746   0.897
Window entry control gates (``alloc_load``, worst)   1.579   2.028   1.023
Window sum gates (worst)                             2.950   2.233   1.146
===================================================  ======  ======  ======

The worst setup endpoint is a bank's batch copy or write data in every
placement (``g_bank[2].u_bank.copy_sum_rz[45]`` at -0.167 ns after P3), and
the scan lock-up latches read 0.00 ns by design. The worst path to a P1 sum
gate starts at the FIFO select and ends at the gate through the window's
match and allocation:

.. code-block:: text

   Startpoint: u_link_rx.head_in_fifo$_DFF_PN0_
   Endpoint: _170068_ (rising clock gating-check end-point clocked by clk_core)
                     0.162    0.001    5.600 v _170068_/GATE (sg13g2_slgcp_1)
                             -0.250    7.833   library setup time
                                       2.233   slack (MET)

The sum gates of slot 0 share the cell's gate and its ``alloc_load``
enable, and set the worst figure of the row above. Those of slots 1 to 3
take ``merge_load`` with the count decode and end at 2.720 ns (P1) and
1.982 ns (P3). Both end no later than the entry control gates that the RTL
already had. The same gates differ by about 1 ns between the three
placements, which is the spread of the placer rather than of the RTL.

Placement times ideal clocks, but an inferred gate's clock arrives ahead of
its flops. On the routed partition of run route10 (sign-off's netlist and
slow extraction, propagated clocks), the entry control gates that carry
``alloc_load`` have 0.672 to 1.019 ns, against 1.579 to 2.093 ns for the
same instances at this run's base placement, so routing costs them 0.75 to
1.07 ns. The sum gates can be expected to lose as much, which leaves the
worst of them (1.146 ns after P3) near 0.1 ns. The P3 gates have
2.787 ns of slack (threshold copies), 2.957 ns (link input, from
``lnk_valid``), 3.314 ns (ring copies), 3.353 ns (issue selects) and more.

4. Tests
========

Both levels passed the design, bench, coverage and mutants checks of
``make test CHECK_CORES=4`` on the final RTL, and the twelve bench runs
passed on the RTL after P1, after P3 and after T1. The lock check had
nothing to compare in the working copy and was not applicable. The
following table gives the figures against those before this run.

===================================  ===================  ===================
Check                                Before               After
===================================  ===================  ===================
hmb_top lines / branches             99.84% / 99.81%      99.84% / 99.81%
hmb_part lines / branches            100% / 100%          100% / 100%
hmb_top mutants, all / control       26 of 30 / 18 of 20  26 of 30 / 18 of 20
hmb_part mutants, all / control      27 of 30 / 18 of 20  27 of 30 / 17 of 20
===================================  ===================  ===================

One new partition survivor (102, control) sits in P1's slot decode. It makes
entry 4's slot 3 load on every merge, which leaves every value that is read
unchanged, because slot 3 is read only at a count of four, when it holds
the last prefix. It is a power fault that no port shows.

No P3 or T3 enable changes a value that a port or another register sees
(section 2.1), so the benches cannot observe them. The testbench therefore
has a monitor, compiled only with ``HMB_GATING_CHECK`` defined
(``BENCH_DEFINES=+define+HMB_GATING_CHECK tb/run_bench.sh``), that fails
when a window sum slot changes without its allocation or merge, when a
bank's batch address changes without an issued read, or when the packer or
ring table clock takes an edge in the idle run. It reads RTL names, so it
is not part of sign-off's bench. All twelve runs pass with it. It was seen
to fail on three copies of the final RTL, one with mutant 102, one with the
batch address loaded on every edge, and one with P1 undone and the packer's
gate enable tied high, whose idle run reported:

.. code-block:: text

   4983.1 ns ERROR: u_part0: window entry 4 slot 3 changed without its allocation or merge
   4649.8 ns ERROR: u_part0: bank 1 batch address changed without an issued read
   30171.3 ns ERROR: idle: packer clock took 3010 edges and ring table clock 0

5. Not Checked
==============

All figures rest on synthesized netlists without clock tree, placement or
SPEF, so they are estimates and say nothing yet about the routed ratios
(17.88% and 51.09% in run power03). In particular the clock trees above the
module gates of T1, which run power03 put at 1.86 mW at idle, do not exist
in these netlists, and only the gates' clock pins show. Neither level was
routed on the new RTL. P1 and P3 took the base's top bench, and T3 and T1
took P3's partition bench, unchanged, because that level's netlist is the
same and no port's behaviour changed. T3 was not run through the benches on
its own.

The P3 enables of the link input and of the copies come from partition
inputs, and the specification (section 5) keeps partition outputs off gate
enables at the top for the same reason of late arrival. They meet timing at
placement with 2.8 ns and more, but have not been timed with a clock tree.
Hold on the new enables and the top's timing with the module gates were not
checked, and the top's clock tree was not built around them. The four-state
reset check, the scan shift, the gate-level benches, equivalence and the
BIST fault test were not run on the new netlists, and the monitor of
section 4 is not in the sign-off bench. The specification's clock gating
table (section 5) does not yet list the new enables.
