.. ---------------------------------------------------------------------------
.. r44_revision_b_on_revision_3.rst    revision B ECO on the placed top
.. ---------------------------------------------------------------------------

=================================================
r44: revision B ECO on revision 3's placed top
=================================================

Revision B moves the 266 egress client pins from the west edge to the
western 120 um of the south edge and tightens the egress budget to 470 ps
and the fabric budgets to 489 ps. In revision 3 it is an ECO of the top
alone. The wires from ``sar_egress``'s west edge run through the top margin,
and the reset gate of ``egr_valid`` moves beside its new pin. The draft of
run r31 was written for the flat block and was rewritten for the top on
branch revb3, and the figures below come from its script at 318a629. The
trial ran ``make eco-b DESIGN=salina_sar NUM_CORES=2`` on databases read in
place from the lead's build, which were the following:

=============  ============================================  ===========  ============
Level          Database                                      Written      sha256
=============  ============================================  ===========  ============
top            ``salina_sar/.../base/3_place.odb``           18:20 UTC    b49c6d92e19b
sar_ingress    ``sar_ingress/.../base/3_place.odb``          18:10 UTC    e08f3bb25c1b
sar_egress     ``sar_egress/.../base/3_place.odb``           17:12 UTC    5857e734dfa7
=============  ============================================  ===========  ============

The top is placed on the partitions' placed views (die 930.42 x 240.84 um,
``sar_ingress`` 589.14 x 112.86 um). Figures are at SS in the functional
mode of revision B (``constraints/func_b.sdc``), with ideal clocks and
placement parasitics. The whole run takes about 10 s.

1. What the ECO does
====================

The script reads the top's database and counts its standard cells, then
reads both partitions' databases (``ECO_B_INGRESS``, ``ECO_B_EGRESS``,
each ``6_final.odb`` by default) for theirs, and stops if either is
missing. It times the port groups at revision B's budgets, moves the
egress pins with ``flow/pins_b.tcl`` to the positions that the integration
notes give the chip (M5, x 62.04 to 119.00 um, 0.214 um apart), and moves
the ``egr_valid`` gate beside the new pin.

In this netlist ``egr_valid`` is driven by the NOR2 ``_10831_``, whose
inputs are the inverter ``_10830_`` on ``sar_egress``'s ``egr_valid`` pin and
the core reset's copy 19 (``u_core_reset.g_copy[19].u_stage2``). Placement
added no output buffer. The NOR2 moves from the channel at (13.068,
117.450) um, about 13 um from the old pin, to (118.584, 0.540) um beside
the new one. The inverter stays beside its old place at (12.906, 117.450)
um, and the reset flop stays at (25.650, 119.340) um, because it is a
sink of the clock tree.

Every cell and net is set dont_touch except the 266 port nets and the
gate's two input nets. Repeaters (BUFx6f) are put on those nets by
``insert_buffer`` at most 100 um apart, along a path that runs west from
the source to a lane of the west margin, south to a lane of the south
margin, east to the pin and down. The lanes nest in pin order. The
resizer is not used, because ``repair_design -max_wire_length 100`` on the
same nets placed all of its 281 buffers over ``sar_egress`` (a probe run
of this trial). ``insert_buffer`` refuses a net whose driver is dont_touch
(RSZ-3003), so the driver's dont_touch is lifted for each insertion. New
cells are then legalized with the start's cells locked, and the script
stops if a new or moved cell lies outside the margin's rows or a start
cell has moved.

2. Port slack
=============

The following table gives the worst slack of each port group in ps, with
the number of failing ports.

======================================  ============  ============  ============
Database                                Egress out    Fabric in     Fabric out
======================================  ============  ============  ============
start, pins of revision A               +271.9 (0)    +85.2 (0)     -63.7 (4)
pins of revision B, repeaters placed    +70.1 (0)     +85.2 (0)     -63.7 (4)
after legalization                      +70.3 (0)     +85.2 (0)     -63.7 (4)
======================================  ============  ============  ============

The worst egress path runs from the reset copy to the moved gate. Its
lanes run about 25 um west in the channel, 119 um down the west margin and
118 um east along the south margin, with two repeaters:

