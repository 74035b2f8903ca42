.. ---------------------------------------------------------------------------
.. r52_feed_chains.rst    sar_egress balance feed chains around the macros
.. ---------------------------------------------------------------------------

===================================================
r52: ``sar_egress`` feed chains around the pool row
===================================================

The tree of run r47 (b625f13), built on ``sar_egress``'s new placement,
came out of the branch balance about 390 ps later than in run r47, with
31,514 pads. This run traces the rise to the balance's one feed chain,
changes the feed pass, and runs the tree stage again on a copy of the same
placement (``3_place.odb`` of b625f13's build) at 2 threads. Unless
stated, arrivals are at SS and timed as the balance and the skew check
time a tree: the platform's clock wire, placement parasitics and no
derate.

1 Cause
-------

The balance's first pass found the sinks at 513.4 to 1,078.3 ps and fed
one group of 12 leaves, clock gate copies in the strip west of the pool
row at about (10, 11) um. The following lines are from the tree stage's
log of b625f13's build.

::

   cts_balance: pass 1, 33509 sinks from 513.4 to 1078.3 ps, padding up to 1028.3 ps
   cts_balance: 12 leaves at (10 11) fed by 14 buffers from clknet_5_29_0_clk, about 961.9 ps
   cts_balance: pass 2, 33509 sinks from 513.4 to 1332.6 ps, padding up to 1282.6 ps
   ...
   cts_balance: balanced and legalized, 33509 sinks from 1257.2 to 1321.0 ps

The chain was laid on a straight L from the source's driver at (632.7,
7.3) um west along y = 7.3 um. From x = 25.5 to 433 um that line lies on
the pool's SRAMs, the tag and context SRAMs and the hard blockages between
them. West of x = 398 um these leave rows only in the band above y = 84.8
um and in the strip west of x = 23.5 um. The legalizer moved
``clkfeed_6`` to ``clkfeed_11`` up to y = 85 to 87.5 um, which left a
hop of 171 um from ``clkfeed_5`` and one of 159 um to ``clkfeed_12``.
The following table gives the arrivals read on that build's
``4_1_balanced.odb`` in this run.

=============================  ==============  ==========================
Part of the chain              Length          Delay
=============================  ==============  ==========================
straight step                  48 um           41.8 to 45.1 ps
detour ``clkfeed_5`` to 6      171 um          116.5 ps
detour ``clkfeed_11`` to 12    159 um          112.1 ps
=============================  ==============  ==========================

The chain left its source at 445.1 ps and reached its leaves at 1,219.9
to 1,224.0 ps against its estimate of 961.9 ps, and the leaves' registers
became the latest sinks (1,332.6 ps in pass 2). The estimate missed in
three ways. It took the L's length rather than a path the buffers could
stand on, it counted 35 ps a stage against the 42 ps measured, and
nothing timed the chain after its legalization, so the pad passes
brought every sink up toward it.

2 Changes
---------

The following changes are in ``flow/cts_balance.tcl`` and
``flow/cts.mk`` (18eed5d).

* The rows are mapped on a 2 um grid once a feed pass. A cell is free
  when its centre lies on a row and on no macro or hard blockage.
* For each group, the distances over free cells from the free cell
  nearest the leaves' centre are found once. Each candidate source net is
  then judged by the length of its path, not by its straight distance.
* The chain's buffers are spread evenly along that path, which keeps its
  direction where it can, so the buffers stand on rows.
* ``CTS_FEED_STAGE`` is 42 ps (was 35).
* After the pass's legalization the tree is timed again. A chain is undone
  when any of its leaves, or the latest sink below one, arrives later than
  before the chain: the leaves are connected to their old nets and the
  chain's buffers and nets are destroyed. Idle tree buffers are removed
  after that judgement, so that an undone chain's leaves still find
  their old nets.

3 Run on b625f13's placement
----------------------------

``make cts DESIGN=sar_egress NUM_CORES=2`` ran on 18eed5d in a build
folder holding a copy of b625f13's ``sar_egress`` results, logs, reports
and stamps, whose stamps of synthesis to placement stayed valid. The
balance printed these lines.

::

   cts_balance: pass 1, 33509 sinks from 513.4 to 1078.3 ps, padding up to 1028.3 ps
   cts_balance: 12 leaves at (11 11) fed by 16 buffers over 743 um from clknet_1_1_3_clk, about 899.6 ps
   cts_balance: chain clkfeed_0 to clkfeed_15 kept, latest sink 989.2 ps against 1078.3 ps before
   cts_balance: 16 feed buffers in 1 chains kept, 0 chains undone
   cts_balance: 0 idle tree buffers removed
   cts_balance: pass 2, 33509 sinks from 513.4 to 1060.9 ps, padding up to 1010.9 ps
   cts_balance: pass 2, 16934 pad buffers in 5666 chains
   ...
   cts_balance: pass 7, 127 pad buffers in 127 chains
   cts_balance: balanced and legalized, 33509 sinks from 985.1 to 1053.8 ps

