.. ---------------------------------------------------------------------------
.. r57_issue34_repairs_rebuild.rst    receive and header repairs, both partitions rebuilt
.. ---------------------------------------------------------------------------

=====================================================================
r57: receive-path and header latency repairs, both partitions rebuilt
=====================================================================

Four faults were reported at the chip ports: a whole cell's last word lost
when the next cell is cut within four beats, a re-lock candidate dropped
as late two to four cycles behind a dropped straggler, five receive
credits after a one-cycle fall of ``fab_peer_up``, and headers at 12
cycles with the calendar wait taken out. The testbench's header latency
figure also left out every cell that had waited for its calendar entry.
This run repairs the RTL, adds the tests, and rebuilds both partitions
from synthesis with the new RTL. Figures are at SS in the functional mode
unless stated.

1 RTL repairs and tests
-----------------------

=====================================  ==========  ============================================
Repair                                 Commit      Test (run ``aborts``), result on 46e102c
=====================================  ==========  ============================================
abort with a header still pending      1c66dc6     cuts: 40 of 192 trials fail
leaves the pending word and capture
idle test counts only accepted and     1c66dc6     relock: 10 of 24 fail (12 when chained)
re-locked headers
cut owes a credit only with link_q     1c66dc6     falls: 12 of 48 fail (every one-cycle fall)
context header buffer of three         a389f56,    header_cycles on workload: 12 before,
entries, admission from its flags      bd56066     11 after (seed 1)
=====================================  ==========  ============================================

The three receive tests were first separate runs (tb34) and now run after
the ``aborts`` run's own steps, each from a fresh reset, so that sign-off's
bench, coverage and mutant checks use them on every level (its bench takes
at most twelve runs, and the top has twelve). On 1c66dc6 and later each
passes with no failing trial.

The header latency is now measured over every cell of a run, with the
calendar wait taken out as the interface defines it (6977d12). The old
measurement sampled only cells that waited for nothing and gave 10 on
46e102c, where the new one gives 12. The bench's run ``burst`` judges the
same figure and fails at 44 (45 with the three-entry buffer): after a
synchronized start a dispatch waits 30 to 35 cycles to be admitted to the
position-3 assembly bank, whose write buffer is full (design review T4).
It is a listed miss of ``make sim``, and sign-off's bench fails on it at
every level.

The context buffer removed every context wait from a scratch mix of issue
34 (one ODU4, eight ODU2, twelve ODU0, one 1 Gb/s, seeds 1 to 24, 279,204
cells): 421 cells at 12 before, 33 after, none of them context waits. 30
wait in the port behind another tributary's pending wait and 3 for a full
write buffer of a bank of words 0 to 2. The workload run still reads 12 at
seeds 2, 5 and 7. The buffer costs 144 flops and 2 clock gates; placed
alone, ``cell_header`` went from +120.3 to +148.4 ps.

Sign-off's bench of the top at 2ce4d0c (``--only design,bench,goals``):

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 332 s
           fail run/test=burst,seed=1: BENCH FAIL, after: ERROR cycle 58772: header_cycles 45 above the limit of 11
           note: the runs took 129 s in all; over 40 s makes gatesim and mutants slow
   FAIL  goals        1 of 2 items passed, 0 s
           fail bench_payload_gbps: 199.97 (at least 200)

The payload figure was 200.02 on 46e102c. It moves by one cell (0.027
Gb/s) with its window's edges, and the scratch runs of seeds 2 to 8 read
below 200 at seeds 2, 5, 6 and 7 on the RTL before the buffer too, so the
goal has never been met with margin.

2 Placement
-----------

``sar_egress`` was built on 1c66dc6 (6 threads) and ``sar_ingress`` on
8921a24 (8 threads). A first ``sar_ingress`` placement on 1c66dc6, before
the context buffer, ran at 4 threads.

=================  ====================  ====================  ====================
Figure             ``sar_ingress``       ``sar_ingress``       ``sar_egress``
                   1c66dc6, 4 threads    8921a24, 8 threads    1c66dc6, 6 threads
