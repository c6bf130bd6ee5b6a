.. ============================================================================
.. route04.rst: both levels rebuilt from the frozen RTL, then sign-off
.. ============================================================================

===============================================
Run route04: Both Levels from the Frozen RTL
===============================================

Both levels were rebuilt with ``make part-final part-views`` and then
``make top-final`` from an empty stage record, on the frozen RTL (commit
``17e4e91``) and the flow of commit ``d6cb850``, on eight threads. The top's
clock plan changed before its run: the partition root gates now hang on a
trunk of their own rather than on the core tree. The partition then went
through ``signoff run`` whole. The top's detailed routing had not finished
when this pass ended.

1. Partition Flow
=================

The partition took 78 minutes from synthesis to its three timing views.
Global routing ended without overflow, and the flow's own view after repair
was -0.099 ns of setup and +0.046 ns of hold. Detailed routing went from
21,990 violations after the first pass to none after eight, and two rounds
of antenna repair (34 diodes) each took the router back through four more
passes to none.

.. code-block:: text

   Metal2          169598        111468           65.72%             0 /  0 /  0
   Metal3          299215        207632           69.39%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

Detailed routing took 56 minutes of the 78, global route 5 min 17 s and the
clock tree 2 min 19 s.

2. Partition Sign-off
=====================

``signoff run signoff/hmb_part.toml`` ran whole in 54 min 35 s. It ended
SIGNOFF OPEN: 25 checks passed, and slack, clocks, electrical and record
failed, each on the pending list. A second whole run with ``--record``
(54 min 26 s) gave the same figures and wrote them to ``runs/signoff.csv``,
after which record fails only on its now needless pending row.

.. code-block:: text

   OPEN  slack        35 of 42 items passed
     fail setup/func/slow_1p08V_125C: -1.5327 ns (at least 0), u_window.accessing[23]$_DFF_PN0_/Q
          to g_bank[2].u_bank.copy_sum_rz[32]$_DFFE_PP_/D; 354 of 16451 endpoints miss
     fail hold/func/fast_1p32V_m40C: -0.10738 ns (at least 0), u_drain.u_fit.ring_ref_s1[10]$_DFF_P_/Q
          to ring_ref_q[10]$_DFF_P_/SCD; 76 of 16451 endpoints miss
   OPEN  clocks       8 of 10 items passed
     fail slew/func/typ_1p20V_25C: 173.26 ps (at most 150), u_window.entry_sum_z[0][20]$_DFFE_PP_/CLK; 3 of 7866 pins over
   OPEN  electrical   13 of 19 items passed
     fail slew/func/slow_1p08V_125C: 12 pins over; worst place24184/A 3.26 ns (at most 2.507)
     fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place27745/X 346.6 fF (at most 300)
   PASS  drc          3 of 3 items passed, 3263 s
   PASS  lvs, routing, antenna, ir, power, gatesim, equiv, rtl, structure, crossings, coverage, mutants

The following table compares the main figures with run route02, whose
partition carried the RTL before freeze.

=========================  ==============  ==============  =========
Figure                     route02         route04         Limit
=========================  ==============  ==============  =========
Setup slack, func, slow    -1.184 ns       -1.533 ns       0
Setup endpoints missed     587             354
Hold slack, worst corner   -0.059 ns       -0.107 ns       0
Clock slew at typical      169 ps          173 ps          150 ps
Clock latency (mean)       3.05 ns         3.12 ns
Power at frame-end drain   72.6 mW         76.3 mW
IR drop                    0.123%          0.127%          0.64%
Placed cells               66,486          66,635
Logic cells                --              46,786          48,000
Utilization (all cells)    70.5%           70.0%
Wire length                4.87 m          4.67 m
=========================  ==============  ==============  =========

The setup misses now start at the window's ``accessing`` register and end
at the banks' batch copies, and the path is made slow by its sizing rather
than its logic: an ``inv_1`` into 107 fF (0.88 ns), a ``buf_1`` into 121 fF
(0.84 ns) and a ``nor2_1`` into 176 fF (1.87 ns). The flow read the same
database at -0.876 ns after its own extraction, against sign-off's -1.533 ns
at maximum RC, so its repair stopped short.

