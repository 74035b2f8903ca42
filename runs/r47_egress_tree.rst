.. ---------------------------------------------------------------------------
.. r47_egress_tree.rst    sar_egress clock tree taken apart and rebuilt
.. ---------------------------------------------------------------------------

==============================================
r47: ``sar_egress`` clock tree at its cause
==============================================

Run r45 built ``sar_egress``'s tree with 180.9 ps of core skew at SS and
228.6 ps at FF against 80 ps, insertion up to 1,350.9 ps and 17,847 tree
buffers (review case P4). This run reads that tree stage by stage, tries
the tree builder alone on r45's placement, and rebuilds the tree stage
from the same placement (``3_place.odb`` of 3f34255) at 3 threads, twice,
because the first stage was stopped for the machine's memory. Unless
stated, arrivals are at SS and timed as the skew check times a tree: the
platform's clock wire (51 ohm/um), placement parasitics and no derate.
``scripts/clock_paths.py`` splits each sink's arrival by the step of the
flow that made each cell on its path. The tree stage's changes of this run
(``flow/cts.mk``, ``cts_pre.tcl``, ``cts_post.tcl``, ``cts_balance.tcl``)
are on branch ``p4`` at 8bd42bf and not merged into main, because neither
stage reached the end of its repair; the run record and the path script
are.

1 Reading of run r45's tree
---------------------------

The tree has 33,509 sinks (12 of them SRAM clock pins) below a port in the
middle of the north edge (x = 452 um) of a 914 um strip. The following
table gives the mean arrival of each group of sinks split by kind of cell:
tree buffers above the gate (tree), the tree builder's delay buffers
(delay), the long-wire repeaters of its clock net repair (repeater), the
gate, the tree buffers below it (subtree), the balance's feed chains and
pads, and the SRAM buffers.

=================  ======  ======  ========  ====  =======  =====  =====  ==========
Sinks              delay   tree    repeater  gate  subtree  feed   pad    arrival
=================  ======  ======  ========  ====  =======  =====  =====  ==========
all 33,509         357.7   435.2   27.8      19.1  41.9     8.0    304.2  1,195.1
latest 1%          166.2   487.1   147.5     44.8  24.6     205.4  162.7  1,240.2
earliest 1%        154.9   506.0   282.3     36.3  64.2     4.7    127.6  1,177.4
gated 23,292       346.2   418.6   39.9      27.4  60.3     7.9    294.4  1,195.7
ungated 10,205     384.1   473.1   0.2       --    --       7.8    326.6  1,193.6
SRAMs 12           283.0   385.7   --        --    --       309.4  224.5  1,242.7
=================  ======  ======  ========  ====  =======  =====  =====  ==========

The mean sink takes 11.6 tree buffers over 398 um of wire (435 ps), which
the port's place in the strip needs, and 15.4 delay buffers and 14.0 pads
(662 ps), which only balance. The arrivals run from 1,170.0 to 1,350.9
ps, but 1% to 99% lies within 1,179.5 to 1,217.5 ps. All 66 sinks above
1,250 ps hang on feed chains. The latest, ``u_pool.bank_read_q[0]``, is fed
by 11 buffers (``clkfeed_4`` to ``clkfeed_14``) that the balance timed at
924.6 ps and that reach their leaf at 1,246.3 ps: the chain was built on
points over the pool macros, timed, and moved by the stage's last
legalization, which left hops of 93, 134 and 91 um. One SRAM
(``u_pool_1``, 1,329.2 ps) hangs on the same chain.

The balance found the builder's tree at 885.9 to 1,357.1 ps, fed its
latest leaves down to 1,274.1 ps and padded every branch to within its 50
ps window of that (1,199.8 to 1,269.8 ps in its last pass). The latest
leaf sits at 1.27 ns because the tree builder put delay buffers ahead of
both the gate tree and the register tree (207 in all, 13 to 17 on each
path) and the balance padded toward the latest leaf. Neither a long wire
nor a deep gated subtree sets it. The SRAM buffers and leaf wires make up
the rest of each row.

The gates lead their registers by little, with a few exceptions. The
following table gives the lead of a gate's clock over the mean of its
registers, by rank among the 1,572 gates.

