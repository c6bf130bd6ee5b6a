.. ============================================================================
.. design_review.rst: findings against the plan and their cover
.. ============================================================================

================================
Izumo-HMB Design Review Findings
================================

The plan was broken by working concrete cases through it. Each finding below
held for the plan, and the design was changed before or while its RTL was
written, except rows 19 to 25. Those came from a second review, made with
only the requirements and the plan, of three later changes (the SRAM rows,
the 148-row spine and the clk_ctrl buffer chain). Rows 26 to 45 were found
in layout runs and their analysis, rows 46 to 49 in the RTL of release 1.1,
and rows 50 to 53 by working cases through the repair of rows 46 to 48 in
simulation. The table gives the failing case, its
severity, the fix or the reason for none, and the test or run that covers
it. Runs are those of the
top-level testbench (``+test=NAME``) unless another tool is named.

1. Findings
===========

The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - One miss per cycle into one quadrant. With credits returned after the
       bank write, nine credits circulate, so a window of 8 sustains 8/9 of
       the rate.
     - high
     - Credits cover a six-entry FIFO at the partition input and return when
       a transfer leaves it. The window stalls only the FIFO.
     - ``quadrant`` at ``WINDOW_DEPTH`` 8, 12 and 16 (script
       ``scripts/window_depth.sh``), link model
   * - 2
     - A same-cell return matched while its entry's write data load merges
       into data already taken for the write, and is lost.
     - high
     - A match at the write-data load or later allocates a new entry, read
       only after the older entry's write.
     - ``samecell`` (spacings 0 to 8), window model
   * - 3
     - A batch of four at extreme heights reaches a cell at count 125, and
       the moments overflow or lose the batch.
     - high
     - Heights are signed. Count and moments take the first 127 returns in
       arrival order by prefix sums, and minimum and maximum take every
       return.
     - ``samecell`` (saturation at extremes), model self-checks
   * - 4
     - A frame ends on 12 same-bank misses and the drain waits for their
       writes, about 2,118 cycles against 2,100.
     - high
     - Entry reads stop at the token, the drain starts four cycles later
       and folds any unread entry into its read.
     - ``workload`` (FIGURE drain_cycles), ``fullwindow``, window model
   * - 5
     - A drain clear three cycles after its read meets the next ring's
       first read in one bank at every ring boundary.
     - high
     - The clear follows its read by one cycle, so consecutive cells never
       share a bank.
     - ``workload`` drain_cycles, window model
   * - 6
     - After a core reset alone the root gates are shut, so the sweep and
       the partitions' reset re-timers see no clock, and the first return
       is lost.
     - high
     - Root enables reset to 1 and stay high until ``part_busy`` has been
       seen high and then low. ``part_busy`` resets to 1.
     - ``resets``, ``bist``, four-state simulation
   * - 7
     - During a core reset alone the control port accepts a BIST start that
       the core never sees, and a control reset clears the ring table
       mid-frame.
     - high
     - The register file is in the core domain. A core reset holds the
       control readies low until the sweep ends. A control reset resets
       only the slave.
     - ``resets``, sign-off crossings check
   * - 8
     - For a ring 256 units wide, offsets in steps of 16 are summed as
       units, so the fit loses the step.
     - medium
     - The top returns the ring's shift with its centre
       (``drn_ring_shift``).
     - ``ringtable`` against the reference model
   * - 9
     - The kit's utilization counts the SRAMs and reads 71% on the planned
       outline.
     - medium
     - None to the outline. Utilization is standard-cell area over the core
       less the SRAMs, measured by the project's own script.
     - ``scripts/check_floorplan.tcl`` in CI, run records
   * - 10
     - Five return-weighted sums per sector need 4,512 flops.
     - medium
     - One point per ground cell with a scaled radius, 87 bits a sector.
     - first synthesis count in the run records
   * - 11
     - TopMetal2 runs east-west, so the top has almost no north-south supply
       path.
     - medium
     - The partition leaves every other TopMetal1 strap position free for
       the top's own straps.
     - sign-off ir at both levels
   * - 12
     - Flat ground at z = -200 in two rings of width 16 (centres 100 and
       116, returns at 100 and 123). Σr and Σr² come from the centres but
       Σ(r·z) from the returns, so the fit finds a slope of -10.9 and
       classifies the next ring wrongly.
     - high
     - Each ground cell gives one point whose radius comes from its moments
       (``r_c + 2^k q``, clamped), used in every sum.
     - model self-check, ``ringtable`` (the same case on 16-unit rings)
   * - 13
     - One return enters an idle partition. The root enable covers only the
       front end, so the clock stops with ``lnk_credit`` high and the top
       counts a credit every cycle.
     - high
     - The enable also holds while ``part_busy`` is high and for six cycles
       after the last link transfer. ``part_busy`` covers the FIFO, window,
       bank writes, drain credits and the credit pulse.
     - link model, ``quarter`` (single returns into a gated partition),
       ``idle``
   * - 14
     - 130 returns to one cell give a count of 126 or 127 and different
       moments depending on batching and contention.
     - high
     - Batches hold at most four returns with prefix sums, and the write
       adds the longest prefix that fits.
     - ``samecell``, window model
   * - 15
     - A ring wider than 2,048 units needs a shift above 7, which a 3-bit
       ``drn_ring_shift`` cannot carry, so the offsets overflow silently.
     - medium
     - ``drn_ring_shift`` is four bits and the shift runs from 0 to 10.
     - ``registers`` (ring widths up to 16,384), ``ringtable``

