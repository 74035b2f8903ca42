.. ---------------------------------------------------------------------------
.. r16_first_full_pass.rst    clock tree, routing and sign-off of r15
.. ---------------------------------------------------------------------------

==========================================================
r16: first full pass from the r15 placement
==========================================================

The r15 placement (commit 83caee0) was taken on through the clock tree and
routing in a checkout held at one commit, so that later edits on main did
not restart its stages: ``make cts NUM_CORES=12`` at a24b711, then ``make
grt route final NUM_CORES=14`` at 1e03a72, whose clock tree inputs are the
same. The aim is a routed database and a whole sign-off run however dirty,
so timing repair stays off (CTS_REPAIR = 0, SKIP_INCREMENTAL_REPAIR = 1).

Clock tree
----------

The tree builder and the balance step (``flow/cts_balance.tcl``) took 29
minutes, 23 of them in the balance step, with 6.7 GB at most. The balance
step fed 69 late branches with 287 tree buffers and then padded the early
branches in six passes with 17,670 BUFx2 pads. By its own estimate (the
platform's clock wire) the sinks ended between 992 and 1,063 ps. The
following table gives the stage's slack with placement parasitics and the
project's skew figures (``make clock-skew``, M5 clock wires, each corner in
a session of its own), against r11.

====================  ==================  ==================
Figure                r11 (SS / FF)       r16 (SS / FF)
====================  ==================  ==================
setup WNS             -1,414 / -850 ps    -1,864 / -1,028 ps
setup TNS             -26,099 / -5,613 ns -23,305 / -4,615 ns
hold WNS              -287 / -228 ps      -202 / -93 ps
hold TNS              -828 / -818 ns      -693 / -603 ns
clock arrival, SS     759 to 1,208 ps     931 to 1,030 ps
core skew             448 / 369 ps        99.3 / 109.4 ps
tree buffers          13,811              31,901
====================  ==================  ==================

::

    Corner   Sinks   SRAMs   Buffers  Min (ps) Mean (ps)  Max (ps) Skew (ps)
    slow     48232      23     31901     931.0     978.4    1030.3      99.3
    fast     48232      23     31901     600.6     629.7     710.0     109.4
    clock_skew: FAIL, core skew 109.4 ps at the fast corner (target 80 ps), insertion delay up to 1030.3 ps

Skew fell to about a quarter of r11's but still misses 80 ps, and the pads
raised the insertion delay to about 1 ns at SS. The worst hold paths read
with the built tree (``constraints/func.sdc`` at each corner alone) are
scan paths between neighbours on a chain, for example
``u_ing_packer.s2_last`` to the scan input of ``u_tx_spray.disp_trib[1]``
at -202 ps at SS: the launch clock arrives at 770 ps and the capture clock
at 1,025 ps, because 5% of OCV on each side of a 1 ns tree adds about
100 ps to the 99 ps of skew. Long trees therefore cost both hold and setup
here, and the next tree must be shorter before hold repair can be judged.
Hold was not repaired in this pass.

Global routing
--------------

The first try at 30f0720 finished pin access in 20 minutes on 14 threads
(3 h 47 min of CPU time) and began six passes to remove overflow, about
9 minutes each. After them the router took the non-default rule off the
congested clock nets (GRT-0273) and began six passes again, and after
those a third round. It was stopped at 21:50 UTC, 1 h 40 min in, with no
end in sight. Its overflow report after the second pass, which lists at
most 10,000 tiles in each direction, gave 65,346 tracks of horizontal and
60,876 of vertical overflow. By position the overflow lies mostly between
x = 500 and 650 um and below y = 75 um. That window holds 4,489 flops of
the reorder table (``u_reorder.g_table``) and 22,600 gates that drive no
named flop directly, most of them the table's read multiplexers, so the
reorder table's several read ports are the main cause. A second, smaller
spot lies at x = 750 to 800 um.