The chain runs east of the pool row at y = 53 um, up at x = 417 um, west
along the band at y = 87 um and down the west strip. Its steps take about
42 ps each, none is longer than 51 um after legalization, and its leaves
arrive at 905.9 to 909.8 ps against the estimate of 899.6 ps. The stage
wrote ``4_1_balanced.odb`` and its report before repair after 13 minutes,
and it was stopped in its setup repair after 15 minutes, since only the
balance was to be judged. The skew check (``make clock-skew`` with
``CTS_ODB`` on each ``4_1_balanced.odb``) read both trees:

::

   before  slow     33509      12     40207    1238.5    1251.7    1302.2      63.7
           fast     33509      12     40207     741.3     775.3     907.4     166.1
   after   slow     33509      12     37928     966.4     984.5    1035.0      68.6
           fast     33509      12     37928     593.0     626.6     781.8     188.8

The following table compares the tree of b625f13's build with this run's.
Slack is from each stage's report before repair, with the flow's
constraints and derates.

=====================================  ====================  ====================
Figure                                 b625f13's build       r52 (18eed5d)
=====================================  ====================  ====================
sinks in pass 2 (balance)              513.4 to 1,332.6      513.4 to 1,060.9
sinks after the balance (balance)      1,257.2 to 1,321.0    985.1 to 1,053.8
insertion, SS (skew check)             1,238.5 to 1,302.2    966.4 to 1,035.0
insertion, FF (skew check)             741.3 to 907.4        593.0 to 781.8
core skew, SS                          63.7 ps               68.6 ps
core skew, FF                          166.1 ps              188.8 ps
tree buffers (skew check)              40,207                37,928
pads                                   31,514                29,233
feeds                                  14 in 1 chain         16 in 1 chain
fed leaves                             1,219.9 to 1,224.0    905.9 to 909.8
setup WNS / TNS, SS                    -242.0 / -139.15 ns   -199.9 / -73.25 ns
hold WNS, SS / FF                      -192.7 / -184.8       -153.8 / -185.2
=====================================  ====================  ====================

The insertion falls by 267 to 272 ps at SS and 2,281 fewer pads are
needed. The tree is still about 120 ps later than run r47's 867.2 to
932.1 ps on the older placement. The SS skew stays within 80 ps and the FF skew misses
it by more than before. ``scripts/clock_paths.py`` on this run's tree
puts the latest 1% (1,027.1 to 1,035.0 ps) behind three repeaters of the
tree builder (``wire48890`` to ``wire48888``, 438 um and 311 ps), to
``u_egr_port.u_data_gate.u_icg_c3`` in the west strip, with no pad.
The same sink (``u_egr_port.egr_data[87]``) is the latest at FF, while
the earliest sinks carry 18.4 pads on average. This is run r47's FF
miss, a wire-heavy late tail balanced at SS by cell-heavy pads, and the
feed no longer hides it.

4 Trials
--------

Two trials ran the balance of 18eed5d alone, in an analysis session, on
the database written just before the balance by a trial stage run on the
same placement. Its gate copies and tree are those of section 3, and both
trials repeat section 3's pass 1 line.

* ``CTS_FEED_STAGE`` at 20 ps, so that the estimate picks a source too
  late: the chain of 17 buffers over 800 um from ``clknet_leaf_131_clk``,
  estimated at 964.0 ps, put the group's latest sink at 1,444.9 ps. It
  was undone, and the sinks stood again at 513.4 to 1,078.3 ps. This is
  the undo seen to act on a bad chain.
* ``CTS_FEED_QUANTILE`` at 0.98: the one group grows to 26 leaves and the
  balance ends at 987.9 to 1,052.8 ps, no gain. The skew check was not run
  on it.

5 Not run or not checked
------------------------

* The stage's repair and its figures after repair. The stage was stopped
  in its setup repair, so ``4_cts.odb`` was not written and the stage's
  stamp is missing.
* The FF core skew misses 80 ps (188.8 ps), worse than the 166.1 ps
  before. The balance still judges the window at SS only. Feeding the
  west strip's gate copies past the three repeaters, or padding with the
  FF arrivals in view, was not tried.
* The undo has acted only in the trial with a stage of 20 ps. In the run
  no chain was undone.
* The grid treats a cell as free by its centre alone. Rows narrower than
  2 um, partial blockages and cells already packed on a row are not seen,
  so the legalizer can still move a chain buffer, and only the timing
  after legalization catches a move that costs delay.
* The path planning was run on ``sar_egress`` only, not on
  ``sar_ingress``'s outline or the top.
* The run started from b625f13's build after that build's own tree stage
  had ended by signal 15 in its hold repair, without a stamp. The placement
  stamps copied from it were checked against this worktree's inputs
  before the run.
