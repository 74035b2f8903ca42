.. ---------------------------------------------------------------------------
.. r11_clock_tree.rst    clock tree on the r10 placement, no repair
.. ---------------------------------------------------------------------------

==========================================================
r11: clock tree on the r10 placement
==========================================================

``make cts NUM_CORES=11`` built the trees on the r10 database with the
settings of r07: both corners loaded, clock wires estimated on M5, a BUFx12
tree, the SRAM clock pins taken off before the tree builder and each given
a BUFx12 beside its pin, driven from the net above the nearest register
leaf. Repair after the tree is still off (CTS_REPAIR = 0).

The builder treated 1,661 sinks as a macro tree (the clock gates) and 8,535
free flops as the register tree, 10 to 13 buffers deep, plus a tree below
each gated net. The following table gives the slack with placement
parasitics, before any repair, and the project's skew figures
(``scripts/clock_skew.py``, each corner in a session of its own).

====================  ==================  ==================
Figure                SS                  FF
====================  ==================  ==================
setup WNS             -1,414 ps           -850 ps
setup TNS             -26,099 ns          -5,613 ns
hold WNS              -287 ps             -228 ps
hold TNS              -828 ns             -818 ns
clock arrival         759 to 1,208 ps     501 to 869 ps
core skew             448 ps              369 ps
tree buffers          13,811              13,811
====================  ==================  ==================

::

    Corner   Sinks   SRAMs   Buffers  Min (ps) Mean (ps)  Max (ps) Skew (ps)
    slow     47752      23     13811     759.4     849.6    1207.8     448.4
           earliest u_pool.g_bank_reg[2].data_q[100]$_SDFF_PP0_/CLK, latest u_pool.u_pool_2.u_macro/clk
    clock_skew: FAIL, core skew 448.4 ps at the slow corner (target 80 ps), insertion delay up to 1207.8 ps

The tree is worse than the r07 tree on the older placement (182.5 ps by
the same script then, 263 ps when that tree was rebuilt with the
present tool version). The latest sinks are SRAM clock pins, which the
hook hangs about 80 um from the band, and the spread inside each unit is
about 200 ps, so the tree's structure and not one unit sets the skew.
Setup TNS rose from -7,499 ns with ideal clocks to -26,099 ns with this
tree. The tree is taken on to routing as it is, to learn the routing and
sign-off figures; a better tree is the next clock work.
