.. ============================================================================
.. route03.rst: top with a 148-row spine through routing
.. ============================================================================

============================================
Run route03: Top with a Spine Sized by Wiring
============================================

The top of run route02 (RTL of commit ``c1f5394``) was rebuilt from
synthesis with a spine of 148 rows (559.44 um) in place of 89, against the
partition views of route02's clock-tree database, on seven threads. Its
detailed routing and final stages then ran through the flow's own targets
(``do-5_2_route`` onward) rather than ``make top-final``, because the
committed RTL had by then moved to the frozen version and the stage stamps
would have rebuilt the partition first.

1. Clock Tree
=============

The tree builder held the top's registers back to the partitions' insertion
delay with 642 delay buffers, and the clk_ctrl chain took 65 buffers to
bring its registers from 1.36 ns to clk_core's mean of 7.58 ns. Repair after
the tree left -0.406 ns at ``u_ring_map.compare_hit[57]`` with 2,804 hold
buffers.

2. Global Route
===============

Global routing converged after two extra iterations, with no overflow:

.. code-block:: text

   Metal2          452919        182513           40.30%             0 /  0 /  0
   Metal3          707487        310428           43.88%             0 /  0 /  0
   Metal4          649177         93152           14.35%             0 /  0 /  0
   Metal5          854456        157227           18.40%             0 /  0 /  0

The following table compares the three spines at global route.

=========  ==========  ==================  ========================
Run        Spine       Layer reductions    Overflow (iteration)
=========  ==========  ==================  ========================
route02    89 rows     0.65, 0.5, 0.15     55,081 (15), stopped
route02    89 rows     0.35, 0.25, 0.10    24,694 (10), stopped
route03    148 rows    0.35, 0.25, 0.10    0 (2)
=========  ==========  ==================  ========================

Repair at global route left -0.033 ns of setup at ``u_ring_map.ring[4]``
and -0.133 ns of hold at one endpoint (``u_packer.arrive_data[7]``) in the
flow's view. The router's antenna repair added 66 diodes beside the 568 on
partition nets.

3. Detailed Route and Final
===========================

Detailed routing ran on ten threads for 55 minutes and had not finished
when this pass ended. The router's counts fell from 47,576 violations after
the first pass to 740 after the sixth, against the partition's 21,736 and
none after eight:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 47576.
   [INFO DRT-0199]   Number of violations = 19885.
   [INFO DRT-0199]   Number of violations = 18007.
   [INFO DRT-0199]   Number of violations = 2689.
   [INFO DRT-0199]   Number of violations = 1126.
   [INFO DRT-0199]   Number of violations = 740.

4. Not Checked
==============

No final database, extraction or GDS of the top exists from this run, so no
top-level sign-off, flat timing, insertion delay on the routed top, scan
shift, four-state check or power measurement ran on it. The top here
carries the RTL before freeze and the partition's clock-tree abstract,
whose obstructions stop at the core edge while the routed partition's wires
reach 4.2 um from its edge; the abstract now blocks the whole outline.

.. image:: images/route03_hmb_top.png
   :width: 60%
