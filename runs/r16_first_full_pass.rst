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

The route stage at 1e03a72 takes the non-default rule off all 3,407 clock
nets before routing (``flow/grt_pre.tcl``), so that the router stops after
its six passes.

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
