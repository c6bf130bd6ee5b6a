.. ============================================================================
.. views03.rst: partition views timed with the derates
.. ============================================================================

======================================================
Run views03: Partition Views Timed with the Derates
======================================================

The top's sign-off times the four partitions by their Liberty views, which
``flow/views.tcl`` writes with ``write_timing_model``, one corner per
session, from sign-off's extraction of that corner. Run flat02 found these
views up to 0.30 ns of setup and 0.11 ns of hold better than flat timing of
both levels on run route09's layout. Where a view is optimistic, the top's
sign-off proves nothing about the paths through it. This run checks the views
of run route10's partition, changes how their setup and hold arcs are
written, and compares the top timed with the old and the new views against
flat timing of the same layout.

1. Inputs
=========

The partition is that of run route10 (``build/signoff/hmb_part``). The top
is the one built on route10's partition views (``build/flow/views``). Its
sign-off folder was rewritten at 07:21 UTC by the sign-off of the top's ECO
variant ``eco1``, before the views sessions of this run had read it, so the
comparison of section 5 was made on copies of both sign-off folders taken
at 07:36 UTC (``build/eco_top`` and ``build/part_snap`` in this run's build
folder), whose timing records are those of that sign-off. The commands
were the following, on four threads:

.. code-block:: text

   make flat-timing FLAT_SOURCE=signoff FLAT_BUILD=build/v_flat3 \
     FLAT_PART_DIR=build/part_snap FLAT_TOP_DIR=build/eco_top FLAT_THREADS=4   (21 min)
   make interface-compare (same variables) FLAT_VIEW_DIR=OLD    (6 min)
   make interface-compare (same variables) FLAT_VIEW_DIR=NEW    (9 min)

OLD is ``build/flow/views`` as the top's sign-off read it, and NEW the views
of this run, written in a build folder of their own by the recipe of ``make
part-views`` (three sessions of ``flow/views.tcl``, 3.4 min each) with
``VIEW_SPEF_DIR`` naming the partition's sign-off parasitics.

2. Corner of Each View
======================

A session with several corners loaded writes the slow clock-to-output into
every view, so each corner is written in a session of its own. To confirm
that the views carry their own corner's delays, every output of the
partition was timed alone at each corner (the routed database with
sign-off's SPEF of that corner, clock source latency 0, the view's clock slew, no load outside
the pin, no derates) and compared with the view's table at the pin's own
load. The following table gives four outputs, rising, in ns.

================  ======  =======  ======  =======  ======  =======
Output            Slow    Timed    Typ     Timed    Fast    Timed
================  ======  =======  ======  =======  ======  =======
``part_busy``     3.6148  3.6148   2.2344  2.2344   1.4912  1.4912
``drn_data[24]``  2.8746  2.8747   1.8341  1.8341   1.2459  1.2459
``drn_ring[0]``   2.8637  2.8636   1.8273  1.8273   1.2434  1.2434
``scan_out[1]``   3.9000  3.8999   2.4762  2.4762   1.6745  1.6745
================  ======  =======  ======  =======  ======  =======

Over all 48 outputs with arcs the views and the partition's own timing agree
within 0.18 ps (slow), 0.17 ps (typical) and 0.14 ps (fast). The fast view's
clock-to-output is the fast corner's (``drn_data[24]`` 1.149 ns against
2.583 ns slow at the table's first load), and the clock tree latency arcs
follow the corners too (latest 2.373, 1.567 and 1.104 ns). The views were
written correctly per corner.

3. Causes
=========

``write_timing_model`` sets the SDC's port delays, port loads and derates
aside while it characterizes. It writes each setup margin as the data path
less the capture clock path plus the library setup time (hold the reverse),
as one scalar, at the transition the session gives the port, and each
clock-to-output arc from the latest arrival. Three causes follow:

- Derates. The top derates a view's clock-to-output arc as a cell delay,
  which gives it the 5% that flat timing gives the partition's own cells
  and nets. A constraint arc is never derated, so every setup and hold
  margin lacked the late derate of the internal data path and the early
  derate of the internal capture clock (for hold the reverse). Timed with
  the derates, the margins at an ideal edge rise by 0.13 to 0.27 ns at the
  slow corner and by 0.05 to 0.12 ns at the fast one.
