.. ---------------------------------------------------------------------------
.. r48_eco_stage.rst    timing repair of the routed database by ECO
.. ---------------------------------------------------------------------------

==========================================================
r48: ECO stage on the routed database, tried on a stand-in
==========================================================

The last timing misses of each level are to be repaired by ECO
on its routed database, in a stage of the flow with its own make target,
with the repair bounded in time and the SLVT share held within 28%. This
run adds that stage (``make eco``) between the route and final stages. No
level of the design had a routed database in this session, so the stage
was tried on a small stand-in block taken from the flow's own examples and
run through the project's make targets under the name of
``sar_ingress``. Unless stated, figures are from OpenRCX parasitics on the
routes at SS in the functional mode.

1 The stage
-----------

``make eco DESIGN=<level>`` runs ``flow/eco.tcl`` on the level's
``5_route.odb`` with both corners loaded and writes ``5_4_eco.odb`` and
``eco.rpt``. The stage's content stamp covers its scripts, its settings
(``flow/eco.mk``), the constraints and ``grt_pre.tcl``, and the route
stage's stamp. ``make final`` now depends on ``eco`` and starts from
``5_4_eco.odb``. The platform does no metal fill, so ORFS's fill step only
copies ``5_route.odb``, and the final stage makes that copy from the ECO's
database instead (it stops if fill is ever turned on). The stage applies
the route stage's memory check, because its detailed route reads the whole
level.

The stage runs the following steps, each timed in the report.

1. The routed database is extracted in a session of its own (section 3).
2. The database is read with the flow's constraints (``flow/flow.sdc`` on
   the level's functional SDC) and propagated clocks, and timed on that
   SPEF for the "before" figures. The SLVT share is counted as
   ``make slvt-share`` counts it, and the stage stops if it is over 28%.
3. Fillers are removed, ``grt_pre.tcl`` sets the route stage's layers and
   adjustments (its copies of the macro obstructions are removed again),
   and incremental global routing starts.
4. ``repair_design``, then setup repair in at most four rounds of ten passes
   over the worst 20% of the failing endpoints, with no round started after
   60 minutes, then hold repair with a 10 ps margin and at most 2% of the
   cells added as buffers. The repair is timed on the global routes'
   estimate (section 3). After each step the SLVT share is counted again:
   within 2 points of the limit SLVT cells are barred from the rest of the
   repair, and above it the stage stops.
5. Every cell that is neither new nor resized is locked, the others are
   legalized (``DETAIL_PLACEMENT_ARGS``), and the locked cells are set back
   to PLACED.
6. The wire of every net with a pin that is new, gone, moved or on a
   resized cell is removed, incremental global routing ends, and the
   detailed router runs with the route stage's eight iterations. On
   DRT-1231 the wires of the named pins' nets are removed too and the
   router runs again, up to three runs.
7. Fillers are placed again, supplies connected, the database written,
   extracted and timed for the "after" figures.

A level on which the repair changes no cell keeps its routed database as
it is, and the routing steps are skipped.

2 Trial on the stand-in
-----------------------

The stand-in was built by the stock flow with the platform's slow
libraries, SLVT barred, an 800 ps clock, 28 ps of setup and 60 ps of hold
uncertainty (raised so that hold fails at FF), and no timing repair after
the tree, as ``sar_ingress`` was routed in run r46. Its routed database
(sha256 0510fd1f5873) was copied into a scratch build folder with a stamp
standing in for the route stage, and ``make -o route final`` and ``make -o
route eco-case`` ran there at 4 threads with ``FLOW_SDC`` and
``DESIGN_NAME`` pointed at the stand-in, on the scripts of acf3390 and the
make targets of 3b9624f. The following table gives the figures of
``eco.rpt``.

=======================  ============  ============  ===============
Figure                   Before        After         Estimate after
=======================  ============  ============  ===============
setup WNS, SS            -158.4 ps     -48.5 ps      -85.5 ps
setup TNS, SS            -407.4 ps     -53.1 ps      -137.5 ps
hold WNS, SS             +25.2 ps      +60.6 ps      +56.1 ps
hold WNS, FF             -16.2 ps      +7.1 ps       +10.3 ps
hold TNS, FF             -193.5 ps     0.0 ps        0.0 ps
setup WNS, FF            +217.3 ps     +255.4 ps     +226.9 ps
standard cells           357           437           437
SLVT share               0.00%         8.70%         8.70%
=======================  ============  ============  ===============

The repair added 80 hold buffers and resized 38 cells, all 38 to SLVT, and
legalization moved 8 of the resized cells. The detailed router routed 334
of the 502 nets, 80 of them new. The stage removed the wires of 92 nets,
and the repair commands had removed the other changed nets' wires
themselves (a master swap made directly in the database keeps them). The
router ended its fourth iteration with no violation:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 36.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco: SS setup WNS -158.4 to -48.5 ps, TNS -407.4 to -53.1 ps, hold WNS SS 25.2 to 60.6 ps,
   FF -16.2 to 7.1 ps, 80 cells added, 38 resized, SLVT 0.00% to 8.70%, 0 router violations, 32 s

