.. ---------------------------------------------------------------------------
.. integration.rst    salina_sar integration notes for the top level
.. ---------------------------------------------------------------------------

==============================
salina_sar integration notes
==============================

salina_sar is an ASAP7 block that the top level places eight times, one
slice for each 200 Gb/s of the switch. It is built as two hardened
partitions, ``sar_ingress`` and ``sar_egress``, under its own top level,
and the chip sees only that top level. These notes give what the top-level
owner needs beyond the ports and registers of the salina_sar interface and
the floorplan of the salina_sar specification. The block is not signed off:
the flow ends at placement in this revision, so the routed views listed in
section 5 are not yet delivered.

1. Outline and pins
===================

The flat outline of revision 2 is a strip of 918.324 x 175.50 um, set by
its synthesis at 47% starting utilization. The hierarchy keeps a strip of
about 5:1 with the same pin edges and is sized again from its partitions
(salina_sar specification, section 12.3). The pins are placed by interface and edge as the
following table gives. West and east pins are on M4 and north and south pins
on M5, each on a routing track.

=====================  ===========================  =====================================
Interface              Edge                         Span
=====================  ===========================  =====================================
Ingress client         west, north half             from the middle to 1 um below the top
Egress client          west, south half             17 um to 1 um below the middle
Fabric planes 0 to 3   east                         full height, plane 0 to the north
APB and scan           north                        x 269 to 290 um
Time base, clk, rst_n  south                        24 um centred on the middle
=====================  ===========================  =====================================

The egress pins start 17 um above the southwest corner because revision B
moves them around that corner to the western 120 um of the south edge. The
rows within 60 um of the southwest corner are kept free of standard cells in
revision A for the buffers that revision B adds.

2. Clocks, resets and modes
===========================

``clk`` runs at 941 ps and ``apb_pclk`` at 10 ns, asynchronous to each
other. The reset outcomes of the interface hold for an ``apb_pclk`` period of
5 to 31 ``clk`` periods. Each reset is asserted asynchronously and released
through a two-stage synchronizer in its own domain. The APB master must be
reset with ``apb_presetn``, because a transfer left on the bus across an APB
reset can be performed twice.

The constraints are ``constraints/func.sdc`` for the functional mode and
``constraints/shift.sdc`` for scan shift, in which both clocks run at 10 ns
with ``scan_en`` high. Both are in ps and fF.

3. Port budgets
===============

The port budgets count from the mean clock arrival at the port registers.
Every input goes straight to a flop and every output comes straight from a
flop through at most one buffer. The following table gives the external
delays of revisions A and B.

=============================  ===================  ===================
Interface                      Revision A (ps)      Revision B (ps)
=============================  ===================  ===================
Ingress in, ``ing_ready`` out  376                  376
Egress out                     376                  470
Fabric in and out              423                  489
Time base in                   329                  329
APB in and out                 4000                 4000
=============================  ===================  ===================

Revision A is closed with the revision B budgets as its own margin target,
so that the revision B ECO only moves pins and adds buffers.

4. Fabric link
==============

Each plane has a link pair, ``fab_up`` from the block and ``fab_peer_up``
from the fabric. A link is up while both are high. The fabric port must
follow the credit rules of the interface: one credit is one cell, credits are
zero while the link is down, and each end returns its initial credits no
earlier than two cycles after it sees the link up. A reset of either end
takes the link down and discards cells cut short in either direction.

5. Hand-off views
=================

The following views are built by ``make views`` once the flow reaches GDS:
GDS, LEF, Liberty at the slow and fast corners, the routed netlist, SPEF and
the SDC of each mode, for revisions A and B. In this revision the flow ends
at placement, so none of them is delivered yet.

6. Power
========

The core grid uses the M1 and M2 followpins and M9 straps 2.0 um wide at a
10.8 um pitch, joined to the followpins by via stacks. Each macro has its own
grid of M8 straps over it, joined to its M4 supply pins and to the M9 straps.
The supply pins of the block are the M9 straps. Each partition has this
grid, with its M9 straps as its supply pins, and the block's top level
continues them over its channel and margins. The static IR-drop limit of the
specification is 2% of 0.63 V per rail at SS, with the SRAM loads of the
specification, and the drop inside the block adds to the top level's own.
Inside the block it is shared out as 1.6% for each partition and 0.4% for
the block's top level. The project's IR judgement read 2.31% on VDD on the
flat clock tree database of run r26. Sign-off's IR check has not run.
