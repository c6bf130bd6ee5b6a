.. ============================================================================
.. power02.rst: register enables for the idle and quarter ratios
.. ============================================================================

=================================================
Run power02: Register Enables and Power Ratios
=================================================

The power ratios of run power01 were traced to the registers that clock
them, and the RTL was changed so that the top's registers that hold state
across idle load only when their content changes. Both levels were then
synthesized again and measured with the method of run power01 on the
synthesized pair (partition ``1_2_yosys.v``, top ``1_2_yosys.v`` of
``FLOW_VARIANT=early``, no SPEF, typical corner, the benches' windows).

1. Cause
========

The top's idle power was split by register group from run power01's idle
activity of the top's synthesized netlist, with each flop assigned to its
module by instance name and to its clock by the driver of its clock pin.
The following table gives the groups above 0.3 mW, of 13.97 mW in all.

=============================================  =====  ===========  ========
Group                                          Flops  Clock        Idle mW
=============================================  =====  ===========  ========
``u_ring_map`` drain ring lookups              704    clk_core     4.69
``u_ring_map`` edges 1 to 3                    255    ``advance``  3.05
``u_ring_table`` fetch, width and write        258    clk_core     1.69
``u_regfile`` read stages                      171    clk_core     1.13
Inferred clock gates (their own clock pins)    295    clk_core     0.70
``u_input_slice`` head and skid                65     head_load    0.32
Combinational cells                            --     --           1.42
=============================================  =====  ===========  ========

At idle ``advance`` and ``head_load`` are high, so their gates pass every
edge. The testbench drives changing data on ``s_axis_ret_tdata`` while
``tvalid`` is low, and the input slice's head loaded it on every edge, so
the compare, encode and offset logic of the ring map switched at about
60 MHz (``head_range[1]`` at a density of 0.49). That is most of the
combinational figure. The drain lookups, the ring table's fetch stages and
the register file's read stages had no enable at all.

Inside the partition the quarter run clocks the four banks' read capture
and write data registers (128 flops each) on every edge that the bank gate
passes, whether or not the bank read or wrote.

2. Changes
==========

Each group now loads only when its content can change. The enables are
listed in the specification (section 5). In short:

* The input slice's head loads only with a return, and each ring map edge
  only when ``advance`` is high and the stage before holds a valid return.
* The drain lookups compare the registered ``drn_ring`` with the ring last
  looked up, and load the group register on a difference, while the ring
  table updates, and once after reset. The output register follows one edge
  later.
* The ring table's fetch stages load while the update sequence runs, and
  its width and write stages in the states that feed them.
* The register file's first read stage loads while the control slave waits
  for data (``read_busy``). ``read_wait`` in the slave now takes its reset
  synchronously, because it crosses to the core clock. The second stage is
  unchanged, because an enable on it would put the reset tree on a clock
  gate.
* In each bank, the read capture loads on the edge after a functional or
  BIST read, and the write data register with a merged word and on the edge
  after it. Both load once after reset.

Every value used downstream is the value that an unenabled register would
hold, so the ports see the same function and cycle timing.

3. Results
==========

The following table gives the measured power in mW before and after the
changes. The before figures were taken again with the benches of run
power01 on the same netlists and agree with its synthesized row.

========  ======  ==========  =========  =========  ==========  =========  ==========
Run       RTL     Part cells  Part SRAM  Top cells  Chip cells  Chip SRAM  Chip total
========  ======  ==========  =========  =========  ==========  =========  ==========
idle      before  0.0389      0.0050     13.971     14.126      0.0200     14.146
quarter   before  2.1756      0.0918     14.122     22.824      0.3672     23.191
workload  before  4.4915      0.3906     13.508     31.474      1.5624     33.036
idle      after   0.0371      0.0050     2.4626     2.6110      0.0200     2.6310
quarter   after   1.8250      0.0918     3.0043     10.304      0.3672     10.672
workload  after   3.7116      0.3906     5.7173     20.564      1.5624     22.126
========  ======  ==========  =========  =========  ==========  =========  ==========

The following table gives the ratios against the specification's limits.

===============================  ======  ======  ======
Ratio                            Before  After   Limit
===============================  ======  ======  ======
Idle cells / workload cells      44.88%  12.70%  15%
Quarter cells+SRAM / workload    70.20%  48.23%  40%
===============================  ======  ======  ======

The script printed:

.. code-block:: text

   idle cells / full-load cells:               12.70% (limit 15%) met
   quarter cells+SRAM / full-load cells+SRAM:  48.23% (limit 40%) missed
   POWER RATIOS FAIL

At idle the top now takes 2.46 mW. Of that, 0.60 mW is the 309 inferred
clock gates' own clock pins, 0.67 mW the register file (its read stage runs
for each of the run's 300 status polls), 0.33 mW the four root-gate
registers and 0.15 mW the control slave on ``clk_ctrl``.

The following table gives the cell counts after synthesis.

=========  ===================================  ==============  ==============
Level      Count                                Before          After
=========  ===================================  ==============  ==============
hmb_part   cells without buffers and ties       46,795          46,692
hmb_part   flops / clock gates                  7,866 / 112     7,874 / 120
hmb_top    cells without buffers and ties       30,856          31,095
hmb_top    flops / clock gates                  8,138 / 296     8,166 / 310
=========  ===================================  ==============  ==============

Both stay within the specification's limits of 48,000 and 42,000.

4. Quarter Load
===============

The quarter ratio is still missed. The partition's quarter power is 49% of
its workload power and the top's is 53%. Run power01 found that the root
gate passes the partition's clock in 25.2% of the quarter run's cycles
against 29.6% of the workload's, and the registers that run on every such
cycle set the partition's power. Before the change the merge window took
0.78 mW of the partition's 2.18 mW in the quarter run (1,335 flops behind
per-entry gates and 180 ungated state flops), and the bank change does not
touch it. The link input register (36 flops) and the registered drain and
threshold inputs (48 flops) are also clocked on every edge, but they are
port registers, and an enable for them would come from a partition port.
They were left as they are. Closing the ratio needs the root gate and the
window's gates to open for fewer cycles at a quarter of the rate, which is
a change of the clock structure rather than of an enable.

5. Not Checked
==============

The figures rest on synthesized netlists without clock tree, placement or
SPEF, so they are estimates. A clock tree adds buffers that switch at idle
on the paths to the 309 clock gates and the top's remaining ungated flops,
and the ratios on routed netlists of both levels are still to be measured.
Timing of the new enables was not checked after placement. Three of them
are new kinds of path: ``s_axis_ret_tvalid`` to the input slice's head gate,
``read_busy`` from ``clk_ctrl`` to a ``clk_core`` gate, and the bank
enables at the partition's gated bank clocks. The synthesized partition,
timed against its constraints without placement, gave -1.44 ns on the bank
merge path into ``write_data_q`` against -0.73 ns before, where only the
flop's enable changed, so the difference comes from technology mapping and
must be rechecked after placement.

The testbench passes all twelve tests on the RTL and on both gate-level
benches. Top-level line coverage fell from 100% to 99.84% and branch
coverage to 99.81%, because the positive clamp of the offset product
(``hmb_link_tx`` line 89) was reached only by idle data that the ring map
no longer loads. No test sends a valid return whose range lies that far
above its ring centre.
