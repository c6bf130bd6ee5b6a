.. ============================================================================
.. integration.rst: notes for the chip that receives hmb_top
.. ============================================================================

=================================
Izumo-HMB Integration Notes
=================================

``hmb_top`` is delivered as a hardened block in IHP SG13G2 with its four
``hmb_part`` partitions and their 16 SRAMs inside. The die is 3,903.84 x
3,328.08 um. The block runs from one supply (VDD, VSS, 1.2 V nominal) and
takes two clocks from one source, ``clk_core`` at 120 MHz and ``clk_ctrl``
at 60 MHz. The chip sees only ``hmb_top``'s ports, which are given in the
interface document (Izumo-HMB Interface Specification, section 1).

The delivered layouts are those of run route15: the partition's ECO round
3 and the top's ECO round 1 on that partition's views. Sign-off's whole run
of each level ended SIGNOFF PASS, and so did its ``--release`` run. One of
the project's own checks misses, so the block is not signed off as the
specification defines it (section 9). Every figure below names the run
that produced it.

1. Hand-off Views
=================

The following table lists the views that ``make handoff`` gathers for each
level under ``build/handoff/``, once ``make signoff`` has built and signed
off both levels.

=============  ===========================================  ==================
View           ``hmb_top``                                  ``hmb_part``
=============  ===========================================  ==================
GDS            final layout with fill                       final layout
Netlist        sign-off's netlist with scan and antenna     the same
               diodes
SPEF           slow, typical and fast corners               the same
SDC            ``func`` and ``shift`` modes                 both modes
LEF            block abstract                               block abstract
Liberty        one file per corner                          one per corner
=============  ===========================================  ==================

The netlist of each level is the one that sign-off writes from the final
layout. It holds the antenna diodes that the SPEF annotates, which the
flow's own netlist leaves out, so the two files must be used together.
``make handoff`` gathered these views from the top and the partition of
run route15, and its read-back passed all 31 checks of the partition's
views and all 34 of the top's. The SPEF files are sign-off's own extraction of each corner (slow 1.08 V 125 C,
typical 1.2 V 25 C, fast 1.32 V -40 C). The SDC of each level holds both
modes, chosen by the Tcl variable ``SIGNOFF_MODE`` (or the environment
variable of the same name) set to ``func`` or ``shift`` before the file is
read. Left unset, it times the functional periods with ``scan_en`` and
``test_mode`` free, as the flow uses it.

The LEF abstracts carry no antenna data, so a router that reads them sees
neither the gates behind an input pin nor the metal inside the block. The
partition puts a diode beside each gate on an input's net, but the top puts
none on its own input ports: the chip must put a diode beside each of the
top's input pins that its wire reaches (the design specification, section
7, describes the diodes inside the block).

