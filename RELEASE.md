# Izumo-HMB Release 1.2

Release 1.2 is the third release of `hmb_top`, the lidar polar-grid
height-map binner in IHP SG13G2 at 120 MHz, with its four `hmb_part`
partitions and 16 SRAMs. It is the first release of the repaired RTL (the
sampled resets, the control port's request handshake, the output valids'
synchronizers and the window's read order) and the first whose shift mode
times `scan_en`. Both levels come from run route15 (`runs/route15.rst`):
the partition's ECO round 3 and the top's ECO round 1 on that partition's
views. Every figure below names its run.

## Changes from Release 1.1

- RTL: both reset pins are sampled by synchronizers without an
  asynchronous clear; the control slave passes each access to the register
  file as a request and answers it on the acknowledgement (a RING_BOUND
  write once the table has applied it); the output valids fall with their
  pins through synchronizers of their own; the window's entry that refuses
  a return under rule 2 reads first in its bank (design specification,
  sections 1.4, 2 and 4.3; interface specification, sections 1.2, 1.4 and
  4; design review rows 46 to 53).
- Constraints: shift mode holds `test_mode` alone and times `scan_en` as a
  tester input; the top's flow times its setup over the six-cycle shift
  period.
- Flow: the partition's incremental global routes after repair may end
  with congestion and keep their report (`flow/hmb_part/pre_global_route.tcl`);
  the top's ECO judges port skew against the clock's mean over all its
  registers and first takes single-load delay buffers out above late port
  registers (`flow/port_skew.tcl`); a later ECO round's clock split names
  do not collide with an earlier round's (`flow/eco.tcl`).
- Checks: `make reset-crossings` (in CI); the BIST fault test reads the
  package with the netlists; the view read-back allows a reset pin the
  clock of an instance that samples its synchronized reset; the bench
  compiles in about a minute (its tasks run as processes of their own).

## Contents

The following table lists what the release contains.

| Item | Where | Source |
|---|---|---|
| RTL, testbench and reference model | `rtl/`, `tb/`, `model/` | the release commit |
| Constraints | `constraints/hmb_part.sdc`, `constraints/hmb_top.sdc` | `func` and `shift` modes in one file each |
| Flow | `flow/`, `Makefile` | ORFS with the project's hooks |
| Specification, interface, integration notes, review | `doc/` | |
| Hand-off views | `build/handoff/` after `make handoff` | GDS, sign-off's netlist and SPEF per corner, SDC, LEF, Liberty per corner |

## How It Was Built

Run route15 is `make signoff` from a clean clone of commit 67afadf (pulled
to 2ca010d, none of whose commits after the first start changes a stage
input other than the partition's global-route hook), with the flow at 8
threads and the top's route at 7. The partition's global route failed twice
with GRT-0116 after hold repair and passed at its third start with the hook
of f8b1f77. After the partition's three ECO rounds the recipe was stopped
while the partition's whole run went on, and `flow/eco.tcl` and
`flow/port_skew.tcl` of commit 163ef5a were taken into the clone before
the top's ECO rounds were run again from the flow's layout; the recipe's
remaining steps then ran by its own commands, with `scripts/bist_faults.sh`
of 71a3fcd and `scripts/view_check.py` of 5368ee8. The release commit holds
all of these files. Its `flow/eco.tcl` differs from the one that the
partition's ECO rounds read only in the clock split's names of a later
round (the partition's rounds 2 and 3 split no clock net), so a `make
signoff` from the release commit reruns the partition's ECO stages, which
should give the same databases; that was not run. The sign-off runs read
the bench of 2ca010d, whose runs give the same logs as the release
commit's bench.

## How It Was Checked

The machine's `signoff` command is the project's sign-off. The following
table gives its verdicts on the release layouts (run route15).

| Run | hmb_part (ECO round 3) | hmb_top (ECO round 1) |
|---|---|---|
| Whole run, `--record` | SIGNOFF PASS, 28 checks (DRC with the kit's extra rules, 862 rules) | SIGNOFF PASS, 30 checks (DRC with the kit's main rules, 590 rules; `levels` included) |
| `--release` | SIGNOFF PASS, 30 checks, `lock` and `record` (25 of 25) among them | SIGNOFF PASS, 31 checks, `lock`, `levels` and `record` (25 of 25) among them |

Timing closes at every mode and corner: the partition at setup +0.073 ns
and hold +0.028 ns, the top at +0.174 ns and +0.077 ns. In shift mode
`scan_en` keeps +30.95 ns of setup at the top's slow corner and +0.52 ns of
hold at its fast one. Static drop over the frame-end drain is 0.121% in the
partition and 0.394% in the top.

The project's own checks ran on the final netlists and sign-off's SPEF of
both levels:

| Check | Result |
|---|---|
| Flat timing, both levels linked | pass: setup +0.174 ns, hold +0.077 ns |
| Insertion delay, top clock pin to partition flops | pass: 5.048 ns against 5.1 ns |
| Scan shift through every chain | pass: 4 chains in the partition, 20 at the top |
| Four-state reset check | pass at both levels |
| Memory BIST fault test (stuck bit and coupling fault in each of 16 banks) | pass on the netlists |
| Idle power ratio | 13.80% against 15%, met |
| Quarter-load power ratio | 44.45% against 40%, missed |
| Views against flat timing, per interface class | pass: at most 17 ps optimistic against 20 ps |
| Read-back of both levels' LEF and Liberty views | pass: 31 checks (partition), 34 (top) |

`make handoff` gathered both levels' GDS, sign-off's netlists and SPEF,
SDC, LEF and Liberty views into `build/handoff/`, and the read-back of the
views passed (31 checks for the partition, 34 for the top).

Function is covered by sign-off's bench, coverage (partition 99.72%, top
99.70% of lines) and mutant checks (partition 29 of 30, top 28 of 30), and
by its gate-level simulation of every bench run, BIST among them, on the
final netlists.

## Open Items

The following items are open, each with a row in `signoff/pending` or a
line in `runs/route15.rst`.

- **Quarter-load power ratio**, 44.45% against 40% (route15; release 1.1:
  44.49%). At one return every four cycles the root gate's six-cycle hold
  keeps each partition's clock running. Three attempts (clock gates by
  enable, entry and bank enables with root gates for the packer and ring
  table, and the top tree's padding removed) moved it from 51.03% (route11)
  to 44.46% (route13). A shorter hold is an RTL change and a rebuild of
  both levels.
- **Latency budget** (a budget of the latency plan, not a sign-off limit):
  the partition's own tree reaches 2.942 ns against 2.6 ns and the top's
  latest `clk_core` registers 3.829 ns against 3.6 ns (route15, flat, slow
  corner); insertion delay keeps 52 ps against its 5.1 ns limit.
- **The kit's extra DRC rules at the top** are not run, as sign-off leaves
  them out above 10,000 cells; run flat over the top they exhausted the
  machine's memory (run route05). The partition's runs include them.
- **`make signoff` from the release commit** has not been run end to end:
  route15 ran with the ECO and check files mended during the run (above).
- The limitations of the integration notes, section 9, apply as well.

## Known Issues

Release 1.2's layouts break kit rules that its sign-off runs did not show,
reported after the release (the README's Known issues gives each with its
state in later runs):

- **`Slt.c.TM1`**: the top's TopMetal1 straps over the partitions are
  40 um wide, above the 30 um at which the kit asks for slits.
- **`hmb_top:drc:rule/TM2.bR`**: 180 markers; the top's ring stands 3 um
  and its TopMetal2 strap pairs 4 um apart, against 5 um beside lines wider
  than 5 um over more than 50 um.
- **Antenna ratio on the GDS**, with the partition's and SRAMs' metal and
  gates: `u_part0/cfg_obstacle[1]` 724, `u_part2/cfg_obstacle[1]` 228 and
  `u_part2/cfg_obstacle[7]` 220 on Metal4, against 200.

# Release 1.1

Release 1.1 was built from commit 7d7ee75 (RTL of commit 0d23aa2): the
partition of release 1.0 (ECO round 2 of run route12, signed off in run
route13) and the top of run route14. Its layouts predate the RTL repairs
above; its records are `runs/route13.rst` and `runs/route14.rst`.

## Changes from Release 1.0 (release 1.1)

- The top places an `sg13g2_buf_4` beside each of the 188 partition output
  pins that it reads (`flow/hmb_top/part_out_buffers.tcl`). In release 1.0
  the partitions' `sg13g2_buf_2` port buffers drove up to 0.348 pF of the
  top's wire, and the partition views read partition-output setup 43 ps
  better than flat timing against 20 ps allowed. Every interface class is
  now within 17 ps.
- `make view-check LEVEL=hmb_top` reads the top's own LEF and Liberty views
  back against its layout, RTL ports and SDC clocks, and `make handoff` runs
  the read-back at both levels.
- The RTL, constraints and the partition are unchanged.

The full note of release 1.1 is this file at commit 7d7ee75 and later, up to the note of release 1.2.