- Input transition. The margins were taken at an ideal edge, while the top
  delivers up to 1.29 ns (slow) and 0.51 ns (fast) at partition inputs.
  A slower edge delays the partition's input buffer, which adds 0.10 to
  0.14 ns to a setup margin between 0 and 0.25 ns of transition at the slow
  corner, and takes 0.09 to 0.13 ns from a hold margin.
- Lock-up latches. Run route10 placed a latch at each chain's entry,
  transparent while ``clk_core`` is high. OpenSTA times a latch against its
  opening edge plus the time it may borrow, and ``write_timing_model``
  wrote that check as a ``setup_rising`` arc with the opening edge's margin.
  The top pairs such an arc with the next rising edge, a whole period after
  the launch, while the latch closes half a period after it. The scan-in
  setup of every view was therefore 4.3 to 4.5 ns (``func``) and 25 ns
  (``shift``) optimistic.

The clock-to-output arcs need no change. Every output of the partition is a
register's, and its earliest and latest arrivals from the clock pin differ
by at most 0.5 ps, so the one table serves both setup and hold: the top's
late derate gives the setup arrival and its early derate the hold arrival,
as in flat timing. The clock slew of each view was also set again from this
top. The views session reads 0.082 to 0.138 ns at the four partition clock
pins (slow) and 0.042 to 0.081 ns (fast), against the 0.10 and 0.03 ns that
the views assumed.

4. Change
=========

The following table lists what changed.

=================================  ============================================
File                               Change
=================================  ============================================
``flow/views.tcl``                 Port delays are left out while the SDC is
                                   read. After ``write_timing_model`` the
                                   partition's session sources
                                   ``scripts/view_margins.tcl``. Clock slew
                                   0.11, 0.06 and 0.08 ns (slow, fast,
                                   typical; typical not measured).
``scripts/view_margins.tcl``       New. Times every margin again with the
                                   SDC's derates at five input transitions
                                   (0, 0.1, 0.25, 0.5 and 1.0 ns) and writes
                                   it as a table over
                                   ``constrained_pin_transition``. A latch
                                   check is timed to the latch's closing
                                   edge, and its arc becomes
                                   ``setup_falling``. The view's first lines
                                   say that it was generated so.
