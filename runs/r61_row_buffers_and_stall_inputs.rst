.. ---------------------------------------------------------------------------
.. r61_row_buffers_and_stall_inputs.rst    room test, stall inputs, layout
.. ---------------------------------------------------------------------------

===========================================================================
r61: deeper row buffers, S1 stall inputs from flops, egress group registers
===========================================================================

This run mends the packer's room test for the banks of words 0 to 2, moves
the inputs of the S1 stall to flops, mends the egress paths of run r59 and
lays out both partitions again from synthesis. Layout figures are at SS in
the functional mode unless stated. Both partitions ran at 7 threads in
``build``. Neither partition was routed in detail.

1 Rate row 1 and the header latency
-----------------------------------

With three entries on a bank of words 0 to 2, the room test held a full
word whenever the bank's level and the words for it in S2 to S4 came to
three while a cell was queued. Two new bench runs, written from interface
sections 3.3 and 5.4, fail on the RTL before the mend (f5e71ab, seed 1):

=======================  =================================  ========================
Run                      Before (c3799ce RTL)               After (0996a02)
=======================  =================================  ========================
phases (reported case)   199.396 of 200.077 Gb/s, backlog   200.043 Gb/s, backlog 5,
                         21 -> 61 words, ready low 273      ready never low
phases draw 2            198.597 of 200.060 Gb/s, floor 97  200.043 Gb/s, backlog 2
banks                    header_cycles 12 (28 cells)        header_cycles 10
residue16 ready low      80 cycles                          0 cycles
=======================  =================================  ========================

The mend is five entries on each of those buffers (``DEPTH012``), with the
test unchanged. Scratch builds outside the repository compared three
variants, each with a counter of held S1 cycles and of the deepest level:

====================================  ==============  =====================  ====================
Variant                               phases, banks   12 drawn runs, 21-22   64 tributaries of
                                                      tributaries of a half  half 0 on one bank
====================================  ==============  =====================  ====================
3 entries, reads bounded by planes    both fail       not run                not run
5 entries, reads bounded by planes    no hold         no hold, level 4       9-10 held, 5 in a row
5 entries, test unchanged (kept)      no hold         no hold, level 3       9 held, 1 in a row
8 entries, reads bounded by planes    no hold         no hold, level 3       6-7 held, 5 in a row
====================================  ==============  =====================  ====================

The read bound counted only the dispatch reads that the planes' hold
counts allow in the next three cycles. It let the level rise further and
then held words for several cycles in a row, so it was dropped. No header
in any of these runs took more than 10 cycles. The 64-tributary probe is
the remaining exceed case of specification section 4. Sign-off's design
check allows 12 bench runs, so phases and banks run inside run residue.

2 ``sar_ingress``
-----------------

Synthesis grew to 19,691 um2 of cells (17,716 before), so the core was
widened to 676.62 um for 47.1% (c09bb0c). Placement then drew the packer's
pipeline east to the dispatch logic, 450 um from the port and the residue
store that S1 and S4 serve:

======================================  ===========  ===========
Flop (median x, um)                     r59          r61
======================================  ===========  ===========
``u_ing_packer.s1_valid``               321          563
``u_ing_packer.g_fill[].count[]``       428          656
``u_ing_port.read_sel[]``               104          181
======================================  ===========  ===========

The worst path ran from ``s2_valid`` through the stall and the take to
``u_ing_port.read_sel[2]``, with about 280 ps of wire buffers. The worst
groups of failing endpoints were the residue store's write data from S4
(215 endpoints, TNS -10.5 ns) and the old residue into S4 (199, -13.8 ns).
Two scratch placements held the packer's 304 control flops FIRM during
global placement, at x = 45 um and at x = 290 um. Both were worse (repair
passing -826 ps and -481 ps), and both were stopped.

The endpoints of r59's tree stage were then grouped by cause: S1
registers loaded by the take (77, 32% of TNS), the old residue into S4
(210), cell_asm's prefetched rows (45), the serializer's link_up (114) and
smaller groups. The S1 stall now takes its inputs from flops (0577287):
context levels without the packer's S2 flag, the final-word store match a
cycle ahead, the fill time beside the data, the skid state before the take,
and the residue store's write data without the late read.

