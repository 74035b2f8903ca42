.. ---------------------------------------------------------------------------
.. r55_pool_writer_path.rst    pool writer's candidate slot path shortened
.. ---------------------------------------------------------------------------

====================================================
r55: the pool writer's candidate slot path shortened
====================================================

In run r53 ``sar_egress`` placed at -141.3 ps after repair, its worst path
30 levels from ``pool_write``'s ``hdr_hi`` register to ``a2_cand_normal``
(1,030 ps of data at SS). In A1 the sequence distance passed five adders in
series before the source select: s - ``seq_base`` from one of three
registers, the subtract of ``advances``, offset + d, its compare with the
size and the subtract of the size. The RTL was changed in two commits on
branch ``poolwr``, both without a cycle added to any latency of the
salina_sar specification (section 4.2), and each was placed alone with
``make unit-place``.

1 Changes
---------

Both commits were taken onto main as 00d9756 and 5e561c8.

3d78664 registers in AR what A1 used to form from registers. The header
write-back register in A1 holds what A2 holds in AR, and the history
register holds what the write-back register holds in AR, so AR registers
s less the write-back's ``seq_base`` (for the history register), s less
s_prev (the re-lock distance) and the compare of t with A2's tributary. A2
loads s less the new ``seq_base`` beside the write-back register itself,
with the skip folded in as a carry. A1 then chooses the distance between
the table's subtract and two flops.

273d428 takes the arithmetic off the distance. A candidate is head + d,
less the size unless d is below the room (size - offset). With d = (s -
``seq_base`` - ``advances``) mod 512 the room test is made as a compare of
the distance, plus 512 when it is below ``advances``, with ``advances`` +
room, and the two sums take head - ``advances`` and head - ``advances`` -
size. Each of these is formed beside the distance, which meets one adder
and one compare before the source select. The re-lock slot compares its
registered distance with the room the same way. The late, out-of-window
and re-lock flags take the merged ``advances``, which are known before the
distance, so one subtract replaces three subtracts and a select. A variant
that also formed the flags by compares (not committed) placed at 22,576
cells with its flag path 17 ps later, and was dropped.

2 Check of function
-------------------

Both commits were proved equal to the pool writer of b2eefd1 by a Yosys
run kept outside the repository (``equiv_make``, ``equiv_simple -seq 4``,
``equiv_induct -seq 4``, ``equiv_status -assert``) on the two modules with
the tag macros and the write gate replaced by identical models in both. It
proved 5,821 points at 3d78664 and 5,767 at 273d428, every output and
every register of the same name included. Three wrong copies were seen to
fail: the write-back distance without its skip (9 points unproven), the
wrap test with ``<=`` for ``<`` (60) and the two sums exchanged (282).

``make sim BENCH_JOBS=2`` passed the 12 bench runs at both commits, and
``window`` failed as its listed miss. Every figure that the bench prints
is the same at both. ``signoff run signoff/sar_egress.toml --only bench -j
2`` on 273d428 passed 14 of 14 items with the figures of the README's
table (payload 200.02 Gb/s, header 10 cycles), and ``--only lock,design``
passed design, 14 of 14 items. Lock was not applicable, because there is
no lock file beside the checkout.

3 Unit placement
----------------

``make unit-place UNIT=pool_write UNIT_CORES=2 LEVEL=sar_egress`` placed
the unit at b2eefd1, 3d78664 and 273d428, each in its own build folder.
``LEVEL`` is needed because ``flow/config.mk`` includes
``flow/$(LEVEL)/level.mk``, which ``flow/unit_place.mk`` does not set, so
the target stops at once without it. The level's settings that the unit
flow does not override (its SDC name, chain count and corridor) are not
read before placement. Paths were timed on each database with a script
kept outside the repository, and cells are the combinational cells on a
path. Arrival is at the D pin from the clock edge, and an input path
starts at the 282.3 ps input delay of ``flow/unit.sdc``.

The following table gives the paths before the repair
(``3_5_place_dp.odb``), in ps.

=========================================  ===================  ===================  ===================
Path (slack, cells, arrival)               b2eefd1              3d78664              273d428
=========================================  ===================  ===================  ===================
``hdr_hi`` to ``a2_cand_normal``           +72.4, 29, 804.3     +119.7, 22, 769.2    +154.6, 21, 722.0
``ar_seq_base`` to ``a2_cand_normal``      -66.8, 27, 943.5     -15.5, 25, 904.2     +7.1, 25, 869.5
worst into ``a2_class_normal``             -51.4, 25, 940.9     +10.1, 20, 868.3     +29.8, 20, 854.0
worst of the unit                          -69.3, 22, 948.0     -52.5, 24, 937.2     -11.8, 24, 888.4
=========================================  ===================  ===================  ===================

The worst of the unit ran from ``sk_trib`` into ``hw_held_in`` at b2eefd1
and into ``cell_distance`` at 3d78664, and runs from ``ar_part_base`` to
``a2_cand_normal`` at 273d428 through the offset and the bound:

.. code-block:: text

   Startpoint: hdr_hi[29]$_SDFF_PP0_ (b2eefd1, before repair)
   Endpoint: a2_cand_normal[1]$_DFF_P_
                  804.3   data arrival time
                   72.4   slack (MET)
   Startpoint: hdr_hi[29]$_SDFF_PP0_ (273d428, before repair)
   Endpoint: a2_cand_normal[1]$_DFF_P_
                  722.0   data arrival time
                  154.6   slack (MET)

The following table gives the unit after its repair (``unit_timing.rpt``).

======================  ==========================  ==========================  ==========================
Figure                  b2eefd1                     3d78664                     273d428
======================  ==========================  ==========================  ==========================
WNS, TNS                -3.3 ps, -24.9 ps           -2.0 ps, -21.9 ps           +0.6 ps, 0
failing endpoints       17                          20                          0
worst path              ``ar_seq_base`` to          ``sk_trib`` to              ``ar_part_base`` to
                        ``a2_cand_normal``, 31      ``cell_slot``, 22 cells,    ``a2_cand_normal``, 24
                        cells, 879.4 ps             881.0 ps                    cells, 876.0 ps
repair                  496 resized, 37 buffers     115 resized, 7 buffers      4 resized
cells                   21,708                      21,707                      21,864
flops                   2,520                       2,539                       2,539
cell area               2,700.1 um2                 2,705.5 um2                 2,742.0 um2
======================  ==========================  ==========================  ==========================

The path of run r53 lost 8 cells and 82 ps before repair. The unit now
needs almost no repair, and it gains 156 cells (1.5% of cell area) and 19
flops, the 28 of AR less the history register's 9 ``seq_base`` flops,
which are no longer read.

4 Not met or not checked
------------------------

``sar_egress`` was not placed again, so its slack against the placement
target (-47 ps) after this change is not known. A unit placed alone is
compact, its inputs carry 30% of the period and its repair drives every
path to about zero, so the unit's WNS after repair says little, and the
figures before repair and the cell counts are the better measure. In the
partition the table's inputs and the head registers come from
``reorder``'s level 2 and write-back registers, and the path from
``ar_part_base`` through the offset and the bound, now the unit's worst,
may lead there too.

The equivalence run is a scratch script with models of the tag macros and
an ungated write clock, and it proves the copies equal only from a state
in which their registers of the same name agree, which excludes the first
cycle after power-up before any reset. The salina_sar specification's
flop count of A1 (section 9.6) was not updated for the 19 new flops. The
unit placements were run beside other work, so their run times were not
compared.
