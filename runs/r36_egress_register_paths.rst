.. ---------------------------------------------------------------------------
.. r36_egress_register_paths.rst    sar_egress register paths fixed in RTL
.. ---------------------------------------------------------------------------

=====================================================================
r36: register paths of sar_egress fixed in the RTL
=====================================================================

The first placement of ``sar_egress`` left setup WNS at -272.2 ps against
the target of -47 ps (5% of the period). Its register paths were fixed at
their cause in the RTL of ``pool_write``, ``reorder`` and ``playout_pick``,
and the partition was synthesized and placed again three times with ``make
place DESIGN=sar_egress`` (SS, functional mode, ideal clocks, placement
parasitics, ``flow/report_timing.tcl``). No port latency, pipeline stage or
forwarding rule changed. Every change keeps each register's value cycle by
cycle, and all eleven bench runs passed after each one. The reset and link
port paths of the first placement are left to the flow.

Causes and fixes
----------------

The worst path (-272.2 ps, 57 endpoints) ran from the release's issue
registers through about 40 cells to the first level of pool_write's lookup
of the slot after a new head. The release formed the slot after the head
and the slot after that with two chained offset subtractions and compares,
behind the head history forward. Both slots are now formed for the table's
head and for the forwarded head in parallel, from equality compares of the
slot's low byte with the partition's last two offsets, and the forward selects
last. Its tributary compare is made in R1.

The arrival check's A1 (-159.9 ps, 139 endpoints) compared t with the
forward registers, selected the head, and only then subtracted, added and
compared for the candidate slots. A1 now forms the distances and slots for
each head source (table, history, write-back) and selects last. The
compares of t with the history registers are made in AR, against the
write-back registers that they copy. The empty test compares the held
difference with the cells taken.

The flush strobe (-45.2 ps at a row's head clock gate) is registered from
the next values of ``part_pending`` and ``pend_reading``, with its row
decode as a row and a group register. These three fixes make r36a.

Changes after r36a
------------------

The following changes were placed in r36b and r36c and then reverted. The
readout pick (-84.5 ps to ``fourth_hold`` in the first placement) took
``fourth_hold`` from the issue registers and the cycle parity, with the
bank mask in the last gate of each request. A2 read the slot table through
one-hots of the slot number's halves instead of a 512-way mux tree whose low
select bit drove 256 muxes (-84.4 ps in r36a). The loss sweep's decision
(-83.3 ps) applied the withhold and lost terms of the current cycle in its
last gates, and AR compared t with the write-back and A2 registers' future
contents. For r36c, the capture word's plane select (-48.5 ps) became a
registered one-hot formed a cycle ahead, the re-lock slot was judged for the
head and for the slot after it with the skip selecting last (-293.9 ps in
r36b), the distances from the header registers' ``seq_base`` were formed in
AR, and the release's second-last test compared the low byte plus one with
the last offset (-145.6 ps in r36b).

Figures
-------

The following table gives the placements. The first is the partition's
first placement, from main's build, and the others ran in this branch
with four threads (three for r36c).

================================  ==========  ==========  ==========  ==========
Figure                            first       r36a        r36b        r36c
================================  ==========  ==========  ==========  ==========
RTL                               main        794ba6f     c82d873     c8fde2c
mapped cells                      142,043     143,701     143,365     143,714
cell area (um2)                   43,929      44,132      44,067      44,099
placed cells                      148,321     149,672     149,304     150,232
setup WNS (ps)                    -272.2      -84.4       -293.9      -325.1
setup TNS (ns)                    -22.0       -9.7        -42.6       -53.6
hold WNS (ps)                     -0.8        4.3         10.6        -1.6
SLVT share                        7.8%        8.2%        8.4%        8.3%
fabric out slack (ps)             -154.5      82.5        90.9        92.4
================================  ==========  ==========  ==========  ==========

Both r36b and r36c fell below r36a. Their worst paths ran through logic
that r36a had passed (the skip compare, the release's second-last test),
with 170 to 230 ps of wire at their ends. A path therefore moved by more
than 100 ps between netlists that differ in a few units, and a change that
shortens one path can be judged only by its own placement.

Result
------

r36a is the best of the three, and the branch's RTL is r36a's: the changes
made after it were reverted together, because the two runs cannot tell which
of them moved the skip path. r36a misses the target by 37 ps. Its worst
register paths are given in the following table.

=============================================  ==========  ==========
Start and end                                  Endpoints   Worst (ps)
=============================================  ==========  ==========
``a2_cand_normal`` to the plane state (A2)     108         -84.4
``playout`` ``rd_trib`` to ``sw_wb_aged``      10          -83.3
``a1_header`` to ``a2_cand_normal`` (A1)       8           -69.0
``a2_cand_normal`` to ``hw_held_in``           9           -57.4
``pool.bc_wr_data`` to a pool macro's data     12          -49.2
``op_plane`` to ``wr_data`` (capture select)   4           -48.5
=============================================  ==========  ==========

The reset port path ``rst_pool`` to ``pool.east_q`` (-49.6 ps) is left to
the flow. In r36c the worst path runs from the skip compare (``sk_trib``
against ``a2_trib``) through the class select, the re-lock and the accept
into the held count's write-back (-325.1 ps), and playout's pick has 180
failing endpoints (-96.1 ps), none of which failed in r36a. The next step is
to register the skip compare a cycle ahead, which needs the tributary of the
sweep's L3 stage as a port of ``reorder``, and to place each reverted change
alone.

Not run
-------

No clock tree, routing or timing at the fast corner was run on these
placements, and the top level was not built with the new partition.
