.. ---------------------------------------------------------------------------
.. r53_second_rebuild.rst    both partitions rebuilt, sar_ingress routed again
.. ---------------------------------------------------------------------------

=====================================================================
r53: both partitions rebuilt with run r47's tree, ``sar_ingress`` routed
=====================================================================

The machine was new and its build folder empty, so both partitions were
built again from synthesis (``make partitions STAGE=grt``, 7 threads each)
on b625f13. That commit took run r47's tree stage from branch ``p4`` for
both partitions (no delay buffers of the tree builder, clock gates copied
to their clusters, balance on the platform's clock wire, the last 1% fed)
and made the macro grid's stacks from the M9 straps to the SRAMs' M4
supply pins two cuts wide, as the core grid's, against the 2 um M7 pads that
broke rule M7.W.2 in run r46. Figures are at SS in the functional mode
unless stated.

1 Placement
-----------

The following table gives each partition's placement before and after the
placement repair (``3_place_repair.rpt``).

=================  =======================  =======================
Figure             ``sar_ingress``          ``sar_egress``
=================  =======================  =======================
setup WNS before   -316.3 ps                -367.6 ps
setup WNS after    -22.6 ps                 -141.3 ps
setup TNS after    -0.53 ns                 -6.40 ns
hold WNS           -7.8 ps                  -10.4 ps
cells after        107,823                  154,579
SLVT after         5.8%                     9.5%
=================  =======================  =======================

``sar_ingress`` is within the placement target (-47 ps). ``sar_egress``'s
worst path runs from the pool writer's ``hdr_hi`` register through the
sequence distance, the candidate slot's wrap and its select to
``a2_cand_normal`` in 30 levels of logic (1,030 ps of data, report
``3_place_timing.rpt``). The placement cannot shorten it; it waits for the
pool writer's RTL (review case P1, section 2 of the first full pass).

2 Trees
-------

``sar_ingress``'s tree stage took 28 min: the balance ended at 586.7 to
650.8 ps, setup went from -245.4 to -91.3 ps in 639 s of repair, and hold
from -102.4 to -84.0 ps at SS (-87.2 to -72.3 ps at FF) in 508 s, when
the repair stopped at its bound of 10% buffers (13,963 hold buffers; 25,714
endpoints failed hold at its start).

``sar_egress``'s tree did not end. Its balance fed the latest sinks by one
chain of 14 buffers laid straight across the pool's macro row; the
legalizer moved six of them 80 um north, the chain reached its leaves at
about 1,220 ps instead of the 962 ps estimated, and the pads then brought
every sink up to 1,257.2 to 1,321.0 ps (project skew script on
``4_1_balanced.odb``: 63.7 ps of core skew at SS and 166.1 ps at FF,
insertion up to 1,302.2 ps, 40,207 tree buffers). Before repair the tree
stage read setup -242.0 ps and hold -192.7 ps at SS (-184.8 ps at FF, hold
TNS -425.3 ns). The setup repair took 4,301 s for one endpoint, and the
hold repair met 31,681 failing endpoints and had inserted about 3,850
buffers after 45 minutes, when the stage was stopped. Run r52 (branch
``ctsfix``) fixes the feed chain at its cause.

Most of both partitions' hold misses are scan inputs: on ``sar_ingress``'s
balanced tree, 4,649 of the 5,211 endpoints that fail hold at SS end on
``SI`` (the worst -102.4 ps, ``u_cell_header.g_seq[32].number[5]/SI``).
The chains are stitched by location before the tree exists, so that
neighbours in a chain hang on different leaves, and a QN-to-SI hop has no
data delay to cover the skew and the derate of their uncommon clock paths.
Run r54 orders each chain by clock leaf after the tree.

3 Global and detailed route of ``sar_ingress``
----------------------------------------------

Global routing ended without overflow after 8 of its 50 passes (5 min 29
s, 1.8 GB). The router's parasitics gave setup -149.9 ps and hold -72.0 ps
at SS, -49.1 ps at FF (run r46: -269.5, -92.4 and -46.0 ps).

The detailed route ran at 8 threads beside the other stages and helpers'
runs, with 80 GB of swap added by hand. It took 2 h 49 min with a peak of
46.4 GB resident (about 9 GB more in swap), and the router's counts after
each pass were:

=====================  ===========  =====================
Pass                   r53          r46
=====================  ===========  =====================
0                      69,824       65,508
1                      17,239       15,961
2                      15,132       13,757
3                      2,437        1,663
4                      1,179        787
5                      757          545
6                      700          423
7                      631          379
8                      599          293
=====================  ===========  =====================

Of the 599, 233 are shorts and 164 metal spacing; by layer M2 151, M6 123,
M3 121 and M4 105. Most lie in one column at x = 412 to 413 um, y = 40 to
57 um, under the M9 strap at x = 412.4 um between the assembly banks
``u_asm_3`` and ``u_asm_7`` (run r46 had a cluster at the same x).

4 The ECO stage on ``sar_ingress``
----------------------------------

``make final`` now runs the ECO stage of run r48 between the route and the
final stage. Its extraction read setup -220.8 ps (TNS -154.4 ns) and hold
-96.5 ps at SS, -77.2 ps at FF, on the routed database. Every repair then
crashed in the global router's pin callback:

=====================================================  ============================================
Attempt (commit)                                       Outcome
=====================================================  ============================================
incremental router from the routed database (9e3edaa)  GRT-0228 at gcell (646, 35), usage 65535,
                                                       after about 1,000 setup repair passes
a whole global route first (a099e27)                   it routed no net (every net has its wire);
                                                       GRT-0228 at the same gcell
placement estimate, no incremental router (7c48dfa)    signal 11 in ``GlobalRouter::addDirtyNet``
                                                       from ``SwapPinsMove``, first pass
grt_pre.tcl only after the repair (97aeb6d)            the same signal 11, first pass
=====================================================  ============================================

A bare session that reads ``5_route.odb``, its SDC and placement
parasitics and runs ``repair_timing -setup`` crashed the same way, with and
without the routed SPEF, so the router's callback is set up by the repair
on a detail-routed database whatever the script does. The stage's repair
is now off by default (``ECO_REPAIR = 0``, 7e02680) and passes the routed
database through, so that ``make final`` and ``make signoff`` run; the
repair stays open (``sar_ingress:slack`` and the design review, case P1).
Next to try: repair at global route (``SKIP_INCREMENTAL_REPAIR = 0``),
where the router is in its own session, and only a small residue after the
detailed route.

The run of ``make final`` that followed the first merges of this session
began to rebuild the partition from global placement, because the scan
stitch had changed, and was stopped before it wrote a database; the
attempts above ran from a worktree at the build's own commits (branch
``ecorun``), whose stage inputs matched the build.

