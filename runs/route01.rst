.. ============================================================================
.. route01.rst: first clock tree and global route of the partition
.. ============================================================================

==================================================
Run route01: Partition Clock Tree and Global Route
==================================================

The partition of run place03 (RTL of commit ``c1f5394``, SRAMs in one column
with two 130 um pin channels) was taken through the clock tree and timing
repair, and then into global routing, on eight threads. Global routing did
not converge and was stopped. The run decided the partition's SRAM placement
and the clock-tree settings of run route02.

1. Clock Tree
=============

With the flow's settings (buffers every 100 um, clusters of 8 within 60 um)
the tree builder inserted 311 delay buffers to balance the registers behind
the drain gate and its inferred clock gates, which sit two gates deep, with
the rest. Latency at the slow corner ran from 3.26 to 4.29 ns, and the
levels of each H-tree held two or three ``sg13g2_buf_16`` in a row:

.. code-block:: text

   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 311 delay buffers
     0.43  2.69 ^ delaybuf_310_clk_core/X (sg13g2_buf_16)
     0.47  1.92 ^ u_drain.u_gate.u_icg/GCLK (sg13g2_slgcp_1)

Two trees were built from the same placement, one with buffers every 200 um
and levels balanced across the clock gates (``-balance_levels``), one with
``-no_insertion_delay`` as well. The following table compares them with the
first tree after repair, timed in a fresh session with propagated clocks.

=====================  ==============  =========  ========  ========
Tree                   Latency (ns)    Skew (ns)  WNS (ns)  TNS (ns)
=====================  ==============  =========  ========  ========
100 um                 3.26 to 4.29    1.03       -0.104    -0.13
200 um, balanced       2.73 to 3.77    1.03       +0.003    0.00
200 um, no insertion   1.21 to 4.04    2.84       -0.069    -0.38
=====================  ==============  =========  ========  ========

The second tree is kept (``CTS_ARGS`` in the Makefile). The partition's own
insertion delay still takes about 3.3 ns of the specification's 5.1 ns from
the top's clock pin, because the drain branch needs a tree of its own over
the whole partition below the root tree.

2. Global Route
===============

Global routing left 10,334 overflow after 30 extra iterations. The
congestion report put nearly all of it over the SRAMs (gcells of zero
capacity), and the nets in it were bank, link and drain nets running along
the two pin channels:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: g_bank\[1\].u_bank.bank_clk
   violation type: Horizontal congestion
        srcs: net:g_bank\[1\].u_bank.copy_high\[7\] ...
        comment: capacity:0 usage:1 overflow:1

Each channel held the pins of two SRAMs and their bank registers, and every
wire between them and the window or the drain had to leave through the
channel's east mouth, about 130 um wide. The router spilled the rest over
the SRAM bodies. The SRAMs now stand in two rows along the partition's north
and south edges with every pin edge facing the logic (specification section
7), and the ports moved into a 240 um span east of the north row.

3. Not Checked
==============

No detailed routing, extraction or sign-off ran in this run.
