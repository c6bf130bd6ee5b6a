.. ============================================================================
.. clean03.rst: make signoff from a clean clone of release 1.2's sources
.. ============================================================================

=====================================================
Run clean03: make signoff from a Clean Clone, Started
=====================================================

1. Purpose
==========

Run clean03 is ``make signoff`` from a clean clone of commit f2406df, whose
stage inputs are release 1.2's (run route15 took the same files into its
clone during its run), with an empty build folder and the threads pinned as
in route15:

.. code-block:: sh

   make signoff FLOW_THREADS=8 TOP_THREADS=7 PART_SIGNOFF_CORES=8 SIGNOFF_ARGS=--record

It is the end-to-end run from one commit that route15 was not. It started
at 13:12 UTC. This record is written while it runs; a later run of the same
command in the same clone resumes it from its stage stamps.

2. Progress
===========

The following table compares the databases that clean03 had written by
14:51 with route15's, by the sha1 of each file.

==========  ======================  ========  ========  ==================
Level       File                    route15   clean03   Result
==========  ======================  ========  ========  ==================
hmb_part    ``2_1_floorplan.odb``   f3bbabc2  f3bbabc2  equal
hmb_part    ``3_place.odb``         62d99a23  62d99a23  equal
hmb_part    ``4_cts.odb``           46783ea3  46783ea3  equal
hmb_part    ``5_1_grt.odb``         80c0f799  ddd41fe0  differs; its DEF
                                                        and route guides
                                                        are equal
hmb_top     ``3_place.odb``         00f51094  00f51094  equal
hmb_part    ``5_2_route.odb``       a5ce49a6  a5ce49a6  equal (14:38)
hmb_top     ``4_cts.odb``           c64f7b9f  c64f7b9f  equal
hmb_top     ``5_1_grt.odb``         2aa299bb  afba1545  differs
hmb_top     ``5_2_route.odb``       6b0aeeaf  6b0aeeaf  equal (14:51)
==========  ======================  ========  ========  ==================

The two partition global-route databases were each written out as DEF and
as route guides by ``write_def`` and ``write_guides`` in a scratch session,
and both files are byte for byte the same in the two runs, so the
databases differ in content that the layout does not carry (the step's
log differs only in the clone's paths and run times). Their repair was the
same: 22 buffers from the electrical repair, 10 setup buffers and 28
resizes, 48 hold buffers for 357 endpoints, in 10 min 36 s against route15's
11 min 41 s (route15's first two starts of this step took over an hour and
failed, section 3 of its record). Both levels' routed databases are byte
for byte route15's, and the DEF written from each in a scratch session is
the same too, so the global-route databases differ only in what detailed
routing does not read. The later stages, ECO rounds, whole runs and own
checks had not run when this was written.
