.. ============================================================================
.. route13.rst: the top's tree trimmed and rebuilt, both levels signed off
.. ============================================================================

==============================================================
Run route13: The Top's Tree Trimmed, Whole Runs of Both Levels
==============================================================

Run route13 rebuilt the top from its clock tree with the tree builder's
padding taken out, moved two late port registers in the top's ECO round,
and ran sign-off whole on both levels: the partition on ECO round 2 of run
route12 (``eco2``), the top on its ECO round 1 of this run. The RTL,
constraints and the partition's layout are those of route12; the top's
synthesis and placement are route12's too, since neither stage's inputs
changed. Flow commits ee543b6 and 298b99f; sign-off configuration a0ce95f;
scan check 33e0d9d.

1. The Top's Tree
=================

1.1 Cause
---------

Route12's top missed sign-off's port skew (0.907 ns against 0.5 ns at the
slow corner). The tree of route12's routed top was read in OpenROAD on
sign-off's database and extraction at the slow corner, with a one-off script
of this run that is not committed: for every register it walked the clock
path up to the port and added up the tree builder's delay buffers
(``delaybuf_*``). The following table gives each group of registers.

==================  =======  ==========  ==========  ============  ==============
Group               Flops    Min (ns)    Max (ns)    Padded flops  Padding (ns)
==================  =======  ==========  ==========  ============  ==============
u_input_slice       69       4.107       4.519       69            up to 2.306
u_link_tx           165      3.980       4.593       165           up to 2.443
u_ring_map          991      3.902       4.601       991           up to 2.456
u_output_slice      237      3.560       4.148       237           up to 2.203
u_packer            4,012    3.252       4.010       4,012         up to 2.203
u_ring_table        2,365    3.269       4.474       2,090         up to 2.203
u_axil (clk_ctrl)   66       3.335       3.382       45            up to 0.179
==================  =======  ==========  ==========  ============  ==============

Nearly every register on ``clk_core`` sat behind about 2.2 ns of delay
buffers, in chains of up to 20 from the root (for example ``wire13257`` to
``clkbuf_regs_0_clk_core``, 20 buffers, 0.69 to 2.94 ns), while the latest
register with no padding above it arrived at 3.632 ns (the ring table). The
tree builder padded every branch to its estimate of the deepest gated
branch, the packer's and the ring table's trees below their new root gates,
and that estimate ran about 1 ns high. The partition's tree step removes
such padding (``flow/clock_trim.tcl``); the top's did not.

1.2 Fix and Rebuild
-------------------

The top's post-tree hook now runs ``flow/clock_trim.tcl`` first (ee543b6):
each delay buffer whose every sink still arrives after the latest unpadded
register without it is removed, nearest the root first. ``make top-route
FLOW_THREADS=7`` reran the top from the clock tree:

.. code-block:: text

   tree          clock trim: 8,175 sinks, target 3.217 ns, 44 of 190 delay
                 buffers removed; 80 leaf nets split, 337 buffers; clk_ctrl
                 chain 21 buffers; setup -0.362 ns after repair (route12:
                 -0.610 ns); 405 hold buffers (route12: 1,395)
   global route  776 ring table bound branches and 16 scan outputs
                 buffered; repair to setup -0.026 ns on the estimate;
                 1,908 hold delay cells
   route         0 violations, 4.720 m of wire

At the tree stage's estimate (slow corner) the top's registers then spread
over 3.10 to 3.71 ns, and the input slice's over 3.38 to 3.61 ns.
``make part-views`` wrote the partition views from ECO round 2 with
sign-off's extraction of it, and ``make top-final`` took them.

1.3 Sign-off's Timing and Electrical Checks on the Flow's Layout
----------------------------------------------------------------

``scripts/eco_rounds.sh hmb_top 3 -D part_variant=eco``
(``build/signoff/hmb_top_base``):

