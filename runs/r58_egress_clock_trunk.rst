.. ---------------------------------------------------------------------------
.. r58_egress_clock_trunk.rst    sar_egress trunk, both partitions on main's RTL
.. ---------------------------------------------------------------------------

==============================================================
r58: ``sar_egress`` clock trunk, both partitions on main's RTL
==============================================================

This run builds both partitions on the RTL of 8efc092 (run r57's port repairs
and the second-cell change) to global routing, with a designed clock
trunk in ``sar_egress``. Figures are at SS in the functional mode unless
stated. ``sar_ingress`` ran at 6 threads and ``sar_egress`` at 8, in
``build`` on aa06adb.

1 Cause of ``sar_egress``'s late tree
-------------------------------------

``scripts/clock_paths.py`` on run r57's balanced tree (``4_1_balanced.odb``
of 1c66dc6) splits each sink's arrival by the kind of cell on its path:

.. code-block:: text

   all: 33528 sinks, 1090.3 to 1164.0 ps, mean 1113.6 ps
     stage             ps   cells   wire um
     tree           500.2   12.00     434.4
     pad            545.2   24.69     156.1
   latest 1%: 335 sinks, 1154.6 to 1164.0 ps, mean 1158.3 ps
     tree           882.2   12.00     857.5
     repeater       174.0    3.00     231.6

The latest 1% are 254 pool and 81 egress port registers at the west end
(x 0 to 50 um). The tree builder's top tree ends about 440 um east of
them, and three long-wire repeaters of its net repair carry the clock the
rest of the way, so their path has 1,089 um of wire against 452 um from
the port. The balance then padded every other sink by 545 ps on average
(30,008 pad buffers) to meet them.

2 Trunk
-------

