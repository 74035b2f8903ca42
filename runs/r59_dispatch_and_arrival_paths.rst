.. ---------------------------------------------------------------------------
.. r59_dispatch_and_arrival_paths.rst    dispatch mend, grant loop, A2 decision
.. ---------------------------------------------------------------------------

=====================================================================
r59: dispatch without admission, grant loop and A2 decision pipelined
=====================================================================

This run lays out the RTL of three changes and judges the header latency
in every rate run of the bench. Layout figures are at SS in the functional
mode unless stated. ``sar_egress`` ran at 8 threads and ``sar_ingress`` at
4 and 5, in ``build`` on a new machine, so every stage ran from synthesis.
Neither partition reached detailed routing in this run.

1 Header latency
----------------

A dispatch waited in its register while a write buffer of the bank it
reads was full and another write came (``asm_ready``), or while the ingress
context's header buffer was full and another header came (``ctx_ready``).
In run burst's unaligned phase the final-word store fills, every finishing
word of a half goes to its position-3 row in consecutive cycles, and a
dispatch of that half waited up to 35 cycles. Now a granted cell is read in
the next cycle (``disp_go = disp_valid``) and every memory gives that read
priority. The write that it displaces waits in a deeper buffer (3 entries
on a bank of words 0 to 2, 4 on a position-3 bank and on the context), and
a word leaves S1 only while its buffer has room even if every write ahead
of it meets a read. A final word in its position-3 row is read a cycle
after the other words (specification sections 1.1 to 1.3; design review
T4). The bench now judges ``header_cycles`` in every phase of runs
residue, burst and lockstep. Sign-off's bench of the top at seed 1:

=====================  ==============  ==============
Phase                  41d26ea         8fc0b32
=====================  ==============  ==============
workload               11              11
residue16              10              10
residue19              11 (12 seed 3)  10
burst                  12              10
burst_unaligned        45              10
burst_loss             45              10
lockstep               12              10
unaligned              44              10
=====================  ==============  ==============

Rates are unchanged (workload 200.05 Gb/s, residue 200.04 and 190.77,
burst 159.26, 159.23 and 159.25, lockstep 200.03 and 200.16). The room
tests hold ``ing_ready`` low in 80 cycles of residue16 and 8 of residue19
(0 before). The figures before the mend are from a bench build with the
new checks on 41d26ea's RTL. A packer stall of a finishing word after its
handshake still counts in the figure, and the bench has no traffic in
which such a stall lasts two cycles; that bound is not proved.

2 Grant loop of ``sar_ingress``
-------------------------------

With admission gone, placement of 8fc0b32 (4 threads) read -390.7 ps
(TNS -160.4 ns, before repair -437.7 ps, 126,673 cells). Its worst path
ran from ``u_cell_header.head_valid[0]`` through the queue head select,
260 ps of wire east to the spacing compare in ``tx_spray``, the grant, and
260 ps back west to ``pop_head`` and the read pointer. The tree stage of
that placement read -447.5 ps after repair with 11,603 hold buffers and
-18.3 ps of hold at FF, and the run was stopped there. The queue's oldest
four entries now wait in ``tx_spray`` beside the grant, and
``cell_header`` sends entries east one way and learns of each pop from
``disp_go`` a cycle later (9ed7fed). Every bench figure is unchanged.

The deeper buffers and the queue heads raised the cell area at synthesis
from 14,974 to 17,716 um2, and the floorplan check of the CI trial failed
at 51.2% in the 588.06 um core. The core is now 640.278 um wide (47.0%),
and the top's east region narrows from 339 to 287 um (03eb372).

==========================  =============  =============  =============  =============
Placement, ``sar_ingress``  r58 (d3d0426)  8fc0b32        9ed7fed        03eb372
==========================  =============  =============  =============  =============
core width                  588.06 um      588.06 um      588.06 um      640.28 um
threads                     6              4              3              5
setup WNS before repair     -268.6 ps      -437.7 ps      not recorded   -369.5 ps
setup WNS after repair      -174.9 ps      -390.7 ps      -167.7 ps      -89.9 ps
setup TNS after repair      -40.61 ns      -160.4 ns      -37.3 ns       -6.21 ns
cells                       115,274        126,673        not recorded   128,079
==========================  =============  =============  =============  =============

