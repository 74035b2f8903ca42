.. ---------------------------------------------------------------------------
.. r35_partition_placement.rst    first placements of the two partitions
.. ---------------------------------------------------------------------------

=====================================================================
r35: first placements of sar_ingress and sar_egress
=====================================================================

Each partition was synthesized alone and placed in its own outline with
``make place DESIGN=LEVEL`` at 7 threads, the two side by side, from an
empty build folder. The outlines come from each partition's synthesis at
47% (specification, section 12.3). The figures are at SS in the functional
mode, with ideal clocks and placement parasitics
(``flow/report_timing.tcl``), and the top was built on the partitions'
floorplan views to try its own stages.

Synthesis
---------

The following table gives each partition's synthesis of the RTL of
9ce1e33 (the split without later fixes).

================  ==========  ==========  ==========  ============  =============
Level             Cells       Flops       Gates       Cell area     Macro area
================  ==========  ==========  ==========  ============  =============
``sar_ingress``   103,918     28,425      957         14,974 um2    15,922 um2
``sar_egress``    142,031     33,287      1,572       19,850 um2    24,471 um2
================  ==========  ==========  ==========  ============  =============

Both lie under their ceilings of 222,000 and 262,000 cells. The top
synthesizes to 6,044 mapped cells with the partitions as black boxes.

Placements
----------

The placements of this run are given in the following table. Each row
names the commit of the flow and RTL that it used.

==========  ===============  =======  ============  ===========  ===========================================
Placement   Level            Commit   WNS (ps)      TNS (ns)     Change
==========  ===============  =======  ============  ===========  ===========================================
a           ``sar_ingress``  9c65755  -789.0        -634.5       first, macro row at the west end
b           ``sar_ingress``  97d4d5e  -697.8        -507.5       the packer's S4 fix (branch s4fix), unit
                                                                 reset pins, chains ending at their pins
c           ``sar_ingress``  ad0f70e  -955.3        -1,174.3     density 0.65
d           ``sar_ingress``  a532ce8  -1,107.2      -2,580.2     macro row in the middle of the strip
a           ``sar_egress``   9c65755  -272.2        -22.0        first
b           ``sar_egress``   7aba424  -281.1        -35.4        reset pins beside their units, chains
                                                                 ending at their pins, link_up shared
                                                                 300/5/608 ps
==========  ===============  =======  ============  ===========  ===========================================

In ``sar_ingress`` a, every failing group starts at the packer's S4 write
decision (``asm_full_bank``) and ends in ``cell_asm``'s row allocation
(278 endpoints, -789 ps), the header's queue gate enables (572), the port's
word gate enables and ``tx_spray``. After the fix of the S4 decision (b),
the worst path is a loop from a bank's write-buffer count
(``u_cell_asm.g_bank[6].count``) through the packer's stall back to the
count: about 12 logic cells and 10 wire repeaters of 77 to 95 ps each,
since the eight bank buffers sit along the 480 um macro row and the stall
is one decision. The placement picture shows the ingress logic spread over
the whole strip, most of it east of the row, because the band under the
macros is 24 um tall. A density of 0.65 (c) clustered the logic east of
the row, away from the banks, and a row in the middle of the strip (d)
split the spray and header logic to both sides of it. Both were worse, and
the flow keeps the row at the west end and the density of 0.50.

In ``sar_egress`` a, the worst paths are logic depth: about 40 cells from
``playout``'s issue registers to ``pool_write``'s new-head lookup (-272
ps, 57 endpoints) and ``pool_write``'s arrival stages (-160 ps). The
partition's output paths through the reset gates of ``fab_rx_credit`` and
``fab_up`` missed by up to 154 ps, because the plane resets entered at the
middle of the channel edge, and ``link_up`` by 70 ps. With the reset pins
beside their units and ``link_up`` shared anew (b), every port group meets
its budget (fabric out +83.1 ps, egress out +192.6 ps at revision B's
budget), and the register paths remain for the RTL.

Power grid
----------

``make ir-judge`` on placement b of ``sar_egress`` (activity 0.2, the
specification's macro loads, every M9 node fed) reads 13.3 mV (2.11%) on
VDD and 16.4 mV (2.60%) on VSS at the worst cell pin, and at the macro
supply pins 1.72% on VDD at the egress context and loop state macros,
against the partition's share of 1.6%. With stacks from each macro's M4
supply pins to the M8 straps of the macro grid above them (52461c0), the
same placement reads 1.40% on VDD at the egress context macro and 1.17% at
the loop state macro. ``scripts/ir_macros.py`` holds every macro pin to the
share and is seen to fail at a share of 0% (``make ir-judge-case``).

Top
---

The top was synthesized with the partitions as black boxes and floorplanned
and placed on the partitions' floorplan views (855b4a7). Its own chain 15
takes 773 top flops after ``sar_egress``'s chain and chain 16 takes the
89 ``apb_pclk`` flops. The floorplan check passes on it. Two faults were
met on the way and fixed: Yosys-slang gives a black box each genvar of its
body as a parameter, which the netlist reader refuses, and the resizer
stopped (RSZ-2008) on a port buffer that had no row within reach, so the
top joins its pins to the partitions' without port buffers.

Not run
-------

No clock tree of either partition was built in this run, and no timing of
the top on placed views. The IR judgement of ``sar_ingress`` was not run.