The partition's views of run route15 were written from its ECO round 3
with sign-off's extraction of that layout, one corner a session, and the
top of route15 was finished on them. ``make view-check``
(``scripts/view_check.py``, 31 checks) reads the partition's views back
against its routed layout, and the views of route15 pass all 31 against the
layout of the partition's whole sign-off run. The
LEF must carry every pin of the layout with the same name, direction, layer
and shape, the die's size, and obstructions over the whole die on Metal1 to
Metal5 but not on TopMetal1, whose only shapes are the supply pins. Each
Liberty view must carry the LEF's pins and buses, ``clk_core`` as its one
clock, setup and hold arcs on every input and a clock-to-output arc on every
output, with the fast view below the typical and the typical below the slow.
The three outputs ``drn_data[31:29]`` are driven by tie cells (the result
word's zero field), so they carry no arc.

The partition's views time every setup and hold margin again with the
sign-off derates over five input transitions (0 to 1.0 ns), and a scan
input's setup against the falling edge on which its lock-up latch closes.
The following table compares them with flat timing of both levels on
sign-off's netlists and SPEF of route15 (``make interface-compare``), by
class of path across the partition boundary. Each figure is the slack in
the views less the flat slack, so a positive figure means that the views
are optimistic. The check allows 20 ps.

=================================  ==========  ==========  ==========  ==========
Class (run route15)                Setup,      Setup,      Hold,       Hold,
                                   slow (ps)   fast (ps)   slow (ps)   fast (ps)
=================================  ==========  ==========  ==========  ==========
partition output to top register   -1          +3          -1          -10
every other class, worst           +17         +1          +17         +9
=================================  ==========  ==========  ==========  ==========

Every class is within the 20 ps allowed. The top places a buffer 10 um off
the partition's edge in front of every output pin that it reads, because
the view's lumped load does not model the RC delay of a long wire. Each
output therefore drives a short wire and one buffer input, inside the range
of loads over which the views were written. The largest optimism is 17 ps,
on the setup and hold of scan outputs at the slow corner.

The top's own LEF and Liberty views (``make top-views``) are written from
its final layout with sign-off's extraction. They keep
``write_timing_model``'s margins, without the derates that the partition's
views carry. ``make view-check LEVEL=hmb_top`` (34 checks) reads them back
against the routed top, the ports of ``rtl/hmb_top.sv`` and the clocks of
its SDC. Every pin must match the layout in name, direction, layer, shape
and die edge (the return stream on the west edge, the grid stream on the
east and the control port on the south), with VDD and VSS as three taps
each on the north and south edges on TopMetal2, and every metal layer that
the layout wires blocked over the whole die. Each Liberty view must carry
``clk_core`` and ``clk_ctrl`` with their tree latency, setup and hold on
every input to the clock that the SDC gives it, and a clock-to-output arc on
every output, with the fast view below the typical and the typical below the
slow. Inputs without a cell on their net (address bits 1 and 0, write-data
bits above 13, the upper write strobes, and the return stream's tag bits and
azimuth bits below sector resolution) and tie-driven outputs carry no arc,
and the scan inputs carry hold alone, because the SDC leaves their setup
false outside shift mode.

The top's views are written in the flow's mode, with ``scan_en`` and
``test_mode`` free. So shift mode cannot be timed from them, and the three
AXI4-Lite ready outputs carry combinational arcs from ``rst_ctrl_n`` and
``test_mode`` (about 3.5 ns at the slow corner) that exist only with
``test_mode`` high. ``write_timing_model`` models the reset inputs with setup
and hold arcs rather than recovery and removal, in both levels' views.

2. Clocks
=========

2.1 Clock ports
---------------

Both clocks must come from one source with coincident rising edges, because
every path between them is timed as synchronous and the block contains no
synchronizer between them. The following table gives the clock ports of
run route15.

=============  ======  ==========  =============  ==============================
Port           Edge    Period      Shift period   Pin position
=============  ======  ==========  =============  ==============================
``clk_core``   west    8.333 ns    50 ns          y = 1,924.86 um, Metal3
``clk_ctrl``   south   16.666 ns   50 ns          x = 1,907.04 um, Metal4
=============  ======  ==========  =============  ==============================

``clk_core`` feeds the top's own tree and, through a trunk of nine
``sg13g2_buf_16``, the four partition root gates, each of which drives its
partition's clock pin through a buffer. ``clk_ctrl`` passes a chain of
``sg13g2_buf_16`` after its pin (21 in route15), which brings the mean
latency of its 68 registers to within 0.149 ns of that of the top's
``clk_core`` registers at the slow corner (run route15; section 2.2). The pin
placer sets the order of the ports along each edge, so the clock pins can
move within their edge's span when the top is built again (section 3.1). The
SDC applies 250 ps of setup and 50 ps of hold uncertainty to both clocks and
5% on-chip variation to cells and nets.

2.2 Latency budget
------------------

The design specification sets a latency budget from the top's ``clk_core``
pin at the slow corner, with the partition timed inside the top (Izumo-HMB
Height-Map Binner, section 4.4). The partition's SDC takes its boundary skew
from it, and the top's port budgets count from the registers whose latency
it sets. The following table gives each segment against the routed block,
measured flat on sign-off's netlists and SPEF of the partition's ECO round 3
and the top's ECO round 1 by ``make insertion-delay`` (run route15), unless
a row says otherwise.

============================================  ==========  ===============  ==========
Segment                                       Budget      Measured         Run
                                              (ns)        (ns)
============================================  ==========  ===============  ==========
Top pin to a partition clock pin              2.2         2.046 to 2.106   route15
Partition pin to its flops, latest            2.6         2.942            route15
Top pin to any partition flop                 4.8         4.179 to 5.048   route15
Top pin to the top's ``clk_core`` registers   2.8 to 3.6  2.965 to 3.829   route15
Same, in the top's own sign-off               2.8 to 3.6  2.824 to 3.647   route15
Top pin to partition SRAM clock pins          none        4.018 to 4.354   route15
Boundary skew, slow corner                    1.5         1.179            analyses04
Boundary skew, fast corner                    0.8         0.575            analyses04
``clk_ctrl`` less ``clk_core`` mean latency   0.3         -0.149 (slow),   route15
                                                          -0.068 (typ),
                                                          +0.017 (fast)
============================================  ==========  ===============  ==========

The specification's limit of 5.1 ns from the clock pin to any partition flop
is met with 0.052 ns to spare. Three segments exceed their budget. The
partition's own tree reaches its latest flop 2.942 ns after its pin,
against 2.6 ns, so the latest partition flop lies 0.248 ns past its 4.8 ns
although the partition clock pins meet their 2.2 ns. The top's registers
reach 3.829 ns in the flat session and 3.647 ns in the top's own sign-off,
which times the partitions by their views, against 3.6 ns. The latest is
``u_ring_map.result_load[2]`` in the top's own sign-off. These segments are
budget figures, not sign-off checks, no path is below zero in either
session, and every port register lies within sign-off's port skew (section
2.3). The flat session
reads the top's registers 0.14 to 0.18 ns later than the top's own
sign-off, and that difference has not been traced. The row of the top's own
sign-off and the ``clk_ctrl`` row come from the top's whole sign-off run
(route15), over all 8,106 ``clk_core`` and 68 ``clk_ctrl`` registers. The
boundary skew is the mean latency of the partition flops less that of the
top registers that face them, from route15's sign-off folders and flat
sessions by ``make analyses`` (run analyses04); it mixes the flat and the
sign-off sessions, so it is uncertain by about 0.18 ns.

