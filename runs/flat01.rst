.. ============================================================================
.. flat01.rst: first flat timing, clock and power estimates
.. ============================================================================

=================================================
Run flat01: Flat Timing, Clock and Power Estimates
=================================================

Both levels of run place03 were linked flat in OpenSTA, with the
partition's netlist read once and its SPEF once per copy. The netlists and
parasitics were written from the placed databases
(``make flat-timing FLAT_SOURCE=placed``), so every figure here is a
placement estimate. The insertion delay used the partition's clock-tree
database and the top's placed one.

1. Timing
=========

The following table gives the flat slack with ideal clocks, in 3 min 27 s
for the four sessions on three threads.

==========  =========  =========  ==============  =============
Session     Setup      Hold       Boundary setup  Boundary hold
==========  =========  =========  ==============  =============
func slow   -1.451     -0.698     +1.459          +0.784
func fast   +2.272     -0.290     +2.983          +0.292
shift slow  +24.618    +0.309     +29.237         +0.784
shift fast  +27.522    +0.099     +35.202         +0.292
==========  =========  =========  ==============  =============

The worst setup paths are the top's own (run place03). Hold misses end at
the SRAM data pins (0.97 ns library hold) before hold repair. The closest
boundary paths are ``scan_in`` into a bank's read-data scan input and the
partition reset synchronizer's recovery check. Every copy's reset comes
from ``g_part_reset[3]``, because synthesis merged the four equivalent
reset registers of the top into one.

2. Clock
========

The top has no clock tree yet, so the check fails (a leaf net drives 1,494
clock pins). From its own clock pin, the partition's tree reaches its last
flop after 4.335 ns at the slow corner, which leaves 0.77 ns of the
specification's 5.1 ns for the top's tree and root gate.

3. Power
========

The fallback of the first attempt, RTL activity matched to the netlists by
net name, reached 10.7% of pins and put the quarter load above full load, so
it was dropped. Each level is now simulated at gate level on its own. The
partition bench runs the testbench with ``u_part0`` as the partition's
netlist (clock-tree database ``4_cts``) and the rest as RTL, and records a
SAIF of ``u_part0`` over each run's window. The top bench runs the top's
placed netlist around four RTL partitions and records the top's own cells.
OpenSTA then reads each netlist with its estimated SPEF at the typical
corner. ``make power-ratios FLAT_SOURCE=placed FLAT_PART_STAGE=4_cts``
(with ``-f scripts/flat.mk``) ran the whole sequence.

The following table gives the build and run times. The partition was built
on four threads and the top on three.

====================================  ==========  ==========
Step                                  Partition   Top
====================================  ==========  ==========
Verilator front end                   135 s       101 s
C++ build (-O1, run-once code -O0)    345 s       396 s
Whole compile                         489 s       503 s
Idle run, recorded                    8 s         20 s
Workload run, without record          not timed   50 s
report_power                          20 s        15 s
====================================  ==========  ==========

An earlier build of the partition with the run-once code at -O1 took 994 s,
of which one 4 MB file of trace declarations took 12.5 minutes.

Two faults of the method were found on the way. Verilator leaves signals
that start with an underscore out of the trace, which hid 38,000 of the
partition's 65,498 cells (``_084102_`` and so on), until
``--trace-underscore`` was given. OpenSTA takes the activity of every pin
in a clock network from the clock definition rather than from the SAIF, so
the idle partition, whose clock is gated off at the top, showed 6.66 mW of
clock power. The constraints are now left out and a virtual clock of the
bench's period scales the toggle counts, after which the idle partition
shows 0.029 mW. Every pin of both levels takes its activity from the
simulation, apart from the partition view's ``VDD`` and ``VSS``, which that
Liberty file declares as plain inputs.

The gate-level benches do not pass. Idle passes at both levels. In the
quarter and workload runs the netlist partition returns wrong cell results
(``frame 1 has 1769 mismatching cell results`` in the workload), and the top
netlist sends no grid beat after ``tlast`` (``grid not complete 20000 cycles
after the frame closed, 0 beats``). Both runs still print the same windows as
the RTL, so the activity below is recorded, but it is the activity of a
netlist that computes wrong results, and the script fails on it. Run
power01 traced the wrong results to Verilator's evaluation of the kit's flop
tables, not to the clock gates, and its figures replace those below.

The following table gives the measured power, in mW at the typical corner.
The chip figure adds four times ``u_part0``, because every run treats the
quadrants alike (the quarter run sends the same four firings into
quadrants 0 to 3 in turn, a return every fourth cycle).

=========  ==========  =========  =========  ==========  =========
Run        Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM
=========  ==========  =========  =========  ==========  =========
idle       0.029       0.005      19.57      19.69       0.020
quarter    3.866       0.092      19.94      35.41       0.367
workload   7.585       0.391      18.59      48.93       1.562
=========  ==========  =========  =========  ==========  =========

These give an idle ratio of 40.2% (limit 15%) and a quarter ratio of 70.8%
(limit 40%), both missed. The top's own cells take about 19.6 mW in every
run, because its 8,102 flops run on the ungated core clock and the placed
top has no clock tree yet. All figures are estimates from placed and
clock-tree databases, and none of them is valid until both gate-level
benches pass.
