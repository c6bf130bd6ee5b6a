.. ============================================================================
.. interface.rst: ports, links and registers of Izumo-HMB
.. ============================================================================

=====================================
Izumo-HMB Interface Specification
=====================================

This document gives every port and register of ``hmb_top`` and ``hmb_part``.
Bit fields and arithmetic are defined in the design specification (Izumo-HMB
Height-Map Binner, section 1).

1. Top-Level Ports
==================

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports.

==================  ===  =====  ==========================================
Port                Dir  Width  Description
==================  ===  =====  ==========================================
``clk_core``        in   1      core clock, 120 MHz
``rst_core_n``      in   1      core reset, low active, sampled by
                                ``clk_core``
``clk_ctrl``        in   1      control clock, 60 MHz, rising edges
                                coincident with ``clk_core``
``rst_ctrl_n``      in   1      control reset, low active, sampled by
                                ``clk_ctrl``
``scan_en``         in   1      scan shift enable
``test_mode``       in   1      test mode, selects the raw reset pins
``scan_in``         in   20     scan chain inputs
``scan_out``        out  20     scan chain outputs
==================  ===  =====  ==========================================

1.2 Return stream (``clk_core``)
--------------------------------

The return stream is an AXI4-Stream slave. The following table lists its
ports.

==========================  ===  =====  =====================================
Port                        Dir  Width  Description
==========================  ===  =====  =====================================
``s_axis_ret_tdata``        in   48     ``[11:0]`` azimuth, ``[25:12]``
                                        range, ``[35:26]`` height,
                                        ``[47:36]`` tags (ignored)
``s_axis_ret_tvalid``       in   1      return valid
``s_axis_ret_tlast``        in   1      last return of the frame
``s_axis_ret_tready``       out  1      registered ready
==========================  ===  =====  =====================================

``s_axis_ret_tready`` is low during a core reset and the bank sweep that
follows, while BIST runs, and from the accepted ``tlast`` until the last grid
beat has been accepted. It rises at the first edge after the edge that
accepts the last grid beat. It also falls when the front end has no link
credit, and while a RING_BOUND write is applied.

The register file takes a RING_BOUND write at an edge ``t``, the first
``clk_core`` edge after the ``clk_ctrl`` edge that takes the last of its
address and data (edge 523 after the release for a write held over a core
reset), and ``s_axis_ret_tready`` falls at ``t``. The table
fetches the neighbouring boundaries until ``t + 5`` and then waits until the
front end is empty, which lasts as long as its returns wait for link
credits. It writes the boundary at the first edge ``u`` (``t + 5`` at the
earliest) at which the front end is empty, and the centre and shift of both
rings that it bounds at ``u + 3`` and ``u + 4`` (``u + 3`` alone for B[0],
which bounds one ring), so that no return sees a new boundary with an old
centre. ``s_axis_ret_tready`` rises at the second edge after the last of
them. The write's response follows the update, and every return accepted
after the update uses the new table.
A return is accepted in a cycle with ``tvalid`` and ``tready`` both high.

1.3 Grid stream (``clk_core``)
------------------------------

The grid stream is an AXI4-Stream master. The following table lists its
ports.

==========================  ===  =====  =====================================
Port                        Dir  Width  Description
==========================  ===  =====  =====================================
``m_axis_grid_tdata``       out  128    four cell results, quadrant ``q``
                                        in bits ``32 q + 31`` to ``32 q``
``m_axis_grid_tvalid``      out  1      beat valid
``m_axis_grid_tlast``       out  1      set on beat 2,047
``m_axis_grid_tready``      in   1      sink ready
==========================  ===  =====  =====================================

Once ``tvalid`` is high it stays high, with ``tdata`` and ``tlast`` stable,
until the beat is accepted. Every frame gives exactly 2,048 beats.

1.4 Control port (``clk_ctrl``)
-------------------------------

The control port is an AXI4-Lite slave with a 12-bit byte address and 32-bit
data. The following table lists its ports.

=======================  ===  =====  ========================================
Port                     Dir  Width  Description
=======================  ===  =====  ========================================
``s_axil_awaddr``        in   12     write address
``s_axil_awvalid``       in   1
``s_axil_awready``       out  1
``s_axil_wdata``         in   32
``s_axil_wstrb``         in   4      byte strobes. A write changes only
                                     the bytes whose ``s_axil_wstrb`` bit
                                     is set.
``s_axil_wvalid``        in   1
``s_axil_wready``        out  1
``s_axil_bresp``         out  2      always OKAY
``s_axil_bvalid``        out  1
``s_axil_bready``        in   1
``s_axil_araddr``        in   12     read address
``s_axil_arvalid``       in   1
``s_axil_arready``       out  1
``s_axil_rdata``         out  32
``s_axil_rresp``         out  2      always OKAY
``s_axil_rvalid``        out  1
``s_axil_rready``        in   1
=======================  ===  =====  ========================================