2.3 Port timing and its reference
---------------------------------

Every port budget of the SDC counts from the clock's arrival at the block's
register nearest the mean latency of that clock, not from the clock pin
(``at_mean_arrival`` of the sign-off command's SDC procedures). An input
budget is the latest time after that arrival at which the data may reach the
pin. An output budget is the time that the block leaves to the chip between
the pin and the next such arrival. The following table gives the budgets in
``func`` mode, where every minimum delay is 0 ns. In ``shift`` mode every
port has 10 ns.

===================  ========  =======  =======  ======================================
Interface            Clock     Input    Output   Ports
===================  ========  =======  =======  ======================================
return stream        clk_core  3.75 ns  3.75 ns  ``s_axis_ret_tdata``,
                                                 ``s_axis_ret_tvalid``,
                                                 ``s_axis_ret_tlast``,
                                                 ``s_axis_ret_tready``
grid stream          clk_core  3.3 ns   3.3 ns   ``m_axis_grid_tdata``,
                                                 ``m_axis_grid_tvalid``,
                                                 ``m_axis_grid_tlast``,
                                                 ``m_axis_grid_tready``
control port         clk_ctrl  8.3 ns   8.3 ns   ``s_axil_*``
control reset        clk_ctrl  3.3 ns   none     ``rst_ctrl_n``
core reset and test  clk_core  3.3 ns   3.3 ns   ``rst_core_n``, ``scan_en``,
                                                 ``test_mode``, ``scan_in``,
                                                 ``scan_out``
===================  ========  =======  =======  ======================================

Outside shift mode a scan input reaches only a lock-up latch or a scan data
pin that ``scan_en`` deselects, so the SDC times its setup in shift mode
alone and its hold in every mode. Inputs are driven in the SDC by
``sg13g2_buf_4``, and every port carries a load of 20 fF.

The following table gives the worst slack of the port paths of each
interface in ``func`` mode, setup at the slow corner and hold at the fast
corner, from the top's whole sign-off run on its ECO round 1 (run route15,
sign-off's timing facts of each corner).

===================  ===========  ==========  ===========  ===========
Interface            Input        Input       Output       Output
                     setup (ns)   hold (ns)   setup (ns)   hold (ns)
===================  ===========  ==========  ===========  ===========
return stream        +0.390       +0.122      +2.097       +0.644
grid stream          +1.423       +0.221      +1.832       +0.239
control port         +4.849       +0.257      +4.258       +0.387
scan ports           none         +0.248      +0.769       +0.211
===================  ===========  ==========  ===========  ===========

The return stream's input setup is set by ``s_axis_ret_tvalid`` into the
enable of the input slice's clock gate, and its input hold by
``s_axis_ret_tdata[33]`` into the input skid buffer.

The reference arrival depends on the corner. The following table gives the
mean latency of each clock's registers in the top of run route15 (ECO round
1), from sign-off's session of each corner, together with the spread of the
registers on port paths about the mean at the slow corner.

==============  ==========  ============  ==========  =====================
Clock           Slow (ns)   Typical (ns)  Fast (ns)   Port registers, slow
==============  ==========  ============  ==========  =====================
``clk_core``    3.125       1.969         1.310       199, within 0.340 ns
``clk_ctrl``    2.976       1.901         1.327       68, within 0.049 ns
==============  ==========  ============  ==========  =====================

A register of the chip that faces the block must therefore be clocked about
3.13 ns (slow), 1.97 ns (typical) and 1.31 ns (fast) after the edge at the
block's ``clk_core`` pin, and about 2.98, 1.90 and 1.33 ns after the edge at
its ``clk_ctrl`` pin. Any difference counts against the budgets above, and
the chip's side of each port path needs its own uncertainty and derates.
Sign-off's clock check holds the port registers within 0.5 ns of the mean.

No tolerance has been derived for skew between the two clock pins, and the
block's own timing assumes none. Hold from ``clk_ctrl`` registers to
``clk_core`` registers has 0.112 ns to spare at the fast corner in the top's
whole sign-off run (run route15, ``u_axil.write_data[10]`` to the scan data
pin of ``u_regfile.ring_group[2]``, and 0.129 ns to a functional data pin),
so the chip should treat the two pins as one
balanced pair of sinks.

3. Pin Map
==========

3.1 Top level
-------------

