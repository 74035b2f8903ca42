.. ---------------------------------------------------------------------------
.. r41_egress_closed_channels.rst    sar_egress with closed pin channels
.. ---------------------------------------------------------------------------

=====================================================
r41: ``sar_egress`` with its pin channels closed
=====================================================

The build machine was new, so both partitions were synthesized again from
the committed files (``make partitions STAGE=synth``, a few minutes each).
``sar_egress`` was then rebuilt on main's RTL (f3adb22 and later) with its
pool, tag and context pin channels closed to every cell, the fix that run
r39 named for the 23 overflows left over pool macros 5 and 6. The figures
are at SS in the functional mode with ideal clocks and placement
parasitics, at 8 threads.

Floorplan
---------

The channels' soft blockages became hard ones (d5753e9). The row pieces
that the tap step cut between the macros then lay inside the blockages
with their end caps, and detailed placement stopped on 2,977 cells off
their rows (DPL-0033). A tap step hook (``flow/rows_closed.tcl``) now
removes rows and cells inside a hard blockage or across its edge within
its width: 1,417 rows and 2,977 cells (804caa5, d5c21f6). The floorplan
check accepts a hard blockage over a pin channel (5a49a6e).

Placement
---------

The following table gives the placement repair of this run against that
of the second pass (run r38, soft channels, RTL of 032ac86).

==================  ==================  ==================
Figure              r38 (032ac86)       r41 (d5c21f6)
==================  ==================  ==================
WNS before repair   -247.3 ps           -306.8 ps
WNS after repair    -89.3 ps            -213.1 ps
TNS after repair    -0.54 ns            -7.13 ns
hold WNS            not read            -9.7 ps
cells               not read            154,455
SLVT                8.8%                9.4%
repair time         879 s               1,683 s
==================  ==================  ==================

The worst path runs from the pool's ``east_rst`` reset copy through the
AND-OR of ``east_q`` (synchronous reset) to ``east_q[15]``, 1,100 ps, of
which 826 ps are five wire repeaters after the AOI21 (421 ps in the last
one): the gate stands far from the flop it feeds. Whether the closed
channels moved it there was not checked. Every port group meets its
budget (egress out +181.3 ps, fabric in +342.6 ps, fabric out +131.4 ps),
and ``top_in`` misses by 25.9 ps (``rb_addr`` into ``rb_rdata``).

Clock tree
----------

The tree stage stopped in its own legalization (DPL-0036): the tree
builder placed 23 buffers inside the closed channels, up to 84 um below the
nearest row, and the stage's legalization reaches 100 rows. The stage now
legalizes within 400 rows (82ee418). The tree, its bounded repair
and global routing were started again on that commit and had not ended
when this record was written, so this run has no tree, overflow or routing
figure.

Not run
-------

The clock tree, global and detailed routing of ``sar_egress``, every stage
of ``sar_ingress`` after synthesis on main (the floorplan work of run r40
is on a branch), and the top.