3. Partition ECO Trials
=======================

The ECO stage (``flow/eco.tcl``) was tried on the routed partition three
times, in variants of their own, each followed by the flow's final report
and GDS. The following table gives the three trials, each judged afterwards by
``signoff run --only slack,electrical,clocks`` on a copy of the
configuration that names the trial's database. None of them is a sign-off
of the partition, and the top was built against the views of the database
above.

==========================  ============  ============  ===================
Figure                      Flow's SPEF   Sign-off's    Sign-off's, new nets
                                                        estimated
==========================  ============  ============  ===================
Setup seen at the start     -0.876 ns     -1.533 ns     -1.533 ns
Cells resized               49            138           100
Repair + hold buffers       23 + 108      22 + 145      80 + 22 + 145
Nets rerouted               243           450           409
Router violations after     0             0             0
ECO time                    23.5 min      26.8 min      23.8 min
Setup after (sign-off)      -1.293 ns     -1.494 ns     -0.802 ns
Setup endpoints missed      233           95            103
Hold after (sign-off)       met           met           met
Electrical after            pass          3 cap. pins   2 cap. pins
Clock slew after            173 ps        175 ps        175 ps
==========================  ============  ============  ===================

Repair on the flow's extraction stops short, because its parasitics read
this path about 0.66 ns kinder than sign-off's. On sign-off's SPEF the
second trial sized new nets as wire loads (EST-0027) and put a ``buf_1``
(``fanout30845``) into 332 fF, which then set the worst path. The third
trial estimates new nets from placement and halves the miss, but leaves
``fanout30847`` at 333 fF and 103 setup endpoints. Every trial leaves the
clock slew under the window's clock gate, which the repair does not touch.
The ECO needs a second round on its own result's extraction and a
buffer after that gate.

4. Top Flow
===========

On the partition views of section 1, the top took 62 minutes from synthesis
to global route. The new clock plan behaved as in its trial on run route03's
placement:

.. code-block:: text

   [INFO FLW-0951] clock trunk of 9 buffers over 2119 um
   [INFO FLW-0941] mean latency clk_core 3.197 ns, clk_ctrl 1.349 ns: 19 buffers
   [INFO RSZ-0032] Inserted 762 hold buffers.

The following table compares the clock trees of the two plans at the clock
tree stage (placement parasitics, slow corner).

============================================  ============  ============
Figure                                        route03       route04
============================================  ============  ============
Partition clock pins                          3.95-4.03 ns  2.05-2.17 ns
Top registers, median                         7.98 ns       3.34 ns
Delay buffers in the core tree                642           none
clk_ctrl chain                                65            19
Hold buffers after the tree                   2,804         762
============================================  ============  ============

The route03 column and the route04 latencies come from the same script on
route03's clock-tree database and on the trial of the new plan on route03's
placement. Global routing converged without overflow, and repair left the
flow's view at -0.034 ns of setup and -0.004 ns of hold.

Detailed routing did not finish. It ran from 08:20 to past 12:30 and stood
at 14 violations in the 39th pass, most of them Metal2 spacing and shorts
in the spine's west end (x 300 to 700 um, y 1,600 to 1,700 um), where the
return-stream ports, the clock trunk's first buffers and the clk_ctrl chain
meet:

.. code-block:: text

   43730 19645 18006 2112 850 588 441 412 377 289 221 218 214 209 209 205 197
   640 115 102 66 57 55 55 54 54 50 50 21 21 21 21 17 17 17 14 14 14 14

The top therefore has no final database in this run, and no top-level
sign-off, flat timing, insertion delay on the routed top, scan shift, four-
state check or routed power measurement ran.

5. Own Checks
=============

On the routed partition, ``make scan-shift LEVEL=hmb_part`` passed (four
chains of 1,966 and 1,967 flops, 3,998 cycles at 50 ns, 135 s) and ``make
xcheck LEVEL=hmb_part`` passed (13 s).

.. image:: images/route04_hmb_part.png
   :width: 60%