In the 9ed7fed placement the worst path ran from ``u_ing_packer.s2_last``
through the room test and row allocation to
``u_cell_asm.g_alloc[4].g_rows.row_q[0]``. In the wider outline the worst
endpoint is again a prefetched row of that bank,
``u_cell_asm.g_alloc[4].g_rows.row_q[3]``. Placement of one netlist has
spread by 125 ps between builds before (r57, r58), so the gain of the
wider outline alone is not separated from that spread.

The tree stage of that placement (5 threads) gave:

=========================  ========================  ========================
Figure                     r58 (d3d0426)             r59 (03eb372)
=========================  ========================  ========================
balance, end               500.8 to 562.8 ps         536.7 to 598.7 ps
setup WNS before repair    -244.1 ps                 -334.0 ps
hold SS, FF before repair  -101.3, -81.4 ps          -125.9, -88.1 ps
setup after repair         -176.4 ps, -59.73 ns      -142.4 ps, -22.64 ns
hold SS, FF after repair   -29.3, -34.4 ps           -5.6, -17.9 ps
hold buffers               240                       8,476 (RSZ-0064)
core skew SS, FF           62.0, 54.7 ps             62.1, 55.6 ps
=========================  ========================  ========================

The worst setup path after the tree is a gate enable,
``u_ing_packer.res_write[0]`` into a store buffer gate
(``g_store[0].g_second.u_buffer1_gate``), whose gate is clocked 167 ps
before the launching flop. The hold left is at the port flop of
``fab_tx_credit[3]`` (-17.8 ps at FF). The global route stage was running
when this record was written.

3 A2 decision of ``sar_egress``
-------------------------------

r58's worst path started at A2's skip compare (``sk_trib == a2_trib``)
at x = 750 um, ran west to the release-free compare with ``rf_slot`` in
``reorder`` at x = 497 um and back east into ``cell_slot``. A2 now makes
its tributary compares in A1, forms its decision with and without a skip
and lets ``sk_valid`` pick one last, and frees a slot only for t's own
release (3685fe8). Every bench log is unchanged.

=========================  =======================  =======================
Figure                     r58 (d3d0426)            r59 (3685fe8)
=========================  =======================  =======================
placement, before repair   -336.6 ps                -228.2 ps
placement, after repair    -160.4 ps, -16.89 ns     -123.8 ps, -0.58 ns
cells after placement      155,437                  153,251
balance, end               691.5 to 753.5 ps        699.5 to 761.7 ps
setup before tree repair   -237.5 ps                -100.6 ps
hold SS, FF before repair  -103.2, -70.4 ps         -109.0, -65.1 ps
setup after tree repair    -206.1 ps, -29.94 ns     -76.1 ps, -7.20 ns
hold SS, FF after repair   +12.3, +8.0 ps           +12.2, +4.4 ps
hold buffers               7,358                    7,761
core skew SS, FF           62.1, 71.3 ps            65.5, 73.8 ps
=========================  =======================  =======================

The core skew is ``scripts/clock_skew.py`` on the stage's ``4_cts.odb``
with placement parasitics. Global routing left 9 vertical overflows on M5
after its 50 passes (4 in r58) and read -269.8 ps before its repair. The
setup round ended at its 30-minute bound at -76.4 ps (TNS -28.9 ns), worst
``u_pool_write.hw_held_in[8]``, and the hold step had started from -44.3 ps
(832 endpoints) when this record was written. After placement the worst path is the reset
copy ``u_pool.east_rst`` into the 256 flops of ``u_pool.east_q``, whose
wire runs to x = 6 um. After the tree the worst is a clock gate enable,
``u_pool_write.wr_valid`` into ``u_pool.u_repeat_gate``, whose gate is
clocked 194 ps before the launching flop (217.6 ps of setup skew).

4 Function checks
-----------------

Sign-off's function checks of the top on 8fc0b32 passed the bench (17
runs), coverage (99.70% of lines, 99.12% of branches) and mutants (30 of
30, control 16 of 20). Each partition's own draw ran on ed9f6a3 (the same
ingress and egress RTL as 8fc0b32): ``sar_ingress`` 29 of 30 and 18 of 20,
coverage 99.76% and 99.39%; ``sar_egress`` 24 of 30, below its 85%, and
20 of 20, coverage 99.88% and 99.24%. The top's four survivors are in the
design review, section 12.3, and ``sar_egress``'s six in
``signoff/pending``.

5 Not done
----------

Neither partition was routed in detail, so no ECO, final database or
sign-off of the layout was made, and the top was not rebuilt on new views.
