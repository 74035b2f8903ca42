.. ---------------------------------------------------------------------------
.. r18_table_reads_and_grid.rst    reorder table reads and the power grid's stacks
.. ---------------------------------------------------------------------------

==========================================================
r18: reorder table reads and the power grid's via stacks
==========================================================

Run r16 ended global routing with 346,463 tracks of overflow, which its
record put on the reorder table's read ports. This run removed part of
those reads and then found that most of the overflow left came from the
power grid.

Reorder table reads
-------------------

Three reads of the tributary table were taken out of the 128-way ports
(commits a746ce9 and 7484727). The function is unchanged cycle for cycle.

* The capture of word 3 read the partition base, size and head (34 bits,
  with the head after a move) to form the head slot and the slot after it.
  Now the cycle after the capture broadcasts the captured slot, and every
  row compares it with its own head slot and the slot after it, which by
  then stand as that cycle's release, skip or flush left them.
* The loss sweep and the arrival check read the 10-bit loss counter. Each
  row now counts its own visits and compares the count with
  ``LOSS_TIMEOUT`` / 128, so both read one bit.
* The arrival check read the 9-bit held count and used only whether it was
  below four and its low two bits, which it now reads as three bits.

The table's 128-way reads fell from about 169 bits to 109. On the bench the
ten runs print the same figures as before (nine pass, lockstep the listed
miss at 175.55 Gb/s), and the four-state reset check passes. The protocol
models were not run again, because they model the tables' function, which
did not change. Synthesis gave 241,876 cells (49,983 flops), against
242,099 for trial T4 of r17, so the per-row compares and counters cost
about what the read gates saved.

Placement and a first global route
----------------------------------

The new RTL was placed with the flow as committed (``make place
NUM_CORES=8``, 1 h 20 min). After detailed placement the worst setup slack
at SS is -1,001 ps and TNS -4,475 ns (ideal clocks, placement parasitics),
against -1,030 ps and -5,612 ns for T4. The worst path is still the A2
accept of ``pool_write`` broadcast to the table rows, now ending at
``u_reorder.g_table[57].wait_q[4]`` through the count's clear. The placer's
routability estimate ended at 1.68 (1.72 in T4).

``make grt-judge`` routes the placed database with the stage's layers and
adjustments and two overflow passes, in about 7 minutes. On this placement
it left 137,663 tracks of overflow, and 108,502 of them were on M3, spread
over the whole core at 200 to 400 tracks in every 50 x 25 um tile, with
the reorder window at 1,100 to 3,100. Of the 10,000 worst vertical entries
of the congestion report, 9,667 had a capacity of zero. They lie in
columns about 2 um wide every 5.4 um, under the M9 straps.

Power grid
----------

The grid reached every followpin from each M9 strap it crosses by a via
stack as wide as the strap (2 um). Every stack puts a 2 um bar on each of
M3 to M8 at every followpin of its net, one every 0.54 um, so no vertical
track survives under a strap: about 37% of M3, M5 and M7. The stacks are
now two cuts wide (``-max_columns 2`` in ``flow/pdn.tcl``, ddfb4d8). With
the grid rebuilt this way on the same placed database (``pdngen -ripup``
and the new ``flow/pdn.tcl``, then the same two passes), the router's
vertical resources grew by half and the overflow fell to a tenth:

======  ==================  ==================
Layer   Strap-wide stacks   Two-cut stacks
======  ==================  ==================
M2      12,947              4,032
M3      108,502             33
M4      5,865               3,273
M5      1,647               329
M6      7,874               4,667
M7      828                 192
Total   137,663             12,526
======  ==================  ==================

More passes on the same database brought it down slowly (three threads,
five to seven minutes a pass beside other runs), as the congestion reports
written every five passes give:

======  ========
Passes  Overflow
======  ========
2       12,526
5       5,364
10      2,001
15      1,717
======  ========