=================  ====================  ====================  ====================
setup WNS before   -319.6 ps             -201.8 ps             -336.6 ps
setup WNS after    -50.8 ps              -20.6 ps              -160.4 ps
setup TNS after    -2.55 ns              -0.02 ns              -16.89 ns
hold WNS           -7.8 ps               -1.1 ps               -9.9 ps
cells after        107,860               108,052               155,437
SLVT after         5.7%                  4.9%                  9.4%
repair time        599 s                 113 s                 593 s
=================  ====================  ====================  ====================

``sar_ingress`` on 8921a24 meets the placement target (-47 ps) for the
second time (run r53: -22.6 ps). Its worst path is the output
``fab_tx_valid[0]`` against its budget (-20.6 ps); the worst internal path
is -0.8 ps. The trial on 1c66dc6 ended at -50.8 ps on the dispatch path
from ``u_tx_spray.disp_trib`` into ``u_cell_asm.g_alloc[5].g_rows.valid_q``,
and run r56 (same inputs but the RTL, 7 threads) at -125.0 ps. These three
placements show that the repair's result moves by up to 100 ps with the
netlist and the thread count, so a figure is compared only with a run at
the same thread count.

``sar_egress`` lost 20.7 ps against run r56 (-139.7 ps). Its worst path
runs 30 cells from ``u_pool_write.a2_hdr_trib`` to ``cell_slot[0]``: the
A2 decision of the arrival check into the plane's new cell. Run r55's
change shortened the candidate slot path, which is no longer the worst.

3 Trees
-------

The first ``sar_ingress`` tree stage stopped in ``repair_design`` with
ORD-2018 (a pin that is neither ITerm, BTerm nor modITerm). ``scan_order``
had removed 6 unused placement buffers through odb after the tree's own
repairs had levelized the drivers, and the resizer's list still held their
pins. 1978c24 removes them after the stage's last
resizer command instead; the stage then ended. ``sar_egress``'s stage had
run before that change (33 buffers removed, no failure).

=========================  =======================  =======================
Figure                     ``sar_ingress``          ``sar_egress``
=========================  =======================  =======================
balance (sinks, SS)        556.6 to 621.6 ps        1,109.3 to 1,182.9 ps
setup WNS before repair    -94.9 ps                 -306.8 ps
setup WNS after repair     -65.3 ps                 -230.7 ps
setup repair time          840 s                    1,688 s
hold SS before, after      -107.2, -28.8 ps         -160.7, -141.2 ps
hold FF before, after      -110.7, -61.3 ps         -224.4, -212.9 ps
hold buffers, time         13,711 (bound), 255 s    11,305, 1,446 s
stage time                 27 min 39 s              1 h 7 min 35 s
=========================  =======================  =======================

``sar_ingress`` leaves the tree at -65.3 ps (run r56: -187.5 ps). Its
hold repair reached its bound of 10% of the cells (run r56: 1,628
buffers). ``sar_egress``'s balance rose by about 110 ps against run r56,
and its hold repair ended with -141.2 ps at SS and -212.9 ps at FF
left; the worst hold skew is 178 ps between two flops of one reorder row
(``u_reorder.g_row[51]``).

``make hold-endpoints`` on ``sar_ingress``'s balanced tree, before repair:

.. code-block:: text

   corner pin       count   worst ps  worst endpoint
   slow   SI          281      -85.1  u_cell_header.g_seq[64].number[3]$_DFF_P_/SI
   slow   D           775     -113.0  u_ing_port.port_data[131]$_DFF_P_/D
   fast   SI          855      -91.5  u_cell_asm.g_bank[4].g_slot[0].data[85]$_DFF_P_/SI
   fast   D          1557     -118.8  u_ing_port.port_data[119]$_DFF_P_/D
   fast   other      1618      -54.1  u_cell_asm.u_asm_4.u_macro/wd_in[133]

At FF 1,618 of the failing endpoints are SRAM data pins of the assembly
banks, whose clock pins the stage drives from their own buffers by the
north edge, and 1,557 are data pins led by the ingress port's word
register. Which of these took the 13,711 buffers was not traced, and run
r56 recorded no such count to compare with.

