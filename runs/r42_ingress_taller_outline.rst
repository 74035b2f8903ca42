.. ---------------------------------------------------------------------------
.. r42_ingress_taller_outline.rst    sar_ingress at the height its row needs
.. ---------------------------------------------------------------------------

=========================================================
r42: ``sar_ingress`` at the height that its macro row needs
=========================================================

Run r40 counted about 3,100 nets across the ingress macro row and put the
height they need at about 112 um for an upright row, against the 71.28 um
core of revision 3's first outline, which left 24.5 um of rows below the
row and overflowed by 267,039 at global route (run r38). Three outlines at
71.28 um had failed (upright, turned, pairs spread apart). This run gives
the partition that height at the same 47% starting utilization, which
makes it shorter, and judges it at placement and global route. The
figures are at SS in the functional mode with ideal clocks and placement
parasitics, at 6 threads, on main's RTL of 3f34255.

1 Outline
---------

The core is 588.06 x 111.78 um (414 rows) and holds 30,902 um2 of cells and
macros, 47.0% by the floorplan check. The macro row keeps its positions
and pin channels (upright, mirrored pairs around 20 um channels from x =
25 um), with 65 um of rows below it. ``sar_ingress`` keeps its origin, so
the die grows to 930.42 x 240.84 um (3.9:1) and the top holds a region of
338.58 x 125.28 um east of the partition, over which it carries the fabric
transmit wires and their repeaters to the chip's east edge. The corridor
for the top's APB and scan wires moves to x = 560 um in the partition.
The partition's fabric budget grows by 195 ps for those 339 um of wire (694
ps, 219 ps left inside), and ``link_up`` takes 500 ps at its input (413 ps
inside), both derived in the specification, section 12.6. The budgets of
``sar_egress`` are unchanged.

2 Results
---------

Try 1 is the outline above. Try 2 widened every pin channel to 30 um (the
row then ends at 554 um, the corridor at 570 um), because the overflow of
try 1 lay at the foot of the channels. ``make grt-judge`` routes the placed
database with two overflow passes and no tree.

======================================  ===========  ============  ============  ============
Figure                                  r38, 71 um   try 1         try 1 again   try 2
                                        (032ac86)    20 um         on main       30 um
                                                     channels      (741383c)     channels
======================================  ===========  ============  ============  ============
WNS before repair                       -252.5 ps    -261.5 ps     -303.1 ps     -354.6 ps
WNS after repair                        -175.1 ps    -15.4 ps      -21.6 ps      -150.2 ps
TNS after repair                        -45.9 ns     -0.11 ns      -0.06 ns      -68.98 ns
hold WNS                                not read     -6.8 ps       -5.4 ps       -2.7 ps
cells after repair                      not read     107,560       107,399       107,451
SLVT after repair                       6.6%         5.5%          5.3%          5.5%
repair run time                         637 s        293 s         224 s         889 s
global route overflow                   267,039      375           568           291
overflow on M5                          --           317           466           248
======================================  ===========  ============  ============  ============

Try 1 was built in a second checkout of the same files at the same thread
count, then again in main's checkout once it had landed there; the
synthesis and placement did not repeat exactly (cells differ by 161), and
the two agree in kind, not in figure. Main's build carries the third column.

The overflow fell by three orders of magnitude, and the placement met the
-47 ps target at placement for the first time in this partition. Try 1's
worst path runs from the packer's ``s3_bank`` through its bank selection
logic (-15.4 ps), and its fabric outputs miss the new budget by 9.4 ps. On
main the worst path is that fabric output (-21.6 ps): ``rst_tx_plane[0]``
enters on the south edge 34 um from the east corner, and its reset gate
drives ``fab_tx_valid[0]`` near the top of the east edge, 150 ps of the 129
ps that the budget leaves (specification, section 12.6). The reset pins of
the planes belong on the east edge beside their valid pins, with the top's
synchronizer flop in its east region, which the floorplan check's pin
sides do not allow yet.
Try 2 lengthened the row by 50 um and cost 135 ps, with its worst paths at
the assembly banks' write enables and the context macro's write data, and
removed only 84 overflows, so main keeps try 1.

