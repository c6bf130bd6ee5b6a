.. ============================================================================
.. route02.rst: partition to GDS and sign-off, top to global route
.. ============================================================================

=====================================================
Run route02: Partition Sign-off, Top to Global Route
=====================================================

The partition was built from the RTL of commit ``c1f5394`` with the flow of
commit ``e2febf4``: SRAMs in two rows along the north and south edges, the
clock tree of run route01, global and detailed routing, fill, extraction and
GDS, on eight threads. ``signoff run signoff/hmb_part.toml`` then ran whole on
that database. The top was taken through the clock tree and into global
routing against the partition views of its clock-tree database
(``VIEW_SOURCE=4_cts``), and stopped there.

1. Partition Flow
=================

Global routing ended without overflow after four extra iterations, and
repair left the flow's own setup slack at -0.003 ns. Detailed routing went
from 21,736 violations after the first pass to none in eight iterations, and
the router's antenna repair inserted nine diodes.

.. code-block:: text

   Metal2          169598        113627           67.00%             0 /  0 /  0
   Metal3          299215        214002           71.52%             0 /  0 /  0
   [INFO GRT-0015] Inserted 9 diodes.
   [INFO DRT-0199]   Number of violations = 0.

The stages took 2 min 43 s (clock tree), 9 min 46 s (global route), 41 min
(detailed route) and 4 min 20 s (fill, extraction, GDS).

2. Partition Sign-off
=====================

``signoff run signoff/hmb_part.toml`` ran whole in 60 min 44 s on six
cores: 23 checks passed, and structure, slack, clocks, electrical and record
failed.

.. code-block:: text

   FAIL  slack        35 of 42 items passed, 227 s
     fail setup/func/slow_1p08V_125C: -1.1842 ns (at least 0), u_link_rx.slot_valid[0]$_DFF_PN0_/Q
          to g_bank[3].u_bank.copy_sum_rz[58]$_DFFE_PP_/D; 587 of 16361 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.0578 ns (at least 0), g_bank[3].u_bank.addr_q[1]$_DFFE_PP_/Q
          to g_bank[3].u_bank.u_sram.u_sram/A_ADDR[1]; 57 of 16361 endpoints miss
   FAIL  clocks       8 of 10 items passed
     fail slew/func/typ_1p20V_25C: 169.45 ps (at most 150), u_window.entry_sum_rz[1][60]$_DFFE_PP_/CLK; 5 of 7821 pins over
   FAIL  electrical   15 of 19 items passed
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst _100302_/Y 320.7 fF (at most 300)
   FAIL  structure    5 of 6 items passed
     fail constant_output: drn_data[29], drn_data[30], drn_data[31]
   PASS  routing, antenna, lvs, drc (3,635 s), ir, power, gatesim, equiv, rtl, crossings, mutants, coverage
   ERROR record       runs/signoff.csv has no row for hmb_part

The following table gives the main figures of the run.

=========================  ==============  =============
Figure                     Value           Limit
=========================  ==============  =============
Setup slack, func, slow    -1.184 ns       0
Hold slack, worst corner   -0.059 ns       0
Clock latency (mean)       3.05 ns
Clock skew                 0.60 ns
Power at frame-end drain   72.6 mW
IR drop                    0.123%          0.64%
Placed cells               66,486
Utilization (all cells)    70.5%
Wire length                4.87 m
Router violations          0               0
=========================  ==============  =============

The setup misses all start at the window's slot-valid register and its
merge decision, which fans out to the banks' batch copies, the path that the
frozen RTL rebuilds (per-entry merge enables, registered compare in the bank
copy). The flow's own view after repair was -0.003 ns at global route and
-0.77 ns after extraction, so extraction at sign-off's maximum RC (1.12
times nominal) cost a further 0.4 ns. Result bits 31:29 are zero by
definition and are now listed for the structure check. Clock slew and the
four electrical pins are left for an ECO on the routed database of the
frozen RTL.

3. Top
======

At a 77-row spine the clock tree could not be legalized (DPL-0036 on eight
cells). The tree builder held the top's registers back to the partitions'
own insertion delay with 576 delay buffers, which the spine at 70% could not
absorb. The spine went to 89 rows.

The first repair after the tree ran against a -12.7 ns path to
``s_axil_awready``. clk_ctrl enters on its own port and its tree came out
6 ns ahead of clk_core's registers (mean latency 1.34 ns against 7.38 ns).
A chain of 64 buffers after the clk_ctrl port now brings it to clk_core's
mean (``flow/hmb_top/balance_ctrl.tcl``). Two flow-only constraints followed
from the next two repairs. The test_mode pin reached the clk_ctrl ports
through the reset bypass (-10.1 ns), a path of neither mode, so the flow
holds test_mode low after the tree. scan_en reached the root gates' test
enables at the core period (-5.9 ns), so its setup is left to sign-off's
shift mode. After that, repair met setup in the flow's view (+0.005 ns) with
1,996 hold buffers.

Global routing then overflowed in the spine's west half, beside the centre:

.. code-block:: text

   congestion-10.rpt   11,326 gcells   24,694 overflow  (layer reductions 0.35, 0.25, 0.10)
   congestion-15.rpt   13,133 gcells   55,081 overflow  (partition reductions 0.65, 0.5, 0.15)

The nets in it are the ring table's boundary registers (``bound``), the four
drain lookups (``drn_ring_ref``, ``drn_ring``, ``drn_ring_shift``) and the
link buses, all converging on the east end of the front-end fence, 90%
of the overflow horizontal. The ring table feeds the edge-3 compare of all
64 rings and four 64-way lookups from one place. Run route03 takes the spine
to 148 rows to measure how much of this height alone cures. The lasting fix
is in the RTL or the fences: a copy of the lookup's part of the table beside
each partition's ports.

4. Clock Insertion
==================

``make insertion-delay`` on the routed partition and the top's clock-tree
database (placement parasitics at the top) measured 7.68 ns from the top's
clk_core pin to a partition flop, against the specification's 5.1 ns:

.. code-block:: text

   u_part0_entry_ns           3.945
   partition_internal_max_ns  3.736
   FAIL: insertion delay to partition flops 7.681 ns, limit 5.1 ns

Of the 3.9 ns to the partition pin, 1.39 ns is the root gate
(``sg13g2_slgcp_1``) driving the partition's clock input and its wire to the
partition's first buffer. The rest is the top's H-tree, which balances the
root gates with the top's 296 inferred clock gates. Inside the partition the
drain branch needs a second full tree below the drain gate. The next clock
plan buffers each root gate's output, feeds the root gates from the clock
pin by a trunk of their own, and moves the partition's clock pin to the
root of its tree.

5. Own Checks
=============

On the routed partition netlist, ``make scan-shift LEVEL=hmb_part`` passed
(four chains of 1,955, 1,955, 1,955 and 1,956 flops, 3,976 cycles, 183 s) and
``make xcheck LEVEL=hmb_part`` passed (2,634 cycles, 13 s). Flat timing and
the power ratios need the routed top and were not run. No top-level sign-off
ran.

.. image:: images/route02_hmb_part.png
   :width: 60%
