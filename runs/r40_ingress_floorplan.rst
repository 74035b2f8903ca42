.. ---------------------------------------------------------------------------
.. r40_ingress_floorplan.rst    sar_ingress floorplan against the row's wires
.. ---------------------------------------------------------------------------

=====================================================================
r40: ``sar_ingress`` floorplan against the nets crossing the macro row
=====================================================================

``sar_ingress`` (core 925.02 x 71.28 um) does not route with its ten
64x256 macros side by side along the north edge from x = 25 to 465.5 um:
global routing overflowed by 267,039 on the second pass's placement, all
on M2, M4 and M6 (run r38). A vertical cut through an upright macro offers
M2 and M4 only in the 24.5 um below it and M6 over it, about 1,640
horizontal tracks with the flow's adjustments, against about 3,100 in the
open strip. This run read which nets cross the row and tried one
floorplan on branch ``ingfp``, built with ``make place`` at 6 threads. The
figures are at SS in the functional mode with ideal clocks and placement
parasitics.

1 Nets across the row
---------------------

``scripts/cut_nets.tcl`` counts, on a placed database, the nets whose pins
lie on both sides of a vertical cut, and names each by the unit of the
register, macro or port that drives it and the units it reaches (both
traced through repeaters and unnamed gates), and by the bus of the nearest
named net upstream. r38's counts on the second pass's placement show that
the read data of every assembly bank ran east under the later pairs to
word registers east of the row. The bus widths in the RTL set the floor of
the demand: the packer writes each pair through ``asm_full_data`` and
``res_data`` (256 bits each, to every bank), each bank reads 256 bits into
its word register, and pairs k and 4 + k are merged into word k of the
1,024-bit ``cell_data`` for the spray.

2 Try 1: pairs 30 um apart
--------------------------

The residue pair stays at x = 25 um. The assembly pairs follow in the
order 3/7, 2/6, 1/5, 0/4 at x = 161.5, 278.0, 394.5 and 511.0 um, each
30 um clear of the next, so that a pair's word registers can sit beside
it, and ``u_ictx`` at 619.5 um with its channel at 597.5 um; the row ends
at 636.2 um against 504.2 um before. Position 3 comes first because its
read data returns to the packer. Commit 8d39137, on branch ``ingfp``; main keeps the
upright row of run r38.

The following table gives the nets across cuts of try 1's placed database
against r38's second pass (macro cuts pass through a macro, gaps through
the open strip or a pin channel).

==========  ===================  ===========  ===================
Cut x (um)  r38, upright row     Try 1        Try 1 cut through
==========  ===================  ===========  ===================
250         --                   1,048        gap
300         2,057                1,302        ``u_asm_2``
350         2,792                1,564        ``u_asm_6``
400         2,396                1,526        ``u_asm_1``
450         3,107                1,840        ``u_asm_5``
500         2,886                2,822        gap
550         --                   2,373        channel of pair 0/4
600         --                   2,651        channel of ``u_ictx``
650         --                   2,279        open strip
700         --                   2,034        open strip
==========  ===================  ===========  ===================

At the centre of each macro the counts are 373 and 1,219 for the residue
pair, 1,287 and 1,454 for pair 3/7, 1,019 and 1,379 for 2/6, 1,553 and
2,016 for 1/5, 2,225 and 2,521 for 0/4 and 2,418 for ``u_ictx``.

Through the three western pairs the crossings fell to 1,300 to 1,560, under
the cut's capacity, and each pair's own read data now crosses only its own
macro (187 nets of ``u_asm_6.rdata`` at 350 um, 189 of ``u_asm_1.rdata`` at
450 um). What is left grows eastward and is the datapath itself, which the
row's last pair and the context macro now stand in:

==========  ===============  ==================  ==============  =================
Cut x (um)  ``cell_data``    ``asm_full_data``   bank buffers    ``bank_wdata``
            (asm to spray)   (packer to asm)     (``g_slot``)
==========  ===============  ==================  ==============  =================
350         176              328                 --              187
450         454              315                 144             130
500         562              372                 276             95
550         713              294                 254             217
600         766              225                 257             221
==========  ===============  ==================  ==============  =================

By source and sink at 550 um, 804 nets run from ``cell_asm`` to
``tx_spray``, 592 within ``cell_asm`` and 526 from ``ing_packer`` to
``cell_asm``. The eastern pair 0/4 therefore sees 2,225 to 2,521 crossings
against about 1,640 tracks, where the word buses have reached their full
width, so the try only moves the excess from the middle of the row to its
east end. The detailed placer's weighted routing congestion was 1.32.

Placement repair (``3_place_repair.rpt``):

========================  =========  ===========  =========  ===========  =====  ======
Placement                 WNS (ps)   TNS (ns)     WNS (ps)   TNS (ns)     SLVT   Time
                          before     before       after      after        after  (s)
========================  =========  ===========  =========  ===========  =====  ======
r38, upright row          -252.5     -83.4        -175.1     -45.9        6.6%   637
try 1, pairs apart        -866.7     -497.8       -385.3     -245.7       5.6%   1,163
========================  =========  ===========  =========  ===========  =====  ======

The worst paths after repair run from ``rst_cell_asm`` into
``g_bank_reg[0].word_q`` (-385.3 ps) and the packer's write address into
``u_asm_5`` (-232.4 ps, ``sram_write`` group): spreading the pairs over
another 132 um lengthened the bank controls and the reset, which fan out to
every pair.

3 Height needed
---------------

Upright, a cut through a macro offers about 44 tracks per um below the
row and 12 over it. The worst cut through a macro of try 1 carries 2,521
nets (``u_asm_4``), the open strip beside it 2,822, and r38's upright row
carried 3,107. Routing 3,100 nets through a macro cut with 10% margin needs
(3,410 - 46.8 x 12) / 44 = 65 um below the row, an ingress core about 112
um tall against 71.28 um. Turned (R90, 33.25 um deep, 12 tracks per um
over the row) it needs (3,410 - 400) / 44 = 68 um below, about 102 um in
all. Either changes the top's outline, which this run did not touch.

4 Not run
---------

``make grt-judge`` was not run on try 1: its placement finished at 14:12
UTC, and the judge takes 30 to 60 minutes, past the time at which this
record was due, so try 1 has no overflow figure and no layer split. For
the same reason the use of M6 over the macros was not measured:
``flow/grt_judge.tcl`` now writes the route guides
(``grt_judge.guide``), and ``scripts/guide_cuts.py`` counts each layer's
wires across cuts below and beside the row, but neither has run on a
judged placement. Tries 2 and 3 were not built. The crossing counts are
lower bounds of the horizontal tracks that a cut needs, and the
capacities are r38's per-um estimates, not the router's own figures at
each cut.