The slave takes one write and one read at a time. A write address and its
data may arrive in either order or together. Address bits ``[1:0]`` are
ignored. A write to an unmapped address, or to a read-only register, has no
effect and gets OKAY. A read of an unmapped address returns zero.

The slave passes each transfer to the register file and answers it when the
register file has acted on it, so a response always follows the access's
effect. ``s_axil_bvalid`` rises at the first ``clk_ctrl`` edge after the
edge that takes the last of the write's address and data when the register
file is idle and out of reset, and for a RING_BOUND write at the first
``clk_ctrl`` edge after ``u + 5`` (``u + 4`` for B[0], section 1.2). ``s_axil_rvalid`` rises at the second ``clk_ctrl`` edge after
the edge that accepts the read address, so the master can take the data at
the third. A read returns the state of the register in the ``clk_core``
cycle that follows the accepting ``clk_ctrl`` edge, as the register file
samples it at the next ``clk_core`` edge. The write readies stay low from the edge that takes a write until
its response is accepted, and ``s_axil_arready`` from the edge that accepts
a read until its data are accepted.

The slave is clocked by ``clk_ctrl`` and is not reset by a core reset. Its
readies fall at the first ``clk_ctrl`` edge after the core reset takes
effect (design specification, section 4.3), and a transfer can still be
taken at that edge. They rise at the first ``clk_ctrl`` edge after STATUS
bit 0 (ready) is set at the end of the bank sweep. Section 4 gives the
outcome of a transfer that a reset meets.

2. Partition Ports
==================

Every partition port is registered on both sides of the boundary. All ports
are synchronous to ``clk_core`` as seen by the partition, which is the root
gate's output. The following table lists them.

======================  ===  =====  ============================================
Port                    Dir  Width  Description
======================  ===  =====  ============================================
``clk_core``            in   1      gated core clock
``rst_core_n``          in   1      synchronized core reset from the top
``lnk_valid``           in   1      link transfer valid
``lnk_eof``             in   1      the transfer is the frame-end token
``lnk_cell``            in   11     ``{r[5:0], s[4:0]}``
``lnk_z``               in   10     height
``lnk_rz``              in   14     ``dr * z``
``lnk_credit``          out  1      one FIFO entry freed (one-cycle pulse)
``drn_valid``           out  1      cell result valid
``drn_last``            out  1      result of cell 2,047
``drn_data``            out  32     cell result
``drn_credit``          in   1      one top buffer entry freed (pulse)
``drn_ring``            out  6      ring whose centre and shift are wanted
``drn_ring_ref``        in   14     centre ``r_c`` of that ring
``drn_ring_shift``      in   4      shift ``k`` of that ring, 0 to 10
``cfg_obstacle``        in   10     ``T_obs``, unsigned
``cfg_step``            in   10     ``T_step``, unsigned
``cfg_ground``          in   10     ``G``, signed
``bist_start``          in   1      start March C- (one-cycle pulse)
``bist_done``           out  1      BIST finished (level, cleared by a start)
``bist_fail``           out  4      sticky fail bit per bank
``part_busy``           out  1      the partition holds work, resets to 1
``scan_en``             in   1      scan shift enable
``test_mode``           in   1      test mode
``scan_in``             in   4      chains ``4 q`` to ``4 q + 3`` of the top
``scan_out``            out  4
======================  ===  =====  ============================================

2.1 Return link
---------------

A transfer is one cycle with ``lnk_valid`` high. With ``lnk_eof`` low it is a
return. With ``lnk_eof`` high it is the frame-end token, and the other fields
are zero. Each transfer needs one credit. The top holds six credits per
partition after reset and regains one for each ``lnk_credit`` pulse. The
partition pulses ``lnk_credit`` once for each transfer that leaves its FIFO
(a FIFO bypassed when empty counts as a leave). A transfer without a credit
is an error that the partition never needs to handle.

The token is sent to all four partitions in the same cycle, one cycle after
the ``tlast`` return, and only when all four hold a credit.

2.2 Drain link
--------------

The partition sends one result per cycle at most, in drain order, with
``drn_last`` on cell 2,047. It holds 32 drain credits after reset and uses one
for each cell read. The top holds a 32-entry buffer per partition and pulses
``drn_credit`` for each entry that the packer pops. A partition whose clock is
gated keeps ``part_busy`` high until all 32 credits are back.

``drn_ring_ref`` and ``drn_ring_shift`` carry, in every cycle, the centre and
shift of the ring that ``drn_ring`` carried three cycles earlier at the top's
pins (an input register, a select register and an output register), so the
answer reaches the partition's input register four cycles after
``drn_ring`` leaves its output register. The partition presents the ring of each cell when it loads the cell's
read and pairs the answer with that cell.

2.3 Configuration and test
--------------------------

