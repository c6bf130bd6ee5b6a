# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/route12_hmb_top.png" width="420" alt="hmb_top routed (run route12): four partitions around the spine, whose routing shows between them">
<img src="runs/images/route12_hmb_part.png" width="300" alt="hmb_part routed (run route12): SRAM rows along the north and south edges">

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
| Partition size after synthesis, without buffers and ties | at most 48,000 (1.5 x 32,000) | 46,090 | route12 (synthesis of the power changes of power04; 46,692 before) |
| Top size after synthesis | at most 42,000 (1.5 x 28,000) | 30,933 | route12 (synthesis of the power changes of power04) |
| Partition utilization | 52% | 52.9% | route02 floorplan check |
| Channel between partitions | at most 60 um | 60 um | route02 |
| Setup WNS at placement, hmb_part | no worse than -0.42 ns | -0.169 ns | place04 |
| Setup WNS at placement, hmb_top | no worse than -0.42 ns | -0.580 ns (missed) | place04 |
| hmb_part setup / hold, routed, every mode and corner | 0 ns | +0.100 ns / -0.065 ns (12 configuration-copy endpoints, fast corner); ECO round 1: -0.223 ns / +0.052 ns; ECO round 2: +0.032 ns / +0.063 ns | route12, sign-off's timing checks |
| hmb_part IR drop at frame-end drain | 0.64% | 0.10% (1.25 mV, VSS) | route10, sign-off |
| hmb_part DRC / LVS | clean | clean, extra rules included / clean (the kit's SRAM as a black box) | route10, sign-off |
| hmb_top setup / hold, routed, every mode and corner | 0 ns | -0.394 ns / -0.012 ns before any ECO round (route11's top after its ECO: +0.035 / +0.072 ns) | route12, sign-off's timing checks |
| hmb_top IR drop at frame-end drain | 0.96% | 0.43% (5.2 mV) | route11, sign-off |
| hmb_top DRC / LVS | clean | clean (the kit's main rules; extra rules not run, see Status) / clean (partitions as black boxes) | route11, sign-off |
| hmb_top routing | no overflow, no violation, no short | no overflow; router 0 violations; no short | route11, sign-off |
| Insertion delay, top clock pin to partition flops | 5.1 ns | 4.769 ns (partition flops 3.951 to 4.769 ns, routed, flat, slow corner) | route12, `make insertion-delay` (route09: 5.475 ns) |
| Idle power ratio | at most 15% | 16.07% (missed; route11 on route10's layouts: 18.87%) | route12, `make power-ratios` on sign-off's netlists and SPEF |
| Quarter-load power ratio | at most 40% | 45.01% (missed; route11: 51.03%) | route12, `make power-ratios` |
| Coverage, lines and branches | 90% | top 99.84% / 99.81%, partition 100% / 100% | `make coverage` on the RTL after run power02 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 27 / 18; partition 29 / 18 | mutants02 and power04 together, `make test` at commit a3c38f8 (before the power changes, mutants02: partition 29 / 19) |
| Scan shift, every chain | pass | hmb_part pass (4 chains through their lock-up latches); hmb_top pass (20 chains, 39,527 flops) | route12, `make scan-shift` on the flow's netlists |
| Four-state reset check | no unknown control output | hmb_part pass; hmb_top pass | route12, `make xcheck` |
| Memory BIST fails on a planted fault | the faulty bank's bit alone | pass on the RTL of the power changes (16 banks, stuck read bit and coupling fault each); the netlist run of route12's layouts did not finish (route09's netlists passed, run bist01) | route12, `make bist-faults-rtl` and `make bist-faults` |

## RTL freeze

The RTL is frozen at commit 17e4e91. The changes that led up to it came
from the placed timing of runs place03 and place04, from the flat timing
check (the merged partition resets) and from the size check, and each names
its report in its commit. From here on every RTL change needs a reason from a
report, a review or a failing test, written in its commit message, and
coverage runs in CI with the other function checks. The clock-gating changes
of run power02 (commits ed86f5c to 84f4f96) are the first such changes.

## Status

The design is not signed off. Run route12 (`runs/route12.rst`) rebuilt both
levels from synthesis on the committed RTL (the power changes of run
power04) and judged each with sign-off's timing and electrical checks;
neither layout has had a whole sign-off run yet (DRC with the extra rules
takes about 2.3 h on the partition). The top is now built beside the
partition, on views written from the partition's clock tree stage.

- hmb_part (route12): clock slew, electrical, routing and antenna pass on
  the flow's layout, which closes the clock slew and `A_WEN` slew misses
  of route10 without an ECO. Setup +0.100 ns; hold -0.065 ns at the fast
  corner on 12 configuration-copy endpoints. ECO round 1 met hold
  (+0.052 ns) and lost setup in rerouting (-0.223 ns on 8 endpoints);
  round 2 meets both (setup +0.032 ns, hold +0.063 ns), and sign-off's
  slack, clocks, electrical, routing, antenna and parasitics checks all
  pass on it. It has had no whole run.
- hmb_top (route12, before any ECO round, on the partition's base views):
  setup -0.394 ns on 3 endpoints and hold -0.012 ns on 2, and **port skew
  0.907 ns against 0.5 ns**. The new root gates of the packer and the ring
  table led the tree builder to pad the other gated branches (18 delay
  buffers ahead of the input slice's gate), so the top's registers spread
  over 3.25 to 4.60 ns. The fix is a trim of that padding in the top's tree
  step, as the partition has, and a rebuild of the top from the clock tree.
  Electrical, routing and antenna pass.
- The last whole sign-off runs are route11's top (SIGNOFF OPEN, only
  `levels` open) and route10's partition (SIGNOFF FAIL); both layouts are
  superseded by route12.
- Own checks on route12's layouts: insertion delay passes (partition flops
  3.951 to 4.769 ns against 5.1 ns); scan shift passes at both levels;
  the four-state check passes at both levels; flat timing
  reads the top's -0.394 ns setup path and -0.022 ns of hold at the fast
  corner; the views agree with flat timing within 19 ps in every class but
  partition-output setup (25 ps, against 20 ps allowed).
  Power ratios 16.07% idle and 45.01% quarter against 15% and 40%
  (route11: 18.87% and 51.03%); at idle the top's cells take 5.50 of
  5.64 mW, and a partition 0.031 mW.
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