``flow/clock_trunk.tcl`` builds a binary trunk of BUFx12 cells from the
port to 16 taps, one in the middle of each 57.1 um column of the core, at
y = 94.5 um, north of the pool row. Each level halves the span, and a
branch of length L has ceil(L / 50 um) segments, so that every tap is
reached through 12 buffers over 429 um. The register and gate clock pins
of the port's net move to their column's tap, and the tree builder gets
``-clk_nets`` with the tap nets and the 1,946 nets below them behind
gates. The feed passes of the balance are off for this level. The
following table gives the tree on r57's placement before any balance, in
a scratch session of the tree step alone (``clock_paths.py``, SS, the
platform's clock wire).

====================  ======================  ======================
Figure                r57, tree builder       trunk, same placement
                      after balance           before balance
====================  ======================  ======================
sinks                 1,090.3 to 1,164.0 ps   501.6 to 736.5 ps
1% to 99%             1,102.6 to 1,154.6 ps   582.7 to 732.0 ps
mean tree path        12.0 cells, 434 um      15.2 cells, 539 um
mean pads             24.7 (545.2 ps)         none yet
====================  ======================  ======================

The stage on the new placement (same netlist and inputs as r57's but the
tree) gave:

=========================  =======================  =======================
Figure                     r57 (1c66dc6)            r58 (aa06adb)
=========================  =======================  =======================
balance, pass 1            469.6 to 1,189.3 ps      511.5 to 746.4 ps
balance, end               1,109.3 to 1,182.9 ps    691.5 to 753.5 ps
pad buffers                30,008                   16,948
setup WNS before repair    -306.8 ps                -237.5 ps
setup TNS before repair    -107.36 ns               -50.64 ns
hold SS before, after      -160.7, -141.2 ps        -103.2, +12.3 ps
hold FF before, after      -224.4, -212.9 ps        -70.4, +8.0 ps
setup WNS after repair     -230.7 ps                -206.1 ps
setup TNS after repair     -69.0 ns                 -29.94 ns
hold buffers               11,305                   7,358
stage time                 1 h 7 min 35 s           25 min 38 s
=========================  =======================  =======================

``make clock-skew DESIGN=sar_egress`` on the stage's ``4_cts.odb``
(placement parasitics):

.. code-block:: text

   Corner   Sinks   SRAMs   Buffers  Min (ps) Mean (ps)  Max (ps) Skew (ps)
   slow     33528      12     25607     681.5     701.8     743.6      62.1
   fast     33528      12     25607     427.5     458.6     498.8      71.3
   clock_skew: PASS, core skew 71.3 ps at the fast corner (target 80 ps), insertion delay up to 743.6 ps

This is the first tree of ``sar_egress`` within 80 ps at FF (r52: 188.8
ps). Hold is met at both corners after the stage's repair, and the setup
miss left is the arrival check's, below.

3 Setup paths left
------------------

``sar_egress``'s placement is r57's again (-160.4 ps, TNS -16.89 ns,
155,437 cells). Its worst path, timed at placement, starts at
``u_pool_write.a2_hdr_trib[1]`` at (747, 25), runs west over 250 um of
repeaters to the tributary lookup at x = 497 um (333 ps), through 15
cells of the A2 decision there (630 ps), and back east over 240 um to the
south edge at x = 739 um and north to ``u_pool_write.cell_slot[0]`` at
(720, 72), which it reaches at 1,043.5 ps. The A2 registers and the plane
slots stand east among the reorder rows, the state they look up 250 um
west, so about 500 um of wire lies on one cycle's path. After the tree
the worst path starts at ``u_reorder.sk_trib[0]`` and ends at the same
``cell_slot[0]``.

``sar_ingress`` on main's RTL placed at -174.9 ps and TNS -40.61 ns
(before repair -268.6 ps, 115,274 cells, SLVT 3.2%). The trial of the
same RTL in run r57 placed at -49.8 ps with another floorplan database,
so the repair's result on this netlist spans 125 ps. The worst path
starts at ``u_tx_spray.disp_trib`` (272, 24), compares it with state at
x = 356 to 373 um, goes back west to x = 270, east to x = 486 (the
dispatch grant) and west again to ``u_cell_header.head_entry[1]`` at
(236, 13): about 530 um of wire in 28 cells, ending in the head
register's write enable (``pop_head`` and ``left``). The tree stage
gave:

=========================  ========================
Figure                     ``sar_ingress``, r58
=========================  ========================
balance, end               592.5 to 655.9 ps
pad buffers                14,168
setup WNS before, after    -313.4, -175.6 ps
setup TNS after            -61.46 ns
hold SS before, after      -101.6, -62.5 ps
hold FF before, after      -102.9, -75.9 ps
hold buffers               8,034 (RSZ-0064)
stage time                 32 min 59 s
=========================  ========================

The hold left is on scan inputs of ``u_cell_header.g_queue`` entries
(``g_queue[115].value[15]/SI``, -75.9 ps at FF), which the repair ended
with RSZ-0064.

4 Trunk for ``sar_ingress``
---------------------------

``sar_ingress``'s tree builder path is 9 cells and 324 um on average with
103 ps of pads (r57), but its FF skew missed 80 ps (section 3). Its port
stands at x = 560 um on the south edge, 266 um from the core's middle, so
the trunk now starts with repeaters from the port to its root, at most 50
um apart (d3d0426). ``sar_egress``'s port is 15 um from its root and gets
none, so its trunk is unchanged. The trunk runs at y = 33 um, in the
middle of the logic band below the macros, with the feed passes left on.
A scratch stage on this run's placement without timing repair (4
threads) gave:

===========================  ====================  ====================
Figure                       tree builder (r58)    trunk (scratch)
===========================  ====================  ====================
balance, end                 592.5 to 655.9 ps     500.8 to 562.8 ps
pad buffers                  14,168                6,160
skew check, SS               63.3 ps               62.0 ps
skew check, FF               102.5 ps              54.7 ps
setup WNS, SS                -313.4 ps             -244.1 ps
hold SS (TNS)                -101.6 ps (-39.41 ns) -101.3 ps (-30.09 ns)
hold FF (TNS)                -102.9 ps (-117.4 ns) -81.4 ps (-30.56 ns)
===========================  ====================  ====================