``cfg_obstacle``, ``cfg_step`` and ``cfg_ground`` come from the registers
OBSTACLE, STEP and GROUND. ``bist_start`` is a one-cycle pulse, sent only
while the partition's root gate is open.

3. Registers
============

The register file is in the core domain and is reset by the core reset. The
following table gives the address map.

=========  ============  ======  ==========  =====================================
Address    Name          Access  Reset       Fields
=========  ============  ======  ==========  =====================================
0x000      ID            RO      0x484D4201  block identifier and version
0x004      STATUS        RO      --          ``[0]`` ready (sweep done, so it
                                             reads as 1),
                                             ``[1]`` frame open, ``[2]`` drain,
                                             ``[7:4]`` ``part_busy``,
                                             ``[11:8]`` root gate enables
0x008      POWER         RW      0x0         ``[3:0]`` keep partition ``q``'s
                                             clock on
0x00C      BIST_CTRL     WO      --          ``[0]`` start (reads as 0)
0x010      BIST_STATUS   RO      0x0         ``[0]`` running, ``[1]`` done,
                                             ``[2]`` start ignored (sticky until
                                             the next accepted start),
                                             ``[19:4]`` fail, bank ``b`` of
                                             partition ``q`` at bit
                                             ``4 + 4 q + b``
0x014      OBSTACLE      RW      0x028       ``[9:0]`` ``T_obs``, unsigned
0x018      STEP          RW      0x03C       ``[9:0]`` ``T_step``, unsigned
0x01C      GROUND        RW      0x338       ``[9:0]`` ``G``, signed (-200)
0x100 +    RING_BOUND    RW      256 i       ``[13:0]`` ``B[i]``, ``i`` = 0
4 i                                          to 63
=========  ============  ======  ==========  =====================================

Unused bits read as zero. A frame is open from the first accepted return
after the last grid ``tlast`` (or after reset) until the accepted input
``tlast``, and the drain bit is set from then until the last grid beat.

4. Meeting Requests
===================

The following table gives the outcome wherever two requests meet on one
address or resource.

=====================================================  =====================================
Case                                                   Outcome
=====================================================  =====================================
Read and write of one register accepted together       the read returns the old or the
                                                       new value; the order is free
RING_BOUND written while returns are in flight         the write waits until the front end
                                                       is empty and holds ``tready`` low
                                                       while it is applied, so each return
                                                       uses one whole table; its response
                                                       follows the update, so every read
                                                       accepted after the response returns
                                                       the new boundary
RING_BOUND written during a drain                      each partition's cells classified
                                                       before the new centre and shift of
                                                       their ring reach it use the old pair,
                                                       and the later cells the new pair
OBSTACLE, STEP or GROUND written during a drain        each partition's cells classified
                                                       before the new value reaches it use
                                                       the old value, and the later cells
                                                       the new one
BIST start in an open frame, a drain or a BIST run     ignored, BIST_STATUS[2] set
BIST start and a return in the same cycle              the start is ignored and
                                                       BIST_STATUS[2] set, and the return is
                                                       binned. The register file takes the
                                                       start at the first ``clk_core`` edge
                                                       after the ``clk_ctrl`` edge that
                                                       takes the last of the write's address
                                                       and data
BIST start taken as the readies fall on a core reset   held, and BIST runs after the sweep
BIST start written later in a core reset or sweep      not possible: the slave is not ready
Two returns to one cell, any spacing                   both counted in arrival order, with
                                                       saturation of the first 127
A return and the drain on one cell                     not possible: returns are refused
                                                       from ``tlast`` to the last grid beat
Window entry write and drain read in one bank          not possible: entry reads stop at
                                                       the token, and the drain starts
                                                       four cycles later
Drain read and drain clear in one bank                 not possible: consecutive cells lie
                                                       in different banks
Window read and write of one bank in one cycle         the write goes first, and the read
                                                       waits
Core reset during a frame                              the frame is lost, the banks are
                                                       swept, and the grid output stops at
                                                       once, without ``tlast``
Core reset meeting an accepted write                   if the register file acted on it
                                                       before the reset took effect, the
                                                       response is given and the reset
                                                       then restores the register's
                                                       default; otherwise the slave holds
                                                       the write, the register file acts
                                                       on it after the sweep, and the
                                                       response follows; either way
                                                       exactly one response. A
                                                       RING_BOUND write has been acted
                                                       on when the reset takes effect
                                                       after ``u + 4`` (section 1.2)
Core reset meeting an accepted read                    if the register file answered it
                                                       before the reset took effect, the
                                                       data are the value before the
                                                       reset; otherwise the slave holds
                                                       the read and returns the value
                                                       after the sweep; either way exactly
                                                       one response
Transfer taken as the readies fall on a core reset     held and answered after the sweep,
                                                       as above
Control reset during a write                           dropped whole if the register file
                                                       had not yet acted on it; otherwise
                                                       the write takes effect whole,
                                                       without a response
Control reset during a read                            dropped, no response
=====================================================  =====================================
