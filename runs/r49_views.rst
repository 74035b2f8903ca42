.. ---------------------------------------------------------------------------
.. r49_views.rst    hand-off views built from placed databases
.. ---------------------------------------------------------------------------

===================================================
r49: hand-off views built from placed databases
===================================================

``make views`` replaced its placeholder at 031723b and was tried at fd846cf
(the same scripts as 223375c, with the documents added). No level had a
final database, so the trial ran ``make views VIEWS_STAGE=3_place NUM_CORES=2``
in a build folder of its own on the databases of the following table. The
partitions' databases and their place stamps were copied from the lead's
build once each partition's place stage had ended. The top was then placed
in this folder on the partitions' placed views, and revision B's ECO was
run on that placement.

=========================  =================================================  ============
Database                   Made by                                            sha256
=========================  =================================================  ============
``sar_ingress`` 3_place    the lead's build at b625f13, copied at 04:04 UTC   e234c3bfb358
``sar_egress`` 3_place     the lead's build at b625f13, copied at 04:22 UTC   ea7254b276bf
``salina_sar`` 3_place     ``make place DESIGN=salina_sar NUM_CORES=2``       560aec2ac8fd
``salina_sar`` eco_b       ``make eco-b`` with the three 3_place databases    b164f5d6ca03
=========================  =================================================  ============

The ECO added 284 repeaters and moved one gate, 0.106% of 269,190 cells, as in
run r44.

1. What each view came from
===========================

Every view below was made by ``make views`` from the databases above,
except the GDS. The following table gives what each one was built from.

================  =========================================================================
View              Source in this trial
================  =========================================================================
GDS               text stand-ins of 115 to 117 bytes at each level's ``6_final.gds`` and
                  at ``revb/6_final.gds``, written by hand for the trial; not layouts
LEF, Liberty      partitions: ``make abstract`` on 3_place with the placement estimate;
                  top: ``scripts/view_model.tcl`` on 3_place and eco_b with the SPEF below
netlist           the placed databases, without taps, fillers and decaps
SPEF              placement estimate, because no database held wires, so the extraction
                  branch did not run
SDC               ideal clocks, because no database held a tree, so no port delay carries
                  a reference pin
timing reports    ideal clocks and placement-estimate parasitics
================  =========================================================================

Each step ran in its own session at 2 threads. A partition's ten steps
took 4.5 min (``sar_ingress``) and 4.7 min (``sar_egress``), a timing
session about 35 s, and the top's fifteen steps of each revision, both
revisions and the collection together, 3.0 min. ``sar_egress``'s SS functional timing session peaked at
1.46 GB. The slow, typical and fast SPEFs of each level were identical
byte for byte, because the platform's rules and the placement estimate
hold one set of RC.

2. Results
==========

The following table gives the worst slack of each functional report in
ps. The SS figures equal those of the flow's own placement reports of the
same databases (``3_place_timing.rpt``), and revision B's top at SS equals
the ECO's fabric out figure at revision B's budget.

=====================  ========  ========  ========  ========  ========  ========
Level, revision        Setup SS  Setup TT  Setup FF  Hold SS   Hold TT   Hold FF
=====================  ========  ========  ========  ========  ========  ========
``sar_ingress``        -22.6     +22.0     +44.7     -7.8      -9.8      -8.9
``sar_egress``         -141.3    +82.1     +151.4    -10.4     -11.2     -9.9
``salina_sar``, A      -0.6      +80.1     +127.3    -8.1      -7.3      -10.0
``salina_sar``, B      -66.6     +14.1     +61.3     -8.1      -7.3      -10.0
=====================  ========  ========  ========  ========  ========  ========

In shift mode every setup slack is positive (+400.3 ps at the top at SS,
+1,752.9 and +1,773.5 ps in the partitions). The placement estimate left
drivers without parasitics: 16 in ``sar_ingress``, the read data bits 248
to 255 of both residue SRAMs, 30 in ``sar_egress``, not listed,
and one in the top (``place3528/Y``).

The collection wrote 47 files a revision, 643 MB each, and revision B
linked its 30 partition files to revision A's. The manifest of revision A
begins as follows, with the top's rows (sha256 cut to 12 characters here):