=======  =========  =====  ==============================================
Rank     Lead (ps)  Sinks  Gate
=======  =========  =====  ==============================================
0%       65.8       5      ``u_playout.u_rows.g_row[86].u_credit_gate``
50%      73.5       17     ``u_reorder.g_row[47].u_part_gate``
90%      95.0       20     ``u_playout.u_rows.g_row[41].u_incr_gate``
99%      163.5      258    ``g_plane[3].u_rx_plane.g_lane[3].u_lane_gate``
100%     462.3      256    ``u_pool.g_bank_reg[7].u_bank_gate``
=======  =========  =====  ==============================================

The 14 pool gates each clock 256 registers over 250 to 310 um. The clock
of ``g_bank_reg[7]`` arrives at 745.7 ps and its registers at 1,184.3 to
1,225.4 ps, through 240 ps of pads and 120 ps of feeds in its subtree.
An enable of one of these gates loses 300 to 460 ps of the period to its
gate's early clock, but 90% of the gates lead by 95 ps or less.

2 The tree builder alone
------------------------

Three trials ran the stage's first steps in analysis sessions on r45's
placement: the tree, its legalization, no balance and the SRAM pins left
off (33,497 sinks). The following table gives their arrivals.

=================================================  ================  ================  =====  ==========
Trial                                              Arrivals (ps)     1% to 99% (ps)    Mean   Delay bufs
=================================================  ================  ================  =====  ==========
as committed in r45 (M5 clock wire)                858.6 to 1,325.1  881.3 to 1,207.8  947.4  207
gates copied, platform clock wire                  696.6 to 1,143.2  703.4 to 1,087.5  903.8  286
the same without the builder's latency balance     456.8 to 1,057.6  509.3 to 814.8    641.8  0
=================================================  ================  ================  =====  ==========

In the first trial the latest 1% are bank-gated registers whose gates hang
on a clock net that detours 591 um around the pool macros through four
repeaters (``wire48705`` to ``wire48702``, 443 ps), with 199 ps more in the
bank gate's subtree. With the gates copied and the platform's wire, the
builder still puts 16 delay buffers (364 ps) ahead of the register tree
and none ahead of many copies, so its balance widens the spread. Without
it the tail above 815 ps is east playout gates and leaves behind 517 um of
repeaters (``clkbuf_5_4_0_clk`` at x = 322 um to ``clkbuf_leaf_286_clk`` at
x = 650 um, whose gates stand at x = 760 um).

3 Changes
---------

The following changes went into one tree (f40be12).

* Clock gates are copied to clusters of at most 32 sinks within 30 um
  (``GATE_CLONE``): 128 of 1,572 gates, 386 copies, 6,314 sinks moved.
* The tree builder's latency balance is off (``-no_insertion_delay``).
* The tree is built, balanced, repaired and reported on the platform's
  clock wire, by which the skew check times it, rather than on M5.
* The balance feeds the last 1% (quantile 0.99, was 0.9). A late register
  below a gate makes the gate the leaf to be fed, buffers left without a
  load are removed, and feeds and pads are legalized before the next pass
  times them.

4 Runs 1 and 2
--------------

Run 1 ran the changes above (f40be12). Its balance reported these passes
(``4_1_cts.log``):

::

   cts_balance: pass 1, 33509 sinks from 461.7 to 1076.5 ps, padding up to 1026.5 ps
   cts_balance: 32 feed buffers in 5 chains
   cts_balance: 2 idle tree buffers removed
   cts_balance: pass 2, 33509 sinks from 461.7 to 933.5 ps, padding up to 883.5 ps
   cts_balance: pass 2, 17092 pad buffers in 5834 chains
   ...
   cts_balance: pass 7, 242 pad buffers in 242 chains
   cts_balance: balanced and legalized, 33509 sinks from 867.2 to 932.1 ps

Run 1 was stopped after 21 minutes, in its setup repair. A detailed route
of ``sar_ingress`` (33.6 GB and rising) and a global route of
``sar_egress`` (6.1 GB) had started beside it in another build, and the
machine's available memory had fallen to 3 GB, against the 4.4 GB that the
stage reaches in its repair. No database was written. Run 2 (cb730d8)
changed nothing in the tree but had ``cts_post.tcl`` write the balanced
tree before repair (``4_1_balanced.odb``). Its balance repeated run 1's
lines exactly, it wrote that database after 10 minutes, and it was stopped
in its setup repair after 15 minutes, when the machine's available memory
fell to 1.2 GB beside another detailed route. The skew check
(``scripts/clock_skew.py`` as ``make clock-skew`` calls it) read the
balanced database:

