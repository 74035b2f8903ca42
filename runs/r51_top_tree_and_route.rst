.. ---------------------------------------------------------------------------
.. r51_top_tree_and_route.rst    the top's clock tree and global route
.. ---------------------------------------------------------------------------

==============================================
r51: the top's clock tree and global route
==============================================

The top ``salina_sar`` at 893453f took the partitions' tree scripts as they
are. Its tree stage balanced 815 sinks up to 4,890.6 ps, ended at -581.7 ps
of setup and -651.0 ps of hold at SS (-961.5 ps hold at FF), and global
routing left 10,671 overflows, most of them over ``sar_egress`` outside its
M7 corridor and over the east end of ``sar_ingress``. This run finds the
causes, gives the top a tree of its own and opens the corridors to the
global router. The top was rebuilt from synthesis on the partitions'
placed views (``3_place``, written again by 7b3cf7f's view script from the
partitions' placed databases of 893453f's build) at 4 threads. Unless
stated, figures are at SS in the functional mode, with placement
parasitics at the tree stage and the global routes' parasitics after
global routing, and tree arrivals are timed as each balance times them,
without derate.

1 Causes
--------

1.1 The 4.7 ns sink
~~~~~~~~~~~~~~~~~~~

The latest sink of pass 1 was ``sar_egress``'s clock pin. An analysis
session rebuilt 893453f's tree on its placement and reported the pin's
clock path:

::

     1 8371.0 9976.5 3640.9 4128.3 ^ clkbuf_sram_0/Y (BUFx12_ASAP7_75t_L)
              10088.9  596.6 4724.9 ^ u_egress/clk (sar_egress)

``cts_post.tcl`` treats a partition as it treats an SRAM and hangs its
clock pin on a BUFx12 beside it. A view written before the partition's
tree has no clock buffer behind the pin, and the timing model gives the
pin the load of the partition's whole clock net: 8,370.7 fF for
``sar_egress`` and 3,685.0 fF for ``sar_ingress`` at SS, whose pin arrived
at 2,242.7 ps. The balance then padded every other sink up to these two.
The same views gave ``max_clock_tree_path`` figures of 405.1 and 1,212.8
ps, the wire delay of the unbuffered net, while their arcs are timed with
ideal clocks. ``sar_ingress``'s view of its tree database (``4_cts``)
gives its pin 1.16 fF, the input of the tree's root buffer, and a clock
tree path of 253.1 to 445.5 ps.

1.2 Tree wires over the partitions
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``clk`` sinks below its port lie in three regions, as the
following numbers of run r51's placement show (893453f's in parentheses):
46 (50) time base port flops in the south margin beside the clock pin, 96
(125) flops along the channel, among them the reset synchronizers from x =
28 to 590 um, and 176 (142) sinks in the east region, 16 of them the
counters' clock gates. The tree builder spread one H-tree over their
bounding box, (23, 4) to (659, 137) um, so its branches ran over
``sar_egress``, and the balance fed the margin flops by a chain of 6
buffers from (469, 5) um across it.

1.3 The closed corridors
~~~~~~~~~~~~~~~~~~~~~~~~

In 893453f's global route no net used M7 in either corridor: every wire
from the south margin to the channel (``clk``, ``rst_n``, the time base,
the tree) crossed ``sar_egress`` on M3 outside it, and the APB wires ran
east over ``sar_ingress``'s east end. The following table gives the
overflow of 893453f's global route, of the same stage run again on
893453f's tree with ``grt_pre.tcl`` changed, and of trials on that tree in
sessions built from its DEF with edited partition LEFs.

=======================================================================  =========
Partition obstructions in global routing                                 Overflow
=======================================================================  =========
as at 893453f, ``grt_pre.tcl`` closing M5 and M7 over both partitions    10,671
``grt_pre.tcl`` closing them over the SRAMs only                         10,671
M7 as obstructions of the top with the corridor cut, M6 in the LEF       10,639
M6 and M7 as obstructions of the top, M2 to M5 in the LEF                304
M2 to M7 as obstructions of the top                                      253
=======================================================================  =========