5 Sign-off of ``sar_ingress``
-----------------------------

Because the ECO stage had not passed, the final database and GDS were made
by b625f13's own final stage (route, then final) on a copy of the build,
and ``signoff run signoff/sar_ingress.toml -j 6`` ran whole on it in 55 min
38 s. Its verdict is SIGNOFF OPEN with 19 checks passed:

==============  =========  ====================================================================
Check           Verdict    Figures (run r46's in parentheses)
==============  =========  ====================================================================
slack           open       setup -220.8 ps SS (-357.2), -3.4 ps TT (-114.0); hold -96.5 ps SS
                           (-89.0), -75.1 ps FF (-48.9), 4,064 endpoints at FF, worst on scan
                           inputs; fab_tx_valid[1] -8.9 ps (-10.0)
clocks          open       port register skew 60.3 ps SS (57.2) against 47.05
electrical      open       867 pins over 320 ps of slew at SS (714), 2 over capacitance
ir              open       3.26% of VDD (1.87) and 2.51% of VSS (2.70) at balance cells near
                           the corridor
drc             open       M7.W.2 14 (68), M7.AUX.3 12 (16), and the router's column at x 413
                           um on M4, M6 and V6; 3 of 11 rule items pass
lvs             open       46 shorts (23)
routing         open       the router's 599 left-over violations
record          open       run without --record
others          pass       bench, coverage, gatesim, equiv, rtl, structure, crossings,
                           placement, grid, macros, power (119.1 mW), corners, parasitics,
                           sdc, constrained, exceptions, size, design
==============  =========  ====================================================================

The SLVT share of the final database is 5.06% of 153,035 cells
(``scripts/slvt_share.py``).

6 Not run
---------

- ``sar_egress`` has no tree database, so no global or detailed route, and
  no sign-off.
- No ECO repair on any level; no views of the final databases, so the top
  was not built on them, and revision B's ECO did not run on a routed top.
- The top's figures of this session are run r51's, on placed views.