.. code-block:: text

   PASS  slack       setup +0.252 ns func slow; hold +0.027 ns fast
   FAIL  clocks      port skew 0.566 ns (limit 0.5) at slow, one of 198
                     port registers: u_sync_core.stage[0] at 3.916 ns,
                     mean 3.35 ns
   PASS  electrical, routing, antenna, parasitics

Timing met without an ECO. The one register over the port skew limit is the
reset synchroniser's first stage: it lies away from its leaf's other
registers, so the tree step's leaf split gave it a buffer of its own
(``clk_split_1_0``) behind a leaf net with 0.26 ns of slew, 0.53 ns after
the leaf's own sinks. The ECO round that had started was stopped, since
its repairs do not move clock pins.

1.4 ECO Round 1: Port Registers
-------------------------------

The top's ECO now moves a register on a port path that arrives more than
``ECO_PORT_SKEW`` (0.40 ns) after its clock's mean onto the output of the
nearest buffer above it that arrives within half that of the mean
(``flow/port_skew.tcl``, 298b99f). The registers on port paths are found
with the timer (endpoints of paths from the inputs and startpoints of paths
to the outputs, clocks and scan ports aside): 194 on ``clk_core`` and 70 on
``clk_ctrl``, against sign-off's 198 and 70. Arrivals are the timer's
derated ones, about 5% above sign-off's.

.. code-block:: text

   port moves    u_sync_core.stage[0] 4.112 ns (mean 3.497) to
                 clkbuf_4_0_0_clk_core_regs (3.539 ns); clk_split_1_0
                 removed. u_input_slice.s_axis_tready 4.005 ns to
                 clkbuf_4_1_0_clk_core_regs (3.525 ns); clk_split_2_0
                 removed
   hold repair   76 endpoints under the margin, 13 buffers
   reroute       158 nets; 0 violations; 2 antenna diodes, then 0

Sign-off's checks on round 1 (``build/signoff/hmb_top_eco1``):

.. code-block:: text

   PASS  slack       setup +0.252 ns func slow
                     (u_input_slice.head_range[2] to
                     u_ring_map.compare_hit[47]); hold +0.071 ns func fast
                     (s_axis_ret_tdata[26] to u_input_slice.skid[0])
   PASS  clocks      port skew 0.320 ns at slow (limit 0.5), 0.192 ns
                     typical, 0.124 ns fast; clock slew 117.2 ps at typical
                     (limit 150)
   PASS  electrical, routing, antenna, parasitics

``eco`` names round 1. The pending rows ``hmb_top:slack`` and
``hmb_top:clocks`` are removed.

2. Whole Sign-off Runs
======================

2.1 Partition
-------------

The first whole run of ``eco2`` (``signoff run signoff/hmb_part.toml -D
variant=eco -j 8 --record``, about 1 h 45 min) passed 28 checks and failed one,
``crossings``: the SDC leaves ``scan_in`` untimed for setup outside shift
mode (route11), so the search took ``scan_in`` into ``scan_lockup_*`` as an
asynchronous crossing in func mode. The latches' outputs reach only the
first flops' scan-data pins and func mode holds ``scan_en`` low; the
configuration now lists the crossing with scheme ``other`` and that reason
(a0ce95f), which sign-off prints as not verified. The second whole run:

The second whole run (``-j 8 --record``, about 1 h 45 min, set by the DRC
with the extra rules, 6,245 s) ended **SIGNOFF PASS**: 29 checks passed, and
frozen, rebuilt, levels, faults and record had nothing to judge.

.. code-block:: text

   slack         setup +0.032 ns func slow; hold +0.063 ns func and shift
                 fast; shift mode times no setup path (0.000)
   clocks        slew 85.2 ps at typical (limit 150); port skew 0.224 ns
                 at slow (limit 0.5)
   electrical, routing, antenna, parasitics, corners, sdc, constrained,
   exceptions    pass
   drc           0 markers, 862 rules with the extra rules
   lvs           pass; the kit's SRAM as a black box
   ir            0.114% (VSS, 1.36 mV; limit 0.64%)
   power         62.85 mW over the workload, typical corner
   equiv, rtl    7,843 and 7,982 registers proved equal to the synthesized
                 netlist and to the RTL
   gatesim       every bench run from three random starts and from all ones
   coverage      lines 100%, branches 100%
   mutants       29 of 30, control 18 of 20
   size          46,083 cells (limit 48,000)
   crossings     pass; other/scan_in listed, not verified

