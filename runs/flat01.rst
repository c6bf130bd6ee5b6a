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

Gate-level simulation was given up. Verilator spent 12.7 CPU minutes on the
front end of both netlists and wrote 500 MB of C++, of which 32 MB compiled
in ten minutes on three threads. Icarus rejects the testbench (unpacked
structures). The RTL bench instead recorded a SAIF of each run's window, and
its nets were set on the netlists by name. Only 10.7% of pins match, and
the timer's default activity on the rest makes the result unusable, as the
quarter load above full load shows.

=========  ======================  ========  ========  ========
Run        Window (ns)             Total mW  Cells mW  SRAM mW
=========  ======================  ========  ========  ========
idle       5,089 to 30,171         28.28     24.23     4.06
quarter    4,587 to 38,686         37.95     33.54     4.40
workload   4,562 to 72,485         33.58     27.96     5.62
=========  ======================  ========  ========  ========

Nothing here was measured on routed netlists, and the ratios were not
judged.
