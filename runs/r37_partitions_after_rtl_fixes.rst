.. ---------------------------------------------------------------------------
.. r37_partitions_after_rtl_fixes.rst    partitions and top after the fixes
.. ---------------------------------------------------------------------------

=====================================================================
r37: partitions after the RTL fixes, trial tree and the top
=====================================================================

Both partitions were synthesized and placed again with every RTL fix of
runs r35 and r36 and of the second ingress pass (branch ingfix2: each
assembly bank's busy and full flags registered a cycle ahead for both
grant values, and the tributary number mod 3 formed at the port flops),
with ``make place DESIGN=LEVEL`` at 7 threads. The scan chains of both now
run in bands from south to north and start and end beside their pins. The
figures are at SS in the functional mode, with ideal clocks and placement
parasitics.

Placements
----------

The following table compares the partitions with their best placements
before.

===============  ========  =============  ============  =============  ==========  =======
Level            Commit    Before (ps)    WNS (ps)      TNS (ns)       Hold (ps)   Cells
===============  ========  =============  ============  =============  ==========  =======
``sar_ingress``  a8e60a9   -697.8 (r35b)  -396.2        -221.6         -8.0        113,529
``sar_egress``   a8e60a9   -272.2 (r35a)  -208.8        -27.0          -10.8       151,795
===============  ========  =============  ============  =============  ==========  =======

The failing groups of ``sar_ingress`` now start in the packer's S2 read
decision and end in the final-word store's count (-396 ps, 1,112
endpoints), then the S4 write into the assembly macros' write enables
(-180 ps) and ``tx_spray``'s calendar pointer into its own grant and the
header's fetch (-176 and -166 ps). The bank count loop of run r35 and the
port's tributary residue no longer fail. In the second pass's own
placement the packer's S4 logic stood at about x = 663 um, some 580 um
from its residue macros at the west end of the row, behind five wire
repeaters, so a placement region for the packer beside its macros is the
next floorplan step.

