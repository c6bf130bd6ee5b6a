# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/hmb_part_layout_small.png" width="420" alt="hmb_part routed (run route02): SRAM rows along the north and south edges, logic between them">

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
| hmb_part setup / hold, routed, every mode and corner | 0 ns | -1.533 ns / -0.107 ns (missed; an ECO trial reached -0.802 ns / met) | route04, sign-off on RTL 17e4e91 |
| hmb_part IR drop at frame-end drain | 0.64% | 0.127% | route04, sign-off |
| hmb_part DRC / LVS | clean | clean / clean (the kit's SRAM as a black box) | route04, sign-off |
| hmb_top routing | no overflow, no violation | global route clean at a 148-row spine; detailed routing at 14 violations in its 39th pass, not finished | route04 |
| Insertion delay, top clock pin to partition flops | 5.1 ns | about 5.9 ns at the clock tree (partition pins 2.05 to 2.17 ns, leaves 3.4 to 3.8 ns after them); not measured routed | route04 (7.68 ns in route02 before the clock trunk) |
| Idle power ratio | at most 15% | 28.3% (missed; routed partition, top synthesized, estimate) | power01 |
| Quarter-load power ratio | at most 40% | 66.6% (missed, as above) | power01 |
| Coverage, lines and branches | 90% | top 99.84% / 99.81%, partition 100% / 100% | `make coverage` on the RTL after run power02 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 26 / 18; partition 27 / 18 | `make mutants`, commit 6f91dd8 |
| Scan shift, every chain | pass | hmb_part pass (4 chains); hmb_top not routed | route04, `make scan-shift` |
| Four-state reset check | no unknown control output | hmb_part pass; hmb_top not routed | route04, `make xcheck` |

## RTL freeze

The RTL is frozen at commit 17e4e91. The changes that led up to it came
from the placed timing of runs place03 and place04, from the flat timing
check (the merged partition resets) and from the size check, and each names
its report in its commit. From here on every RTL change needs a reason from a
report, a review or a failing test, written in its commit message, and
coverage runs in CI with the other function checks. The clock-gating changes
of run power02 (commits ed86f5c to 84f4f96) are the first such changes.

## Status

The design is not signed off. Run route04 rebuilt both levels from the
frozen RTL (commit 17e4e91). The partition went through a whole `signoff
run` and ends OPEN: it misses setup (-1.533 ns), hold (-0.107 ns), clock
slew on three pins and electrical limits on fourteen pins, and the ECO stage
(`make part-eco`, `make top-eco`) has been tried on it but not adopted. The
top's root gates now take the clock from a trunk of their own, which brought
the top's registers from 7.98 ns to 3.34 ns and the partition clock pins to
about 2.1 ns. The top's detailed routing had not finished (14 violations in
its 39th pass) when this pass ended, so no top-level sign-off has run. Each
miss stands in `signoff/pending` with its figure and cause.

After route04, five RTL changes for clock gating (run power02, each with its
reason in its commit) took the estimated idle ratio from 44.9% to 12.7% and
the quarter ratio from 70.2% to 48.2%. No layout has been built from them
yet.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: everything that CI runs (below); 17 min 44 s on 15 cores from a clean checkout at commit 7313566 |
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