The global router kept each corridor closed while the partition's macro
had an obstruction on M6 under it, whatever its M7 obstructions. The
congestion report of the fourth trial names one net only, the feed chain
``clkfeednet_4`` that 893453f's balance laid across ``sar_egress`` at x =
250 to 300 um (183 tracks); the other 121 tracks of its total, on M4 and
M6, are not in that report. With the
corridors open the APB wires overflowed nowhere, so neither the APB pins
nor the placement of ``apb_slave`` and ``csr`` were changed. In run r51's
global route they leave their pins on M4 along the 2.17 um strip between
``sar_ingress`` and the die's north edge and enter the east region at x =
592 um, where ``apb_slave`` lies (x = 594 to 645 um, y = 200 to 231 um).

1.4 Hold buffers on the chip's pin wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first rebuild with the new tree, before the wires that join chip pins
to partition pins were held dont_touch, repaired hold on those 828 wires.
Those inputs miss hold at the partition pins by up to 87.5 ps at SS,
because the input delay counts from the mean arrival of the top's flops
and the partition pin sits 640 ps down the tree with 5% of derate on each
side. The repair put buffers on 560 of the wires (1,317 hold buffers in all),
reached its bound (RSZ-0060) and legalized them away from the wires, since
no row lies within 2.2 um of a partition. Global routing then ran all 50
overflow passes in 29.5 minutes and left 97,553 overflows, at both die
edges beside the client and fabric buses, with SS setup at -3,719.7 ps.

2 Changes
---------

The following commits make the changes.

=========  ==================================================================================
Commit     Change
=========  ==================================================================================
7b3cf7f    A partition view written before its tree gives each clock pin the input of the
           tree's root buffer and no clock tree path.
22a208b    The views add a LEF for the top without the M6 and M7 obstructions, the top's
           floorplan lays those of the full LEF as its own routing obstructions, and
           ``grt_pre.tcl`` closes M5 and M7 over the SRAMs only. Sign-off keeps the full LEF.
14dadec    The top's own tree hooks (``flow/cts_top_pre.tcl``, ``flow/cts_top_post.tcl``),
           set for the top in its ``level.mk``, and the wires from chip pins to partition
           pins held dont_touch.
676ce3a    The floorplan check judges each corridor on the view's and the top's M7
           obstructions together.
0ca948b    The balance pads the top's flops into the upper half of its window when a
           partition pin is the latest sink.
7eafdd6    The top's tree is balanced, repaired and reported with clock wires on M5
           (``CTS_CLOCK_LAYER``, set for the top only) instead of the platform's clock wire.
=========  ==================================================================================

The clock port drives a tap in the south margin and a root buffer at the
corridor's north end (465.0, 120.4 um). The root drives a tap in the
channel, a tap at the middle of the east region's sinks through 4
repeaters along the channel, and a driver 2 um outside each partition clock
pin, ``sar_ingress``'s through 3 repeaters. The tree builder grows the
three taps, the 16 gated nets and ``apb_pclk`` (``-clk_nets``) and nothing
else. The balance reads each partition's insertion as the
``max_clock_tree_path`` of its slow view, pads the top's flops into the 50
ps window below the latest sink and each partition pin, with its
insertion, to the flops' mean, from which the port budgets count. Pads
stand in front of the branch they delay, in the top's rows. Feed chains
are off for the top.

3 Results
---------

The following table compares 893453f's top with run r51's, first with the
tree of 14dadec, timed on the platform's clock wire (51 ohm/um) as the
partitions' trees are, and then with the tree of 7eafdd6, timed on M5. The
figures come from the stage reports (``4_cts_before_repair.rpt``,
``4_cts.rpt``, ``5_1_grt.rpt``) and the global router's log. The change of
0ca948b acts only when a partition pin is the latest sink, which it is not
on placed views. Sink arrivals after global routing were read in an
analysis session on the global routes at SS without derate.