2. Cases Found by the Protocol Models
=====================================

The Murphi models of the link and the merge window found the following
cases in the specification before its RTL was written. Each was settled in
the specification and became a bench test.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 16
     - An entry read at edge ``e`` is matched by a same-cell return at
       ``e + 3``, the edge that loads its write data. Read literally, the
       merge rule lets the return merge, and it is lost.
     - high
     - An entry takes merges only until ``e + 2``. From the write-data edge
       a return to its cell allocates a new entry.
     - ``samecell`` (all spacings within eight cycles), window model
   * - 17
     - Under bank contention a full batch of cell X waits for its read, and
       a fifth return to X allocates a second entry whose read comes before
       the first entry's write, which overwrites it.
     - high
     - A newer entry of a cell loads its read no earlier than the edge after
       the older entry loads its write.
     - ``samecell`` (cells A, B and X in one bank, every bank), window model
   * - 18
     - A single return enters an idle partition and waits one cycle in the
       FIFO. With a hold of two cycles after the last transfer, the root
       gate closes with ``lnk_credit`` high and the top counts the credit
       twice.
     - high
     - The hold is six cycles (three suffice in the model) and
       ``part_busy`` covers the FIFO.
     - ``quarter`` (single returns after silences of 1 to 24 cycles), link
       model
   * - 19
     - Port registers held back to the partitions' insertion delay (7.6 ns
       at the slow corner, run route03) arrive at the grid-stream pins at
       7.6 x 1.05 + 0.39 = 8.37 ns against 8.333 - 3.3 - 0.25 = 4.78 ns
       allowed, and at the AXI4-Lite outputs about 0.7 ns late.
     - high
     - Fixed. The root gates left the core tree (run route04), so the
       top's registers, port registers included, sit at 2.83 to 3.58 ns on
       the routed top (run route09). Setup is met at every mode and corner
       (+0.132 ns) and the clocks check passes.
     - sign-off ``slack`` and ``clocks`` on the routed top (run route09)
   * - 20
     - The insertion delay from the top's clock pin to a partition flop is
       7.7 ns (run route02) against 5.1 ns, while a buffered trunk at about
       0.45 ns/mm over the longest route (1.95 mm to the centre and 3.2 mm
       inside a partition) with gates and leaves comes to about 3.5 ns.
     - high
     - Open. The root gates hang on a trunk of their own with a buffer
       after each (partition pins at 2.05 to 2.17 ns, run route04). On the
       routed top of run route09 the partition flops sit at 4.81 to
       5.48 ns (5.475 ns against 5.1 ns), with 2.7 to 3.4 ns inside the
       partition, of which up to 1.9 ns is the tree builder's padding above
       the deepest gated branch. Run route10 takes the padding out above
       that branch and routes clock nets on Metal4 and Metal5 (row 31).
     - ``make insertion-delay``
   * - 21
     - With a minimum input delay on the return stream well below the
       capture clock's 8.0 ns latency, hold at the input slice fails by up
       to 4.3 ns on about 50 bits, about 350 delay cells in the west spine.
     - medium
     - Partly fixed with row 19: the input slice is on the early core
       tree and meets hold. The top-to-partition paths still miss hold by
       up to 0.129 ns on 13 partition input pins (run route09), where the
       global-route estimate reads the pins too well. The latency budget
       of specification section 4.4 moves that padding into the partition
       (row 32).
     - sign-off ``slack`` hold on the routed top (run route09)
   * - 22
     - clk_ctrl's 65-buffer chain shares no clock path with clk_core, so
       5% OCV on 7.6 ns costs 0.76 ns of hold at the slow corner on every
       crossing bit, and the chain scales differently from clk_core's delay
       cells between corners (up to 0.38 ns at the fast corner).
     - medium
     - Fixed in sign-off. The chain is 19 buffers at a 3.2 ns mean (run
       route04), so the OCV share falls to about 0.16 ns, and the routed
       top of run route09 meets setup and hold on every ``clk_ctrl``
       crossing at both corners. The flat check of the same run reads
       -0.180 ns of crossing hold at the fast corner, which is open with
       row 33.
     - sign-off ``slack`` on the routed top at both corners (run route09);
       ``make flat-timing``
   * - 23
     - The plan gave no split of the 2% static drop between the levels, and
       the taps stand on the north and south edges, 1,664 um from the spine
       centre, with only TopMetal1 running north and south.
     - medium
     - Fixed. The split (1.2% top, 0.8% partition at 1.25 times drain
       power) is in section 5. The top dropped 7.84% in run route05; with
       each tap continued as a TopMetal2 spoke to the die centre (section
       7) it drops 0.46% (run route09) and the partition 0.13% (run
       route07).
     - sign-off ``ir`` on both levels (runs route07 and route09)
   * - 24
     - The partition core holds 2,455,649 um2 in whole rows, 6,770 um2 short
       of the derivation's 52%, which gives 52.2% (52.9% measured after
       placement).
     - low
     - None. The outline of 1,881.60 x 1,344.00 um is the specification's
       and closure works inside it. 52.2% is within the floorplan check's
       tolerance.
     - floorplan check; sign-off's ``die_area_um2`` goal
   * - 25
     - Read literally, the 559.44 um spine between the north and south
       partition pairs misses the limit of 60 um on channels between
       partitions.
     - low
     - Settled. The spine is the top's placement region that the
       requirements' floorplan names (partitions "placed in four mirror
       orientations around the top's spine"), and the 60 um limit applies
       to the channel between the columns (section 7).
     - floorplan check (channel between the columns 60.00 um)
   * - 26
     - The tap spokes of run route06's first grid stood in the same order on
       both edges (VDD west of VSS), so each spoke cut the other net's
       TopMetal2 from edge to edge. West of x = 928 um VSS, and east of
       x = 2,976 um VDD, reached the taps only through the Metal1 rails.
     - high
     - Fixed. The south taps stand in the other order, and the floorplan step
       checks that every TopMetal1 and TopMetal2 shape of the grid reaches a
       tap over those layers (190 shapes failed it on the first grid).
     - ``flow/hmb_top/grid_check.tcl``; sign-off ``ir`` (run route06)
   * - 27
     - The grid trial puts each partition's current on one node at the
       centre of its pins, so it cannot show how that current spreads over
       the partition's 26 pin straps.
     - medium
     - None. The trial ranks grids only; sign-off's ``ir`` judges the top.
     - sign-off ``ir`` (run route06)
   * - 28
     - Only 24 of the 98 partition straps are joined to the edge rings,
       because the top's TopMetal1 stubs in the north and south margins
       stand where the 40 um extensions would run.
     - low
     - None yet. The spokes carry the taps' current into the grid.
     - floorplan log of run route06 (FLW-0972)
   * - 29
     - TopMetal1 of the other net under a spoke lost every via to TopMetal2,
       and a spoke had no via to its own net's TopMetal1 below it.
     - low
     - Fixed. The other net's TopMetal1 wholly under a spoke is removed with
       its vias, and via arrays join each spoke to its own net's TopMetal1
       every 37.8 um between the existing vias.
     - ``flow/hmb_top/grid_check.tcl``
   * - 30
     - The north and south spokes of each tap column ran half the die high
       and met end to end at the centre line, VDD against VSS, since the
       two edges hold the taps in opposite order. The connectivity check of
       row 26 cannot see a short; sign-off's routing check of run route07
       found it on TopMetal2.
     - high
     - Fixed. Each spoke stops 5 um short of the centre line, and the
       floorplan step fails on VDD and VSS shapes closer than the layer's
       spacing (6 pairs on route07's floorplan, none with the gap). The
       tops of runs route08 and route09 carry the gap, and sign-off's
       routing check passes on them.
     - ``flow/hmb_top/grid_check.tcl``; sign-off ``routing`` (runs route07
       to route09)
   * - 31
     - Flops behind the drain or a bank gate and an inferred gate crossed
       the partition twice, once in each gate's tree, and reached 3.32 ns
       from the partition's pin before balancing (run route09); the tree
       builder padded every other branch towards them (265 delay buffers),
       so the partition took 2.7 to 3.4 ns of the 5.1 ns insertion limit.
     - high
     - Each nested gate takes its outer gate's clock, with the two enables
       joined by an AND (50 gates), and clock nets run on Metal4 and Metal5
       with a buffer every 400 um. At the tree: 2.10 to 2.66 ns on the flow's
       estimate against 3.20 to 3.71 ns for route09's tree, and 92 delay
       buffers (run route10). Flat, on route10's routed levels, the
       partition flops sit 3.805 to 4.541 ns from the top's clock pin
       (limit 5.1 ns, route09: 5.475 ns; run route11).
     - ``make insertion-delay``; sign-off ``clocks``, ``equiv`` and ``rtl``
   * - 32
     - The partition's SDC placed the outside clock at its own mean flop
       latency, while the top's registers that face the partitions run
       about 2 ns ahead on the slow corner (2.83 to 3.58 ns against 4.81 to
       5.48 ns, run route09). Neither level's budget held the difference:
       the top padded every partition input (2.3 ns of delay cells on the
       scan inputs) and still missed hold by 0.129 ns.
     - high
     - The latency budget of section 4.4. The partition's SDC lets inputs
       change 0.8 ns before its mean edge, so it pads its own inputs, and
       captures outputs 1.5 ns early; each scan chain enters through a
       lock-up latch. The top built on route10's views meets hold at every
       mode and corner (+0.054 ns fast before its ECO, run route11).
     - sign-off ``slack`` of both levels; ``make flat-timing``
   * - 33
     - The partition's Liberty views read up to 0.30 ns of setup and
       0.11 ns of hold better than flat timing on the same netlists and SPEF
       (run flat02): ``write_timing_model`` leaves the derates out, the
       views were written from one extraction for every corner, and the
       clock pin took an ideal edge.
     - high
     - Fixed in the views' generator, not yet in a built top. Each view
       reads sign-off's extraction of its corner, and its setup and hold
       values are timed again with the derates at five input transitions
       (``scripts/view_margins.tcl``); a lock-up latch's check moves to the
       falling edge. No class reads more than 17 ps better than flat on
       route10's levels (run views03); the compare fails above 20 ps.
     - ``make interface-compare``
   * - 34
     - The flat check counted port budgets from the mean of all registers,
       partitions' included (4.48 ns), while the top's sign-off counts from
       the top's own (3.05 ns), so it reported output-hold and setup misses
       of up to 1.2 ns that sign-off does not have.
     - medium
     - Fixed. The flat session reads the SDC with the partitions' clock
       entries disabled and fails when its reference differs from sign-off's
       by more than 10 ps (run flat02).
     - ``make flat-timing``
   * - 35
     - The power script charged the SRAMs 0.39 mW a partition at full load
       where the counted accesses at the Liberty's energies give 3.88 mW:
       OpenSTA took the enables' duty as independent of the gated SRAM
       clock.
     - medium
     - Fixed. Reads and writes are counted from the bench's activity and
       charged at the Liberty's energy of each access, and the script fails
       when its SRAM figure leaves the counted energy (run power03). The
       quarter ratio moves from 57.67% to 51.09%.
     - ``make power-ratios``
   * - 36
     - A window gate drove seven registers spread over 450 to 1,100 um
       through one buffer, 249 ps of clock slew at typical against 150 ps
       (run route08).
     - medium
     - Gated nets wider than 150 um are split by 150 um tiles, one buffer
       each (``flow/clock_fanout.tcl``, run route10). The tree builder's own
       leaf nets under the gates spread as far (six nets of 614 to 955 um
       missed 150 ps in route10), so leaf nets over 500 um are split too,
       and the ECO splits any leaf net still over 0.17 ns at the slow
       corner. Round 1 of the partition's ECO passed ``clocks`` (run
       route11).
     - sign-off ``clocks``
   * - 37
     - Three ring table bound registers reached 377 fF against 300 fF
       (run route09). About 690 bound nets cross the front end's east edge
       to the register file's readback mux, global routing overflows there
       and moves them across the spine, and the incremental reroutes after
       the last repair detoured them.
     - medium
     - Fixed. Loads over 150 um from a bound register move to one buffer,
       and repair runs again after the hold pass's reroute (run capfix01).
       The top built with it passes sign-off's ``electrical`` (run
       route11).
     - sign-off ``electrical`` on the top
   * - 38
     - Flat timing reads -0.854 ns of setup in func mode from a top scan
       input into a partition's lock-up latch (run route11): the top's
       3.3 ns input budget, 1.4 ns of top wiring and the partition's input
       buffer bring the data after the latch closes. The views had written
       the latch's check on the rising edge, so the top's sign-off did not
       see it.
     - medium
     - Outside shift mode a scan input reaches only a lock-up latch or a
       scan data pin, and a lock-up latch only the scan data pin of its
       chain's first flop, both deselected by ``scan_en``, so both SDCs time
       that setup in shift mode alone and keep hold. The chain trace fails
       when the structure is otherwise (seen failing on an added NAND). The
       views now write the latch's check on the falling edge (run views03).
       Built in run route12: flat timing no longer reads the path, and
       scan shift passes at both levels.
     - ``make scan-shift``; sign-off ``constrained`` and ``exceptions``;
       ``make flat-timing``
   * - 39
     - In the partition's first ECO round, setup repair removed the buffer
       that ``repair_design`` had put ahead of an SRAM's ``A_WEN``, and in
       the second ``repair_design`` left the ``sg13g2_buf_1`` driver, which
       drives 66 fF of wire at 0.660 ns against the SRAM's 0.595 ns (run
       route11).
     - medium
     - Setup repair in the ECO keeps buffers, and the ECO sizes up a small
       buffer that drives an SRAM input slower than 0.50 ns at the slow
       corner (round 3 of route11).
     - sign-off ``electrical``
   * - 40
     - The partition's power followed its root gate's open time rather than
       its returns: the window's entry-sum gates opened on every edge that
       a free or valid entry could take the return, and 322 partition and
       172 top flops had no enable (runs power03 and route11: idle 18.87%,
       quarter 51.03% against 15% and 40%).
     - high
     - Entry sums load only on allocation and merge, the link input, batch
       addresses, issue flags and configuration copies take enables, and
       the packer and ring table each get a gate at their branch's root.
       On synthesized netlists: 11.61% and 34.37% (run power04); on the
       routed layouts of run route12, 16.07% and 45.01%, with a partition
       at idle taking 0.031 mW. With the top's tree padding removed (row
       42), 14.94% (met) and 44.46% (run route13). The quarter ratio is
       still missed: the root gate's six-cycle hold keeps each partition's
       gate open through the quarter run, and the top's trees above its
       gates take about 5 mW in every window.
     - ``make power-ratios``; ``make bench-gating``
   * - 41
     - A mutant in the window's slot decode that loads one more sum slot on
       every merge (control mutant 102 after the power changes) changes no
       value that is read, so no port check can catch it (run power04).
     - low
     - Open in sign-off's mutant draw. The RTL bench's gating monitor
       (``make bench-gating``, in ``make test``) fails on it; the monitor
       reads RTL names, so sign-off's bench, which also runs on netlists,
       does not include it.
     - ``make bench-gating``

   * - 42
     - With the packer and the ring table behind root gates of their own
       (run power04, T1), the top's tree builder padded the other gated
       branches to its estimate of the deepest one: 18 delay buffers
       (about 2.0 ns) ahead of the input slice's gate. The top's
       registers spread over 3.25 to 4.60 ns, and sign-off's port skew
       reads 0.907 ns against 0.5 ns at the slow corner (run route12).
     - high
     - Fixed in run route13. The top's tree step runs
       ``flow/clock_trim.tcl`` first, as the partition's does: 44 of 190
       delay buffers came out and the top's registers arrive at 3.240 to
       4.035 ns flat. The one register then left over the limit, the
       reset synchroniser's first stage behind a leaf-split buffer of its
       own, is moved to an earlier buffer of its tree by the top's ECO
       (``flow/port_skew.tcl``). Port skew 0.320 ns at slow; the top's
       idle power fell by 0.44 mW.
     - sign-off ``clocks``; ``make insertion-delay``
   * - 43
     - The scan inputs of the partition are untimed for setup outside
       shift mode, so sign-off's crossing search took them into the
       lock-up latches as an asynchronous crossing in func mode, and the
       partition's first whole run of route13 failed ``crossings``.
     - low
     - Listed as a func-mode crossing of scheme ``other`` with its reason
       (the latches' outputs reach only scan-data pins, and func mode
       holds ``scan_en`` low). Sign-off prints it as not verified; the
       structure it relies on is what the chain trace checks.
     - sign-off ``crossings``; ``make scan-shift``
   * - 44
     - The partition views read partition-output setup 43 ps better than
       flat timing at slow (``bist_fail[0]`` into the root gate's
       register) and 23 ps at fast, against 20 ps allowed (run route13).
       The slack on those paths is over 4.4 ns.
     - low
     - Fixed in run route14. ``bist_fail[0]`` left the partition through
       an ``sg13g2_buf_2`` into 0.345 pF of the top's wire, and the view's
       arc at that lumped load read 34 ps earlier than flat timing's RC
       wire, with 9 ps more lost to the far end's slower slew. The top now
       places an ``sg13g2_buf_4`` beside every partition output pin that it
       reads (188), so each output drives about 10 um of wire. Every class
       is within 20 ps (partition-output setup -3 ps at slow, +3 ps at
       fast).
     - ``make interface-compare``
   * - 45
     - ``scan_en`` was held by case analysis in both of sign-off's modes
       (0 in func, 1 in shift), and the top's flow cut its setup, so no
       path from it was timed in any mode. It reaches the scan enables of
       39,527 flops and the test enable of every clock gate, and it changes
       twice in each pattern at the 20 MHz shift clock. In the flow its
       paths to the root gates missed the core period by 5.9 ns (run
       route02).
     - medium
     - Shift mode holds ``test_mode`` alone and times ``scan_en`` as a
       tester input, 0 to 10 ns after the ``clk_core`` reference at both
       levels (the partition allows 8 ns more for the top's tree). The
       top's flow checks its setup over six core periods, the shift period,
       in place of the cut. Settle time estimated at about 7 ns against
       38.6 ns left. Not yet measured on a routed layout (pending list).
     - sign-off ``slack`` in shift mode; ``make flat-timing``
   * - 46
     - A core reset alone, asserted between two ``clk_ctrl`` edges, cleared
       the slave's ``port_open`` at once through a synchronizer that
       asserted asynchronously, so the three AXI4-Lite readies fell between
       edges. With ``s_axil_arvalid`` high, the master could count a read as
       taken that the slave had not taken, and the control bus hung.
     - high
     - Both reset pins are sampled, so each reset asserts at an edge of its
       own clock. The slave is not reset by the core reset: it samples the
       core reset and the sweep flag, and its readies change only at
       ``clk_ctrl`` edges. Each access is a request that the register file
       acknowledges only after the sweep, so a transfer taken while the
       readies fall is completed after the sweep, with one response.
     - ``resets`` and ``resetboth`` (every request against each reset at
       its minimum length, readies and response count)
   * - 47
     - A control reset asserted a few hundred ps before a ``clk_ctrl`` edge
       changed the D inputs of the write strobe, word and data between
       edges, so the core could take a write with some bits reset, new or
       old.
     - high
     - The sampled resets of row 46: no register that the other domain
       samples changes between edges.
     - ``make reset-crossings`` (fails on release 1.1 with 49,163 paths,
       passes now)
   * - 48
     - A RING_BOUND write was answered at the edge that issued it, while the
       table held the update until the front end was empty. With returns
       waiting for link credits, a read taken after the response returned
       the old boundary.
     - high
     - The register file acknowledges a RING_BOUND write when the table has
       applied it, and the response follows the acknowledge.
     - ``ringtable`` (the read after the response returns the new value)
   * - 49
     - At ``WINDOW_DEPTH`` 16, misses to distinct cells of one bank, then
       returns to one more cell of that bank, drained in 2,111 cycles. The
       return refused under rule 2 of section 1.4 waited for the cell's
       batch, the youngest entry of a full bank served oldest first, about
       2 x (``WINDOW_DEPTH`` - 1) cycles. Depth 12 gave 2,104.
     - medium
     - The entry that refuses a return under rule 2 reads first in its
       bank, so it reads within four edges at any depth. Worst drain found
       2,092 cycles at depths 8, 12 and 16.
     - ``make window-depth`` (the drain test at depths 8, 12 and 16)
   * - 50
     - The output valids were gated by the raw pins. A reset pulse that only
       one edge samples let the pin rise before the sampled reset had
       cleared the valid's register, so a stale ``bvalid``, ``rvalid`` or
       ``tvalid`` showed again and a grid beat could be taken unseen.
     - medium
     - Each domain has a second synchronizer that asserts at once and
       releases with the sampled reset, and that gates the valid ports
       alone.
     - none in the testbench: a pulse that one edge samples is shorter
       than the minimum length or meets an edge inside its setup window
   * - 51
     - A BIST start taken as the readies fall on a core reset runs after
       the sweep, while interface section 4 called it not possible.
     - low
     - Interface section 4 states the outcome.
     - none
   * - 52
     - A transfer can be taken at the ``clk_ctrl`` edge at which the
       readies fall, after the core reset has taken effect, against the
       rule that no port accepts a transfer while the logic behind it is in
       reset.
     - low
     - The slave itself is not in reset, and it passes no access to the
       register file until the sweep has ended. The design specification,
       section 4.3, states this.
     - ``resets``
   * - 53
     - The false path from ``rst_core_n`` to ``m_axis_grid_tvalid`` gave as
       its reason that the rising pin never changes the port, which a pulse
       that one edge samples breaks.
     - low
     - Removed with row 50: the port is reached through the synchronizer's
       flops, so the path is timed as a register path.
     - sign-off ``slack``
