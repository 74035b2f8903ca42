.. ---------------------------------------------------------------------------
.. r34_gate_clone.rst    clock gates cloned beside their leaf clusters
.. ---------------------------------------------------------------------------

=====================================================================
r34: clock gates cloned beside their leaf clusters
=====================================================================

After the unrepaired tree of r26, the worst setup endpoints were the
enables of the clock gates, because each gate drives its own subtree and
sees its clock several hundred ps before its leaves. ``flow/gate_clone.tcl``
(e3887e2) now runs first in the clock tree stage's hook. Every gate whose
gated net has more than 32 sinks, or sinks more than 30 um apart in x or y,
is copied once for each cluster of its sinks within those limits. Each
copy shares the gate's clock, enable and test enable, stands at its
cluster's centre and drives the cluster on a net of its own (the gate's
names with ``_c1``, ``_c2`` and so on). The gate keeps the cluster nearest
to it and moves to its centre. ``repair_design`` then buffers the enables
and test enables, which now reach gates spread over a whole gated net's
width, because no later stage of the flow repairs.

The tree stage was run on copies of two placed databases, each in a build
folder of its own, by calling ORFS's ``do-4_1_cts do-4_cts`` with the
Makefile's ORFS settings. ``make cts`` was not used, because its content
stamps require the earlier stages in the same folder. The two databases
are r26's placement (60,489 flops, scan chains of 3,772 and 3,773 flops)
and r32's (62,614 flops, chains of 3,905 and 3,906). The tree, balance and
reports are unchanged, without repair, as in r26 and r32.

Clone step
----------

The hook's own figures are given in the following table.

=====================================  ==============  ==============
Figure                                 r26 placement   r32 placement
=====================================  ==============  ==============
gates with more than one sink          2,537           2,545
gates cloned                           373             374
clones made                            1,338           1,443
sinks moved to clones                  22,745          24,252
largest fan-out of a gate afterwards   32              32
widest gated net afterwards (um)       30.0            30.0
nets buffered by ``repair_design``     88              97
buffers inserted, cells resized        336, 35         427, 37
hook time, repair included             302 s           359 s
=====================================  ==============  ==============

.. code-block:: text

   gate_clone: 373 of 2537 gates cloned, 1338 clones made, 22745 sinks moved
   gate_clone: largest fan-out 32 (u_tx_spray.g_plane\[0\].u_cell_gate.u_icg_c10)
   gate_clone: widest span 30.0 um (u_ing_port.g_entry\[0\].u_word_gate.u_icg_c8)
   [INFO RSZ-0038] Inserted 336 buffers in 88 nets.

In a trial of the hook on r26's placement (slow corner only, 328 buffers
in the same 88 nets), every net that the repair buffered was a gate's
enable or test enable or a net of the buffer tree below one. Of the 3,875
gates after cloning, 144 drive four sinks or fewer, and the tree builder
leaves a gate of one sink without a tree (CTS-0041). The four cell gates
of ``tx_spray`` (1,026 sinks each, over about 208 x 95 um) get 34 copies
each.

Timing with the tree
--------------------

Each clock tree database was timed in a scratch OpenSTA session with the
functional constraints as sign-off reads them (``scan_en`` held low, the
port budgets from the built tree), propagated clocks, SS only, and
placement parasitics with the flow's M5 clock wire. The same session was
run on the trees of r26 and r32 as they were built, without clones. A
gate and its clones are one gate in the count of failing gates, and each
of their enables is an endpoint. The figures for r26's placement are
given in the following table.

=================================  ===============  ===============
Figure (r26 placement)             r26 tree         with clones
=================================  ===============  ===============
gate enable WNS (ps)               -1,191.6         -1,046.0
failing gates                      321              323
failing gate enables               329              1,100
gate enable TNS (ns)               -78.2            -317.0
worst gate enable hold (ps)        +69.2            +82.8
register inputs failing            6,116            4,557
register WNS (ps)                  -466.8           -448.2
register TNS (ns)                  -461.2           -330.6
SRAM inputs failing                2,489            2,366
SRAM input WNS (ps)                -471.2           -420.4
SRAM input TNS (ns)                -274.1           -242.1
setup WNS (ps)                     -1,191.6         -1,079.2
setup TNS (ns)                     -818.8           -895.1
hold WNS (ps)                      -171.3           -97.6
balanced sinks at SS (ps)          931.2 to 998.8   752.4 to 821.2
stage report, setup WNS at SS      -1,246.2         -1,170.0
stage report, hold WNS at SS, FF   -171.3, -87.6    -99.8, -77.1
=================================  ===============  ===============

The balanced sinks are the balance step's own reading (the platform's
clock wire, no derate). The setup WNS with clones is ``scan_out[15]`` (-1,079.2 ps), whose chain
r32's scan stitch has since mended. r26's own record gives -1,173.0 ps
and 471 failing enables on the same tree, from a session whose settings
it does not give. The figures for r32's placement are given in the
following table.

=================================  ===============  ===============
Figure (r32 placement)             r32 tree         with clones
=================================  ===============  ===============
gate enable WNS (ps)               -1,050.0         -1,023.7
failing gates                      420              403
failing gate enables               424              1,018
gate enable TNS (ns)               -75.1            -256.0
worst gate enable hold (ps)        +62.3            +98.2
register inputs failing            2,042            1,771
register WNS (ps)                  -493.6           -339.9
register TNS (ns)                  -235.6           -202.6
SRAM inputs failing                634              441
SRAM input WNS (ps)                -310.3           -300.7
SRAM input TNS (ns)                -68.1            -43.0
setup WNS (ps)                     -1,050.0         -1,023.7
setup TNS (ns)                     -378.7           -501.6
hold WNS (ps)                      -140.5           -125.5
balanced sinks at SS (ps)          932.6 to 996.2   812.2 to 878.5
stage report, setup WNS at SS      -1,050.0         -1,075.0
stage report, hold WNS at SS, FF   -138.9, -85.7    -120.4, -90.4
=================================  ===============  ===============

