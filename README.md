# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/route09_hmb_top.png" width="420" alt="hmb_top routed (run route09): four partitions around the spine, whose routing shows between them">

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
| Partition size after synthesis, without buffers and ties | at most 48,000 (1.5 x 32,000) | 46,795 | synthesis of commit 17e4e91 |
| Top size after synthesis | at most 42,000 (1.5 x 28,000) | 30,976 | place04 |
| Partition utilization | 52% | 52.9% | route02 floorplan check |
| Channel between partitions | at most 60 um | 60 um | route02 |
| Setup WNS at placement, hmb_part | no worse than -0.42 ns | -0.169 ns | place04 |
| Setup WNS at placement, hmb_top | no worse than -0.42 ns | -0.580 ns (missed) | place04 |
| hmb_part setup / hold, routed, every mode and corner | 0 ns | +0.001 ns / -0.063 ns (hold missed on 61 endpoints) | route08 (as route06 and route07), sign-off |
| hmb_part IR drop at frame-end drain | 0.64% | 0.13% | route07, sign-off |
| hmb_part DRC / LVS | clean | clean / clean (the kit's SRAM as a black box) | route08, sign-off |
| hmb_top setup / hold, routed, every mode and corner | 0 ns | +0.132 ns / -0.129 ns (hold missed on 13 partition input pins); recovery met | route09, sign-off |
| hmb_top IR drop at frame-end drain | 0.96% | 0.46% (5.5 mV) | route09, sign-off |
| hmb_top DRC / LVS | clean | clean (the kit's main rules; extra rules not run, see Status) / clean (partitions as black boxes, each passed in its own run) | route09, sign-off |
| hmb_top routing | no overflow, no violation, no short | no overflow; router 0 violations; no short | route09, sign-off |
| Insertion delay, top clock pin to partition flops | 5.1 ns | 5.475 ns (missed; partition flops 4.810 to 5.475 ns, routed, flat, slow corner) | route09, `make insertion-delay` (7.68 ns in route02 before the clock trunk) |
| Idle power ratio | at most 15% | 17.88% (missed; routed netlists of both levels with sign-off SPEF) | route09, `make power-ratios` |
| Quarter-load power ratio | at most 40% | 57.67% (missed, as above) | route09, `make power-ratios` |
| Coverage, lines and branches | 90% | top 99.84% / 99.81%, partition 100% / 100% | `make coverage` on the RTL after run power02 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 26 / 18; partition 27 / 18 | `make mutants`, commit 6f91dd8 |
| Scan shift, every chain | pass | hmb_part pass (4 chains, route07); hmb_top pass (20 chains, 39,662 flops, route09) | route07 and route09, `make scan-shift` |
| Four-state reset check | no unknown control output | hmb_part pass (route07); hmb_top pass (route09) | route07 and route09, `make xcheck` |

## RTL freeze

The RTL is frozen at commit 17e4e91. The changes that led up to it came
from the placed timing of runs place03 and place04, from the flat timing
check (the merged partition resets) and from the size check, and each names
its report in its commit. From here on every RTL change needs a reason from a
report, a review or a failing test, written in its commit message, and
coverage runs in CI with the other function checks. The clock-gating changes
of run power02 (commits ed86f5c to 84f4f96) are the first such changes.

## Status

The design is not signed off. Run route09 (`runs/route09.rst`) rebuilt the
top from its floorplan with the TopVia2 fix and the scan path repairs and
took it through a whole `signoff run --record`. The partition is the layout
of runs route06 to route08, signed off whole in route08 (rebuilt from an
empty build folder by `make signoff` in route07, commit d20fb8b).

- hmb_part: **SIGNOFF OPEN** (route08).
  - Open: hold -0.063 ns on 61 endpoints; clock slew 249 ps on 32 pins under
    the window's clock gates; the `rtl` check, as a `tool:` row (it fails
    only after the flow's post-tree setup repair, while `equiv` passes).
  - Pass: DRC with the kit's extra rules, LVS, IR (0.13%), electrical
    limits, routing, coverage and mutants.
  - ECO trials on sign-off's parasitics (route08 and route09) met hold at
    every corner and left -0.083 ns of setup on 2 endpoints. Not adopted.
- hmb_top: **SIGNOFF FAIL** in route09's whole run, where the only failing
  item was the pending row for route08's TopVia2 errors, which no longer
  covered a miss. The row is removed, and the drc check run alone without
  it passes (route09 section 5); the open items are the pending rows below.
  - DRC (the kit's main rules), LVS, routing, antenna, IR (0.46%), clocks,
    equiv, rtl, gatesim and mutants pass. Setup is met at every mode and
    corner (+0.132 ns).
  - Hold -0.129 ns on 13 partition input pins driven by top registers
    (worst `u_regfile.cfg_obstacle[9]`): the global-route estimate reads
    these pins too well for the hold pass's 0.15 ns margin. The scan inputs,
    given 0.50 ns, now meet hold.
  - Capacitance up to 377 fF against 300 fF on 3 flop outputs, on nets that
    detailed routing took about 2.5 times their span.
  - DRC runs the kit's main rules only: its extra rules, run flat over the
    whole top, exhausted the machine's 47 GB in run route05 (`[decks]
    extra_rules = false` in `signoff/hmb_top.toml`). The partition's runs
    include them.
- Own checks (route09's top, route07's partition, same partition layout):
  - scan shift and the four-state check pass at both levels;
  - insertion delay 5.475 ns against 5.1 ns, flat timing (setup -1.199 ns
    at top endpoints and partition scan inputs) and the power ratios
    (17.88% and 57.67%) miss.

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
| `make part-eco`, `make top-eco` | timing and electrical repair on a routed level in the variant `eco` (`ECO_SPEF_DIR=` a sign-off folder's parasitics) |
| `make part-views` | the partition's LEF and one Liberty view a corner, from its routed database |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then the project's own checks |
| `make scan-shift`, `make xcheck` | scan shift through every chain and the four-state reset check, on a level's final netlist (`LEVEL=`) |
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