2.2 Top
-------

``signoff run signoff/hmb_top.toml -D variant=eco -D part_variant=eco -j 7
--record`` on ECO round 1 (49 min 32 s). Two earlier starts were stopped
within minutes: the first still listed the pending row ``hmb_top:levels``,
which would have failed as a row with nothing under it once the partition
passed, and the second failed ``crossings`` as the partition's first run had
(scan inputs into the partitions' ``scan_in`` pins in func mode). The top's
configuration now lists that crossing as the partition's does (4f7f08c). The
third run ended **SIGNOFF PASS**: 30 checks passed, and frozen, rebuilt,
faults and record had nothing to judge.

.. code-block:: text

   slack         setup +0.252 ns func slow (u_input_slice.head_range[2]
                 to u_ring_map.compare_hit[47]); hold +0.071 ns func and
                 shift fast; recovery +0.773 ns
   clocks        port skew 0.320 ns at slow (limit 0.5); clock slew
                 117.2 ps at typical (limit 150); mean latency 3.350 ns
   electrical    worst slew 1.753 ns at a clock gate's GATE pin (limit
                 2.507); capacitance 228.3 fF (limit 300); fanout 8
   levels        hmb_part's whole run says PASS
   drc           0 markers, 590 rules (the kit's main rules; the extra
                 rules are left out above 10,000 cells, as sign-off allows)
   lvs           pass; the partitions and SRAMs as black boxes
   ir            0.393% (VSS, 4.71 mV over partition 0; limit 0.96%)
   power         267.7 mW over the workload, 251.4 mW of it in the
                 partitions, typical corner
   routing       0 violations, 0 opens of 51,484 nets, 4.720 m of wire
   equiv, rtl, structure, crossings, gatesim, coverage (lines 99.85%,
   branches 99.82%), mutants (27 of 30, control 18 of 20), size (30,929
   cells, limit 42,000)   pass

3. Own Checks
=============

The flat checks read sign-off's netlists and SPEF of ``eco2`` and of the
top's ``eco1`` from the folders of their judged runs
(``build/signoff/hmb_part_eco2``, ``build/signoff/hmb_top_eco1``, linked as
``build/flat/judged13/LEVEL``); the whole runs extract the same layouts.

.. code-block:: text

   make insertion-delay   PASS  partition flops 3.980 to 4.808 ns (limit
                                5.1); top registers 3.240 to 4.035 ns
                                (route12: 3.252 to 4.601); SRAM clock pins
                                4.007 to 4.391 ns; partition pins 2.187 to
                                2.244 ns; skew 1.568 ns
   make flat-timing       PASS  func slow  setup +0.032  hold +0.121
                                func fast  setup +2.942  hold +0.071
                                shift slow setup  0.000  hold +0.121
                                shift fast setup  0.000  hold +0.071
                                crossing hold +0.539 ns; root-gate paths
                                +0.827 ns hold, +4.577 ns setup; 0
                                unannotated drivers
   make interface-compare FAIL  part_to_reg setup: the views read 43 ps
                                better than flat at slow (u_part0's
                                bist_fail[0] into the root gate's
                                register, +4.475 ns against +4.432 ns)
                                and 23 ps at fast (20 ps allowed); every
                                other class within 25 ps the safe way or
                                16 ps the optimistic way
   make power-ratios      idle 14.94% (limit 15%) met; quarter 44.46%
                          (limit 40%) missed
   make scan-shift        PASS  hmb_part 4 chains (6 min 17 s); hmb_top 20
                                chains, 39,527 flops, 16 lock-up latches
                                (32 min 38 s), on sign-off's netlists after
                                the fix of section 4
   make xcheck            PASS  hmb_part (34 s), hmb_top (2 min 36 s)
   make bist-faults       PASS  16 banks, a stuck read bit and a coupling
                                fault each, 64 BIST runs, on sign-off's
                                netlists of both levels (build 1,828 s,
                                runs 3,893 s on two threads)

