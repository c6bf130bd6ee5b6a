.. ============================================================================
.. clean01.rst: make signoff from a clean checkout, in two segments, lost
.. ============================================================================

==============================================================
Run clean01: ``make signoff`` from a Clean Checkout, Not Ended
==============================================================

Run clean01 ran ``make signoff`` in a fresh clone of the repository, with a
build folder of its own, to show that the committed files rebuild the
signed-off layouts and their figures. It ran in two segments, because the
first was stopped when its time on the machine ran out, and the make
resumed from its stage stamps. It reproduced the partition's whole sign-off run (SIGNOFF
PASS) and the layouts and judged figures of both levels. It did not end:
the top's whole run was killed once for lack of memory, its second start
had passed every check up to the IR drop when the machine was replaced,
and the build folder, with every log, database and report of this run, was
lost with it. The figures below were read from those files while the run
went on and can no longer be read again.

1. Commands
===========

Both segments pinned the thread counts of the released layouts:

.. code-block:: text

   segment 1  make signoff FLOW_THREADS=8 TOP_THREADS=7 PART_SIGNOFF_CORES=8
              clone of 0e41f5a, flow commit 7d7ee75 pulled 14 min after the
              start (no stage had read the changed files yet); at nice 19,
              beside the stages of run route14
   segment 2  make signoff FLOW_THREADS=8 TOP_THREADS=7 PART_SIGNOFF_CORES=8
              SIGNOFF_ARGS=--record
              the clone pulled to a3edec5 before the start, and to
              5d41b93 three minutes after it (the view read-back alone
              changed)

Neither pull changed an input of a stage that had already run: the stage
stamps hash their inputs' content, and every stage that segment 1 had ended
was taken up, not rerun, in segment 2.

2. Timeline
===========

The following table gives the steps in the order that they ended (UTC).

=====================  =====================================================
Time                   Step
=====================  =====================================================
Dec 25 23:04           segment 1 started
Dec 26 02:31           both levels built to detailed routing; routed
                       databases equal to those signed off (run route14,
                       section 7)
03:21                  the partition's ECO round 1 ended
03:51                  segment 1 stopped (its time on the machine ended), inside the
                       partition's ECO round 2
04:25                  segment 2 started; ECO round 2 redone from its start
05:06                  ECO round 2 written, then judged by sign-off: pass
05:17 to 05:25         the partition's views from the judged layout
05:25 to 05:34         the top's final stage on those views
05:34 to 07:20         the partition's whole sign-off run: SIGNOFF PASS
about 06:25            the top's ECO round 1 judged by sign-off: pass
06:49                  the top's whole run killed by the kernel for lack of
                       memory (below)
07:22                  make stopped in flat-timing, whose inputs
                       the top's whole run had not yet written
07:23                  the top's whole run started again alone, as its own command
07:50                  every check of it up to and including ``ir`` passed;
                       mutants, rtl, lvs, drc, levels, goals and record
                       were still to come
about 08:00            the machine was replaced; the build folder was lost
=====================  =====================================================

The segments add up to about 8 h 20 min of wall time up to the loss
(4 h 47 min and about 3 h 35 min), of which about 40 min repeated the part
of ECO round 2 that segment 1 had done, and the first segment ran at low
priority beside other runs.

3. Memory
=========

At 06:49 both whole runs were in their DRC decks, the top's scan-shift
simulation ran beside them, and bench runs of another piece of work shared
the machine. The kernel killed the top's sign-off process (about 9 GB) when
the machine's 47 GB ran out. ``make signoff`` now starts the top's whole
run only after the partition's has ended (09195fc), with the simulations
beside the top's run.

4. Results Against the Released Build
=====================================

The following table compares the clean build with the build that was
signed off (route12's partition ECO round 2, route14's top ECO round 1).
Digests are sha1, the first eight digits.

================================  ================================  ====
Item                              Clean build                       Same
================================  ================================  ====
hmb_part eco2 ``6_1_fill.odb``    b0d7be16                          yes
hmb_part eco2 ``6_final.v``       bfadfd1a                          yes
hmb_part views                    LEF and three Liberty files       yes
hmb_top eco1 ``6_1_fill.odb``     612593f1                          yes
hmb_top eco1 ``6_final.v``        c4d4a0a9                          yes
GDS of both levels                equal after the date fields of    yes
                                  BGNLIB and BGNSTR were set to
                                  zero (partition eda62111, top
                                  9bc3dfb4)
hmb_part judged figures           setup +0.032 ns (func, slow),     yes
                                  hold +0.063 ns
hmb_top judged figures            setup +0.137 ns, hold +0.060 ns   yes
================================  ================================  ====

The partition's whole run ended SIGNOFF PASS with 28 checks. Its lock check
reported N/A, because the clone holds no copy of the locked limits beside
it; ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record`` passed.
With ``--record`` it rewrote ``runs/signoff.csv`` with the 22 figures of the
committed file unchanged, and every figure of its report equalled route13's
but the RTL simulation's wall time.

The simulations that ran beside the top's first whole run passed: scan
shift of the partition and of the top (the top's in 2,438 s) and the
four-state reset check of both levels.

5. Not Run or Lost
==================

- The top's whole run did not end. Its checks after ``ir`` (mutants, rtl,
  lvs, drc, levels, goals, record) were not seen.
- The flat checks (flat timing, interface comparison, insertion delay at
  both corners), the power ratios, the BIST fault run, the analyses and
  ``make handoff`` were not run on this build.
- The logs, databases and reports were lost with the machine, so none of
  the figures above can be read again from this run. ``make signoff`` was
  started again from a clean clone as run clean02.
- No end-to-end time of ``make signoff`` comes from this run.