What is left lies over the reorder table (x = 550 to 600 um, 1,100 to
2,200 tracks a tile from y = 0 to 100 um) and at the east end of the pool
row (x = 650 um, y = 125 to 175 um, 1,100 tracks). The static IR drop of
the narrower stacks has not been analysed; it is judged by sign-off's IR
check on the routed database.

The grid change belongs to the floorplan, so the block was taken again
from the floorplan with the committed flow (``make place cts grt
NUM_CORES=12`` at ddfb4d8 and later commits that changed no input of these
stages but global routing's). Placement took 1 h 41 min beside other runs.
The placer's routability estimate fell to 1.42 (1.68 with the old grid), and
after detailed placement WNS is -958 ps and TNS -4,481 ns, with the worst
path now in the ingress port's entry clock gates (283,879 cells, 5.5% SLVT).
Global routing now runs at most eight passes, so that the stage ends within
a session and saves its database.

Clock tree
----------

The clock tree stage took 40 minutes beside other runs, with the balance
step as in r16 and no repair. The tree is shorter and has fewer buffers
than r16's, and the SS skew is closer to the target, while the FF skew is
unchanged (``make clock-skew``, each corner in a session of its own):

::

    Corner   Sinks   SRAMs   Buffers  Min (ps) Mean (ps)  Max (ps) Skew (ps)
    slow     49915      23     22775     891.5     926.7     976.9      85.3
    fast     49915      23     22775     565.3     601.4     675.5     110.2
    clock_skew: FAIL, core skew 110.2 ps at the fast corner (target 80 ps), insertion delay up to 976.9 ps

The stage's own report with placement parasitics gives setup WNS -1,447 ps
and TNS -22,904 ns at SS, and hold WNS -155 ps at SS and -87 ps at FF,
against -1,864 ps, -202 ps and -93 ps for r16.

Not checked
-----------

The static IR drop of the two-cut stacks has not been analysed (sign-off
judges it on the routed database). The protocol models were not run on the
new table RTL. No hold or setup repair was run, and detailed routing has not
started. A reading of the RTL against the specification found that the loss
sweep withholds a skip for a header of the tributary in A2 in the L1 cycle,
but not for an abort, which the specification's loss sweep text also names;
this is left open.

Global routing
--------------

Global routing of the clock tree database (``make grt``, eight passes at
most, twelve threads) finished pin access and its first route 30 minutes
in. The congestion report after four passes lists 3,543 tracks of
overflow in 2,703 tiles of the router, against 5,364 after five passes of
the judge on the first r18 placement. By 50 x 25 um tile the rest lies over
the reorder table (x = 600 to 650 um, 315 to 862 tracks a tile below
y = 100 um) and at the east end of the pool row:

::

    y \ x      50     100     150     200     550     600     650     700
      150       0       0       0       0       0       0     170      18
      125       0       0       0       0       0       0      15       6
      100       0       0       0       0      22      82      35      29
       75      49      29      56       1      63     315      54      71
       50       0       0       0       0      96     562      28       9
       25       0       0       0       0     150     689       9       4
        0       0       0       0       0     107     862       7       5

After all eight passes (44 minutes of routing) the router's final report
gives 1,848 tracks of overflow, 5,373,107 um of wire:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             2965291       1510027           50.92%             2 /  0 / 402
    M3             4293106       2062848           48.05%             0 /  3 /  5
    M4             3387591       1951487           57.61%             7 /  0 / 609
    M5             3872652        971561           25.09%             1 /  6 / 57
    M6             3667922       1544125           42.10%             2 /  0 / 758
    M7             3511740        230908            6.58%             0 /  3 / 17
    Total         21698302       8270956           38.12%            12 / 12 / 1848

The stage then reported timing with the router's parasitics (setup WNS
-1,434 ps and TNS -21,194 ns at SS, hold WNS -225 ps at SS and -152 ps at
FF, unrepaired) and saved its database after 1 h 14 min in all (11.1 GB at
most). Detailed routing has not started. The overflow left is small against the layers' resources
but not zero; it lies over the reorder table, whose reads are the next
congestion work.