::

   slow     33509      12     38828     848.3     861.9     913.2      64.9
   fast     33509      12     38828     521.0     555.6     629.9     108.9
   clock_skew: FAIL, core skew 108.9 ps at the fast corner (target 80 ps), insertion delay up to 913.2 ps

The following table compares run 2 with run r45. The r45 figures are
after its repair and final legalization unless stated, and run 2's are of
the balanced tree before repair, which the repair changes only by its slew
buffers on clock nets (7 in 5 nets) and the final legalization.

=====================================  ====================  ====================
Figure                                 r45                   run 2
=====================================  ====================  ====================
core skew, SS (skew check)             180.9 ps              64.9 ps
core skew, FF (skew check)             228.6 ps              108.9 ps
insertion, SS                          1,170.0 to 1,350.9    848.3 to 913.2
insertion, FF                          not kept              521.0 to 629.9
tree buffers (skew check)              17,847                38,828
pads, feeds                            10,217, 112           30,121, 32
clock gates                            1,572                 1,958
largest lead of a gate over its flops  462.3 ps              135.7 ps
setup WNS / TNS, SS, before repair     -460.3 / -59.23 ns    -169.6 / -64.40 ns
setup WNS, FF, before repair           not kept              +132.8 ps
hold WNS / TNS, SS, before repair      -274.3 / not kept     -132.2 / -184.39 ns
hold WNS / TNS, FF, before repair      -127.5 / not kept     -115.6 / -263.55 ns
setup WNS / TNS, SS, after repair      -280.3 / -30.79 ns    not reached
hold WNS, SS / FF, after repair        -313.3 / -167.2       not reached
hold buffers                           1,633                 not reached
stage time                             76 min (8 threads)    not reached (3 threads)
=====================================  ====================  ====================

The SS skew meets 80 ps and the FF skew does not. At SS, 1% to 99% of the
sinks lie within 851.5 to 876.8 ps. The 64 sinks above 912 ps are
registers of ``g_bank_reg[1]`` and ``g_bank_reg[2]``, every one behind a
feed chain (105 ps of feeds over 115 um in the latest 1%). At FF the earliest sink is ``u_pool.g_bank_reg[5].data_q[50]``, the
earliest before the balance, and the latest ``g_bank_reg[3].data_q[126]``.
Every path carries 13.1 pads (321 ps at SS) on average, which scale with
the corner's cell delay, while the late paths carry more wire, which does
not. The worst setup path before repair is a data path
(``u_pool_write.hdr_hi[29]`` to ``a2_cand_normal[1]``), no longer an enable.

5 Next run
----------

The FF miss follows from balancing a wire-heavy late tail with cell-heavy
pads at SS alone. A third run should shorten that tail before padding
rather than pad toward it: feed the late bank registers from a tree net
beside them instead of 50 um chains across the pool row, or build the
pool row's gate copies without the tree builder's obstruction detours
(``-no_obstruction_aware``), and then check the window at FF as well as SS
in the balance's last passes. It was not run for lack of time.

6 Not run or not checked
------------------------

* The repaired figures of the new tree (setup and hold after repair, hold
  buffers, stage time). Both stages were stopped in their setup repair for
  the machine's memory, so every figure after repair is missing.
* The FF core skew misses 80 ps (108.9 ps). The specification sets the
  skew at SS, but the skew check judges the worse corner and fails.
* A trunk on upper layers with a non-default rule and M5 or M6 tree wires.
  Placement parasitics ignore layers, and the skew check times every
  clock wire at the platform's 51 ohm/um, so neither would change the
  judged figure before routing. The tree is now built for that wire, so
  after routing on M4 to M7 its long wires will be faster than planned and
  the balance will shift, which only a routed skew check can show.
* ``-no_obstruction_aware`` and ``-balance_levels`` were not tried.
* Equivalence of the netlist with the copied gates, scan chains across the
  copies, and the enables' timing at the copies after repair.
* Two feed chains start on SRAM clock buffers' nets (``clknet_sram_7``,
  ``clknet_sram_4``), which then drive both an SRAM and a chain.
* The 30,121 pads more than double the tree's buffers and add clock power.
  They follow from the tree builder's own spread of 509 to 815 ps (1% to
  99%) without its latency balance.
* Changes outside this run's files that would help: ``make clock-skew``
  reads ``4_cts.odb`` only (a variable for the balanced database is
  needed when the repair cannot finish), and the README's clock tree row
  and the P4 row of the design review still give r45's figures.
