.. ============================================================================
.. place04.rst: placement after the window and front-end fixes
.. ============================================================================

=========================================
Run place04: Placement after Third Fixes
=========================================

Both levels were placed from the RTL of commit ``248a285`` on the floorplans
of run place03, through synthesis, floorplan, scan insertion, global and
detailed placement, with four flow threads.

1. Causes and Fixes
===================

In the partition the merge into a window entry ran through the FIFO head
mux, the cell compare, the OR over the window and an enable of 135 flops.
Both head candidates are now compared, each entry merges on its own match,
and the slot after an entry's last prefix takes the sum with the current
return on every edge, so the merge decision loads only the count and the
extremes. With the match fast, the bank copy's prefix sums became worst
(-0.544 ns in an intermediate placement), because area mapping had made
the append adder a ripple chain. That adder and the top's edge-3 offset
now use ``hmb_prefix_add``, a Kogge-Stone adder whose prefix levels are
kept nets.

At the top, synthesis had merged the four partition reset synchronizers
and the ring table's into one flop. They now carry keep. The drain
lookup's group select is registered one-hot, the input slice holds itself
after a tlast that it accepts, and the output slice gives the packer a
ready register of its own.

2. Results
==========

The following table compares the runs at the slow corner in ``func`` mode,
with ideal clocks.

========  =======  ========  ========  =========
Level     Run      WNS (ns)  TNS (ns)  Hold (ns)
========  =======  ========  ========  =========
hmb_part  place03  -0.529    -12.16    -0.698
hmb_part  place04  -0.169    -0.26     -0.690
hmb_top   place03  -1.451    -20.78    +0.143
hmb_top   place04  -0.580    -2.79     +0.102
========  =======  ========  ========  =========

The partition's worst paths are now the extremes of the bank copy and the
write data of bank 3:

.. code-block:: text

   g_bank[3].u_bank.copy_low[8]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)      7.74  7.91  -0.17
   g_bank[3].u_bank.write_data_q[58]$_SDFF_PN0_/D (sg13g2_sdfrbpq_1) 7.70  7.72  -0.01

The top's worst path is the link register's product, which met by 0.08 ns
in run place03 with unchanged RTL. Its last two gates are single-drive
cells on 0.15 pF wires to the four quadrant registers.

.. code-block:: text

   u_link_tx.lnk_rz[14]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)   7.39  7.97  -0.58
   u_packer.out_data[32]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)    7.70  7.85  -0.15
   u_ring_map.out_offset[13]$_DFFE_PP_/D (sg13g2_sdfrbpq_1) 7.69  7.83  -0.14

The same top RTL, placed once against the partition views of commit
``a1e6685`` without the window's kept match results, gave -0.038 ns and
-0.05 ns TNS, with only ``out_offset`` failing. The top's global placement
is not timing driven, so its worst path moves by about 0.5 ns between runs.

3. Size
=======

After synthesis, without buffers and ties, the partition holds 48,014 cells
(7,866 flops) against 45,870 (7,821) in run place03, and the top 30,976
(8,138 flops) against 30,907 (8,107). The prefix adders and the second set
of comparators make most of the difference. Placed standard-cell area grew
by about 5,500 um2 in the partition and 400 um2 in the top.

4. Not checked
==============

No clock tree, repair, routing, IR or DRC was run on this RTL, and the
floorplan check was not rerun. Hold is before the tree.
