# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/route10_hmb_top.png" width="420" alt="hmb_top routed (run route10, signed off in route11): four partitions around the spine, whose routing shows between them">
<img src="runs/images/route10_hmb_part.png" width="300" alt="hmb_part routed (run route10): SRAM rows along the north and south edges">

## Targets and results

The following table gives each target of the specification against the
measured result and the run that measured it. Timing is at the slow corner
with 5% OCV and the specification's uncertainty; hold also at the fast
corner. Figures from runs before route02 are at placement.

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate into one quadrant (firings) | 100% | 100% | bench `quadrant`, commit 6f91dd8; also at WINDOW_DEPTH 8, 12, 16 (`scripts/window_depth.sh`) |
| Full-grid drain, input tlast to output tlast | 2,100 cycles | 2,077 | bench `workload`, commit 6f91dd8 |
| Return to SRAM write, no contention | 11 cycles | edge 11 | specification section 2 |
| Partition size after synthesis, without buffers and ties | at most 48,000 (1.5 x 32,000) | 46,090 | power04 (synthesis of the power changes; 46,692 before) |
| Top size after synthesis | at most 42,000 (1.5 x 28,000) | 30,933 | power04 (synthesis of the power changes) |
| Partition utilization | 52% | 52.9% | route02 floorplan check |
| Channel between partitions | at most 60 um | 60 um | route02 |
| Setup WNS at placement, hmb_part | no worse than -0.42 ns | -0.169 ns | place04 |
| Setup WNS at placement, hmb_top | no worse than -0.42 ns | -0.580 ns (missed) | place04 |
| hmb_part setup / hold, routed, every mode and corner | 0 ns | met / -0.052 ns in the whole run (hold missed on 10 partition inputs; removal -0.043 ns on 5 in shift); met / +0.078 ns after ECO round 3 (sign-off's timing checks only) | route10 and route11, sign-off |
| hmb_part IR drop at frame-end drain | 0.64% | 0.10% (1.25 mV, VSS) | route10, sign-off |
| hmb_part DRC / LVS | clean | clean, extra rules included / clean (the kit's SRAM as a black box) | route10, sign-off |
| hmb_top setup / hold, routed, every mode and corner | 0 ns | +0.035 ns / +0.072 ns | route11, route10's top after ECO round 1, sign-off |
| hmb_top IR drop at frame-end drain | 0.96% | 0.43% (5.2 mV) | route11, sign-off |
| hmb_top DRC / LVS | clean | clean (the kit's main rules; extra rules not run, see Status) / clean (partitions as black boxes) | route11, sign-off |
| hmb_top routing | no overflow, no violation, no short | no overflow; router 0 violations; no short | route11, sign-off |
| Insertion delay, top clock pin to partition flops | 5.1 ns | 4.541 ns (partition flops 3.805 to 4.541 ns, routed, flat, slow corner) | route11 on route10's layouts, `make insertion-delay` (route09: 5.475 ns) |
| Idle power ratio | at most 15% | 18.87% (missed; route10's routed netlists with sign-off SPEF); 11.61% on the synthesized netlists of the power changes | route11 and power04, `make power-ratios` |
| Quarter-load power ratio | at most 40% | 51.03% (missed, as above); 34.37% on the synthesized netlists of the power changes | route11 and power04, `make power-ratios` |
| Coverage, lines and branches | 90% | top 99.84% / 99.81%, partition 100% / 100% | `make coverage` on the RTL after run power02 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 27 / 18; partition 29 / 18 | mutants02 and power04 together, `make test` at commit a3c38f8 (before the power changes, mutants02: partition 29 / 19) |
| Scan shift, every chain | pass | hmb_part pass (4 chains through their lock-up latches); hmb_top pass (20 chains, 39,662 flops) | route10 and route11, `make scan-shift` |
| Four-state reset check | no unknown control output | hmb_part pass; hmb_top pass | route10 and route11, `make xcheck` |
| Memory BIST fails on a planted fault | the faulty bank's bit alone | pass: 16 banks, stuck read bit and coupling fault each, RTL and route09's netlists of both levels | bist01, `make bist-faults`, commit 34ffa03 |

## RTL freeze

The RTL is frozen at commit 17e4e91. The changes that led up to it came
from the placed timing of runs place03 and place04, from the flat timing
check (the merged partition resets) and from the size check, and each names
its report in its commit. From here on every RTL change needs a reason from a
report, a review or a failing test, written in its commit message, and
coverage runs in CI with the other function checks. The clock-gating changes
of run power02 (commits ed86f5c to 84f4f96) are the first such changes.

## Status

The design is not signed off. Run route11 (`runs/route11.rst`) signed off
the top that run route10 built on the new partition views, ran the project's
own checks on both levels, and took each level through scripted ECO rounds
on sign-off's parasitics. The RTL changes for power (run power04) and the
constraint and clock tree changes of route11, section 5, are committed but
not yet built into a routed layout; a partition rebuilt from synthesis on
them reached global routing (no overflow, setup and hold met on the flow's
estimate) and was in detailed routing at landing.

- hmb_top (route10's layout after ECO round 1): **SIGNOFF OPEN**, 29 checks
  pass and only `levels` is open, because the partition that the top reads
  has not passed its own sign-off. Setup +0.035 ns and hold +0.072 ns at
  every mode and corner; DRC (the kit's main rules), LVS, IR (0.43%),
  electrical and clocks pass. Before the ECO the same layout missed setup
  by 0.049 ns and recovery by 0.043 ns.
- hmb_part (route10): **SIGNOFF FAIL** in its whole run, on the `A_WEN`
  slew, with slack and clocks open. ECO round 1 closed the clock slew, hold
  and removal; round 2 closed the setup that round 1's rerouting cost. The
  `A_WEN` slew (0.660 ns against 0.595 ns) survived both rounds, because
  `repair_design` left its `sg13g2_buf_1` driver; round 3 sized it up,
  and on round 3 sign-off's slack, clocks, electrical, routing, antenna and
  LVS checks all pass (setup met, hold +0.078 ns, clock slew 126.6 ps).
  Round 3 has not had a whole sign-off run (DRC with the extra rules among
  it), so route10's whole run stands as the partition's record.
- Own checks on route10's layouts: insertion delay **passes**, 3.805 to
  4.541 ns against 5.1 ns (route09: 5.475 ns). Scan shift and the
  four-state check pass at both levels. Flat timing misses: setup
  -0.854 ns in func mode at a scan input into a partition's lock-up latch,
  which the committed SDCs now time in shift mode alone, and hold -0.020 ns
  at SRAM data inputs at the fast corner. Power ratios 18.87% and 51.03%
  against 15% and 40%. On synthesized netlists, run power04's RTL gives
  11.61% and 34.37%; no routed layout has it yet.
- The partition views now carry the derates (run views03): no interface
  class reads more than 17 ps better than flat timing.
- The top's DRC runs the kit's main rules only, as sign-off allows above
  10,000 cells.

Each miss stands in `signoff/pending` with its figure and cause.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: everything that CI runs (below); 15 min 8 s on 15 cores from a clean checkout at commit 74e791d |
| `make test` | model self-checks; `signoff` lock, design, bench, coverage and mutants on both levels |
| `make flow-ci` | hmb_part through global placement, with the constraint, macro, supply and floorplan checks |
| `make early` | `signoff run --early` on both levels |
| `make model` | the Murphi models under rumur (not in CI) |
| `make window-depth` | the `quadrant` run rebuilt at WINDOW_DEPTH 8, 12 and 16 |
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
| `make view-check`, `make pin-map` | the partition's LEF and Liberty views read back against its layout; pictures of each edge's pin order |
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
