.. ============================================================================
.. integration.rst: notes for the chip that receives hmb_top
.. ============================================================================

=================================
Izumo-HMB Integration Notes
=================================

``hmb_top`` is delivered as a hardened block in IHP SG13G2 with its four
``hmb_part`` partitions inside. The die is 3,903.84 x 3,328.08 um, runs from
one supply (VDD, VSS) and takes two clocks from one source, ``clk_core`` at
120 MHz and ``clk_ctrl`` at 60 MHz. The chip sees only ``hmb_top``'s ports,
which are given in the interface document (Izumo-HMB Interface
Specification, section 1).

The block is not signed off (section 9). Every figure below names the run
that produced it. The current layout is that of run route09 for the top and
of runs route06 to route08 for the partition, which route09 kept unchanged.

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

The SDC of each level holds both modes. The mode is chosen by the Tcl
variable ``SIGNOFF_MODE`` (or the environment variable of the same name) set
to ``func`` or ``shift`` before the file is read. Left unset, it times the
functional periods with ``scan_en`` and ``test_mode`` free, as the flow
uses it.

The partition's views are read back and compared with its routed layout by
``scripts/view_check.py``. The LEF must have every pin of the layout with the
same name, direction, use, layer and shape, a size equal to the die,
obstructions over the whole die on Metal1 to Metal5 and none on TopMetal1,
whose only shapes are the supply pins. Each Liberty view must have the LEF's
pins, directions and bus widths, ``clk_core`` as its one clock, setup and
hold arcs on every input and a clock-to-output arc on every output, and
every clock-to-output delay of the fast view must lie below the typical
view's, which must lie below the slow view's. The scan inputs enter through
lock-up latches that close on the falling edge, so their setup and hold arcs
are falling-edge arcs. Each view's setup and hold values are timed with the
sign-off derates over five input transitions (0 to 1.0 ns), so the top's
sign-off reads no interface class more than 20 ps better than flat timing
(run views03). The views used by run route09 pass all 31 checks. The three outputs ``drn_data[31:29]`` are driven by tie
cells (the result word's zero field), so they carry no arc. The Liberty
views list VDD and VSS as plain input pins without arcs rather than as
``pg_pin`` groups.

2. Clocks
=========

2.1 Clock ports
---------------

Both clocks must come from one source with coincident rising edges, because
every path between them is timed as synchronous and the block contains no
synchronizer between them. The following table gives the clock ports.

=============  ======  ==========  =============  ==============================
Port           Edge    Period      Shift period   Pin position
=============  ======  ==========  =============  ==============================
``clk_core``   west    8.333 ns    50 ns          y = 1,918.14 um, Metal3
``clk_ctrl``   south   16.666 ns   50 ns          x = 1,901.28 um, Metal4
=============  ======  ==========  =============  ==============================

The SDC applies 250 ps of setup and 50 ps of hold uncertainty to both clocks
and 5% on-chip variation to cells and nets.

2.2 Latency inside the block
----------------------------

``clk_core`` feeds the top's own tree and, through a separate trunk, the four
partition root gates, each of which drives its partition's clock pin through
a buffer. ``clk_ctrl`` passes a chain of 21 ``sg13g2_buf_16`` after its pin,
which brings its registers to the mean latency of the top's ``clk_core``
registers (3.307 ns against 1.277 ns without the chain, at the clock tree of
run route09).

The following table gives the latencies of the routed block at the slow
corner, measured flat on sign-off's netlists and SPEF by ``make
insertion-delay`` (run route09). The ``clk_ctrl`` figure is read from the
sign-off timing report of the same run.

==================================================  ==============  ========
From the pin to                                     Latency (ns)    Sinks
==================================================  ==============  ========
top registers on ``clk_core``                       2.834 to 3.582  8,096
first cells inside each partition's clock pin       2.021 to 2.092  4
partition flops                                     4.810 to 5.475  31,496
partition SRAM clock pins                           4.981 to 5.148  16
registers on ``clk_ctrl``                           about 3.11      --
==================================================  ==============  ========

Inside a partition the latency from its clock pin to its flops is at most
3.383 ns. The skew over all flops on ``clk_core`` is 2.641 ns, which the
paths between the top and the partitions absorb. The specification's limit
of 5.1 ns from the clock pin to any partition flop is missed by 0.375 ns.

A latency budget for the chip has not been set yet. As it stands, the chip
should treat the block's clock pins as sinks with about 3.3 ns of insertion
delay to the registers that face the ports (section 2.3), and must deliver
``clk_core`` and ``clk_ctrl`` to the two pins with their rising edges
aligned. No tolerance for the skew between the two pins has been derived,
and the block's own timing assumes none.

2.3 Port timing
---------------

The port delays of the SDC are referred to the clock arrival at the block's
register nearest the mean latency of that clock, not to the clock pin. A
neighbouring register on the chip must therefore be clocked in step with the
block's registers. The following table gives the budgets in ``func`` mode,
where every minimum delay is 0 ns. In ``shift`` mode every port has 10 ns.

==============================================  ==========  ========  =========
Ports                                           Clock       Input     Output
==============================================  ==========  ========  =========
``s_axis_ret_tdata``, ``tvalid``, ``tlast``,    clk_core    3.75 ns   3.75 ns
``s_axis_ret_tready``
``m_axis_grid_tready``, ``m_axis_grid_tdata``,  clk_core    3.3 ns    3.3 ns
``tvalid``, ``tlast``
``s_axil_*``                                    clk_ctrl    8.3 ns    8.3 ns
``rst_ctrl_n``                                  clk_ctrl    3.3 ns    --
``rst_core_n``, ``scan_en``, ``test_mode``,     clk_core    3.3 ns    3.3 ns
``scan_in``, ``scan_out``
==============================================  ==========  ========  =========

Inputs are driven in the SDC by ``sg13g2_buf_4``, and every port carries a
load of 20 fF.

3. Pin Map
==========

3.1 Top level
-------------

The signal ports lie on three edges, on the spine's side of the die, as the
following table shows. Every port is 0.2 x 0.72 um, on Metal3 on the west
and east edges and on Metal4 on the south edge.

======  =====  ========================  ====================================
Edge    Ports  Span (um)                 Ports
======  =====  ========================  ====================================
west    75     y 1,384.7 to 1,943.3      ``s_axis_ret_*``, ``clk_core``,
                                         ``rst_core_n``, ``scan_en``,
                                         ``test_mode``, ``scan_in[19:0]``
east    151    y 1,384.7 to 1,943.3      ``m_axis_grid_*``, ``scan_out[19:0]``
south   108    x 1,852.3 to 2,051.0      ``s_axil_*``, ``clk_ctrl``,
                                         ``rst_ctrl_n``
north   0      --                        supply taps only
======  =====  ========================  ====================================

The following pictures show the top's edges and the order of its ports
along each edge. They are drawn by ``scripts/pin_map.py`` from the top's
routed DEF and the partition's LEF of run route09.

.. figure:: images/pin_map_top.png
   :width: 100%

   Ports, supply taps and partitions of ``hmb_top`` (run route09)

.. figure:: images/pin_map_top_edges.png
   :width: 100%

   Port order on the west, east and south edges (run route09)

3.2 Partition
-------------

Every signal pin of ``hmb_part`` lies on its north long edge in its own
frame, on Metal4, with centres from x = 1,621.9 to 1,856.2 um. The top places
the four partitions in mirrored orientations (``u_part0`` N, ``u_part1`` FN,
``u_part2`` FS, ``u_part3`` S), so that all their pins face the spine near
the die centre. The following picture shows the partition's pins and its
TopMetal1 supply pins, drawn by the same script from the partition's LEF of
run route09.

.. figure:: images/pin_map_part.png
   :width: 100%

   Pins of ``hmb_part`` in its own frame (run route09)

4. Supply
=========

4.1 Taps
--------

The block takes its supply at six taps per rail on TopMetal2, three on the
north edge and three on the south edge, and uses TopMetal2 for power only.
Each tap is 30 um wide and runs from the die edge to the ring segment of its
own net. VDD is west of VSS on the north edge and east of it on the south
edge. The following table gives the taps of run route09.

======  =====  ================================  ======================
Edge    Net    Centres, x (um)                   Extent, y (um)
======  =====  ================================  ======================
north   VDD    945.96, 2,041.92, 2,897.88        3,318.50 to 3,328.08
north   VSS    1,005.96, 2,101.92, 2,957.88      3,309.50 to 3,328.08
south   VSS    945.96, 2,041.92, 2,897.88        0 to 20.68
south   VDD    1,005.96, 2,101.92, 2,957.88      0 to 11.68
======  =====  ================================  ======================

The chip's grid must connect to all twelve taps on TopMetal2 at the die
edge. No other supply entry exists, and the rings are not pins.

4.2 Grid inside the block
-------------------------

The top's grid has a ring of TopMetal2 and TopMetal1 (6 um wide, 3 um apart)
inside the die edge, TopMetal2 straps of 20 um running east-west in pairs
every 75.6 um across the whole die, and TopMetal1 straps running north-south.
Over the partitions the TopMetal1 straps are pairs of 40 um halfway between
the partitions' own strap pairs, and in the spine, the channel and the
margins they are pairs of 20 um every 75.6 um. Each tap continues as a 30 um
TopMetal2 spoke to 5 um short of the die's centre line. The top's cells take
their supply from Metal1 rails through via stacks at most six cuts wide.

Each partition has Metal1 rails, Metal5 straps over its SRAMs and pairs of
5 um TopMetal1 straps every 151.2 um, which are its supply pins. The top's
TopMetal2 straps connect to them.

The block therefore uses every metal layer over its whole area (Metal1 to
TopMetal1 for signals, TopMetal1 and TopMetal2 for supply), and the chip must
not route over it.

4.3 Static drop
---------------

The specification's limit of 2% per rail, at 1.25 times the power of a
frame-end drain in all four partitions, is divided between the levels because
their drops add. Sign-off checks the drop at the drain power itself, from
ideal supply at the taps. The drop of the chip's own grid up to the taps
comes on top of these figures. The following table gives the shares and the
results.

==========  =============  ==================  ====================  ========
Level       Share at 1.25  Limit at the drain  Result                Run
==========  =============  ==================  ====================  ========
hmb_top     1.2%           0.96%               0.46% (5.5 mV)        route09
hmb_part    0.8%           0.64%               0.13% (1.6 mV)        route08
==========  =============  ==================  ====================  ========

5. Resets
=========

5.1 Sequence
------------

``rst_core_n`` and ``rst_ctrl_n`` are low active, assert asynchronously and
are released through two-flop synchronizers at the top. The core reset is
re-timed for each partition by two flops at the top and two inside the
partition, so all four partitions leave reset in the same cycle. The chip
brings the block up as follows:

1. Start ``clk_core`` and ``clk_ctrl`` with coincident rising edges, and hold
   ``test_mode`` and ``scan_en`` low.
2. Assert ``rst_core_n`` and ``rst_ctrl_n`` for at least their minimum
   lengths (section 5.2) while both clocks run.
3. Release the resets in either order.
4. After the core reset ends, the block sweeps zeros through all 16 banks
   (512 cycles). ``s_axis_ret_tready`` and ``m_axis_grid_tvalid`` stay low,
   and the AXI4-Lite slave holds ``s_axil_awready``, ``s_axil_wready`` and
   ``s_axil_arready`` low, until the sweep ends, about 520 ``clk_core``
   cycles after the release. STATUS bit 0 then reads 1.
5. After a control reset alone, the slave accepts a transfer three
   ``clk_ctrl`` cycles after the release, and the core runs on.

A core reset during a frame loses the frame, and the grid output stops at
once without ``tlast``. The design specification gives the behaviour of each
reset alone (Izumo-HMB Height-Map Binner, section 4.3).

5.2 Minimum lengths
-------------------

The following table gives the minimum low time of each reset.

==============  ========================  ===================================
Reset           Minimum low time          Reason
==============  ========================  ===================================
``rst_core_n``  2 ``clk_core`` cycles     assertion is asynchronous, and the
                (16.7 ns)                 root gates reset open, so every
                                          core flop clears at once
``rst_ctrl_n``  2 ``clk_ctrl`` cycles     covers one whole slave cycle
                (33.3 ns)
==============  ========================  ===================================

6. Test
=======

6.1 Modes
---------

The block has full scan, and every clock gate is transparent in shift mode.
The following table gives the modes that the SDC times.

=======  =============  ===========  ==========================================
Mode     ``test_mode``  ``scan_en``  Behaviour
=======  =============  ===========  ==========================================
func     0              0            normal operation at 120 and 60 MHz
shift    1              1            chains shift at 20 MHz on both clocks,
                                     clock gates transparent, resets taken
                                     from the pins, SRAM enables forced low
=======  =============  ===========  ==========================================

In shift mode the reset pins act directly on the flops, so ``rst_core_n``
and ``rst_ctrl_n`` must be held high while a chain shifts.

6.2 Scan chains
---------------

The block has 20 chains from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, with 39,662 scan flops and no inversion
along any chain. Chain ``4 q + k`` runs through chain ``k`` of ``u_part<q>``,
and chains 16 to 19 hold the top's own flops. The following table gives the
chains of run route09, as traced by ``make scan-shift``.

=========  ==============  ==================  ===============================
Chains     Flops a chain   Partition ports     Contents
=========  ==============  ==================  ===============================
0 to 15    1,968 or 1,969  ``scan_in[3:0]``,   four chains in each partition
                           ``scan_out[3:0]``
16 to 19   2,041 or 2,042  none                the top's own flops
=========  ==============  ==================  ===============================

A full load takes 2,042 shift cycles, 102.1 us at 20 MHz. The shift
simulation through every chain of the routed netlist passed in run route09
(4,148 cycles at 50 ns).

6.3 Memory BIST
---------------

Each partition runs March C- on its four banks in parallel through the
SRAMs' BIST ports, and all four partitions run at once. The following table
gives the registers involved (Izumo-HMB Interface Specification, section 3).

=========  ============  ======  ================================================
Address    Name          Access  Fields
=========  ============  ======  ================================================
0x004      STATUS        RO      ``[0]`` ready (sweep done), ``[1]`` frame open,
                                 ``[2]`` drain
0x00C      BIST_CTRL     WO      ``[0]`` start, reads as 0
0x010      BIST_STATUS   RO      ``[0]`` running, ``[1]`` done, ``[2]`` start
                                 ignored, ``[19:4]`` fail, bank ``b`` of
                                 partition ``q`` at bit ``4 + 4 q + b``
=========  ============  ======  ================================================

A BIST run proceeds as follows:

1. Wait until STATUS bit 0 (ready) is 1 and bits 1 (frame open) and 2
   (drain) are 0. A start is accepted only between frames (no return
   accepted since the last grid ``tlast``) and while no BIST runs.
2. Write 1 to BIST_CTRL.
3. Poll BIST_STATUS until bit 1 (done) is set. A run takes about 5,130
   ``clk_core`` cycles (42.8 us), and returns are refused meanwhile.
4. If bit 2 is set, the start was ignored, and the run must be started again
   between frames. The bit stays set until the next accepted start.
5. Bits 19 to 4 give one sticky fail bit per bank. All zero is a pass. An
   accepted start clears them.

The run leaves every bank cleared. The testbench's BIST run passes on the
routed netlists in sign-off's gate-level simulation of run route09, where
done was read 5,240 to 5,304 cycles after the write.

6.4 Quiescent-current test
--------------------------

A supply-current (IDDQ) measurement needs every node of the block at a
defined level once the clocks stop, with no floating input, no bus with two
drivers in contention and no circuit that draws static current. The
conditions follow Design for Testability: IDDQ Test (section "IDDQ
Testability") and An Effective Design-for-Iddq-Testing Approach for Embedded
Cores Based System-on-Chip (section 3, rules 1 to 8). The block contains no tri-state driver, pull-up, keeper, oscillator or
dynamic logic, and sign-off finds no undriven net or pin and no net whose
drivers can fight (run route09 for the top, run route08 for the partition).
The following table gives the state that the chip must hold while the
current is measured.

==============================  ==============================================
Item                            State
==============================  ==============================================
flops                           a pattern loaded through the scan chains
                                (section 6.2), so every flop is known
``clk_core``, ``clk_ctrl``      stopped low after the last shift edge
``test_mode``                   1, which forces ``A_MEN`` and ``A_BIST_MEN``
                                of all 16 SRAMs low, so every SRAM is
                                deselected whatever the loaded pattern
``scan_en``                     held at 1 or 0, never left open
``rst_core_n``, ``rst_ctrl_n``  held high, so the loaded state is kept
all other inputs                driven to 0 or 1 by the chip
outputs                         driven by the block only, never by the chip
==============================  ==============================================

The standard-cell leakage at the typical corner is 0.090 mW (0.014 mW in the
top and 0.019 mW in each partition, from sign-off's power reports of runs
route09 and route08), about 75 uA at 1.2 V. The SRAMs' Liberty views add
0.40 uW each. These figures are estimates at 25 C, and no quiescent-current
pattern has been simulated or measured.

7. Power
========

The following table gives the power of the routed netlists of both levels
with sign-off's SPEF at the typical corner, over the windows that the
testbench prints, as measured by ``make power-ratios`` in run route09.

=============  ==========  ===========  ==========  ==========  ==========
Workload       Top cells   Partition    Block       Block SRAM  Total
                           cells, each  cells
=============  ==========  ===========  ==========  ==========  ==========
idle           8.436 mW    0.032 mW     8.565 mW    0.020 mW    8.585 mW
quarter load   9.524 mW    4.659 mW     28.160 mW   0.367 mW    28.527 mW
full load      13.397 mW   8.626 mW     47.902 mW   1.562 mW    49.464 mW
=============  ==========  ===========  ==========  ==========  ==========

The frame-end drain, which lights all 16 banks and the four fit pipelines at
once, is the peak. Sign-off's power check over the drain window gives
304.7 mW for the block (run route09), of which 17.9 mW is the top's own and
71.7 mW each partition's (run route08). This is about 254 mA per rail at
1.2 V. The SRAM power comes from the kit's SRAM Liberty view at the typical
corner. Idle and quarter load miss the specification's ratios of 15% and 40%
(section 9).

8. Integration Checklist
========================

The chip must meet the following conditions, which the sections above
derive:

* ``clk_core`` and ``clk_ctrl`` come from one source with their rising edges
  aligned at the pins, and the chip's clock balancing allows for the block's
  register latency of about 3.3 ns (section 2).
* All twelve TopMetal2 taps are joined to the chip's grid, and the chip
  budgets its own drop up to the taps (section 4).
* Nothing is routed over the block on any layer (section 4.2).
* ``test_mode`` and ``scan_en`` are held low in functional operation, and the
  resets are held high while the chains shift (section 6).

9. Status and Known Limitations
===============================

The block is not signed off. The partition's sign-off ends SIGNOFF OPEN
(run route08) and the top's SIGNOFF FAIL (run route09, where the one failing
item was a pending row that no longer covered a miss). The following table
lists the open items of the pending list after run route09, each with its
figure.

========================  ====================================================
Item                      Figure and cause
========================  ====================================================
insertion delay           5.475 ns against 5.1 ns from ``clk_core`` to the
                          partition flops (route09)
power ratios              idle 17.88% and quarter load 57.67% of full load
                          against 15% and 40% (route09). At idle the top's
                          own cells take 8.44 of the 8.56 mW.
top hold                  -0.129 ns at the fast corner on 13 partition input
                          pins driven by top registers (route09)
top capacitance           up to 377.1 fF against 300 fF on 3 flop outputs
                          whose nets were routed about 2.5 times their span
                          (route09)
partition hold            -0.063 ns at the fast corner on 61 endpoints
                          (route08)
partition clock slew      249.2 ps against 150 ps on 32 pins under the
                          window's clock gates (route08)
partition ``rtl`` check   a fault of the sign-off command's register
                          comparison on the routed partition, while its
                          equivalence check passes (route08)
flat timing               setup -1.199 ns on 12 endpoints and hold at output
                          ports when both levels are timed flat (route09)
top extra DRC rules       not run, because they exhaust the machine's memory
                          when run flat over the top (route05). The kit's
                          main rules pass.
top placement WNS         -0.580 ns at placement against -0.42 ns (place04)
========================  ====================================================

The hand-off itself has the following limitations:

* The top's own LEF and Liberty views (``make top-views``) have not been
  built or checked. The abstract script leaves TopMetal1 free over every
  level it writes, which suits the partition but not the top, whose grid and
  signal wiring use TopMetal1.
* The SDC of both levels reads Tcl procedures from the sign-off command's
  installation for the port references of section 2.3, so a chip team needs
  those procedures or the port delays rewritten against a fixed latency.
* Only ``func`` and ``shift`` are timed. A capture cycle with ``test_mode``
  high and ``scan_en`` low is not constrained as a mode of its own.
* The Liberty views give VDD and VSS as plain input pins, not as ``pg_pin``
  groups.