The interface miss lies in one net. ``bist_fail[0]`` leaves partition 0
through an ``sg13g2_buf_2`` into 0.345 pF of the top's wire to the root
gate's register. The view's arc at that lumped load gives 4.077 ns to the
pin and 56 ps of wire, while flat timing gives the buffer 0.938 ns and the
RC wire 0.194 ns, 34 ps later at the register, and the far end's slower
slew (1.151 against 1.092 ns) costs 9 ps more of setup time. The slack of
the path is +4.43 ns. A stronger output buffer in the partition, or a
buffer at the top on such nets, is the fix, and needs a rebuild.

Flat setup at the slow corner is the partition's own worst path (+0.032 ns
alone, the same figure), and flat hold at the fast corner the top's
(+0.071 ns). The insertion-delay load step prints 3,135 warnings
``object 'NULL' not found`` (route12's run printed the same number): they
come from drivers in the timer's unannotated report whose pins have no net,
which the step passes over, as it should, before it counts the loaded ones
(0).

The following table gives the power of each window (typical corner, mW).

==========  ==========  =========  =========  ==========  =========  ==========
Run         Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM  Chip total
==========  ==========  =========  =========  ==========  =========  ==========
idle        0.032       0.005      5.052      5.178       0.020      5.198
quarter     2.940       1.206      6.230      17.991      4.824      22.815
workload    6.127       4.163      10.158     34.667      16.653     51.320
==========  ==========  =========  =========  ==========  =========  ==========

The trim took 0.44 mW off the top's idle power (5.496 to 5.052 mW), which
brings the idle ratio under its limit. The quarter ratio moved from 45.01%
to 44.46%. In the quarter run each partition takes 2.94 of its 6.13 mW
(48%) for a quarter of the returns: at one return every four cycles, the
root gate's hold of six cycles after the last transfer keeps it open
through the whole run, so the partition's tree below the root gate and its
ungated registers run on every edge. That is the floor of this RTL; under
it lie the partition's clock tree down to its inner gates and the top's
tree to its own gates (the same 5 mW in every window). A shorter hold, or a
gate that closes between returns at this rate, is an RTL change and a
rebuild of both levels.

4. Scan Check on Sign-off's Netlists
====================================

The top's scan shift failed first on sign-off's netlist (0.1 min):
the chain trace's rule that a scan input reaches only scan-data pins and
lock-up latches counted the antenna diodes (``sg13g2_antennanp``) that
sign-off's netlist lists on all 16 scan inputs; route12's check had read the
flow's netlist, which leaves them out. The trace now passes over the diodes
(33e0d9d). On a copy of the top's netlist with a NAND added on
``scan_in[0]`` it still fails:

.. code-block:: text

   scan_chains: FAIL scan_in[0] drives probe_extra.A (sg13g2_nand2_1), not only scan data
   scan_chains: FAIL scan_in[0] drives probe_extra.B (sg13g2_nand2_1), not only scan data

5. Not Run
==========

- ``make signoff`` from a clean checkout: the layouts were built stage by
  stage, as above.
- The boundary skew at the fast corner.

``signoff run --release`` on the partition (``build/signoff/release/hmb_part``,
``-j 6``) ended **SIGNOFF PASS** in 34 min 34 s: 30 checks, ``record`` among
them (24 of 24 figures within 2% of ``runs/signoff.csv``), with the kit's
main DRC rules, as a release of over 10,000 cells runs. ``signoff run --release`` on the top (``build/signoff/release/hmb_top``,
``-j 6``) ended **SIGNOFF PASS** in 46 min 49 s: 31 checks, ``levels`` and
``record`` (24 of 24) among them.