The signal ports lie on three edges, near the middle of each, as the
following table shows. Every port is 0.2 x 0.72 um, on Metal3 on the west
and east edges and on Metal4 on the south edge (run route15, read from the
top's ECO round 1).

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
along each edge. They were drawn by ``scripts/pin_map.py`` (``make
pin-map``) from the top's routed DEF of its ECO round 1 and the
partition's LEF of its ECO round 3 (run route15).

.. figure:: images/pin_map_top.png
   :width: 100%

   Ports, supply taps and partitions of ``hmb_top`` (run route15)

.. figure:: images/pin_map_top_edges.png
   :width: 100%

   Port order on the west, east and south edges (run route15)

3.2 Partition
-------------

Every signal pin of ``hmb_part`` lies on its north long edge in its own
frame, on Metal4, with centres from x = 1,621.9 to 1,856.2 um in the
partition LEF of run route15. The top places the four partitions in mirrored
orientations (``u_part0`` N, ``u_part1`` FN, ``u_part2`` FS, ``u_part3`` S),
so that all their pins face the spine near the die centre. The following
picture shows the partition's pins and its TopMetal1 supply pins, drawn by
the same script from the partition LEF of run route15.

.. figure:: images/pin_map_part.png
   :width: 100%

   Pins of ``hmb_part`` in its own frame (run route15)

4. Supply
=========

4.1 Taps
--------

The block takes its supply at six taps per rail on TopMetal2, three on the
north edge and three on the south edge, and uses TopMetal2 for power only.
Each tap is 30 um wide and runs from the die edge to the ring segment of its
own net. VDD is west of VSS on the north edge and east of it on the south
edge. The following table gives the taps of run route15.

======  =====  ================================  ======================
Edge    Net    Centres, x (um)                   Extent, y (um)
======  =====  ================================  ======================
north   VDD    945.96, 2,041.92, 2,897.88        3,318.50 to 3,328.08
north   VSS    1,005.96, 2,101.92, 2,957.88      3,309.50 to 3,328.08
south   VSS    945.96, 2,041.92, 2,897.88        0 to 20.68
south   VDD    1,005.96, 2,101.92, 2,957.88      0 to 11.68
======  =====  ================================  ======================

The chip's grid must connect to all twelve taps on TopMetal2 at the die
edge. No other supply entry exists, the rings are not pins, and the block
has no power switch of its own.

4.2 Grid inside the block
-------------------------

The top's grid has a ring of TopMetal2 and TopMetal1 (6 um wide, 5 um apart)
inside the die edge, TopMetal2 straps of 20 um running east-west in pairs
(5 um apart) every 75.6 um across the whole die, and TopMetal1 straps
running north-south. Over the partitions the TopMetal1 straps are pairs of
30 um halfway between the partitions' own strap pairs, and in the spine,
the channel and the margins they are pairs of 20 um every 75.6 um. No strap
is wider than the 30 um above which the kit's rules ask for slits
(Slt.c.TM1, Slt.c.TM2), and TopMetal2 lines wider than 5 um stand 5 um
apart where they run side by side for more than 50 um (TM2.bR); the
floorplan step's grid check fails on either. Each tap continues as a 30 um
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
frame-end drain in all four partitions, is divided between the levels
because their drops add. Sign-off checks the drop at the drain power itself,
from ideal supply at the taps. The following table gives the shares and the
results.

==========  =============  ==================  =====================  ========
Level       Share at 1.25  Limit at the drain  Result, worst rail     Run
==========  =============  ==================  =====================  ========
hmb_top     1.2%           0.96%               0.394% (4.73 mV, VSS)  route15
hmb_part    0.8%           0.64%               0.121% (1.45 mV, VSS)  route15
==========  =============  ==================  =====================  ========

Scaled to 1.25 times the drain power, the worst drops of the top and the
partition in route15 (0.391% and 0.101% on VDD, 0.394% and 0.121% on VSS)
add to at most 0.615% on VDD and 0.644% on VSS. The two worst nodes lie at
different places, so the sum is an upper bound. The drop of the chip's own
grid up to the taps comes on top of these figures, and the specification's
shares leave none of the 2% to it. The top's solve takes each partition as
one current source at its centre, so its drop around the partitions is an
estimate. The following pictures show the worst drop per point over the
drain window (run analyses04, from route15's whole sign-off runs).

.. figure:: images/ir_hmb_top.png
   :width: 100%

   Static drop of ``hmb_top`` over the drain window (run analyses04, from
   run route15)

.. figure:: images/ir_hmb_part.png
   :width: 100%

   Static drop of ``hmb_part`` over the drain window (run analyses04, from
   run route15)

5. Resets
=========

5.1 Sequence
------------

``rst_core_n`` and ``rst_ctrl_n`` are low active and are sampled by
two-flop synchronizers at the top, so each reset takes effect at the edge
of its clock after the first edge that samples the pin low, and ends at the
edge after the first edge that samples it high. ``m_axis_grid_tvalid``, ``s_axil_bvalid`` and
``s_axil_rvalid`` also fall as soon as their pin falls. The core reset is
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
   ``s_axil_arready`` low, until the sweep ends. ``s_axis_ret_tready``
   rises 523 ``clk_core`` cycles after the release, and STATUS bit 0 then
   reads 1. An access that the slave held over the reset is taken at edge
   523, so a held RING_BOUND write keeps ``s_axis_ret_tready`` low until
   edge 534 (533 for B[0]) and a held BIST start until its run ends (edge
   5,654).
5. After a control reset alone, the slave's readies rise at the second
   ``clk_ctrl`` edge after the release, and the core runs on.

A core reset during a frame loses the frame, and the grid output stops at
once without ``tlast``. A core reset alone does not reset the AXI4-Lite
slave. Its readies fall at the first ``clk_ctrl`` edge after the reset takes
effect, and a transfer that the register file has not yet acted on is held
and answered after the sweep (Izumo-HMB Interface Specification, section 4), so software polling
STATUS through a core reset sees its read completed, not lost. The design
specification gives the behaviour of each reset alone (Izumo-HMB Height-Map
Binner, section 4.3). The release at 523 cycles is checked by the testbench
on the RTL (run ``resets``). The edges for a held access were read from a
simulation of the RTL, which the testbench does not repeat.

5.2 Minimum lengths
-------------------

The following table gives the minimum low time of each reset.

==============  ========================  ===================================
Reset           Minimum low time          Reason
==============  ========================  ===================================
``rst_core_n``  2 ``clk_core`` cycles     at least one edge samples the pin
                (16.7 ns)                 low, and one cycle of the
                                          synchronized reset clears every
                                          core flop
``rst_ctrl_n``  2 ``clk_ctrl`` cycles     at least one edge samples the pin
                (33.3 ns)                 low, and the slave's requests to
                                          the core stay low long enough for
                                          the core to drop its acknowledges
==============  ========================  ===================================

5.3 Resets in test mode
-----------------------

With ``test_mode`` high the reset pins act on the flops directly, without
the synchronizers, and their release is timed only at the shift period. The
resets must therefore be held high while a chain shifts, and a pattern that
pulses them must do so with the clocks stopped or at the shift period.

6. Test
=======

6.1 Modes
---------

The block has full scan, and every clock gate is transparent while
``scan_en`` is high. ``test_mode`` takes the resets from the pins and forces
the memory enables of every SRAM low. The following table gives the modes
of the design specification (Izumo-HMB Height-Map Binner, section 4.2).

=========  =============  ===========  ==========================================
Mode       ``test_mode``  ``scan_en``  Behaviour
=========  =============  ===========  ==========================================
func       0              0            normal operation at 120 and 60 MHz
shift      1              1            chains shift at 20 MHz on both clocks,
                                       clock gates transparent
capture    1              0            the logic runs as in ``func``, the clock
                                       gates follow their enables and the
                                       resets come from the pins, while the
                                       banks keep their contents
=========  =============  ===========  ==========================================

The SDC times ``func`` and ``shift`` only. Shift mode holds ``test_mode``
high and leaves ``scan_en`` free, so it times the shift cycles, the capture
cycles at the shift period and the change of ``scan_en`` between them
(section 6.2). Capture at speed has not been analysed. Because the banks
cannot be read or written with ``test_mode`` high, a frame binned in capture
mode loses its returns, and a BIST run sets every fail bit.

6.2 Scan enable timing
----------------------

``scan_en`` changes twice in each pattern, after the last shift edge and
after the capture edge. It drives the scan enables of all 39,562 scan flops
and the test enables of every clock gate, the four partition root gates
among them, and must settle at all of them before the next rising edge of
``clk_core``. Shift mode times it as an input on ``clk_core`` with the
budget of every test port, 0 to 10 ns after the reference register's clock
arrival (section 2.3), and times its hold as well. The following table
gives the timing at the block's pins, with the reference arrivals of run
route15 (sign-off's whole run of the top, shift mode).

=========================================  ===========  ==================================
Parameter                                  Value        Basis
=========================================  ===========  ==================================
earliest change after a rising edge of     3.1 ns       0 ns after the reference arrival,
``clk_core`` at its pin                                 3.125 ns at the slow corner
latest change after that edge              11.3 ns      10 ns after the reference arrival,
                                                        1.31 ns at the fast corner
settle time needed before the next         9.1 ns       sign-off, slow corner: the latest
rising edge                                             endpoint keeps 30.95 ns of the
                                                        40 ns after a change at 10 ns
settle time left at 20 MHz                 38.7 ns      50 ns less the latest change
hold after a change at the reference       +0.52 ns     sign-off, fast corner
arrival
=========================================  ===========  ==================================

The latest endpoint is the setup arc of a partition's ``scan_en`` pin in
its view (``u_part1``), which covers the partition's own tree to its
latest scan enable; in the partition's own sign-off, with an 18 ns input
budget, that path keeps 27.11 ns at the slow corner (run route15). A change
earlier than 3.1 ns can reach a late-clocked flop ahead of the edge that it
follows, so that the flop takes the wrong input at the last shift or at
capture; within the window a change needs no dead cycle between the last
shift and the capture pulse.

6.3 Scan chains
---------------

The block has 20 chains from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge, with 39,562 scan flops and no inversion
along any chain. Chain ``4 q + k`` runs through chain ``k`` of ``u_part<q>``,
entering it through a lock-up latch that is open while ``clk_core`` is
high (four in each partition). Chains 16 to 19 hold the top's own flops
on both clocks. The following table gives the chains of run route15, as
traced by ``make scan-shift`` on the final netlists of the partition's ECO
round 3 and the top's ECO round 1.

=========  ==============  ==================  ===============================
Chains     Flops a chain   Partition ports     Contents
=========  ==============  ==================  ===============================
0 to 15    1,961 or 1,962  ``scan_in[3:0]``,   four chains in each partition
                           ``scan_out[3:0]``
16 to 19   2,043 or 2,044  none                the top's own flops
=========  ==============  ==================  ===============================

Both clocks must carry the same 50 ns waveform while the chains shift. A
full load takes 2,044 shift cycles, 102.2 us at 20 MHz. The shift
simulation through every chain of those netlists passed in run route15
(4,152 cycles at 50 ns), and the partition's four chains alone passed too
(3,988 cycles).

6.4 Memory BIST
---------------

Each partition runs March C- on its four banks in parallel through the
SRAMs' BIST ports, and all four partitions run at once. The following table
gives the registers involved (Izumo-HMB Interface Specification, section 3).

=========  ============  ======  ================================================
Address    Name          Access  Fields
=========  ============  ======  ================================================
0x004      STATUS        RO      ``[0]`` ready (sweep done), ``[1]`` frame open,
                                 ``[2]`` drain, ``[7:4]`` ``part_busy``,
                                 ``[11:8]`` root gate enables
0x00C      BIST_CTRL     WO      ``[0]`` start, reads as 0
0x010      BIST_STATUS   RO      ``[0]`` running, ``[1]`` done, ``[2]`` start
                                 ignored, ``[19:4]`` fail, bank ``b`` of
                                 partition ``q`` at bit ``4 + 4 q + b``
=========  ============  ======  ================================================

A BIST run proceeds as follows, with ``test_mode`` and ``scan_en`` low:

1. Wait until STATUS bit 0 (ready) is 1 and bits 1 (frame open) and 2
   (drain) are 0. A start is accepted only between frames (no return
   accepted since the last grid ``tlast``) and while no BIST runs.
2. Write 1 to BIST_CTRL.
3. Poll BIST_STATUS until bit 1 (done) is set. It is set at most 5,130
   ``clk_core`` cycles (42.75 us) after the register file takes the write
   (Izumo-HMB Height-Map Binner, section 6), and returns are refused
   meanwhile.
4. If bit 2 is set, the start was ignored, and the run must be started again
   between frames. The bit stays set until the next accepted start.
5. Bits 19 to 4 give one sticky fail bit per bank. All zero is a pass. An
   accepted start clears them.

The run leaves every bank cleared. The root gates open for a pending start
by themselves, so the POWER register need not be set. In the gate-level
simulation of the partition's whole sign-off run (run route15), which runs
the partition's final netlist in the top-level testbench from four start
states, the testbench read done about 5,306 and 5,254 cycles after its two
writes, with every fail bit clear. The top's whole run read the same counts
on the top's final netlist. The fault test, which plants a stuck bit and a
coupling fault in each bank in turn and expects that bank's fail bit alone,
passed on sign-off's netlists of route15 at both levels (``make
bist-faults``, 16 banks in 64 BIST runs).

6.5 Quiescent-current test
--------------------------

A supply-current (IDDQ) measurement needs every node of the block at a
defined level once the clocks stop, with every flop in a known state, no
floating input or node, no bus with two drivers in contention and no circuit
that draws static current. The conditions follow Design for Testability:
IDDQ Test (section "IDDQ Testability") and An Effective
Design-for-Iddq-Testing Approach for Embedded Cores Based System-on-Chip
(section 3, rules 1 to 8). The following table gives the state that the
chip must hold while the current is measured.

==============================  ==============================================
Item                            State
==============================  ==============================================
flops                           a pattern loaded through the scan chains
                                (section 6.3), so every flop is known
lock-up latches                 closed, holding the last bit shifted in
``clk_core``, ``clk_ctrl``      stopped low after the last shift edge, so
                                every gated clock is low as well
``test_mode``                   1, which forces ``A_MEN`` and ``A_BIST_MEN``
                                of all 16 SRAMs low, so every SRAM is
                                deselected whatever the loaded pattern
``scan_en``                     held at 1 or 0, never left open
``rst_core_n``, ``rst_ctrl_n``  held high, so the loaded state is kept
all other inputs                driven to 0 or 1 by the chip, the unread
                                ones included
outputs                         driven by the block only (it has no
                                bidirectional port)
==============================  ==============================================

The routed netlists hold only static CMOS cells: logic gates, buffers and
delay cells, scan flops, latch-based clock gates, the four lock-up latches
of each partition, tie cells, antenna diodes and the SRAMs. No tri-state
driver, pull-up, bus keeper, oscillator or dynamic logic is used (sign-off's
netlists of both levels in run route15). Sign-off's structure check finds
no undriven net or pin, no net whose drivers can fight and no combinational
loop at either level (run route15). In functional idle the SRAM enables are low as well
(Izumo-HMB Height-Map Binner, section 3).

The following table gives the leakage from sign-off's power reports at the
typical corner (1.2 V, 25 C), summed over the instances of each part.

==================================  ==============  ==========  ========
Part                                One level (uW)  Block (uW)  Run
==================================  ==============  ==========  ========
top's own cells                     14.36           14.36       route15
cells of one partition              17.71           70.83       route15
four SRAMs of one partition         1.58            6.34        route15
whole block                                         91.53
==================================  ==============  ==========  ========

The block therefore draws about 76.3 uA of leakage at 1.2 V and 25 C. That
is already within the range of practical IDDQ thresholds, 10 to 100 uA
after An Effective Design-for-Iddq-Testing Approach for Embedded Cores Based
System-on-Chip (section 2), so a defect in the block will be hard to
resolve in a measurement of the whole chip unless the block's taps are
supplied apart. Leakage at the slow corner (125 C) has not been reported,
and no quiescent-current pattern has been simulated or measured.

7. Power
========

The following table gives the power of the routed netlists of both levels
with sign-off's SPEF at the typical corner, over the windows that the
testbench prints, as measured by ``make power-ratios`` on sign-off's
netlists and SPEF of the partition's ECO round 3 and the top's ECO round 1
(run route15). Partition figures are those of ``u_part0``, and the block's
cells are the top's and four partitions'. SRAM power comes from the counted
reads and writes at the kit's Liberty energies.

=============  ==========  ===========  ==========  ==========  ==========
Workload       Top cells   Partition    Block       Block SRAM  Total
                           cells, each  cells
=============  ==========  ===========  ==========  ==========  ==========
idle           4.661 mW    0.032 mW     4.787 mW    0.020 mW    4.807 mW
quarter load   6.278 mW    2.929 mW     17.994 mW   4.824 mW    22.818 mW
full load      10.354 mW   6.081 mW     34.677 mW   16.653 mW   51.329 mW
=============  ==========  ===========  ==========  ==========  ==========

The following table gives the two ratios against the specification's
limits (Izumo-HMB Height-Map Binner, section 5).

=========================================  =======  ======  ======
Ratio (run route15)                        Result   Limit   Status
=========================================  =======  ======  ======
idle cells over full-load cells            13.80%   15%     met
quarter cells and SRAMs over full load     44.45%   40%     missed
=========================================  =======  ======  ======

At idle the top's own cells take 4.66 of the block's 4.79 mW, which leaves
the idle ratio 1.2 points under its limit. At quarter load each partition takes 2.93 of its 6.08 mW of full
load for a quarter of the returns. At one return every four cycles the root
gate's hold of six cycles after the last transfer keeps the gate open
through the whole window, so the partition's tree below it and its ungated
registers switch on every edge, and the top's trees above its own gates take
about the same 5 to 6 mW in every window. A shorter hold is a change of the
RTL and needs both levels built again.

The frame-end drain, which lights all 16 banks and the four fit pipelines at
once, is the peak. Sign-off's power check over the drain window gives
268.7 mW for the block, of which 16.71 mW is the top's own and 63.01 mW
each partition's, 55.13 mW in cells and 7.88 mW in SRAMs (run analyses04,
from route15). This is about 224 mA per rail at 1.2 V, and about 280 mA at
1.25 times the drain power, where the static drop is limited. These figures
leave out glitch power, because the activity comes from simulations
without cell delays.

8. Integration Checklist
========================

The chip must meet the following conditions, which the sections above
derive:

* ``clk_core`` and ``clk_ctrl`` come from one source with their rising edges
  aligned at the pins (section 2.1).
* The chip's registers that face the block are clocked in step with the
  block's reference registers, about 3.13 ns after the block's pin edge at
  the slow corner, and the port budgets are met from that reference
  (section 2.3).
* All twelve TopMetal2 taps are joined to the chip's grid, and the chip
  budgets its own drop up to the taps (section 4).
* Nothing is routed over the block on any layer (section 4.2).
* Each reset is held low for at least its minimum length, and the first
  transfers are expected only after the bank sweep (section 5).
* ``test_mode`` and ``scan_en`` are held low in functional operation, and
  the resets are held high while a chain shifts (section 5.3).
* Both clocks shift at 20 MHz with the same waveform, and capture runs at the
  shift period (section 6).
* ``scan_en`` changes between 3.1 and 11.3 ns after a rising edge of
  ``clk_core`` at its pin (section 6.2).
* BIST is started between frames with ``test_mode`` low (section 6.4).
* An IDDQ measurement holds the state of section 6.5.

9. Status and Known Limitations
===============================

The partition's whole sign-off run on its ECO round 3 (run route15) ended
SIGNOFF PASS with 28 checks passed, DRC with the kit's extra rules (862
rules) and LVS among them, and its ``--release`` run with 30. The top's
whole run on its ECO round 1 ended SIGNOFF PASS with 30 checks passed,
``levels`` among them, and its ``--release`` run with 31. Its DRC ran the kit's main rules (590 rules, no marker), and its DRC and LVS
took the partitions as black boxes, which pass in their own run. One of the
project's own checks misses, so the block is not signed off as the
specification defines it. The following table gives the project's own
checks on route15's netlists and sign-off's SPEF.