4 Global route
--------------

``sar_ingress`` on 8921a24 (8 threads, 1 h 10 min for the stage, 4.8 GB
peak) routed without overflow. Its repair (``5_1_grt.rpt``):

.. code-block:: text

   before         SS setup WNS   -146.4 ps  TNS     -51923.7 ps  SS hold WNS    -27.7 ps  FF hold WNS    -24.6 ps  cells  144593  SLVT  4.52%
   setup round 1  SS setup WNS    -97.3 ps  TNS     -22156.2 ps  SS hold WNS    -27.7 ps  FF hold WNS    -24.6 ps  cells  144768  SLVT  4.79%
   setup round 2  SS setup WNS    -97.5 ps  TNS     -17668.9 ps  SS hold WNS    -27.7 ps  FF hold WNS    -24.6 ps  cells  144810  SLVT  4.90%
   setup repair stopped after 2 rounds at its bound of 30 minutes
   after          SS setup WNS   -102.1 ps  TNS     -17115.5 ps  SS hold WNS      2.9 ps  FF hold WNS     -6.8 ps  cells  146123  SLVT  4.86%

Against run r56 (-166.3 ps, -6.4 ps SS and -23.4 ps FF) setup is 64 ps
better and hold met at SS. The hold miss left is again the transmit
planes' ``credit_port`` fed from ``fab_tx_credit`` (-6.8 ps at FF). The
stop after a round without gain (3d40952) did not act: round 2 gained
4.5 ns of TNS.

``sar_egress`` on 1c66dc6 (6 threads) used all 50 overflow passes and
ended with 14 overflows (M4 6, M5 5, M6 3; run r56: 3). Its repair was in
its hold step at the end of the session, with setup near -230 ps and the
pool's ``east_q`` and bank registers worst; it has no figure here.

5 The second attempt at the header latency
------------------------------------------

Branch hdr12 (3e858a0, cc65cc5, merged as 8efc092) lets the word that
finishes a tributary's next cell leave S1 as a second cell while the cell
ahead waits for its dispatch, one such cell open at a time, and gives the
write buffers of the banks of words 0 to 2 two entries. On the scratch mix
(seeds 1 to 48) and the workload run (seeds 1 to 16) the worst header
latency is 11. ``make sim`` at 8efc092 passes every run but the listed
misses burst (45, unchanged) and window; the workload run reads 200.052
Gb/s and 11 cycles. Workload seed 8 fails the bench's ingress rate check
(199.723 Gb/s), as seeds 6 and 7 did before the change. The change costs
1,762 flops and 6,043 cells over the four units. A review on branch review
(design review section 14) found no fault and lists what no run reaches
(W23).

``sar_ingress`` placed with it (6 threads, separate build folder):

.. code-block:: text

   before   setup WNS   -271.9 ps  TNS   -112051.3 ps  hold WNS     -7.3 ps  cells  115224  SLVT   2.9%
   after    setup WNS    -49.8 ps  TNS    -10005.9 ps  hold WNS     -7.3 ps  cells  115238  SLVT   3.2%

Against -20.6 ps and -0.02 ns on 8921a24 (section 2) (at 8 threads, so the thread
counts differ), the worst path from ``u_tx_spray.disp_trib`` into
``u_cell_header.fetch_l1`` and the bank address of ``u_asm_2`` are the
change's cost, 2.8 ps short of the placement target. The tree and routes
of section 3 and 4 are of 8921a24, not of the RTL now on main.

6 What failed or was not checked
--------------------------------

* No partition was detail-routed and no sign-off ran past the bench: issue
  34's layout and sign-off are still to be done, on main's RTL.
* Sign-off's coverage and mutant checks cannot run while run burst fails
  (pending rows ``*:bench``, ``*:coverage``, ``*:mutants``).
* The ingress tree's 13,711 hold buffers (at the bound) were not traced to
  their endpoint kinds.
* ``sar_egress``'s rise of balance (about 110 ps) and its hold skew inside
  one reorder row were not traced.