On r32's placement the gate enable WNS gains only 26 ps, because the
worst gate changes. The stage 1 gate of ``ing_packer`` lost 49 ps (-975.2
to -1,023.7 ps), while its stage 2 gate and the three word gates of
``ing_port`` gained 96 to 256 ps. Of the 420 failing gates, 36 pass with
clones and 19 others now fail; the worst enables of the failing gates
moved by -110 to +256 ps (median +8 ps).

The stage took 45 min 36 s on r26's placement (3 threads) and 54 min 53 s
on r32's (1 thread), against 36 min 47 s for r26's tree at 8 threads.

The project's skew script (``scripts/clock_skew.py``, placement
parasitics) gives the figures of the following table against the target
of 80 ps. Both trees with clones miss it at both corners, r26's at SS by
0.6 ps.

==================  ======  ======  ========  ========  =========  ========  =========
Tree                Corner  Sinks   Buffers   Min (ps)  Mean (ps)  Max (ps)  Skew (ps)
==================  ======  ======  ========  ========  =========  ========  =========
r26 (its record)    slow    60,421  27,551    892.6     915.5      965.4     72.8
r26 (its record)    fast    60,421  27,551    569.8     588.1      675.4     105.7
r26 with clones     slow    60,421  27,456    722.2     739.4      802.8     80.6
r26 with clones     fast    60,421  27,456    464.2     485.4      553.8     89.6
r32                 slow    62,546  28,473    897.5     911.9      969.5     72.0
r32                 fast    62,546  28,473    569.3     586.3      659.5     90.2
r32 with clones     slow    62,546  26,602    777.0     794.4      861.4     84.4
r32 with clones     fast    62,546  26,602    498.5     518.7      589.2     90.7
==================  ======  ======  ========  ========  =========  ========  =========

The clones take 163 and 108 ps off the insertion delay at SS. The skew
rises by 8 and 12 ps at SS, and at FF it falls from 105.7 to 89.6 ps on
r26's placement and stays at about 90 ps on r32's. The latest sink with
clones is an SRAM clock pin in both (assembly bank 4 on r26's placement,
the egress context macro on r32's).

Cause of the remaining misses
-----------------------------

On r26's placement, 136 of the 321 failing gates were cloned, and their
worst enables moved by -127 to +254 ps (median +6 ps). The store gates of
``ing_packer`` gained 160 to 250 ps and the word gates of ``ing_port`` 120
to 160 ps, and the packer's history gate and ``cell_header``'s header gate
now pass. The enables of ``cell_asm`` bank 5 and of the cell gates of
``tx_spray`` planes 1 and 3 lost 80 to 127 ps, because each now reaches up
to 35 gates over about 208 x 95 um through repeaters.

Most failing gates were never far ahead of their leaves. On r26's tree,
the clock of each failing gate arrived 70 to 370 ps before the mean
arrival of its own registers. Had every one of them been clocked 80 ps
before its registers (the gate and one leaf stage), 298 of the 329 would
still fail, at worst by about -1,062 ps. For most of them the enable
logic, not the gate's place in the tree, sets the miss. The 128 queue gates of ``cell_header`` (25 sinks each,
81 of them within the limits and not cloned) stay between -311 and -433
ps, and 57 head gates of ``reorder`` still fail by up to 102 ps (67 and
96 ps without clones).

On r26's placement, the worst gate with clones is a copy of the word gate
of ``ing_port`` entry 1, whose sinks span 279 x 142 um:

.. code-block:: text

   755.6   u_tx_spray.disp_trib[6]$_DFFE_PP_/CLK (SDFHx3_ASAP7_75t_L)
  2040.7 ^ _405480_/Y (NAND2x1_ASAP7_75t_SL)
  2094.0 ^ wire85043/Y (BUFx4f_ASAP7_75t_L)
   ...     seven more repeaters
  2473.4 ^ load_slew85035/Y (BUFx4f_ASAP7_75t_L)
  2482.7 ^ u_ing_port.g_entry[1].u_word_gate.u_icg_c17/ENA (ICGx2_ASAP7_75t_L)
  1518.3 ^ u_ing_port.g_entry[1].u_word_gate.u_icg_c17/CLK (required side)
   -53.6   library setup time
 -1046.0   slack (VIOLATED)

The enable takes 1,285 ps of logic from its launching register and then
442 ps of repeaters to the far clone, so the wire that the gate's subtree
used to carry now lies on the enable. The library setup time is 53.6 ps
here, against 147.7 ps at the copy of entry 0 on r26's tree. For these
gates, the enable must be registered beside the gates, or formed a cycle
earlier in the RTL, because cloning alone cannot close them.

The shallower tree (about 180 ps less insertion delay at the balance
step on r26's placement, 118 ps on r32's) leaves less of the derate on
the clock paths. Register and SRAM TNS fell by 131 and 32 ns on r26's
placement and by 33 and 25 ns on r32's. Each clone's enable is an
endpoint of its own, so the total setup TNS rose.

Not run
-------

No repair after the tree, global routing or later stage was run. Gate
enables were judged at SS only, with placement parasitics, and the fast
corner's slack was read only from the stage's report. Equivalence was
not checked on the cloned netlist. The hook was not tried on the
partitions ``sar_ingress`` and ``sar_egress``.