.. code-block:: text

   # salina_sar hand-off views, revision A
   # written by make views (scripts/collect_views.py) at commit fd846cf, 2026-12-23 04:44 UTC
   # sar_ingress database .../sar_ingress/base/3_place.odb sha256 e234c3bfb358...
   # sar_egress database .../sar_egress/base/3_place.odb sha256 ea7254b276bf...
   # salina_sar database .../salina_sar/base/3_place.odb sha256 560aec2ac8fd...
   # sha256 bytes view source
   61605ce886e0        115 salina_sar/salina_sar.gds
   8fc0ce9ee7a7     212084 salina_sar/salina_sar.lef
   480a0056f623     764331 salina_sar/salina_sar.v
   1fffda4c9bc3    1039231 salina_sar/salina_sar_slow.lib
   18b914258027    4185429 salina_sar/salina_sar_slow.spef
   823ba0985f8e    1037157 salina_sar/salina_sar_typical.lib
   18b914258027    4185429 salina_sar/salina_sar_typical.spef
   f2e909143ad9    1036236 salina_sar/salina_sar_fast.lib
   18b914258027    4185429 salina_sar/salina_sar_fast.spef
   0f59f37ff1ad     366721 salina_sar/salina_sar_func.sdc
   af745fbbde48     367888 salina_sar/salina_sar_shift.sdc
   9b0926cdde87      18779 salina_sar/timing/salina_sar_func_slow.rpt

Revision B's func SDC (8d52fabef2d8) differs from revision A's only in the
egress and fabric budgets, 470 and 489 ps in place of 376 and 423 ps.
``sha256sum -c SHA256SUMS`` passed in both folders. The top's LEF holds
1,255 pins, the 1,253 signal pins and VDD and VSS on the M9 straps, and
revision B's egress pins lie on M5 on the south edge.

3. Failures and stamps
======================

Before the stand-ins were written, the target stopped before any step:

.. code-block:: text

   views: no .../salina_sar/results/asap7/salina_sar/base/6_final.gds
   views: no .../sar_ingress/results/asap7/sar_ingress/base/6_final.gds
   views: no .../sar_egress/results/asap7/sar_egress/base/6_final.gds
   views: no .../salina_sar/results/asap7/salina_sar/revb/6_final.gds
   views: inputs missing, no view built

``make views-case VIEWS_STAGE=3_place`` saw the collection stop on both
of its damaged inputs:

.. code-block:: text

   views: no salina_sar timing func slow: .../case/missing/timing/salina_sar_func_slow.rpt
   views-case: the check failed the bad input, as it must
   views: salina_sar/salina_sar_func.sdc (.../case/sourced/salina_sar_func.sdc) sources another file, line 48: source /opt/signoff/sdc.tcl
   views-case: the check failed the bad input, as it must

A timing step given a partition model that does not exist stopped with
``views: no Liberty .../sar_ingress_slow.lib`` and make's error, and the
next ``make views`` ran that step alone and wrote the same report (same
sha256). After the SDC script changed, only the top's SDC and model steps
of both revisions ran again. A run with nothing changed kept all 52 steps
and took 7 s.

After a change to the shared library procedures (23e0fb9), every step
except the partitions' abstracts ran again, 50 sessions in about 12 min, and
all 94 collected files of both revisions came out byte for byte as before.

The first trial wrote the clock period as 940.9999 ps, the timer's single
precision value at four decimals. The SDC is now written at three
(941.000).

4. Probe of the reference pins
==============================

A copy of ``scripts/view_sdc.tcl`` that takes the clocks as propagated
was run once on the placed top, outside ``make views``, to see the form
that a final database will give. It wrote 2,500 port delays with a
``-reference_pin``. Read back in a session with the slow corner alone,
the input delay of ``apb_paddr[0]`` counted from
``u_apb_slave.cross_wdata[21]$_DFFE_PP_/CLK`` at 172.2 ps, so the stand-alone
file resolves its register pins against the top's netlist.

5. Not run or not checked
=========================

* No final database. Extraction with the platform's rules, the reading of
  the SPEF before and after the SDC with a tree, propagated clocks and the
  reference pins have not run through ``make views``.
* The GDS views of this trial are stand-ins. No target writes revision B's
  GDS (``make eco-b`` writes ``eco_b.odb`` and ``eco_b.v`` only), so
  ``make views`` stops at ``revb/6_final.gds`` until one does, and
  ``VIEWS_REVISIONS=A`` builds revision A alone. The stand-in inputs were
  deleted after the trial, and the collected trial views were left in the
  trial's build folder.
* The three SPEFs of a level carry the same RC, so two of them are copies.
  Routed SPEFs of the partitions will be far larger than these (84 and
  111 MB), and their size was not measured.
* With a tree, the stand-alone SDC names register pins of the top, so a
  chip flow that reads the top's Liberty model alone cannot resolve it.
  Whether the chip wants budgets against the ideal clock at the pin
  instead is open.
* The stand-alone SDC repeats the SRAMs' derates once for each corner
  loaded, with the same values.
* The top's timing reports time the partitions by their models. Flat
  timing across the levels is ``make flat-timing``'s, which did not run.
* The timing models were not compared with the netlists' own timing, and
  the top's LEF was not checked against the chip's grid.
* The unannotated drivers of ``sar_egress`` were counted, not listed.