=======================================  ======================  ======================  ======================
Figure                                   893453f                 r51, 14dadec            r51, 7eafdd6
=======================================  ======================  ======================  ======================
placement, SS setup / hold WNS (ps)      +7.2 / -6.8             -108.0 / -10.4          -108.0 / -10.4
balance, first pass (ps)                 401.1 to 4,724.9        125.0 to 671.4          131.0 to 577.5
balance, last pass (ps)                  4,828.7 to 4,890.6      610.3 to 671.5          509.9 to 571.8
partition pins, ingress and egress (ps)  in the window           639.2, 652.2            539.5, 541.9
mean of the top's flops (ps)             --                      644.7                   547.2
pads, feed buffers                       963, 16                 357, none               386, none
tree stage before repair, SS (ps)        -610.6 / -674.2         -88.4 / -87.5           -109.7 / -86.7
tree stage before repair, FF (ps)        -383.0 / -973.1         +78.0 / -85.9           +51.2 / -43.5
tree stage after repair, SS (ps)         -581.7 / -651.0         -88.4 / -87.5           -109.7 / -86.7
tree stage after repair, FF (ps)         -371.3 / -961.5         +78.0 / -20.7           +51.2 / -32.0
setup skew in the tree stage's report    998.6 ps                146.2 ps                117.3 ps
hold buffers of the tree stage           199                     361                     291
global route overflow                    10,671 (9,246 on M3)    0                       0
global route, SS setup / hold (ps)       -2,772.1 / -1,517.2     -153.1 / -136.0         -159.0 / -85.9
global route, FF setup / hold (ps)       -2,462.8 / -1,561.4     +4.7 / -47.8            +23.0 / -27.5
global route, SS setup / hold TNS (ns)   -328.8 / -993.9         -8.1 / -68.1            -4.1 / -34.1
sinks on the global routes (ps)          not read                518.0 to 648.5          514.8 to 581.9
global route stage, peak memory          5 min 29 s, 1.8 GB      1 min 49 s, 1.5 GB      1 min 44 s, 1.8 GB
=======================================  ======================  ======================  ======================

Each slack pair is setup then hold WNS. Both r51 columns come from ``make
grt DESIGN=salina_sar NUM_CORES=4`` on the same placement: the rebuild of
7eafdd6's ``level.mk`` from synthesis gave the same placement report to
the digit. The 7eafdd6 column was first run in a build of its own from the
same placement through ORFS's stage targets at two threads, with the same
figures. On the global routes the platform's clock wire had put the south
margin's sinks at 646.6 ps on average, the channel's at 590.6 ps and the
east region's at 564.2 ps, against a balance that saw them at 619.3, 622.5
and 649.6 ps. An estimate with clock wires on M5 read 630.7, 582.4 and
553.2 ps on the same tree. The global router's last report of 14dadec's
tree:

::

   M7             1745395         14856            0.85%             0 /  0 /  0
   Total         11613132        420803            3.62%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 257622 um

77 nets use M7, every one inside a corridor, and no net is routed over a
partition on another layer. The floorplan check passes both corridors.
The failing endpoints of 7eafdd6's tree after global routing, read in an
analysis session that computes the port budgets' mean arrival on the
global routes, fall into the groups of the following table. That session
reads hold at -56.6 ps at SS and -8.8 ps at FF where the stage's report,
whose mean arrival comes from the tree stage, reads -85.9 and -27.5 ps.

==================  ====================================  ===========  =========  ===========
Check               From, to                              Endpoints    SS worst   FF worst
==================  ====================================  ===========  =========  ===========
hold                chip pin, ``sar_ingress`` pin         278 (265)    -56.6      -8.8
hold                chip pin, ``sar_egress`` pin          268 (0)      -31.5      met
hold                ``sar_egress`` pin, top flop          0 (1)        met        -1.2
setup               top flop, ``fab_tx_valid``            3 (0)        -124.5     met
setup               ``sar_ingress`` pin, ``fab_tx_*``     36 (0)       -86.3      met
setup               top flop, ``sar_ingress`` pin         3 (0)        -47.8      met
setup               top flop, top flop                    18 (0)       -37.2      met
setup               ``sar_egress`` pin, ``sar_ingress``   3 (0)        -34.9      met
setup               chip pin, ``sar_ingress`` pin         2 (0)        -34.0      met
==================  ====================================  ===========  =========  ===========

Endpoint counts are at SS, with FF in parentheses.

4 A partition view with a tree
------------------------------

The balance was tried once with ``sar_ingress``'s view of its tree
database (``4_cts``, insertion 445.5 ps) and ``sar_egress``'s placed view,
on run r51's placement, in a build of its own. Its last lines:

