# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/route15_hmb_top_eco1.png" width="420" alt="hmb_top routed (run route15, ECO round 1): four partitions around the spine, whose routing shows between them">

## Targets and results

The following table gives each target of the specification against the
measured result and the run that measured it. Timing is at the slow corner
with 5% OCV and the specification's uncertainty; hold also at the fast
corner. The layout figures are those of run route15, which is release 1.2.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate into one quadrant (firings) | 100% | 100% | bench `quadrant`, which fails below 100% (in `make ci`); also at WINDOW_DEPTH 8, 12, 16 (`make window-depth`) |
| Full-grid drain, input tlast to output tlast | 2,100 cycles | 2,077 without contention; 2,092 at most with the token held behind one bank at WINDOW_DEPTH 8, 12 and 16, the specification's bound (section 2) | bench `workload` and `fullwindow`, and `make window-depth` (test `drainfamily`), commit 778ec2a |
| Return to SRAM write, no contention | 11 cycles | edge 11 | specification section 2 |
| Partition size after synthesis, without buffers and ties | at most 48,000 (1.5 x 32,000) | 46,539 | route15 |
| Top size after synthesis | at most 42,000 (1.5 x 28,000) | 31,116 | route15 |
| Partition utilization | 52% | 53.5% | route15, floorplan check at global placement |
| Channel between partitions | at most 60 um | 60 um | route15, floorplan check |
| Setup WNS at placement, hmb_part | no worse than -0.42 ns (the flow's own target, 5% of the period) | -0.016 ns | route15, `make flow-timing STAGE=3_place SIGNOFF_MODE=func` (ideal clocks) |
| Setup WNS at placement, hmb_top | no worse than -0.42 ns (the flow's own target, 5% of the period) | -0.952 ns (missed, at `u_ring_map.compare_hit[63]`; the routed top meets setup) | route15, the same command, on the partition's early views |
| hmb_part setup / hold, routed, every mode and corner | 0 ns | +0.073 ns / +0.028 ns (ECO round 3) | route15, sign-off's whole run (SIGNOFF PASS) |
| hmb_part IR drop at frame-end drain | 0.64% | 0.121% (1.45 mV, VSS) | route15, sign-off |
| hmb_part DRC / LVS | clean | clean, extra rules included (862 rules) / clean (the kit's SRAM as a black box) | route15, sign-off |
| hmb_top setup / hold, routed, every mode and corner | 0 ns | +0.174 ns / +0.077 ns (ECO round 1) | route15, sign-off's whole run (SIGNOFF PASS) |
| `scan_en` in shift mode (tester 0 to 10 ns after the reference, 50 ns period) | 0 ns | setup +30.95 ns (slow), hold +0.52 ns (fast) | route15, sign-off's shift mode at the top (partition, with its 18 ns budget: +27.11 ns / +0.11 ns) |
| hmb_top IR drop at frame-end drain | 0.96% | 0.394% (4.73 mV, VSS) | route15, sign-off |
| hmb_top DRC / LVS | clean | clean (the kit's main rules, 590; extra rules not run, see Status) / clean (partitions as black boxes) | route15, sign-off |
| hmb_top kit rules that sign-off's top run leaves out: the extra rules, the recommended rules and TM2.bR (`make drc-extra`) | no marker | route16's top before its ECO round (on the partition's flow layout): PASS, no marker on all 56 tiles; 256 of the kit's metal1_pin_Offgrid inside its SRAM layout listed apart. Route17's final top (ECO round 1): PASS, no marker on all 56 tiles | route16 and route17 (not release 1.2; see Known issues) |
| Antenna ratio on the top's GDS, macros included, a diode or driver counted only from the metal that joins it (`make antenna-strict`) | 200 (up to 220 may stand) | 200.4 at most, 0 gates over 220, 4 from 200 to 220 | route17, the top's final layout (ECO round 1 on the partition's ECO round 3; not release 1.2, see Known issues) |
| hmb_top routing | no overflow, no violation, no short | no overflow; router 0 violations; no short, no open | route15, sign-off |
| Insertion delay, top clock pin to partition flops | 5.1 ns | 5.048 ns (partition flops 4.179 to 5.048 ns, top registers 2.965 to 3.829 ns, routed, flat, slow corner) | route15, `make insertion-delay` |
| Idle power ratio | at most 15% | 13.80% | route15, `make power-ratios` on sign-off's netlists and SPEF |
| Quarter-load power ratio | at most 40% | 44.45% (missed, see Status) | route15, `make power-ratios` |
| Partition views against flat timing, per interface class | at most 20 ps optimistic | 17 ps at most (scan-out classes) | route15, `make interface-compare` |
| Coverage, lines and branches | 90% | top 99.70% / 99.65%, partition 99.72% / 99.65% | route15, sign-off's whole runs |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 28 / 17; partition 29 / 18 | sign-off's mutants check in route15's whole runs. Survivors 13, 22, 29, 92, 100 and 102 are explained in run mutants03; 104 and 108 (`read_take` stuck at 1 in the loads of `read_ring` and `read_high`) change no output, because `read_word` cannot change between the take and the slave's sampling of the data |
| Scan shift, every chain | pass | hmb_part pass (4 chains, 7,847 flops, 4 lock-up latches); hmb_top pass (20 chains, 39,562 flops, 16 lock-up latches) | route15, `make scan-shift` on the final netlists |
| Four-state reset check | no unknown control output | hmb_part pass; hmb_top pass | route15, `make xcheck` on the final netlists |
| Memory BIST passes on the final netlist | pass | pass at both levels (`final/test=bist`, from three random starts and from all ones) | route15, sign-off's gate-level simulation in the whole runs |
| Memory BIST fails on a planted fault | the faulty bank's bit alone | pass on sign-off's netlists of both levels (16 banks, stuck read bit and coupling fault each, 64 BIST runs) and on the RTL | route15, `make bist-faults` (the project's own bench on the netlists, not sign-off's gate-level simulation); RTL: `make bist-faults-rtl` on release 1.2's RTL |

## RTL freeze

The RTL is frozen at commit 17e4e91. Every RTL change since then has a
reason from a report, a review or a failing test, written in its commit
message, and coverage runs in CI with the other function checks.
`RELEASE.md` lists the changes of each release.

## Status

The block is not signed off. Sign-off's whole runs of both levels end
**SIGNOFF PASS** on the layouts of run route15 (`runs/route15.rst`), which
are **release 1.2** (`RELEASE.md`), but those layouts break kit rules that
sign-off's run of the top does not show (Known issues below), the
quarter-load power ratio misses its limit and `make signoff` has not yet
run end to end from one commit.

The flow now keeps the top's grid within the kit's slit and wide-line
rules and puts antenna diodes beside the gates that the macros' wires
charge. Run route16 (`runs/route16.rst`) built both levels with it to
routed layouts, and run route17 (`runs/route17.rst`, `make signoff` on
route16's routed stages) took them through the ECO rounds and sign-off:

- hmb_part, ECO round 3: sign-off's whole run with `--record` **SIGNOFF
  PASS** (29 checks). Setup +0.029 ns, hold +0.019 ns.
- hmb_top, ECO round 1 on those views: whole run with `--record`
  **SIGNOFF PASS** (30 checks, `levels` among them). Setup +0.213 ns, hold
  +0.077 ns, port skew 0.497 ns against 0.5 ns, IR drop 0.432%.
- Own checks on route17's netlists and sign-off's SPEF: scan shift, the
  four-state reset check, flat timing (setup +0.164 ns, hold +0.077 ns),
  the insertion delay (4.994 ns against 5.1 ns) and the BIST fault test
  pass. The interface comparison **fails**: the partition views read
  `scan_in` hold 26 ps optimistic against flat timing at the slow corner
  (20 ps allowed; slack +2.9 ns; not traced). The quarter-load power ratio
  misses (44.46%), the idle ratio is met (13.85%).
- On the top's final GDS (all four partitions and sixteen SRAMs inside),
  `make antenna-strict` passes: no gate over 220, four at 200.0 to 200.4.
  `make drc-extra` on it passes: no marker on all 56 tiles, as on
  route16's top layout before its ECO round.
- Route17's layouts are not release 1.2 and have no release of their
  own: the quarter-load power
  ratio, the latency budget and the interface comparison stand as listed.

Release 1.2 (run route15), whose whole runs ended SIGNOFF PASS:

- hmb_part (ECO round 3): whole run with `--record` SIGNOFF PASS, 28
  checks; `--release` SIGNOFF PASS, 30 checks, `record` 25 of 25. Removal
  in shift mode +0.116 ns, port skew 0.346 ns; DRC with the extra rules,
  LVS, equivalence and the RTL proof, gate-level simulation, coverage and
  mutants pass.
- hmb_top (ECO round 1): whole run with `--record` SIGNOFF PASS, 30 checks,
  `levels` among them; `--release` SIGNOFF PASS, 31 checks. Port skew
  0.340 ns against 0.5 ns. The top's DRC runs the kit's main rules alone, as
  sign-off does above 10,000 cells (pending row `drc_extra_rules_hmb_top`);
  the partition's runs include the extra rules.
- Own checks on route15's netlists and sign-off's SPEF: scan shift, the
  four-state reset check, flat timing (setup +0.174 ns, hold +0.077 ns),
  insertion delay, the interface comparison, the BIST fault test and the
  read-back of both levels' views (31 and 34 checks) pass. The idle power
  ratio is met and the quarter-load ratio is missed. `make handoff`
  gathers the views, and run analyses04 gives the hand-off analyses.
- Quarter-load power ratio, 44.45% against 40%, missed after three
  attempts (runs power02, power04 and route13). At one return in four
  cycles the root gate's six-cycle hold keeps each partition's clock
  running. A shorter hold is an RTL change and a rebuild of both levels.
- Latency budget of the specification, section 4.4 (budgets, not sign-off
  limits), flat at the slow corner: the partition's own tree reaches its
  latest flop 2.942 ns after its pin against 2.6 ns, so the latest partition
  flop lies at 5.048 ns against the budget's 4.8 ns (the 5.1 ns insertion
  delay is met with 52 ps to spare), and the top's `clk_core` registers
  reach 3.829 ns flat and 3.647 ns in sign-off's timing against 2.8 to
  3.6 ns. See the integration notes, section 2.2, and `runs/latency01.rst`;
  the partition's deeper tree in route15 has not been traced.
- The ECO step's fanout repair can buffer the partition's reset tree, which
  cost 0.040 ns of removal in shift mode at the fast corner in route15's
  second partition round (the third round mended it). The partition's
  global-route repair time varies between runs of one input (71 and 74
  minutes against 229 s). Neither has been traced.
- `make signoff` has not run end to end from one commit. Route17 ran it
  on route16's routed stages, kept by their stamps; it was stopped once to
  take in the ECO's clock-split repair (commit 256fec0), and the
  partition's three ECO stages were then recorded for the new
  `flow/eco.tcl` with `STAMP_ONLY=1` rather than run again, since their one
  split net had standard-cell loads only (`runs/route17.rst`, section 3).

The power ratio, the latency budget and the top's extra DRC rules stand in
`signoff/pending` with their figures and causes.

## Known issues

Release 1.2's layouts (run route15) break the following kit rules, which
sign-off's run of the top does not show. They were reported against
release 1.2; its GDS is not on the build machine, so the project's new
checks have not been run on it. The table gives each by the name under
which it was reported, and its state in runs route16 and route17.

| Item | Release 1.2 (route15) | Cause | Runs route16 and route17 |
|---|---|---|---|
| `Slt.c.TM1` (TopMetal1 wider than 30 um needs slits) | the top's TopMetal1 straps over the partitions, at (128.02, 85.34), (1,337.62, 85.34), (2,674.42, 57.34) um and more | straps 40 um wide | straps 30 um; the floorplan's grid check finds 0 shapes over 30 um; `make drc-extra` on route16's top: no marker on all 56 tiles; on route17's final top: no marker on all 56 tiles (PASS) |
| `hmb_top:drc:rule/TM2.bR` (5 um beside a TopMetal2 line wider than 5 um over more than 50 um) | 180 markers, first at (1,523.94, 13.18) um | ring 3 um and TopMetal2 strap pairs 4 um apart | 5 um apart; the grid check finds 0 pairs; `make drc-extra` (own TM2.bR, since the kit's statement of the rule finds no marker) on route16's top: no marker on all 56 tiles; on route17's final top: no marker on all 56 tiles (PASS) |
| Antenna ratio on the GDS, with the macros' metal and gates, a diode or driver counted only from the metal that joins it | `u_part0/cfg_obstacle[1]` 724, `u_part2/cfg_obstacle[1]` 228, `u_part2/cfg_obstacle[7]` 220 on Metal4, against 200 | the partition's abstract hides the gates that the top's wire to an input charges | diodes beside every gate on a partition input's net and beside every SRAM pin; `make antenna-strict` on route17's final top: 0 gates over 220, and four from 200 to 220 that stand as listed: 200.4 at an SRAM write-data register in the partition (`g_bank[3].u_bank.write_data_q[46]`, each placement) and 200.0 at the top's `fanout12337` |

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: everything that CI runs (below); 22 min 55 s on 15 cores from a clean checkout at commit 94ab916, beside a `make signoff` |
| `make test` | model self-checks; `signoff` lock, design, bench, coverage and mutants on both levels |
| `make flow-ci` | hmb_part through global placement, with the constraint, macro, supply and floorplan checks |
| `make early` | `signoff run --early` on both levels |
| `make reset-crossings` | paths from an asynchronously asserted reset to the D side or asynchronous pin of any register that launches or captures a transfer between `clk_core` and `clk_ctrl`, found on the RTL in functional mode by Yosys and `scripts/reset_crossings.py` (in CI, about 30 s, listings in `build/reset_crossings/`). It is the project's own structural check, because sign-off's crossing check does not judge reset crossings |
| `make model` | the Murphi models under rumur (not in CI) |
| `make window-depth` | the `quadrant` run and the held-token drain test `drainfamily` rebuilt at WINDOW_DEPTH 8, 12 and 16 |
| `make part-place`, `make top-place` | the flow of each level through placement |
| `make part-final`, `make top-final` | each level to GDS; stages rerun only when their inputs' content changes |
| `make part-eco`, `make top-eco` | one ECO round on a routed level (`ECO_ROUND=N`: from the variant before it and sign-off's parasitics of it in `build/signoff/LEVEL_VARIANT`, into the variant `ecoN`) |
| `scripts/eco_rounds.sh LEVEL ROUNDS` | ECO rounds until sign-off's parasitics, slack, clocks, electrical, routing and antenna checks pass, each variant judged by `signoff run --only`; links the passing variant as `eco` |
| `make part-early-views` | the partition's LEF and one Liberty view a corner from its clock-tree stage, on which the top is built to detailed routing |
| `make part-views` | the partition's LEF and one Liberty view a corner, from its judged layout and sign-off's extraction of it, for the top's final stage, ECO rounds and sign-off |
| `make signoff` | both levels from a clean checkout to GDS side by side (the top on the partition's early views), the ECO rounds of each level judged by sign-off, the partition's whole sign-off beside the top's ECO rounds, then the top's and the project's own checks |
| `make scan-shift`, `make xcheck` | scan shift through every chain and the four-state reset check, on a level's final netlist (`LEVEL=`) |
| `make bist-faults`, `make bist-faults-rtl` | the memory BIST fault test (a stuck bit and a coupling fault in each bank in turn) on the final netlists of both levels or on the RTL |
| `make interface-compare` | the top timed with the partition views as sign-off times it, against flat timing, per interface class (after `make flat-timing`) |
| `make analyses` | the hand-off analyses record (timing, power, IR drop maps, area) from both sign-off folders and the flat checks' outputs |
| `make top-views` | the top's LEF and one Liberty view a corner, from its layout of `TOP_VARIANT` with sign-off's extraction of it |
| `make handoff` | each level's GDS, sign-off's netlist and SPEF per corner, SDC, LEF and Liberty views into `build/handoff/`, with the view read-back check of both levels; after `make signoff` |
| `make antenna-strict` | antenna ratios of a level's GDS (`LAYOUT_CHECK_LEVEL=hmb_top`, the default, or `hmb_part`) with the macros' metal and gates, counting a diode or driver only from the metal that joins it: a copy of the kit's `antenna.drc` written at run time with three substitutions (`scripts/antenna_strict.sh`); lists every gate at or over 200 and fails above 220. It stands in for what sign-off's antenna check, which reads the router's view, cannot see |
| `make drc-extra` | the kit's main deck with its recommended rules, its extra rules (`sg13g2_maximal.drc`) and an own check of TM2.bR (`scripts/tm2_wide_space.drc`, since the kit's own statement of that rule finds no marker on two 20 um straps 4 um apart), deep on overlapping tiles of a level's GDS (`scripts/drc_extra.sh`); a marker counts in the tile whose core holds it (one across a tile line can count in both); markers inside the kit's SRAM layout are listed apart; the density rules are left out. It stands in for the top's extra and recommended rules, which sign-off does not run |
| `make grid-image` | a picture of a level's TopMetal1 and TopMetal2 from its GDS (`scripts/grid_image.py`), for the run records |
| `make antenna-fixture`, `make drc-fixture` | each of the two checks above on a small generated layout with faults, on which it must fail and list them (in CI) |
| `make view-check`, `make pin-map` | one level's LEF and Liberty views read back against its layout (`LEVEL=hmb_part`, the default, or `hmb_top`, whose views are also read against its RTL ports and SDC clocks); pictures of each edge's pin order |
| `make flat-timing`, `make insertion-delay`, `make power-ratios` | both levels linked flat (`scripts/flat.mk`); inputs from the sign-off folders, or `FLAT_SOURCE=flow` or `placed`, or folders named by `FLAT_PART_DIR` and `FLAT_TOP_DIR` (`FLAT_PART_PARASITICS=none` or `FLAT_TOP_PARASITICS=none` for a netlist without SPEF) |

The project needs the installed `signoff` command (its sign-off), OpenROAD
with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`,
Verilator, Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and rumur (Debian
package) for `make model`. Only a `signoff` verdict of SIGNOFF PASS counts as
signed off.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, review findings |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench and its reference |
| `model/` | bit-exact reference model, case generator, Murphi models |
| `constraints/` | SDC of each level, both modes |
| `flow/` | flow configuration and hooks of each level |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `runs/` | table of runs and their records |
| `tests/cases/` | test inputs generated by `model/gen_cases.py` |