==========================  ========  ============================================
Check                       Result    Figure
==========================  ========  ============================================
``make insertion-delay``    pass      partition flops 4.179 to 5.048 ns against
                                      5.1 ns
``make flat-timing``        pass      setup +0.174 ns (``func``, slow), hold
                                      +0.077 ns (``func``, fast)
``make interface-compare``  pass      every class within 20 ps, at most 17 ps
                                      optimistic in the views (section 1)
``make power-ratios``       fail      idle 13.80% met, quarter load 44.45%
                                      missed (section 7)
``make scan-shift``         pass      20 chains at the top, 4 in the partition
                                      (section 6.3)
``make xcheck``             pass      no control output unknown after reset,
                                      at both levels
``make bist-faults``        pass      16 banks, each fault flagged on its own
                                      bank alone
``make handoff``            pass      read-back of both levels' views, 31 and
                                      34 checks
==========================  ========  ============================================

Release 1.2's layouts break three kit rules that its sign-off runs did not
show: TopMetal1 straps wider than 30 um without slits (Slt.c.TM1), the
top's ring and TopMetal2 pairs closer than 5 um (TM2.bR, 180 markers), and
the antenna limit on three partition inputs, counted on the GDS with the
partition's gates (``cfg_obstacle[1]`` of ``u_part0`` at 724). The flow
since run route16 keeps the grid within both rules (section 4.2) and puts
diodes beside the gates that the macros' wires charge. Run route17 took
route16's routed layouts through the ECO rounds and sign-off: both whole
runs end SIGNOFF PASS (partition ECO round 3, top ECO round 1), and on the
top's final GDS ``make antenna-strict`` lists no gate over 220 and four
from 200.0 to 200.4. ``make drc-extra`` passes on all 56 tiles of route16's
top before its ECO round and on route17's final top. Route17's layouts are not a
release.