``scripts/interface_paths.tcl``    A latch check is compared at its closing
                                   edge (slack plus the time the latch could
                                   still lend, from the path's own report).
``scripts/interface_views.tcl``    Slews at every partition pin in the
                                   session's summary.
``scripts/interface_compare.*``    Fails where a view reads more than 20 ps
                                   better than flat on a class, and checks the
                                   sign-off record on a session of sign-off's
                                   own views when the compared views differ.
=================================  ============================================

The generator checks itself in every session. Without the derates and at
an ideal edge its search must give ``write_timing_model``'s own scalar for
each of the 374 arcs within 1 ps (all three corners: within 0.0000 ns), and
every output's earliest and latest clock-to-output must agree within 5 ps.
A margin with no arc in the view, an arc with no margin, a table with a
missing transition or a pin that reaches both a latch and a flop stops the
session with FLW-0945. The three views pass ``scripts/view_check.py`` except
for the scan inputs, whose setup is now against the falling edge (section
7). A margin table at the slow corner reads, for example:

.. code-block:: text

   pin("cfg_step[8]")  hold_rising  rise_constraint(view_margin_template)
     index_1("0.00000, 0.10000, 0.25000, 0.50000, 1.00000")
     values("0.01428, -0.04100, -0.10566, -0.18554, -0.30093")
   (write_timing_model: -0.19533 at every transition)

5. Views Against Flat
=====================

The following table is ``build/v_flat3/interface/compare.txt`` against
the same table on the views that the top's sign-off read
(``interface_before``). Slacks are in ns. Flat is the flat slack of the
class, the same in both runs. Before and After are the top's slack with the
old and the new views, and Over is the views' slack less the flat one,
positive where the views are optimistic. A latch check is counted at the
latch's closing edge in both. The ``part_to_gate`` class has no path in
either netlist and is left out.

======  ======  ========================  =====  ========  ========  ========  ========  ========
Mode    Corner  Class                     Check  Flat      Before    Over      After     Over
======  ======  ========================  =====  ========  ========  ========  ========  ========
func    slow    partition out to top reg  setup  +4.186    +4.171    -0.015    +4.166    -0.020  
func    slow    partition out to top reg  hold   +1.356    +1.335    -0.021    +1.340    -0.016  
func    slow    root-gate enable          setup  +4.956    +4.956    +0.000    +4.956    +0.000  
func    slow    root-gate enable          hold   +2.016    +2.016    +0.000    +2.016    +0.000  
func    slow    top reg to partition in   setup  +3.262    +3.915    +0.653    +3.276    +0.013  
func    slow    top reg to partition in   hold   +1.623    +1.658    +0.035    +1.600    -0.023  
func    slow    scan in                   setup  -0.855    +3.665    +4.520    -0.839    +0.016  
func    slow    scan in                   hold   +3.586    +3.618    +0.032    +3.570    -0.017  
func    slow    scan out                  setup  +0.987    +0.976    -0.012    +0.971    -0.016  
func    slow    scan out                  hold   +1.925    +1.908    -0.017    +1.913    -0.013  
func    fast    partition out to top reg  setup  +6.515    +6.528    +0.013    +6.516    +0.000  
func    fast    partition out to top reg  hold   +0.570    +0.541    -0.030    +0.552    -0.019  
func    fast    root-gate enable          setup  +6.853    +6.853    +0.000    +6.853    +0.000  
func    fast    root-gate enable          hold   +0.773    +0.773    +0.000    +0.773    +0.000  
func    fast    top reg to partition in   setup  +6.303    +6.536    +0.233    +6.303    +0.000  
func    fast    top reg to partition in   hold   +0.481    +0.521    +0.040    +0.471    -0.009  
func    fast    scan in                   setup  +0.200    +4.461    +4.260    +0.210    +0.010  
func    fast    scan in                   hold   +3.803    +3.839    +0.036    +3.802    -0.001  
func    fast    scan out                  setup  +3.198    +3.211    +0.012    +3.198    +0.000  
func    fast    scan out                  hold   +0.793    +0.789    -0.004    +0.801    +0.007  
shift   slow    scan in                   setup  +13.278   +38.632   +25.354   +13.295   +0.017  
shift   slow    scan in                   hold   +24.420   +24.452   +0.032    +24.403   -0.017  
shift   slow    scan out                  setup  +35.955   +35.943   -0.012    +35.938   -0.017  
shift   slow    scan out                  hold   +1.925    +1.908    -0.017    +1.913    -0.012  
shift   fast    scan in                   setup  +14.334   +39.428   +25.094   +14.344   +0.010  
shift   fast    scan in                   hold   +24.636   +24.673   +0.037    +24.636   -0.000  
shift   fast    scan out                  setup  +38.165   +38.178   +0.012    +38.165   +0.000  
shift   fast    scan out                  hold   +0.793    +0.789    -0.004    +0.801    +0.007  
======  ======  ========================  =====  ========  ========  ========  ========  ========

Before the change the views read up to 0.653 ns of setup and 0.040 ns of
hold better than flat at partition inputs, and 4.3 to 25 ns better at the
scan inputs. After it, no class reads more than 0.017 ns better than flat,
and the largest pessimism is 0.023 ns. Every session of sign-off's own views
reproduced sign-off's worst setup and hold to 0.1 ps.

With the new views the top's own sign-off would no longer pass. The views
session reads the following worst slacks (sign-off on the old views in
parentheses):

.. code-block:: text

   func   slow  setup  -0.8385 ns  (+0.0352)  scan_in[12] to u_part3/scan_in[0]
   func   slow  hold   +0.2409 ns  (+0.2409)
   func   fast  setup  +0.2101 ns  (+2.9739)  scan_in[12] to u_part3/scan_in[0]
   func   fast  hold   +0.0716 ns  (+0.0716)
   shift  slow  setup  +13.2950 ns (+25.9264)
   shift  fast  setup  +14.3436 ns (+28.3442)

The scan-in miss is real: flat timing reads -0.855 ns at the same latch. On
route10's top, as signed off at 06:00 UTC, the flat path ran from the top's
input delay through ``input5635`` (``sg13g2_buf_1``), which drives 0.189 pF
with a 1.195 ns transition, and reached ``u_part3/scan_lockup_0/D`` at
8.508 ns against 7.653 ns.

6. Failing Once
===============

Each new check was seen to fail on a bad input:

- Interface table on unmodified views. The comparison with the views that
  the top's sign-off read is the "before" column of section 5. It ended
  ``INTERFACE COMPARE FAIL`` with one line for each optimistic class, the
  first of them:

  .. code-block:: text

     FAIL func slow reg_to_part setup: views +3.9153 ns, flat +3.2624 ns, same path +3.2624 ns

- Generator on an edited view. A view of the slow corner whose
  ``bist_start`` setup scalar had been raised by 50 ps after
  ``write_timing_model`` stopped the session with:

  .. code-block:: text

     [ERROR FLW-0945] view margins: bist_start max rise rise: margin 0.86957 ns
     without derates, 0.91957 ns in write_timing_model's view

- Latch closing slack without its report. While the procedure was written,
  the report was taken in the wrong frame and came back empty. On a
  two-cell netlist with one latch the session stopped with ``INTERFACE
  ERROR: no time borrowing figures in the report of latch check d to
  lat/D``. The corrected procedure gave 2.592 ns on that netlist for a
  latch borrowing 1.323 ns of 3.916 ns, as computed from those figures.

7. Open and Unchecked
=====================

- The top misses scan-in setup at the slow corner in ``func`` mode by
  0.855 ns flat (0.839 ns on the new views) at 13 of its 16 partition scan
  inputs. The top's sign-off on the old views passed it. The fix belongs to
  the top's scan input path and was not tried.
- ``make view-check`` fails on the new views, on the four scan inputs of
  each view, because ``scripts/view_check.py`` accepts a scan input with
  ``setup_rising`` and ``hold_falling`` arcs only. It passes with
  ``setup_falling`` in place of ``setup_rising`` (tried on a copy). The
  script was not changed.
- ``scripts/view_margins.tcl`` is not yet among the inputs of the
  ``part-views`` stage, so a change to it alone does not rebuild the views.
- The new views are in this run's build folder only. The top has not been
  rebuilt or signed off on them, and its hold repair will see margins 0.05
  to 0.12 ns larger at the fast corner.
- The top's own views (``make top-views``) keep ``write_timing_model``'s
  scalar margins and were not built.
- The typical corner was not compared, and its clock slew (0.08 ns) was
  taken between the other two, not measured.
- Each view has one clock slew, while the four partition clock pins read
  0.082 to 0.138 ns at the slow corner. The transition of a partition input
  reaches 1.29 ns at the slow corner, beyond the tables' last point
  (1.0 ns), where the timer extrapolates.
- A view does not model borrowing through a lock-up latch into the chain's
  first flop. Within the partition that path starts at the latch's opening
  edge.
- ``scan_en`` and ``test_mode`` are not compared, because case analysis
  holds them constant in each mode.
- The flat sessions fail on their own as well: besides the scan-in miss,
  hold reads -0.020 ns at the fast corner at SRAM data inputs inside every
  partition (``g_bank[2].u_bank.u_sram.u_sram/A_DIN[42]``), which is not an
  interface path.
- The comparison was made on the top's ECO variant ``eco1``. The same
  comparison on route10's top, made at 06:41 UTC before its sign-off folder
  was rewritten and without the latch's closing-edge count, gave the same
  before figures within 3 ps on every class but scan-in setup.
- Writing the views now takes about 3.4 min a corner, of which the margins
  take 2.5 min.
