.. ============================================================================
.. integration.rst: notes for the chip that receives hmb_top
.. ============================================================================

=================================
Izumo-HMB Integration Notes
=================================

``hmb_top`` is delivered as a hardened block in IHP SG13G2 with its four
``hmb_part`` partitions inside. The chip sees only ``hmb_top``'s ports, which
are given in the interface document (Izumo-HMB Interface Specification,
section 1).

1. Hand-off Views
=================

The following table lists the views that ``make handoff`` gathers for each
level under ``build/handoff/``, once ``make signoff`` has built and extracted
both levels.

=============  ===========================================  ==================
View           ``hmb_top``                                  ``hmb_part``
=============  ===========================================  ==================
GDS            final layout with fill                       final layout
Netlist        final Verilog netlist with scan              final netlist
SPEF           slow, typical and fast corners               the same
SDC            ``func`` and ``shift`` modes                 both modes
LEF            block abstract                               block abstract
Liberty        one file per corner                          one per corner
=============  ===========================================  ==================

2. Clocks and Resets
====================

``clk_core`` (120 MHz) and ``clk_ctrl`` (60 MHz) must come from one source
with coincident rising edges. The block contains no synchronizer between
them, so the chip's clock tree must keep their skew within the budget of the
``func`` SDC. In shift mode both clocks run at 20 MHz.

Inside the block the partition root gates take ``clk_core`` from a trunk
of their own, so the top's registers are not held back to the partitions'
latency. At the clock tree (run route04, slow corner, placement parasitics)
the top's registers sit at a mean of 3.2 ns after the pin, the partitions'
clock pins at 2.05 to 2.17 ns, and a chain of 19 buffers after the
``clk_ctrl`` pin brings that clock's registers to the same mean. The two
clocks must therefore arrive aligned at the pins. The insertion delay to the
partitions' flops, about 5.9 ns at the clock tree, misses the
specification's 5.1 ns, and has not been measured on a routed top.

``rst_core_n`` and ``rst_ctrl_n`` may assert asynchronously and must stay low
for at least two cycles of their own clocks. The block synchronizes their
release. After a core reset the block sweeps its banks for about 520
``clk_core`` cycles, during which ``s_axis_ret_tready`` and the AXI4-Lite
readies are low.

3. Test
=======

The block has full scan with 20 chains, ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 15 run through the partitions (chain ``4 q + k`` is chain ``k``
of ``u_part<q>``), and chains 16 to 19 hold the top's own flops. Shift mode
is ``test_mode`` = 1 and ``scan_en`` = 1. Every clock gate is transparent in
shift mode, and the SRAM enables are forced low while ``test_mode`` is high.
Memory BIST is started through the BIST_CTRL register and reports per bank
in BIST_STATUS.

4. Power
========

The block has one supply, VDD and VSS. It takes supply at six taps per rail
on TopMetal2, three on the north edge and three on the south edge, and uses
TopMetal2 for power only. The chip's grid must connect to every tap.
