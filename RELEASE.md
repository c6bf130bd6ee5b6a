# Izumo-HMB Release 1.1

Release 1.1 is the second release of `hmb_top`, the lidar polar-grid
height-map binner in IHP SG13G2 at 120 MHz, with its four `hmb_part`
partitions and 16 SRAMs. The partition is that of release 1.0, ECO round 2
of run route12, signed off in run route13. The top is that of run route14:
route13's top rebuilt from global routing with a buffer beside every
partition output pin, and repaired in one ECO round. The record of each run
is in `runs/`, and every figure below names its run.

Release 1.1 was built from commit 7d7ee75 (RTL of commit 0d23aa2). Later
commits repair the RTL (sampled resets, the control port's request
handshake, the output valids' synchronizers, the window's read order) and
time `scan_en` in sign-off's shift mode. Those changes are not in this
release; their layout is run route15 (`runs/route15.rst`), and a release
that contains them will have its own note here.

## Changes from Release 1.0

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

## Contents

The following table lists what the release contains.

| Item | Where | Source |
|---|---|---|
| RTL, testbench and reference model | `rtl/`, `tb/`, `model/` | commit 0d23aa2 (the release's RTL; later commits repair it, see above) |
| Constraints | `constraints/hmb_part.sdc`, `constraints/hmb_top.sdc` | `func` and `shift` modes in one file each |
| Flow | `flow/`, `Makefile` | ORFS with the project's hooks |
| Specification, interface, integration notes, review | `doc/` | |
| Hand-off views | `build/handoff/` after `make handoff` | GDS, sign-off's netlist and SPEF per corner, SDC, LEF, Liberty per corner |

## How It Was Built

The partition was synthesized, placed, clock-tree built and routed by the
committed flow at commit 7060d89 (run route12, 8 threads), then repaired in
two ECO rounds on sign-off's extraction (`scripts/eco_rounds.sh`). The
flow's later commits change the top's tree step and ECO and the hand-off
targets; the partition's stages and results are unchanged by them (its ECO
stages were stamped again without a run, since the new ECO step is off for
the partition). The top was synthesized and placed in route12
on the partition's early views, rebuilt in route13 from its clock tree and
in route14 from global routing (7 threads, commit 7d7ee75), with the
partition's views written from its ECO round 2 and sign-off's extraction of
it, then repaired in one ECO round.

`make signoff` from a clean checkout runs the same steps in one command. It
has not been run end to end for this release. Run clean01, from commit
7d7ee75 in a clone of its own and resumed once from its stage stamps,
rebuilt both levels' final layouts, netlists and partition views
bit-identical to those of this release and ended the partition's whole run
with SIGNOFF PASS; the top's whole run had passed every check up to the IR
drop when the machine was replaced and the build folder lost
(`runs/clean01.rst`). Run clean02 started again from a clean clone. The stages of routes 12 and
13 took about 3 h for the partition to detailed routing, 1.5 h for its two
ECO rounds, 1.5 h for the top from its clock tree to GDS beside it, 0.75 h
for the top's ECO round, and 1.75 h and 1 h for the two whole sign-off
runs, with the flow at 8 and 7 threads.

## How It Was Checked

The machine's `signoff` command is the project's sign-off. The following
table gives its verdicts on the release layouts (the partition in run
route13, the top in run route14).

| Run | hmb_part (route13) | hmb_top (route14) |
|---|---|---|
| Whole run, `--record` | SIGNOFF PASS, 29 checks (DRC with the kit's extra rules, 862 rules) | SIGNOFF PASS, 30 checks (DRC with the kit's main rules, 590 rules; `levels` included; 54 min 27 s) |
| `--release` | SIGNOFF PASS, 30 checks, `record` among them (main DRC rules, 590, as a release of over 10,000 cells runs; 34 min 34 s) | SIGNOFF PASS, 31 checks, `levels` and `record` among them (main DRC rules, 590; 44 min 32 s) |

Timing closes at every mode and corner: the partition at setup +0.032 ns
and hold +0.063 ns, the top at +0.137 ns and +0.060 ns. Static drop over the
frame-end drain is 0.114% in the partition and 0.393% in the top.

The project's own checks ran on sign-off's netlists and SPEF of both
levels (the top of route14 with the partition of route13):

| Check | Result |
|---|---|
| Flat timing, both levels linked | pass: setup +0.032 ns, hold +0.060 ns |
| Insertion delay, top clock pin to partition flops | pass: 4.778 ns against 5.1 ns |
| Scan shift through every chain | pass: 4 chains in the partition, 20 at the top |
| Four-state reset check | pass at both levels |
| Memory BIST fault test (stuck bit and coupling fault in each of 16 banks) | pass on the netlists |
| Idle power ratio | 14.98% against 15%, met |
| Quarter-load power ratio | 44.49% against 40%, missed |
| Views against flat timing, per interface class | pass: at most 17 ps optimistic against 20 ps |
| Read-back of both levels' LEF and Liberty views | pass: 31 checks (partition), 34 (top) |

Function is covered by sign-off's bench, coverage (partition 100%, top
99.85% of lines) and mutant checks, and by its gate-level simulation of
every bench run, BIST among them, on the final netlists.

## Open Items

The following items are open, each with a row in `signoff/pending`.

- **Quarter-load power ratio**, 44.46% against 40%. At one return every
  four cycles the root gate's six-cycle hold keeps each partition's clock
  running, so a partition takes 2.94 of its 6.13 mW full-load power, and the
  top's trees above their gates take about 5 mW in every window. Three
  attempts (clock gates by enable, entry and bank enables with root gates
  for the packer and ring table, and the top tree's padding removed) moved
  it from 51.03% (route11) to 44.46% (route13); route14 reads 44.49%. A
  shorter hold is an RTL change and a rebuild of both levels.
- **Latency budget.** The mean latency of the top's `clk_ctrl` registers
  lies 0.306 ns before that of its `clk_core` registers at the slow corner
  (route14), against the budget's 0.3 ns (route13: 0.207 ns). This is a
  budget of the latency plan, not a sign-off limit; port skew and timing at
  every corner pass.
- **The kit's extra DRC rules at the top** are not run, as sign-off leaves
  them out above 10,000 cells; run flat over the top they exhausted the
  machine's memory (run route05). The partition's runs include them.
- **`make signoff` from a clean checkout** has not been run end to end;
  the layouts were built stage by stage over runs route12 to route14, and
  their stamps hold the content of the committed inputs. A clean rebuild
  (run clean01) reproduced both final layouts bit for bit, except the GDS
  date fields, and the partition's SIGNOFF PASS; its top whole run and own
  checks were lost with the machine before they ended.
- The limitations of the integration notes, section 9, apply as well
  (latency segments over budget, boundary skew of route14 without a run
  record, no `pg_pin` groups in the Liberty views).