::

   cts_top_post: sar_ingress insertion 445.5 ps from its view
   cts_top_post: balanced, 815 sinks from 736.8 to 773.7 ps with insertion, the top's flops at 747.7 ps on average
   cts_top_post: u_ingress    pin   328.2 ps, with insertion   773.7 ps
   cts_top_post: u_egress     pin   746.3 ps, with insertion   746.3 ps

``sar_ingress``'s pin is driven as early as its trunk allows and sets the
window, and the top's flops are padded up to it. Before 0ca948b the flops'
mean came 51 ps below the pin, and it comes 26 ps below it now. The trial's
timing mixes a tree view with a placed one and is not a result.

5 Detailed route
----------------

``make route DESIGN=salina_sar NUM_CORES=4`` ran twice, with 14dadec's
tree and with 7eafdd6's, each after checking ``free -g``, with a watchdog
that would have stopped the route had available memory and free swap
together fallen under 15 GB. They fell to 40 GB at the lowest during the
first route, while a detailed route of ``sar_ingress`` (43 GB) ran beside
it in another build, and to 98 GB during the second. Both routes ended
with no violation. The following table gives the router's figures
(``5_2_route.log``); the route stage's DRC report is empty in both.

=======================================  ==========================  ==========================
Figure                                   14dadec                     7eafdd6
=======================================  ==========================  ==========================
violations after each iteration          2,137, 380, 209, 2, 0       2,213, 367, 227, 6, 0
detailed route step (4 threads)          42 min 12 s                 26 min 10 s
peak memory of the step                  14.1 GB                     15.1 GB
wire length, vias                        241,413 um, 84,321          241,187 um, 84,741
=======================================  ==========================  ==========================

The router's reports of the second route:

::

   [INFO DRT-0199]   Number of violations = 2213.
   [INFO DRT-0199]   Number of violations = 367.
   [INFO DRT-0199]   Number of violations = 227.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO DRT-0267] cpu time = 01:36:19, elapsed time = 00:25:18, memory = 13168.48 (MB), peak = 14785.28 (MB)

Both peaks are above the 8 GB that a run of this session was to stay
under. The router's memory rose through its first two iterations on a top
of 7,000 cells. The first route ran beside the other build's route,
which held most of the machine's memory, and the difference in time was
not traced. Timing of the routed database was not extracted or reported.

6 Left open
-----------

The following items are open on 7eafdd6's top.

* The 546 inputs that reach a partition pin by wire miss hold at SS (up
  to -85.9 ps in the stage's report) and some at FF (up to -27.5 ps). The
  top has no row within 2.2 um of either die edge to put delay on them,
  and the miss grows with the top's clock latency (about 545 ps on placed
  views), which the partitions' own input budgets do not include. The
  budgets or the partitions' input hold margin must take it, which is not
  decided here.
* Setup misses at SS: ``fab_tx_valid`` from the transmit planes' reset
  synchronizers (-159.0 ps in the stage's report), the ``fab_tx_*`` data
  outputs (-120.8 ps) and 26 other endpoints down to -47.8 ps in the
  analysis session. The rebuilt placement put the synchronizers of copies
  11 to 14 at x = 650 to 655 um instead of under their pins at x = 558 to
  561 um (563 to 567 um at 893453f), and ``fab_tx_valid`` already missed
  by 108.0 ps at placement (+7.2 ps at 893453f). The placement was not
  constrained. The 339 um of each ``fab_tx_*`` wire carry two repeaters,
  and on 14dadec's tree the last leg of ``fab_tx_data[201]`` reached its
  pin with 563 ps of slew.
* ``make clock-skew`` stops on the top's tree database (``no library for
  macro sar_egress``), so the top's core skew was not measured by the
  project's check. Skew across the levels needs final views.
* The balance's use of a view's insertion was tried with a tree view of
  ``sar_ingress`` only, at ``4_cts``. No final view exists, and
  ``sar_egress`` has no tree view.
* ``grt_pre.tcl`` and ``cts_post.tcl`` changed, so the partitions' global
  route and tree stamps change with them, although neither change acts on
  a partition.
* The ``apb_pclk`` tree was built by the tree builder alone and not
  balanced. Its setup skew in the tree stage's report is 38.6 ps.
* No routed timing, sign-off, final stage or ECO stage was run on the top.