The second try at 1e03a72 took the non-default rule off all 3,407 clock
nets before routing (``flow/grt_pre.tcl``). Pin access took 20 minutes
again, and the router stopped after its six passes, 55 minutes in all,
with overflow left in every layer:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2975938       1742449           58.55%            10 /  2 / 65509
    M3             2842884       2013252           70.82%             1 / 14 / 102661
    M4             3312093       2213984           66.85%            12 /  2 / 62454
    M5             2750348       1589338           57.79%             2 /  8 / 35965
    M6             3577631       2058080           57.53%             8 /  1 / 64346
    M7             2625595        818148           31.16%             2 /  5 / 15528
    Total         18084489       10435251           57.70%            35 / 32 / 346463

The following table gives the overflow of the final congestion report by
place, in tracks summed over tiles of 50 x 25 um (the report lists the
10,000 worst tiles of each direction, 81,143 tracks of the total).

======  =====  =====  =====  ======  ======  ======  =====
y (um)  450    500    550    600     650     700     750
======  =====  =====  =====  ======  ======  ======  =====
150     0      0      440    622     14      2       36
125     0      267    1,098  1,124   2       0       9
100     9      837    1,640  1,221   10      0       1
75      41     870    2,186  1,094   89      3       2
50      140    4,220  10,061 6,194   490     1       0
25      421    6,778  14,686 11,829  1,224   3       0
0       100    2,983  5,767  3,890   453     0       0
======  =====  =====  =====  ======  ======  ======  =====

Columns give the left edge of each tile in x. The rest of the block has
almost none, so the reorder table alone keeps global routing from closing.
The stage then stopped without writing its database: the flow's incremental
route after power recovery is called without ``-allow_congestion`` and
ended on the overflow left by the main route.

::

    global_route -end_incremental -congestion_report_file .../congestion_post_recover_power.rpt
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
    Elapsed time: 1:20:15[h:]min:sec. CPU time: user 18962.80 sys 162.08 (397%). Peak memory: 14331876KB.

The third try, at d1f17cd, let those incremental routes allow congestion
whenever the main route does. It gave the same overflow after 58 minutes
of routing, and the incremental route passed, but the stage stopped again
after the antenna step, which found no violation and had no diode cell to
insert, because the routes were no longer there for the parasitics:

::

    [WARNING GRT-0246] No diode with LEF class CORE ANTENNACELL found.
    [INFO ANT-0002] Found 0 net violations.
    estimate_parasitics -global_routing
    [ERROR EST-0005] Run global_route before estimating parasitics for global routing.
    Elapsed time: 1:25:35[h:]min:sec. CPU time: user 20702.28 sys 241.18 (407%). Peak memory: 15084932KB.

The kit's technology LEF has no antenna rules and the platform has no
diode cell, so antenna repair is now skipped at both stages. Whether the
antenna step or the incremental route before it lost the routes is not
known yet, and the stage has not been run with this change. With 346,463
tracks of overflow in one window, detailed routing of this placement would
in any case take longer than a session, so no detailed routing, GDS or
whole sign-off run came from r16.
The cause has to be removed in the RTL. The reorder table is read by
several stages every cycle, and each read is a 128-way AND-OR of the
table's flops. ``rtl/reorder.sv`` at this commit reads the partition base
five times, the partition size six times, the head slot five times and
the expected sequence, held count and wait count once or twice, 186 bits
in all, and all of them in the same block of the die. The partition base
and size, written only by software, take 99 of those bits.

Netlist checks on the clock tree database
-----------------------------------------

While global routing ran, sign-off's netlist checks were pointed at the
clock tree database (``-D stage=4_cts``) as a look ahead. Equivalence with
the synthesized netlist (scan_en at 0) and every structure item passed, in
278 s and 175 s. Gate-level simulation of both netlists took 86 minutes on
two threads. Every run but lockstep passed with the random initial values
of seed 1, and failed with seeds 2 and 3 and with all flops at one:

::

    fail synth/test=b2b,seed=1: fails from seed2, seed3, ones: BENCH FAIL, after:
         ERROR cycle 0: plane 0 transmits while its link is down

The fabric outputs come from flops with synchronous resets, so before the
first clock edge of the reset they show their power-up values, although the
interface table for the core reset has them low. Runs residue (all three),
credits (synthesized netlist only) and resets (seed 2) also ended with
words or cells left behind, so some state without a reset changes the
function. Both faults were handed to an RTL fix; the routed database keeps
the RTL of r15.