The following table lists the open items of the pending list, each with its
figure.

========================  ====================================================
Item                      Figure and cause
========================  ====================================================
top extra DRC rules       not run by sign-off, because they exhausted the
                          machine's 47 GB when run flat over the top
                          (route05). The kit's main rules pass, 590 rules
                          with no marker (route15), and the partition's
                          whole run includes the extra rules, 862 rules with
                          no marker (route15). ``make drc-extra`` stands in:
                          the extra rules, the main rules with the
                          recommended ones and an own TM2.bR, in 56 tiles
                          of the top's GDS. On route16's top before
                          its ECO round and on route17's final top it
                          passes on all 56 tiles.
power ratios              quarter load 44.45% against 40% (route15), after
                          three attempts (runs power02, power04 and
                          route13). The root gate's six-cycle hold keeps
                          each partition's clock running at a quarter of the
                          return rate (section 7). Idle meets its limit at
                          13.80% (route15).
latency budget            the partition's own tree 2.942 ns against 2.6 ns,
                          so its latest flop lies at 5.048 ns against the
                          budget's 4.8 ns (the 5.1 ns limit is met), and the
                          top's ``clk_core`` registers up to 3.829 ns flat
                          against 3.6 ns (route15; section 2.2). The causes
                          traced on release 1.1's top are in run latency01;
                          the partition's deeper tree was not traced.
========================  ====================================================

The hand-off itself has the following limitations:

* The top's own Liberty views keep ``write_timing_model``'s margins,
  without the derates that the partition's views carry, and hold the flow's
  mode alone (section 1), so an input that reaches a register of the other
  clock only in test mode carries an arc to that clock as well (a hold arc
  from ``rst_core_n`` to ``clk_ctrl``). The read-back checks their pins and
  arcs, not their values.
* ``make signoff`` has not run end to end from one commit: route15 was
  resumed from its stage stamps once, after the partition's ECO rounds,
  with the top's ECO step mended (runs route15, section 5).
* The SDC of both levels reads Tcl procedures from the sign-off command's
  installation for the port references of section 2.3, so a chip team needs
  those procedures or the port delays rewritten against the fixed latencies
  given there.
* Capture at speed is not timed. Shift mode times capture at the shift
  period and the change of ``scan_en`` (sections 6.1 and 6.2).
* The Liberty views give VDD and VSS as plain input pins, not as ``pg_pin``
  groups.
* Three segments of the latency budget are exceeded (section 2.2), and no
  skew tolerance has been derived between the two clock pins (section 2).
