# Izumo-HMB

Izumo-HMB bins a lidar return stream into a polar height grid of 128 sectors
by 64 rings, and at each frame end classifies every cell as empty, ground or
obstacle and streams the grid out. It is built in IHP SG13G2 at 120 MHz as a
top level (`hmb_top`: front end, packer, AXI4-Lite control port) and one
hardened partition (`hmb_part`: merge window, four 512x64 SRAM banks, drain,
ground fit and BIST) placed four times, one per azimuth quadrant.

<img src="runs/images/route05_hmb_top.png" width="420" alt="hmb_top routed (run route05): four partitions around the spine, whose routing shows between them">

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
| hmb_part setup / hold, routed, every mode and corner | 0 ns | +0.001 ns / -0.063 ns (hold missed on 61 endpoints) | route06, sign-off |
| hmb_part IR drop at frame-end drain | 0.64% | 0.135% | route06, sign-off |
| hmb_part DRC / LVS | clean | clean / clean (the kit's SRAM as a black box) | route06, sign-off |
| hmb_top setup / hold, routed, every mode and corner | 0 ns | -1.589 ns / -0.075 ns, recovery -0.902 ns (missed) | route05, sign-off |
| hmb_top IR drop at frame-end drain | 0.96% | 7.84% (missed: the spine is fed over TopMetal1 across the partitions) | route05, sign-off |
| hmb_top DRC / LVS | clean | clean (the kit's main rules; extra rules not run, see Status) / clean | route05, sign-off |
| hmb_top routing | no overflow, no violation | no overflow; 0 violations after six passes (21 min) | route05 |
| Insertion delay, top clock pin to partition flops | 5.1 ns | 5.443 ns (missed; partition flops 4.730 to 5.443 ns, routed, flat, slow corner) | route05, `make insertion-delay` (7.68 ns in route02 before the clock trunk) |
| Idle power ratio | at most 15% | 28.3% (missed; routed partition, top synthesized, estimate) | power01 |
| Quarter-load power ratio | at most 40% | 66.6% (missed, as above) | power01 |
| Coverage, lines and branches | 90% | top 99.84% / 99.81%, partition 100% / 100% | `make coverage` on the RTL after run power02 |
| Mutants, all modules / control | 26 of 30 / 14 of 20 | top 26 / 18; partition 27 / 18 | `make mutants`, commit 6f91dd8 |
| Scan shift, every chain | pass | hmb_part pass (4 chains); hmb_top pass (20 chains) | route05, `make scan-shift` |
| Four-state reset check | no unknown control output | hmb_part pass; hmb_top pass | route05, `make xcheck` |

## RTL freeze

The RTL is frozen at commit 17e4e91. The changes that led up to it came
from the placed timing of runs place03 and place04, from the flat timing
check (the merged partition resets) and from the size check, and each names
its report in its commit. From here on every RTL change needs a reason from a
report, a review or a failing test, written in its commit message, and
coverage runs in CI with the other function checks. The clock-gating changes
of run power02 (commits ed86f5c to 84f4f96) are the first such changes.

## Status

Run route06 (partition only signed off): the flow's wire capacitance raised
1.35 times and a hold margin of 0.10 ns took the partition's setup from
-1.879 ns to met and met its electrical limits; hold (-0.063 ns) and clock
slew under the window gates stay open, and sign-off's `rtl` check fails on
the routed netlist while its `equiv` passes, which stands as a `tool:` row
in `signoff/pending` with no own check in its place. The top was rebuilt to
GDS on a new grid (TopMetal2 spokes from every tap, `runs/route06.rst`) but
has no sign-off of that layout yet; the top figures below are route05's.

The design is not signed off. Run route05 rebuilt both levels from the RTL
with the clock-gating changes of run power02 and took each through a whole
`signoff run`. The top now routes in 21 minutes (route04 had not finished
in four hours), after its clock trees changed to `buf_8` without the
non-default rule and global routing kept more reserve.

- hmb_part ends SIGNOFF OPEN (25 checks pass): setup -1.879 ns (a clock gate's enable and the
  window-to-bank paths), hold -0.085 ns, clock slew on 10 pins and
  electrical limits on 16 pins. The flow reads its paths 0.6 ns kinder than
  sign-off, at typical RC and with global-route estimates that leave long
  nets 1.2 to 1.7 times short; a trial with the flow's wire capacitance
  raised 1.35 times (`flow/set_rc.tcl`, not yet in the configuration)
  halved the setup miss.
- hmb_top ends SIGNOFF OPEN (27 checks pass, DRC and LVS clean among them) and misses static drop (7.84% against 0.96%), setup (-1.589 ns),
  reset recovery (-0.902 ns), hold on 17 scan inputs and electrical limits,
  and `levels` stays open while the partition is open. DRC runs the kit's
  main rules only: its extra rules, run flat over the whole top, exhausted
  the machine's 47 GB (`[decks] extra_rules = false` in
  `signoff/hmb_top.toml`). The partition's runs include the extra rules.
- Own checks on the routed levels: scan shift and the four-state check pass
  at both levels; insertion delay is 5.443 ns against 5.1 ns; flat timing
  and the power ratios miss (see `signoff/pending`).

Each miss stands in `signoff/pending` with its figure and cause; the run
record is `runs/route05.rst`.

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