The failing groups of ``sar_egress`` are ``reorder``'s flush tributary into
the loss sweep's aged flag (-209 ps, 11 endpoints), ``rst_pool`` into the
pool's east registers (-185 ps, the reset pin at 190 um feeds registers at
both ends of the 400 um pool row), ``pool_write``'s bank busy flags into
the playout pick (-182 ps) and ``pool_write``'s own arrival stages (-167
ps). The same RTL placed at -84.4 ps in run r36 with the flow of its
branch, so placement alone moves these paths by about 120 ps. Every port
group of both partitions meets its budget (fabric out +153.5 and +140.1
ps, egress out +181.6 ps at revision B's budget).

Trial clock tree
----------------

A clock tree was built on the placement of run r35d's floorplan with the
west macro row (commit 4687291, before the second ingress pass), by the
stage's own steps outside the content stamps, to judge the tree. The
first attempt stopped in the stage's detailed placement (DPL-0036): a
leaf cluster took flops in two pin channels 87 um apart, and its buffer
landed on the bank between them, 28 um from a row. With leaf clusters
held within 30 um the tree was built. The stage's report with ``scan_en``
free gives -2,706.7 ps of setup and -217.0 ps of hold at SS, and -1,822.6
and -135.5 ps at FF. With the functional constraints, propagated clocks
and budgets from the tree (``flow/report_timing.tcl``) it gives the
following.

==============================  =============
Figure                          Value
==============================  =============
setup WNS                       -2,677.3 ps
setup TNS                       -1,351.2 ns
hold WNS                        -214.8 ps
clock gate enables failing      205 of 968
registers, worst                -1,143.7 ps
fabric in, fabric out           +201.2, +160.1 ps
core skew, SS and FF            141.7, 175.1 ps
insertion delay, SS             989.4 to 1,131.1 ps
tree buffers                    16,861
==============================  =============

The skew figures come from ``scripts/clock_skew.py`` (placement
parasitics, SRAM clock pins included), against 80 ps: the earliest sinks
at SS are ``cell_asm``'s bank counts and the latest a residue macro's
clock pin.

The worst gate enable is a clone that the tree builder made of a word
gate of ``ing_port``: its enable net ran as one wire with 3.75 ns of slew,
because the stage repairs nothing after the tree. The stage now runs the
electrical repair after the tree (a8e60a9). The register misses follow the
placement's, which the second ingress pass has since cut from -1,000 to
-396 ps, so the tree was not rebuilt in this run.

Clock trees of the placements
-----------------------------

Both partitions' trees were then built on these placements with ``make
partitions STAGE=cts`` (7 threads each, 13 and 18 minutes), balanced, with
the electrical repair after the tree and no timing repair. The following
table gives the functional timing with propagated clocks and budgets from
the tree, at SS.

==============================  ================  ================
Figure                          ``sar_ingress``   ``sar_egress``
==============================  ================  ================
setup WNS (ps)                  -787.9            -303.8
setup TNS (ns)                  -638.5            -137.5
hold WNS (ps)                   -139.5            -153.1
clock gate enables failing      181 of 970        467 of 1,572
worst gate enable (ps)          -787.9            -174.0
worst register (ps)             -514.2            -303.8
stage report, SS setup / hold   -928.6 / -193.9   -872.1 / -207.5
stage report, FF setup / hold   -445.2 / -97.0    -342.3 / -102.0
placed cells after the tree     127,250           167,551
tree buffers                    13,567            15,733
insertion delay, SS (ps)        953.3 to 1,048.0  903.1 to 997.3
core skew, SS / FF (ps)         94.8 / 181.8      94.2 / 168.5
==============================  ================  ================

The skew figures come from ``scripts/clock_skew.py`` (placement
parasitics, SRAM clock pins included) against 80 ps. The balance pass
evens the slow corner, and the fast corner spreads where the pads of one
branch and the buffers of another scale apart.

The worst gate enable of ``sar_ingress`` runs from the packer's
``s4_valid`` through 1,356 ps of logic to a clone of a word gate of
``ing_port``, which the tree clocks 224 ps before the launching flop.
Gate enables are not met on either partition: the packer's and the
pipelines' stall decisions reach their gates late, and each gate sees
its clock a subtree earlier than its registers. The stage's own report
leaves ``scan_en`` free.

Power grid
----------

``make ir-judge`` on both placements (activity 0.2, the specification's
macro loads, every M9 node fed), with the macro grid's M4 to M8 stacks,
gives the following figures.

===============  ======================  ======================  =====================
Level            Worst macro, VDD        Worst macro, VSS        Worst cell pin
===============  ======================  ======================  =====================
``sar_ingress``  1.32% (``u_ictx``)      1.17% (``u_ictx``)      4.97% VDD, 5.09% VSS
``sar_egress``   1.39% (``u_ectx``)      1.23% (``u_loop``)      2.16% VDD, 2.56% VSS
===============  ======================  ======================  =====================

Every macro supply pin reads under the partition's share of 1.6%
(``scripts/ir_macros.py`` passes on both). The worst cell pins lie at the
clock gates, which drive their whole gated nets before the tree, as in
run r26, where the flat placement read 3.70% and its tree 2.31%.

Top
---

The top was placed on the partitions' views of these placements (LEF and
the slow view of each, written one corner a session) with ``make place
DESIGN=salina_sar`` (6,307 placed cells). Its chip ports, through the
partitions' timing models, meet revision A's budgets and keep revision B's
as margin, as the following table gives.

===============  ==========  ===========  ==========
Port group       A (ps)      B less (ps)  B (ps)
===============  ==========  ===========  ==========
egress out       +339.7      94           +245.7
fabric in        +421.9      66           +355.9
fabric out       +183.2      66           +117.2
===============  ==========  ===========  ==========

The ingress inputs have +134.0 ps and ``ing_ready`` +255.1 ps. The one
failing path at the top (-97.5 ps) is ``rst_pool`` into ``sar_egress``,
whose view carries the partition's own miss from that pin into the pool's
east registers (-185 ps inside the partition).

Not run
-------

No timing repair after the trees, and no global routing. The top was timed
with ideal clocks on placed views, not on the trees' views.