The skew check read both ``4_1_balanced.odb``. The slack of the tree
builder's stage is from its report before repair, and that of the
scratch stage from its report after the electrical repair and
legalization, with no timing repair. Both partitions' tree stages were
then run again from their placements on d3d0426. ``sar_egress``'s stage
repeated section 2's figures exactly. ``sar_ingress``'s gave:

=========================  ========================  ========================
Figure                     tree builder (aa06adb)    trunk (d3d0426)
=========================  ========================  ========================
setup WNS after repair     -175.6 ps                 -176.4 ps
setup TNS after repair     -61.46 ns                 -59.73 ns
hold SS after (TNS)        -62.5 ps (-0.36 ns)       -29.3 ps (-0.08 ns)
hold FF after (TNS)        -75.9 ps (-5.24 ns)       -34.4 ps (-1.56 ns)
hold buffers               8,034                     240
stage time                 32 min 59 s               23 min 53 s
=========================  ========================  ========================

The hold repair still ends with RSZ-0064. Its worst endpoint is now
``u_ing_port.port_trib[5]/D`` (-34.4 ps at FF).

5 Global routing
----------------

Both partitions were globally routed on their trunk trees with up to 50
overflow passes and then repaired (``flow/grt_repair.tcl``), ``sar_ingress``
at 6 threads and ``sar_egress`` at 8.

``sar_ingress`` routed without overflow and its repair gave:

.. code-block:: text

   before         SS setup WNS   -265.2 ps  TNS  -106808.5 ps  SS hold WNS  -21.1 ps  FF hold WNS  -23.3 ps
   setup round 1  SS setup WNS   -185.5 ps  TNS   -90355.3 ps  SS hold WNS  -21.1 ps  FF hold WNS  -23.3 ps
   setup round 2  SS setup WNS   -185.9 ps  TNS   -89241.2 ps  SS hold WNS  -21.1 ps  FF hold WNS  -23.3 ps
   setup repair stopped after 2 rounds at its bound of 30 minutes
   after          SS setup WNS   -210.5 ps  TNS   -94863.6 ps  SS hold WNS   23.6 ps  FF hold WNS    5.0 ps

The hold repair that follows the setup rounds cost 24.6 ps of setup. Its
worst endpoints are now SRAM address pins (``u_ing_packer.u_residue_0``
``addr_in[5]`` -210.5 ps, ``u_cell_asm.u_asm_7`` ``addr_in[0]`` -198.4 ps),
whose paths carry hold buffers for the macros' hold time. The stage took
1 h 16 min and ended with 140,612 cells, SLVT 4.19%.

``sar_egress`` kept 4 overflows after its 50 passes (14 in run r57), all
vertical, in tiles 4 um below the top edge of ``u_pool_5`` where M5 and
M7 are closed over the macro:

.. code-block:: text

   M5             2557922        310467           12.14%             0 /  1 /  4
   Total         13663788       4073679           29.81%             0 /  1 /  4

Its timing before the repair was -252.6 ps. The first setup round ran
for about an hour (1,240 passes over 124 of 617 failing endpoints) and
ended at -182.3 ps, its worst endpoint ``u_pool_write.hw_held_in[8]``.
The hold step that follows started from -24.3 ps and was still running
after 300 iterations and about an hour (786 hold buffers, FF hold TNS
from -2.79 to -0.26 ns, worst ``u_playout.u_rows.group_column[324]/D``
still -24.3 ps) when the session ended, so the stage's final figures are
not recorded and its stamp was not written.

6 Not run or not checked
------------------------

* No detailed route was started: both partitions miss setup by about
  200 ps at global route.
* The top's tree balances to the partitions' views, whose latency falls by
  about 430 ps in ``sar_egress``. The top was not rebuilt.
* The tree step moved the 16 tap buffers off the trunk's line to their
  columns' sink clusters (the west tap to (23.0, 54.1), the eight east taps
  to y = 51.7 to 53.3 um and the pool row's six to y = 92.2 to 95.2 um), so
  the last branch is up to 75 um long rather than 28.6 um. The other 39
  trunk buffers stand within 0.9 um of the planned line. The trunk's nets
  have no non-default rule.
