.. ---------------------------------------------------------------------------
.. r56_third_rebuild_grt_repair.rst    third rebuild, repair at global route
.. ---------------------------------------------------------------------------

=====================================================================
r56: third rebuild, repair at global route, revision B on a routed top
=====================================================================

The machine was new and its build folder empty, so both partitions were
built again from synthesis (``make partitions STAGE=cts``, 7 threads each)
on 67e1bff, which holds every merge of runs r51 to r54: the feed chains
around the macros (r52), the scan-out port buffers, and the chains
stitched again by clock leaf after the balance (r54). Global routing then
ran with the new bounded repair of ``flow/grt_repair.tcl`` (b2eefd1,
32b5809, 89be234). Figures are at SS in the functional mode unless stated.

1 Placement
-----------

=================  =======================  =======================
Figure             ``sar_ingress``          ``sar_egress``
=================  =======================  =======================
setup WNS before   -302.7 ps                -365.0 ps
setup WNS after    -125.0 ps                -139.7 ps
setup TNS after    -10.37 ns                -6.74 ns
hold WNS           -8.2 ps                  -10.4 ps
cells after        107,922                  154,584
SLVT after         5.5%                     9.4%
repair time        1,017 s                  1,041 s
=================  =======================  =======================

``sar_egress`` is where run r53 left it (-141.3 ps), its worst path the
pool writer's ``a2_cand_normal``. ``sar_ingress`` lost 102 ps against run
r53 (-22.6 ps) with the same placement settings: its worst path now runs
from the packer's ``s4_valid`` through 25 cells into the assembly's
allocator rows (``u_cell_asm.g_alloc[0].g_rows.row_q[3]``, 1,014 ps of
data), with an ``OAI21x1`` driving 25.6 fF at 269 ps of slew that the
repair's 50 passes did not reach. The partition's inputs changed since
run r53 only in the scan stitch (scan-out buffers and the stitch order), so
the placements differ; why the repair left that cell unsized was not
traced. The placement target (-47 ps) is met by neither partition.

2 Trees
-------

=========================  =======================  =======================
Figure                     ``sar_ingress``          ``sar_egress``
=========================  =======================  =======================
balance (sinks, SS)        555.7 to 624.8 ps        998.3 to 1,067.4 ps
setup WNS before repair    -308.4 ps                -246.3 ps
setup WNS after repair     -187.5 ps                -239.1 ps
setup TNS after repair     -37.9 ns                 -50.6 ns
setup repair time          2,896 s                  4,603 s
hold SS before, after      -87.5, -56.5 ps          -149.7, -91.3 ps
hold FF before, after      -86.2, -63.2 ps          -192.2, -112.6 ps
hold endpoints failing     7,620                    8,437
hold buffers, time         1,628, 737 s             17,687, 3,030 s
=========================  =======================  =======================

Both tree stages ended this time; ``sar_egress``'s had not ended in run
r53 (31,681 failing hold endpoints). With the chains in tree order
``sar_ingress``'s hold repair needed 1,628 buffers (13,963 at the bound in
run r53) and ended within its bound. ``sar_egress``'s balance spans 69 ps
at SS with insertion near 1 ns, and its hold repair ended at -91.3 ps
(SS) within the bound after 51 minutes.

3 Repair at global route
------------------------

The stage now repairs with the router's parasitics
(``flow/grt_repair.tcl``): ``repair_design``, setup rounds of
``repair_timing -repair_tns 20 -max_passes 10`` of which none starts after
30 minutes, hold at both corners with a 10 ps margin and at most 3% of the
cells as buffers, each followed by legalisation and an incremental global
route; the SLVT share is guarded as in the ECO stage. The first try on
the top stopped on a variable that the flow does not pass to this stage
(``DETAIL_PLACEMENT_ARGS``); 89be234 gives the stage its own.

``sar_ingress`` (``5_1_grt.rpt``, 8 threads, 1 h 45 min for the stage, 72
min of it in the repair, 4.8 GB peak):

=================  ==========  ============  ==========  ==========  ==========  =======  ======
Step               SS setup    SS TNS        SS hold     FF hold     FF hold     cells    SLVT
                   WNS (ps)    (ns)          WNS (ps)    WNS (ps)    TNS (ps)