The stage took 32.3 s, of which 22.3 s in the detailed route and 6.8 s
reading the database and libraries, and the final stage about 14 s, at
1.4 GB peak. ``make slvt-share`` read 8.70% of 437 cells in
``6_final.odb``, so the final stage took the ECO's database. A second
``make -o route final`` kept both results ("inputs unchanged"). Setup was
not met, because the bounds ended the repair: the rounds after the first
each took one endpoint of the three left.

The routes were also checked outside the router's own count. The
router's whole-die check (``drt::check_drc``) found no marker on the start
and 8 on ``6_final.odb``: M2 spacing and end-of-line keep-out on two
rerouted nets, a hold buffer's output and the input of a NAND2 swapped to
SLVT. The
platform's KLayout deck found 25 markers on the final GDS, against 21 on
the same block taken to its final GDS by the stock flow without the ECO
(M4.S.5 12 against 8, V1.S.4 4 against 3, the others equal). A second
detailed route in a fresh session also reported no violation, so the
router does not see these markers.

3 Traps met
-----------

The following table gives each trap met while the stage was written, with
its cause and the fix or the stage's behaviour.

==============================  ============================================  ==========================================
Trap                            Cause                                         Fix or behaviour
==============================  ============================================  ==========================================
pin not visited, crash          OpenRCX's extraction rewrites every wire of   the start is extracted in a session of its
                                the database in its own order, after which    own (``flow/eco_extract.tcl``), the result
                                the detailed router loses pins of nets the    only after it is written
                                ECO did not touch; seen on the unchanged
                                start too (5,676 markers)
wire load models (EST-0027)     the resizer cannot extract the nets it        repair timed on the global routes'
                                changes when timing runs on a SPEF            estimate, which the report gives beside
                                                                              the extracted figures
DRT-0509                        ``detailed_route -bottom_routing_layer`` is   layers from ``set_routing_layers`` of
                                an error in this OpenROAD                     ``grt_pre.tcl``, as the route stage's
hold buffers over the bound     the resizer allows at least 100 buffers       none; on a partition 2% is far above that
                                whatever the percentage                       floor
DPL-0036 on 81 cells            a first trial at 90 ps of hold uncertainty    the stage stops; the trial used 60 ps
                                added hold buffers worth 32% of the area
                                among locked cells
ODB-1200 in hold repair         a probe of hold repair alone at 90 ps: a      the stage stops on it; not seen in the
                                load pin not on its net                       stage's own order
==============================  ============================================  ==========================================

A full global route ahead of the incremental one was tried and changed
none of the figures, so the stage starts the incremental route on the
routed database's own guides. DRT-1231 did not occur.

4 Checks
--------

``make eco-case`` ran on the stand-in and saw the stage stop on both bad
inputs:

.. code-block:: text

   eco: FAIL, no routed database .../sar_ingress/checks/missing.odb
   eco-case: the check failed the bad input, as it must
   slvt_swap: 178 of 357 LVT cells swapped to SLVT
   eco: FAIL, SLVT share 49.86% (178 of 357 cells) in the routed database, over the limit of 28%
   eco-case: the check failed the bad input, as it must

The SLVT bound was tried with lower limits given on the command line. The
following table gives the outcome of each trial.

===============  ==========================================================  ==============
Limit            Outcome                                                     SLVT at end
===============  ==========================================================  ==============
28% (stage's)    no bar; 38 cells swapped to SLVT                            8.70%
12%              10.36% after round 1, SLVT barred, no further swap          8.47%
8%               10.36% after round 1, stage stopped                         none written
===============  ==========================================================  ==============

With an 1,200 ps clock and 8 ps of hold uncertainty nothing failed, the
stage wrote the routed database unchanged ("eco: nothing repaired"), and
``make final`` ran on it.

5 Not run or not checked
------------------------

* No level of the design has run the stage. Run time, memory and the
  repair's bounds on a partition of 130,000 cells are unknown, and the
  route stage's memory check is applied to the stage as a precaution.
* The stand-in has no macros, so the removal of ``grt_pre.tcl``'s second
  set of M5 and M7 obstructions ran on none, and the top (partitions as
  macros) was not tried.
* The 8 markers of the router's whole-die check and the 4 extra markers
  of the platform's KLayout deck were not traced. The stage reports the
  router's own count only. Sign-off was not run on the stand-in.
* The time bound (no round after 60 minutes), the hold buffer bound
  (RSZ-0060) and the DRT-1231 retry did not trigger. The retry's parsing
  was tried on two sample messages, one for a cell pin and one for a port.
* Setup repair on the stand-in stopped 48.5 ps short with the stage's
  bounds, and no wider bound was tried.
* ``flow/eco_b.tcl`` passes the layer options that DRT-0509 refuses, so
  its routing branch would stop on a routed top. It was not changed here.