=======================  ======================  ======================  ======================
Figure                   r59 (03eb372)           r61 (c09bb0c)           r61 (f568c6f)
=======================  ======================  ======================  ======================
synthesis cells, area    121,415, 17,716 um2     137,487, 19,691 um2     135,452, 19,630 um2
placement, before        -369.5 ps               -516.0 ps               -615.3 ps
placement, after         -89.9 ps, -6.21 ns      -208.3 ps, -82.9 ns     -262.5 ps, -104.3 ns
SLVT after placement     3.7%                    2.9%                    4.4%
tree, after repair       -142.4 ps, -22.6 ns     -276.2 ps, -199.7 ns    -312.3 ps, -201.0 ns
hold SS, FF after tree   -5.6, -17.9 ps          -10.8, -23.9 ps         -42.9, -41.7 ps
=======================  ======================  ======================  ======================

A scratch placement of 0577287 at 4 threads read -248.4 ps (TNS -41.7 ns)
and its tree -309.1 ps (TNS -97.0 ns), with S1 at x = 510 um and the port
at x = 46 um. The mends halve the TNS in that like-for-like pair, but the
worst slack is set by where the placer puts S1, which no run has yet
controlled. A scratch placement of f568c6f in the old 640.28 um outline
(4 threads, outside the floorplan check's utilization) read -270.4 ps (TNS
-98.7 ns) with S1 at x = 522 um and the port's select at 33 um, so the
wider outline is not what moves the packer. The global route of f568c6f
was running when this record was written.

3 ``sar_egress``
----------------

``pool_write`` loads the plane state for every header in A2, so only
``cell_open`` waits for the slot lookup, and ``pool`` gives each 32-bit
slice of its group, merge and return registers a reset copy, registers
those gates' enables a cycle ahead and drops the write repeater's gate
(b34cbeb). A bench check in every A2 cycle that the plane's cell is closed
passes every run and fails on a copy whose last capture leaves the cell
open.

=========================  =======================  =======================
Figure                     r59 (a7b84ad)            r61 (6e3cbb6)
=========================  =======================  =======================
synthesis cells            145,828                  144,912
placement, before repair   -228.2 ps                -310.3 ps
placement, after repair    -123.8 ps, -0.58 ns      -49.7 ps, -0.11 ns
balance, end               699.5 to 761.7 ps        676.5 to 738.5 ps
setup after tree repair    -76.1 ps, -7.20 ns       -60.6 ps, -0.97 ns
hold SS, FF after repair   +12.2, +4.4 ps           +13.6, +6.5 ps
global route overflows     9 (M5)                   7 (M5)
global route, before       -269.8 ps                -164.7 ps
after its setup round      -76.4 ps, -28.9 ns       -519.9 ps, -2.85 ns
=========================  =======================  =======================

Global routing took 41 min 47 s. Its repair of slew and capacitance left
-495.2 ps on the east group register ``u_pool.east_q``, whose bits are fed
by an OR of the four eastern banks' output registers, and the setup round
(30-minute bound) ended at -519.9 ps with 23 failing endpoints, all of
them in that register. The hold step then met hold at SS (+22.1 ps) and FF (+9.5 ps) with 666 hold
buffers, and the stage ended at -443.5 ps at SS (TNS -2.39 ns) and -205.2 ps
at FF, still on ``east_q``. With placement parasitics the worst of those
paths, from bank 7's output register to ``east_q[3]``, meets by 118.8 ps.
On the global routes its last wire segment carries 42.6 fF and reaches the
D pin with 387 ps of slew, because the register sits among the four banks'
registers, far from bank 7's, and the routes detour around the SRAMs, over
which M5 and M7 are closed. An OR tree of the eastern banks' words in
registers beside the banks, or the register placed by bank, is the next
step. With 7 overflows and that slack, the
detailed route was not started.

4 Not done
----------

Neither partition was routed in detail, so no ECO, final database, top
rebuild or sign-off of the layout was made. The mutant draw of the top on
f568c6f (CI trial) caught enough, with a new control survivor, 102: the
packer's compare of a waiting S1 word against the store's next state
stuck at 0, which only makes such a word wait for the dispatch instead of
becoming a second cell.