3 The overflow left
-------------------

Of try 2's 291 overflows, 248 are vertical on M5 in tiles between y = 67.3
and 70.7 um, 1.8 to 5 um above the bottom edge of the macros, each with a
capacity of 0 and a single net, and most of them are banks' read data
(``u_asm_5.rdata`` 110 tiles, ``u_asm_6`` 105, ``u_asm_2`` 97, ``u_asm_4``
88). Global routing takes those wires west over the macros on M6, the one
horizontal layer open there, and drops them through the 2 um strip along
the macros' edges that ``flow/grt_pre.tcl`` leaves open on M5, into tiles
that the closed area and the grid's first M8 strap over the macro (5.4 um
up) leave without a track. A judge with M5 left open over the macros
(M7 still closed) gave 401 overflows, 362 on M5, so closing M5 over the
macros is not what causes them. ``sar_egress`` showed the same class at the
top edge of two pool macros (run r39).

4 Tree and global route
-----------------------

The tree stage (main's database, 6 threads, 24 min) built the tree, repaired
setup for 780 s and stopped its hold repair at its bound of 10% buffers
(12,475 hold buffers), which had ended the stage with RSZ-0060 before the
bound was made to end without an error (2a3cbbe). Insertion runs from 308
to 669 ps, against up to 1,351 ps in ``sar_egress``, because the
partition is shorter.

===========================  ===============  ===============
Figure, SS unless stated     before repair    after repair
===========================  ===============  ===============
setup WNS                    -114.2 ps        -97.2 ps
setup TNS                    -57.07 ns        -9.92 ns
hold WNS                     -112.3 ps        -95.7 ps
hold WNS, FF                 -57.4 ps         -46.7 ps
===========================  ===============  ===============

The stage's timing report of the saved database reads -101.5 ps, hold
-71.0 ps, 131,007 cells and SLVT 5.1%. The global route stage (8 overflow
passes, 4 threads, beside a CI trial) left 64 overflows, 49 on M5, against
568 at the judge of the placement: 43 of them in tiles with no capacity at
y = 67 um, just inside the bottom edge of the macros, on the banks' read
data (``u_asm_5.rdata`` 36, ``u_asm_6`` 16), the class that ``sar_egress``
shows (run r45).

The same database and ``flow/grt_pre.tcl`` routed again by a script outside
the repository with the stage's 8 overflow passes gave 24 overflows (16 on
M5) at 8 threads, and 51 (33 on M5) at 4 threads with the closed area's
margin widened from 2 to 4 um. Global routing therefore does not repeat
across thread counts here, and its count of this class moves by more than
the settings tried change it; the stage's own figure at its own thread
count is the one recorded.

5 Detailed route, stopped
------------------------

Detailed routing of that global route was started at 12 threads, alone on
the machine (``make route``, 8 iterations set). Pin access took 4.3
minutes. The first iteration reached 80% in 17.4 minutes with 41,449
violations, at 45.4 GB by the router's count and 46.2 GB resident, 93% of
the machine's memory, and was stopped there before the kernel would stop
it. ``sar_egress`` peaked at 44.1 GB at 9 threads (run r45), so the
router's memory grows with its thread count as much as with the design,
and ``sar_ingress`` has to route at 8 to 9 threads.

6 Not run
---------

No complete detailed route of the new outline. The top was placed on the new outline with both partitions'
placed views (``make place DESIGN=salina_sar``, 6 threads): WNS +2.3 ps
after its repair, 6,787 cells, SLVT 14.9%, and the floorplan check passes;
its fabric outputs meet revision A's budget by 2.3 ps and miss revision
B's by 63.7 ps, which the partition's fabric outputs (-9.4 ps in try 1)
carry into the top. The unit reset and register bus
pins of the partition were set by scaling run r35's unit positions to the
shorter core, not from this placement.