.. code-block:: text

   143.9 ^ u_core_reset.g_copy[19].u_stage2/QN (DFFASRHQNx1_ASAP7_75t_L)  slew 215.6
   220.4 ^ eco_b_repeater3908/Y (BUFx6f_ASAP7_75t_L)
   281.0 ^ eco_b_repeater3909/Y (BUFx6f_ASAP7_75t_L)
   372.2 v _10831_/Y (NOR2x1_ASAP7_75t_L)
   372.7 v egr_valid (out)                                                slack +70.3

The path from ``sar_egress``'s pin through the inverter and its two
repeaters has +417.0 ps. The worst data bit (``egr_data[237]``, two
repeaters) has +525.8 ps, because the partition's placed view gives its
outputs an arrival of -230 to -270 ps against the ideal clock. That
figure holds only as far as the view does.

The four fabric misses are the start's own and the ECO does not touch
them. They are ``fab_tx_valid[0]`` to ``[3]`` (-63.7 to -53.9 ps), each
from a tx_plane reset copy through ``sar_ingress``'s gate and four
placement buffers from the partition's east edge to the chip's.

3. Cells added and moved
========================

The limit counts the standard cells of all three levels, without taps,
fillers and decaps. The following table gives the count of this trial.

=======================================  =======
Item                                     Count
=======================================  =======
top                                      6,787
``sar_ingress``                          107,399
``sar_egress``                           154,455
repeaters on the egress port nets        280
repeaters on the gate's inputs           4
cells moved (``_10831_``)                1
added and moved                          285 (0.106% of 268,641)
=======================================  =======

Legalization moved the 285 cells by 2.4 um at most. The repeaters reach
x 40.554 um along the south margin and y 58.05 um up the west margin. The
margin's rows run from y 0.54 to 8.37 um under ``sar_egress`` and from x
0.54 to 10.746 um beside it, each 2.2 um short of the partition.

``make eco-b-case`` ran the same start with a limit of 0% and stopped as
it must:

.. code-block:: text

   eco_b: FAIL. 284 cells added and 1 moved, 0.106% of the standard cells against 0%
   eco-b-case: the check failed the bad input, as it must

The margin check was seen to fail once, on a scratch copy of the script
that took the south margin as 1.54 um tall. It stopped with
``eco_b: 170 cells outside the top margin: eco_b_repeater3905 at 37.260
2.160, ...``.

4. Sign-off configuration
=========================

``signoff/salina_sar_b.limits.toml`` now holds the top's targets (14,000
cells, 0.4% static drop per rail) with the egress budget at 0.470 ns and
the fabric budgets at 0.489 ns. ``signoff/salina_sar_b.toml`` names both
partitions as macros from their views (``-D views=3_place`` for a placed
trial), reads ``revb/eco_b.odb`` by default, and lists ``_10831_`` among
its frozen exceptions with the pins that move and their two neighbours in
the pin order (``ing_data[0]``, ``tbase_time[47]``). ``signoff validate``
accepts both files. No sign-off check was run.

5. Not run or not checked
=========================

* No routing. The top has been placed only, so the ECO's routing steps
  (incremental global route of the touched nets, detailed route, fillers)
  did not run. Placement parasitics take the Manhattan distance between
  pins, which is up to about 25 um shorter than the route around the
  corner through the margin.
* The ECO times SS alone, with ideal clocks. A separate session with the
  kit's FF libraries and the partitions' fast views, on the same
  placement parasitics, gave egress hold slack of +62.0 ps on the start
  (``egr_data[70]``) and +83.6 ps after the ECO (``egr_data[0]``), and
  fabric out +68.4 ps on both. SS and FF were never loaded together.
* Sign-off was not run, so neither frozen nor equivalence nor timing has
  judged the result. The ECO adds buffers and moves one gate by
  construction, and no proof of that was run.
* The repeaters are one size (BUFx6f) at a spacing chosen by hand, and
  were not sized. The report's five slew misses (up to -12.5 ps) lie in
  the time base and the APB crossing, none on an egress net or ECO cell.
* Only repeaters are confined to the margin. The reset copy's wire and the
  inverter's wire start in the channel, about 25 um and 2 um from the
  margin.
* Bit 0 sits next to the corner on both edges, so each route's drop to
  its pin crosses the south legs of the bits east of it. Reversing the
  order on the south edge would let the routes nest, but changes the pins
  that the integration notes give the chip.
* The partitions' counts come from their placed databases, not their
  final ones, and the gate's name in the frozen exceptions is that of this
  netlist.