=================  ==========  ============  ==========  ==========  ==========  =======  ======
before             -210.2      -63.27        -32.8       -33.3       -990.1      147,322  4.72%
repair_design      -205.6      -59.79        -32.8       -33.3       -996.8      147,378  4.72%
setup round 1      -148.8      -21.20        -32.8       -33.3       -996.6      147,445  4.97%
after hold repair  -166.3      -21.76        -6.4        -23.4       -43.4       148,865  4.93%
=================  ==========  ============  ==========  ==========  ==========  =======  ======

The one setup round took 42.6 minutes, so no second round started. The
hold repair (1,148 endpoints, 1,232 buffers) gave back 17.5 ps of setup on
the worst path. The worst setup endpoints are still the allocator rows
of section 1 (-166.3 ps); the worst hold endpoints are the transmit
planes' ``credit_port`` flops fed from the ``fab_tx_credit`` inputs
(-23.4 ps at FF), which the repair left. Against run r53's global route
(-149.9 ps setup, -72.0 and -49.1 ps hold, no repair) hold is much
better and setup no better, since this placement started 102 ps worse.

The top on the partitions' placed views (``make final DESIGN=salina_sar``
at 4 threads): the repair took setup from -117.2 to -109.8 ps and TNS from
-1.98 to -0.67 ns in 6 minutes, and left hold at -86.5 ps SS and -25.9 ps
FF: four setup rounds in a row gained nothing after the first, and the
hold repair added 20 buffers. A round that gains nothing should end the
loop; the script does not yet check that.

``sar_egress`` (4 threads, started 12:52): its global route used all 50
overflow passes and ended with 3 overflows (1 horizontal, 2 vertical; 29.8%
of the resources used) after 1 h 35 min (run r46 had none after 16 passes
on its older tree). The stage goes on with the overflow as the route
record's miss; its repair was in ``repair_design`` at 15:24, so it has no
figure here.

4 The top routed, and revision B's ECO on it
--------------------------------------------

The top's detailed route on the partitions' placed views ended with no
violation after 1 h 12 min at 4 threads beside the partitions' stages
(15.1 GB peak; run r51: 26 minutes). Its final stage stopped in the GDS
merge, since the partitions have no GDS yet.

``make eco-b`` then ran on the routed top (``ECO_B_START`` its
``5_route.odb``, the partitions' placed databases for the count). Two
faults of ``flow/eco_b.tcl`` showed on the routed database and were fixed
(aa36df0): the first repeater stopped ``insert_buffer`` in the detailed
placer's ``pointOffMacro`` (signal 8), since the session had no placer
grid, and the count found the fill cells that ``remove_fillers`` had taken
out. With one locked ``detailed_placement`` pass ahead of the insertions
and the fill cells out of the list, its report reads:

.. code-block:: text

   Cells added and moved against the 270261 standard cells of the three levels (7755 top, 107922 sar_ingress, 154584 sar_egress)
     repeaters on the egress port nets      280
     repeaters on the gate's inputs          4
     cells moved                             1
     added and moved                    0.105% of at most 4%
   Port slack at the revision B budgets, pins of revision B, with the repeaters
     group            WNS ps  failing
     egress_out         49.6        0
     fabric_in        -100.1        2
     fabric_out       -140.0      121

The port slack is at placement parasitics on the partitions' placed views.
The fabric groups miss revision B's budgets with revision A's pins as
well (the same figures before the ECO), so they are not the ECO's. The
ECO's detailed route of the top read 7,739, 297 and 451 violations after
its first three passes and was still running when this record was
written; its end, the routed
port slack and B's sign-off run are not in this record.

5 Not done
----------

* Neither partition was detail-routed to the end in this session: the
  repair at global route ended at 14:00 and a route of ``sar_ingress``
  takes about three hours here (run r53), more than the session had left.
  A route of ``sar_ingress`` from this global route was started at 8
  threads and stopped after 45 minutes in its first pass (30% of the
  pass, 19,350 violations, 31.6 GB resident) to leave the machine to the
  CI trial; nothing of it is comparable with run r53.
* No sign-off run, no views of final databases, no flat timing.
* The ECO stage's repair without pin swaps (4d97215) has not run: there
  is no routed partition database on this machine.
* The DRC column of run r53 at x = 412.9 um was read on this rebuild's
  floorplan only: it is the VSS M9 strap's column of M2-to-M9 stacks, one
  at each of the 41 rows from y = 38 to 60 um, at the mouth of the 20 um
  channel between ``u_asm_3`` and ``u_asm_7`` through which every wire to
  ``u_asm_7``'s west-edge pins runs. Every strap has such a column; this one
  stands where the channel's wires gather. Not fixed.
