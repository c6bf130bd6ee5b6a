# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/route13_hmb_top.png" width="420" alt="hmb_top routed (run route13, ECO round 1): four partitions around the spine, whose routing shows between them">
<img src="runs/images/route13_hmb_part.png" width="300" alt="hmb_part routed (run route12, ECO round 2, signed off in route13): SRAM rows along the north and south edges">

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
| hmb_part setup / hold, routed, every mode and corner | 0 ns | +0.032 ns / +0.063 ns (ECO round 2 of route12) | route13, sign-off's whole run (SIGNOFF PASS) |
| hmb_part IR drop at frame-end drain | 0.64% | 0.114% (1.36 mV, VSS) | route13, sign-off |
| hmb_part DRC / LVS | clean | clean, extra rules included / clean (the kit's SRAM as a black box) | route13, sign-off |
| hmb_top setup / hold, routed, every mode and corner | 0 ns | +0.252 ns / +0.071 ns (ECO round 1) | route13, sign-off's whole run (SIGNOFF PASS) |
| hmb_top IR drop at frame-end drain | 0.96% | 0.393% (4.71 mV, VSS) | route13, sign-off |
| hmb_top DRC / LVS | clean | clean (the kit's main rules; extra rules not run, see Status) / clean (partitions as black boxes) | route13, sign-off |
| hmb_top routing | no overflow, no violation, no short | no overflow; router 0 violations; no short, no open | route13, sign-off |
| Insertion delay, top clock pin to partition flops | 5.1 ns | 4.808 ns (partition flops 3.980 to 4.808 ns, top registers 3.240 to 4.035 ns, routed, flat, slow corner) | route13, `make insertion-delay` (route09: 5.475 ns) |
| Idle power ratio | at most 15% | 14.94% (route12: 16.07%, route11: 18.87%) | route13, `make power-ratios` on sign-off's netlists and SPEF |
| Quarter-load power ratio | at most 40% | 44.46% (missed; route12: 45.01%, route11: 51.03%) | route13, `make power-ratios` |
| Coverage, lines and branches | 90% | top 99.84% / 99.81%, partition 100% / 100% | `make coverage` on the RTL after run power02 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 27 / 18; partition 29 / 18 | mutants02 and power04 together, `make test` at commit a3c38f8 (before the power changes, mutants02: partition 29 / 19) |
| Scan shift, every chain | pass | hmb_part pass (4 chains through their lock-up latches); hmb_top pass (20 chains, 39,527 flops, 16 lock-up latches) | route13, `make scan-shift` on sign-off's netlists |
| Four-state reset check | no unknown control output | hmb_part pass; hmb_top pass | route13, `make xcheck` on sign-off's netlists |
| Memory BIST passes on the final netlist | pass | pass at both levels (`final/test=bist`, from three random starts and from all ones) | route13, sign-off's gate-level simulation in the whole runs |
| Memory BIST fails on a planted fault | the faulty bank's bit alone | pass on sign-off's netlists of both levels (16 banks, stuck read bit and coupling fault each, 64 BIST runs) and on the RTL | route13, `make bist-faults` (the project's own bench on the netlists, not sign-off's gate-level simulation); RTL: route12, `make bist-faults-rtl` |

## RTL freeze

The RTL is frozen at commit 17e4e91. The changes that led up to it came
from the placed timing of runs place03 and place04, from the flat timing
check (the merged partition resets) and from the size check, and each names
its report in its commit. From here on every RTL change needs a reason from a
report, a review or a failing test, written in its commit message, and
coverage runs in CI with the other function checks. The clock-gating changes
of run power02 (commits ed86f5c to 84f4f96) are the first such changes.

## Status

Both levels are signed off. Sign-off's whole runs of run route13
(`runs/route13.rst`) ended **SIGNOFF PASS** on `hmb_part` (ECO round 2 of
route12's partition) and on `hmb_top` (rebuilt in route13 from its clock
tree with the tree builder's padding removed, then one ECO round), with
`--record`. This is **release 1.0** (`RELEASE.md`): `signoff run --release` ended
SIGNOFF PASS on both levels (route13). Every figure of the tables above
names its run. The release layouts come from the flow and RTL as committed
at 298b99f (the partition's stages unchanged since route12), signed off with
the configuration of 4f7f08c; the later commits add the hand-off targets,
checks and records, and change no layout stage.

- hmb_part: setup +0.032 ns and hold +0.063 ns at every mode and corner;
  DRC with the extra rules, LVS, IR drop 0.114%, equivalence and the RTL
  proof, gate-level simulation, coverage 100% and mutants pass.
- hmb_top: setup +0.252 ns and hold +0.071 ns; port skew 0.320 ns against
  0.5 ns (route12: 0.907 ns); IR drop 0.393%; DRC with the kit's main rules,
  LVS, `levels` and the rest pass. The top's DRC leaves out the extra rules,
  as sign-off does above 10,000 cells (pending row
  `drc_extra_rules_hmb_top`); the partition's runs include them.
- Own checks on route13's layouts, on sign-off's netlists and SPEF: flat
  timing passes (setup +0.032 ns, hold +0.071 ns), insertion delay passes
  (4.808 ns against 5.1 ns), scan shift, the four-state check and the BIST
  fault test pass at both levels, and the idle power ratio is met
  (14.94%).
- Open: the quarter-load power ratio, 44.46% against 40%, after three
  attempts (the root gate's six-cycle hold keeps each partition's gate open
  at one return in four cycles; an RTL change and a rebuild of both
  levels); and the interface comparison, where the partition views read one
  partition output's setup 43 ps better than flat timing against 20 ps
  allowed (a weak output buffer into a long top net; slack +4.43 ns).
- `make signoff` has not been run end to end from a clean checkout on this
  release's commit; the stages were run one by one as the record gives.

Each open item stands in `signoff/pending` with its figure and cause.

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
| `make top-views` | the top's LEF and one Liberty view a corner, from its layout of `TOP_VARIANT` with sign-off's extraction of it |
| `make handoff` | each level's GDS, sign-off's netlist and SPEF per corner, SDC, LEF and Liberty views into `build/handoff/`, with the view read-back check of both levels; after `make signoff` |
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
