.. ============================================================================
.. power01.rst: gate-level power benches corrected, ratios measured
.. ============================================================================

======================================================
Run power01: Gate-Level Power Benches and Power Ratios
======================================================

The gate-level benches of run flat01 were rebuilt on netlists of the frozen
RTL (commit ``17e4e91``) and run through every test of the testbench. The
partition bench was built on the partition's synthesized netlist, on its
global-route database (``5_1_grt``, with clock tree and scan) and on its
routed netlist (``6_final``, with its extracted SPEF). The top bench was
built on the top's synthesized netlist, with the partitions as black boxes
(``FLOW_VARIANT=early``), because the top of the frozen RTL was not yet
routed. Every build used Verilator 5.046.

1. Cause
========

Verilator turns each sequential UDP of the kit's cell models (``ihp_dff_r``
in every flop, ``ihp_latch`` in the clock gate) into a block that runs in
the active region and writes the cell's state with a blocking assignment.
The flops of one clock edge are then updated one after another, and a flop
that is evaluated after its driver takes the driver's new value. Verilator
gives no warning for this. The generated code of the partition bench
(abridged below) updates the reset synchronizer's first stage and then
reads it for the second within one function, so the two-stage synchronizer
released in one cycle:

.. code-block:: text

   void Vhmb_tb___024root___act_sequent__TOP__6835(Vhmb_tb___024root* vlSelf) {
     ...
     u_part0__DOT__u_reset_sync__02estage__05b0__05d__024_DFF_PN0___DOT__int_fwire_IQ = 1U;
     ...
     if (part_clk[0] & ...stage__05b0__05d__024_DFF_PN0___DOT__int_fwire_IQ & ...)
         u_part0__DOT__u_reset_sync__02estage__05b1__05d__024_DFF_PN0___DOT__int_fwire_IQ = 1U;

Whether a flop follows its driver in this order depends on Verilator's
scheduling, so some pipelines lost a stage and others did not. This is why
the idle run passed while the runs with traffic returned wrong cells. The
top netlist's flops also ran ahead of the RTL partitions' flops, which are
updated in the NBA region, and the top lost its link and register traffic.
A chain of four kit flops, one of them behind ``sg13g2_slgcp_1``, showed the
same fault on its own: with the kit's tables the second flop copied the
first on every edge, and with the replacement below the chain shifted one
stage per edge, as it does in Icarus. The clock gates, the SRAM model and
the netlists themselves were not at fault. The RTL bench uses the kit's
models only for the clock gate, whose latch has closed before the RTL's
flops update, so it was not exposed.

2. Fix
======

``scripts/power_cells.py`` writes the bench's copy of the kit's
``sg13g2_stdcell.v`` with each of its 17 UDPs replaced by a module of the
same name and ports. Flops use nonblocking assignments with asynchronous set
and reset, latches use ``always_latch`` and the multiplexers a continuous
assignment. The ``_err`` tables, which only serve X propagation, are tied
low. Each UDP instance in a cell gets an instance name, and the timing-check
copies of the pins are joined to the pins as before. The generator fails on
a UDP that it has no replacement for, or when it names no instance. The
kit's files are read only.

Two smaller changes came with it. The partition netlist's module line is
also renamed when it is written as Yosys writes it (``module hmb_part(``).
A level without SPEF, such as a synthesized netlist, is measured only when
``FLAT_PART_PARASITICS`` or ``FLAT_TOP_PARASITICS`` is set to ``none``, and
its report then gives ``SPEF: none, no parasitics read``.

3. Bench Results
================

The following table compares the benches before and after the fix. Each
bench ran the twelve tests of the testbench, and the times are single runs
without a SAIF record.

====================  ===========  =======  =======================  =========================
Netlist               Cell models  Passed   Quarter run              Workload run
====================  ===========  =======  =======================  =========================
hmb_part synthesized  kit UDPs     1 / 12   256 wrong cells, 11.5 s  1,912 wrong cells, 10.5 s
hmb_part synthesized  replaced     12 / 12  pass, 0.6 s              pass, 0.5 s
hmb_part 5_1_grt      replaced     12 / 12  pass, 1.6 s              pass, 1.3 s
hmb_part 6_final      replaced     12 / 12  pass, 1.2 s              pass, 1.0 s
hmb_top synthesized   kit UDPs     0 / 12   no grid beat, 128 s      watchdog, 135 s
hmb_top synthesized   replaced     12 / 12  pass, 0.7 s              pass, 0.7 s
====================  ===========  =======  =======================  =========================

The failing runs reported, for example:

.. code-block:: text

   55993.6 ns ERROR: frame 1 has 256 mismatching cell results
   MISMATCH reference beat 0 quadrant 0 ring 0 sector 0 (global 0) expected 1a068005 got 00000000
   205321.0 ns ERROR: grid not complete 20000 cycles after the frame closed, 0 beats
   30121.3 ns ERROR: register 000 reads 00000001, expected 484d4201

With the replaced models, the idle, quarter and workload runs of every
netlist printed the same lines as the RTL bench (frames, returns, windows
and 2,077 drain cycles), and every grid cell was checked against the
reference model. The following table gives the build times of the benches.

=====================  ===========  ========  =============
Netlist                Cell models  Threads   Build
=====================  ===========  ========  =============
hmb_part synthesized   kit UDPs     2         624 s
hmb_part synthesized   replaced     2         610 s
hmb_part 5_1_grt       replaced     2         756 s
hmb_part 6_final       replaced     2         547 s
hmb_top synthesized    kit UDPs     1         1,141 s
hmb_top synthesized    replaced     1         929 s
=====================  ===========  ========  =============

4. Power
========

Power was taken at the typical corner over each run's window, with the
chip figure as the top's own cells plus four times ``u_part0``, as in run
flat01. The synthesized pair ran as follows, with each folder holding its
netlist as ``layout/final.v``:

.. code-block:: text

   make power-ratios FLAT_BUILD=build/fix FLAT_PART_DIR=build/synth/hmb_part \
     FLAT_TOP_DIR=build/synth/hmb_top FLAT_PART_PARASITICS=none FLAT_TOP_PARASITICS=none

The routed partition ran through ``scripts/power.sh`` with the same settings
and the top bench already built, and its folder also held the extracted
SPEF as ``parasitics/typical.spef``. Each pair of netlists took about two
minutes for the three runs, their SAIF records and six power reports. The following table gives the measured power
in mW. The top's netlist is the synthesized one without SPEF in every row.

=========  ====================  ==========  =========  =========  ==========  =========
Run        Partition netlist     Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM
=========  ====================  ==========  =========  =========  ==========  =========
idle       synthesized, no SPEF  0.039       0.005      13.97      14.13       0.020
quarter    synthesized, no SPEF  2.176       0.092      14.12      22.82       0.367
workload   synthesized, no SPEF  4.492       0.391      13.51      31.47       1.562
idle       6_final, SPEF         0.029       0.005      13.97      14.09       0.020
quarter    6_final, SPEF         4.939       0.092      14.12      33.88       0.367
workload   6_final, SPEF         9.090       0.391      13.51      49.87       1.562
=========  ====================  ==========  =========  =========  ==========  =========

The following table gives the ratios against the specification's limits.
The partition's global-route database with placement parasitics gave
28.55% and 66.72%.

==================================  =====================  ==================  ======
Ratio                               Partition synthesized  Partition 6_final   Limit
==================================  =====================  ==================  ======
Idle cells / workload cells         44.88%                 28.25%              15%
Quarter cells+SRAM / workload       70.20%                 66.58%              40%
==================================  =====================  ==================  ======

Both ratios are missed. The top's own cells take 13.5 mW to 14.1 mW in
every run and are 99% of the chip's cell power at idle. In the top's
synthesized netlist 704 flops of ``u_ring_map`` are on the ungated core
clock and 255 more are behind a gate enabled by ``advance``, and all 959
are clocked through the idle run. The routed partition is at 0.3% of its
workload power at idle, but its quarter figure is 53% of its workload
figure, so the quarter ratio is missed even without the top. The root gate
passes the partition's clock in 25.2% of the quarter window's cycles against
29.6% of the workload's, while the partition receives a quarter as many
returns (``lnk_valid`` high in 6.3% against 24.9% of the cycles). The
partition's power therefore follows the time that its clock runs rather
than its returns.

5. Failure Check
================

``scripts/power.sh`` was run with the partition bench built on the kit's
tables and the top bench built with the fix. It stopped at the first run
with traffic:

.. code-block:: text

   idle      window   5088.963 to  30171.293 ns, 266376 and 129598 pins from the simulation, 43 s
   FAIL: quarter does not pass with hmb_part as netlist, see build/base/power/quarter_hmb_part.log
   POWER RATIOS FAIL

``scripts/power_cells.py`` given the kit's ``sg13g2_udp.v``, which holds the
tables but no cell, stops with ``FAIL no UDP instance found``, and given a
copy of the cell models with one extra table, with ``FAIL no replacement
for ihp_extra``.

6. Not Checked
==============

The replaced models give a known value where the kit's tables give X (an
unknown clock edge, or a notifier toggle). A two-state bench with
``--x-initial fast`` had no X to propagate before, and the four-state
checks stay with Icarus (``make xcheck``). The top's figures rest on a
synthesized netlist without clock tree or parasitics, in which ``clk_core``
drives 1,230 flops and 295 clock gates directly, so the internal power of
its clocked cells follows the timer's slew on unbuffered nets. The top's
power read the partition's Liberty view built from run route02. All chip
figures are therefore estimates, and the ratios on the routed netlists of
both levels are still to be measured. The top bench was not built on a
netlist with clock tree and scan.
