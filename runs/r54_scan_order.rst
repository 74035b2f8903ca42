.. ---------------------------------------------------------------------------
.. r54_scan_order.rst    scan chains ordered by clock leaf after the tree
.. ---------------------------------------------------------------------------

=======================================================
r54: scan chains ordered by clock leaf after the tree
=======================================================

The tree stage's hold repair of ``sar_ingress`` (main build of b625f13)
met 25,714 endpoints with hold violations and stopped at its bound of 10%
buffers. Timed on that build's balanced tree (``4_1_balanced.odb``) before
repair, 4,649 of the 5,207 failing endpoints at SS are scan inputs. The
chains are stitched at global placement by location, before the tree
exists, so that 23,975 of the 28,725 hops between neighbours in a chain
cross from one clock leaf to another. A QN-to-SI hop has almost no data
delay, and the skew between the two leaves, with the OCV derate on their
uncommon clock path, becomes a hold miss.

1 Change
--------

After the branch balance, ``flow/scan_order.tcl`` walks each partition
chain from ``scan_in`` to ``scan_out`` and stitches its flops again in
tree order (4059ed9). The flops of a chain are grouped by the clock gate
above them, or by their leaf on the ungated tree, and the groups follow
``loop_from``'s loop around the chain's pins by their centroids. Within a
group the leaves, and within a leaf the flops, follow the loop's direction
in x. The balance's pads in front of single flops are not counted as
leaves. ``safe_end`` keeps a synchronizer's first stage off the chain's
end, as at placement. Each chain keeps its flops, its length and its pins,
placement buffers left without a load are removed, and every chain is
walked again and compared with the order stitched before
``scan_chains.txt`` is written. The top's chains, which run through both
partitions, keep their placement order.

The stage was run with ``make cts DESIGN=sar_ingress NUM_CORES=4`` on a
copy of the main build's placed ``sar_ingress`` (stamps of synthesis to
placement unchanged, so only the tree stage ran). Its balance ended at
586.7 to 650.8 ps, as in the main build.

2 Results
---------

The chain order step reported the following line.

.. code-block:: text

   scan_order: 8 chains stitched again, leaf changes 23975 to 6050, scan wire 72011 to 124876 um, 7 placement buffers removed

The 6,050 leaf changes are the fewest these flop sets allow, since the 8
chains hold 6,058 parts of leaves in all and enter each part once. The scan wire is the sum of
Manhattan distances between neighbours' origins, not a routed length.

The following table gives the tree stage of the main build against this
run. Failing endpoints before and after repair were counted by ``make
hold-endpoints``, which times a database as the stage does before its
repair (flow constraints, propagated clocks, placement parasitics, both
corners). Slack lines are from ``4_cts_before_repair.rpt`` and
``4_cts.rpt``. Hold buffers are the repair's own count (RSZ-0032) and the
``hold*`` instances in the database, which were counted, with the pins
that each drives through further hold buffers, by a script in a separate
session that is not kept in the repository.

======================================  ======================  ======================
Figure                                  main build, b625f13     r54, 4059ed9
======================================  ======================  ======================
failing hold endpoints before repair,   SI 4,649, D 558,        SI 412, D 554,
SS                                      other 0                 other 2
failing hold endpoints before repair,   SI 8,840, D 1,316,      SI 942, D 1,226,
FF                                      other 1,924             other 1,850
worst SI hold before repair, SS         -97.8 ps                -89.5 ps
endpoints at the hold repair's start    25,714                  7,475
(10 ps margin, both corners)
hold buffers, RSZ-0032                  13,963, bound reached   13,364, repair ended
``hold*`` instances in the database     19,622                  16,971
of them driving SI pins only            9,418                   4,043
hold WNS after repair, SS               -84.0 ps                -56.8 ps
hold WNS after repair, FF               -72.3 ps                -52.3 ps
hold TNS after repair, SS and FF        -20,594.5, -57,028.1    -176.1, -187.5 ps
                                        ps
failing hold endpoints after repair,    SI 768, D 274           SI 0, D 5
SS
failing hold endpoints after repair,    SI 3,610, D 317,        SI 4, D 6, other 0
FF                                      other 276
setup WNS before repair, SS             -245.4 ps               -320.6 ps
setup WNS after repair, SS              -91.3 ps                -98.8 ps
setup TNS after repair, SS              -21,187.0 ps            -23,286.1 ps
setup WNS after repair, FF              +47.7 ps                +47.7 ps
cells after the stage                   153,035                 150,392
setup and hold repair time              639 s and 508 s         570 s and 481 s
stage time (``4_1_cts``)                28 min 14 s at 7        25 min 31 s at 4
                                        threads, beside         threads, alone
                                        ``sar_egress``
peak memory                             2,955 MB                2,986 MB
======================================  ======================  ======================

Read by another such script on the same tree and order, every SI miss
left at SS before repair lies at a change of clock gate between
neighbours (404) or at a chain's first flop, which takes its data from
``scan_in`` at the mean clock arrival (8). Changes between two leaves of
one gate (2,672 hops) fail none at SS. At FF the misses are 924 gate
changes, 8 first flops and 10 hops within a leaf, where a pad delays the
second flop. The repair now
ends within its bound, and spends most of its buffers on functional
paths. Its last misses at SS are port inputs, as the following lines of
``4_cts.rpt`` show.

.. code-block:: text

   Clock tree built, repair 1
   slow   setup WNS     -98.8 ps  TNS     -23286.1 ps  hold WNS     -56.8 ps  hold TNS     -176.1 ps
   fast   setup WNS      47.7 ps  TNS          0.0 ps  hold WNS     -52.3 ps  hold TNS     -187.5 ps
   g_plane[2].u_tx_plane.credit_port$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)  642.02  585.26  -56.76 (VIOLATED)

Setup is 7.5 ps worse after repair. The worst path is the same in both
builds (``u_tx_spray.disp_trib[6]`` to ``u_cell_asm.g_alloc[0]
.g_rows.row_q[3]``), and its start flop's QN net carries 15.9 fF against
12.5 fF, because its new scan hop is longer. Before repair, setup falls to
-320.6 ps at ``u_ing_packer.s2_data[254]/SI``, the end of a new hop of 499
um in chain 7 past the macro row, without the placement repeaters that
the old long hops had. The electrical repair then found 7 slew violations
and inserted 15 buffers, which it had not needed on the main build.

3 Checks
--------

The following table gives the checks run on this run's databases.

=======================================================  ===============================================  ======
Check                                                    Result                                           Status
=======================================================  ===============================================  ======
``make check-floorplan CHECK_ODB=.../4_cts.odb``         8 chains from ``scan_in`` to ``scan_out``,       pass
                                                         3,591 to 3,592 flops, 28,733 of 28,733 chained
``make scan-shift`` on ``4_cts.odb``                     8 chains shift 28,733 flops, every ``scan_out``  pass
                                                         as expected, lengths as ``scan_chains.txt``
                                                         (397 s)
``make scan-shift-case`` on ``4_cts.odb``                chain 5 with one open SI never shifts its        fails,
                                                         marker                                           as it
                                                                                                          must
``make scan-order-case`` on ``4_1_balanced.odb``         chain 5 with one open SI stops the chain order   fails,
                                                         step: "chain 5 ends at _023938_ after 1795       as it
                                                         flops, short of scan_out[5]"                     must
=======================================================  ===============================================  ======

The scan shift simulation reads one level's netlist, and now a partition
alone (b062882), whose resets and data inputs are left open because
``scan_en`` selects SI at every flop and enables every clock gate.

4 Not run or not checked
------------------------

* ``sar_egress`` was not run. Its repair took over an hour in the main
  build, and its tree and order were not tried here.
* Global and detailed routing of the reordered chains. The scan wire grew
  by 52.9 mm (73%), most of it within leaves, whose flops are taken in x
  alone across the chain's half band.
* The 7.5 ps setup loss. Ordering a leaf's flops to keep the hop from a
  setup-critical QN short, or buffering such hops, was not tried.
* The first flop of each chain is chosen by location, not by its clock
  arrival, so that some ``scan_in`` paths still fail hold before repair (8
  at SS).
* The shift simulation shows order and connection only. Its flops carry a
  fixed 0.1 ns clock-to-output, so it does not check shift hold.
* ``scan_order.tcl``'s walk passes buffers, but ``scan_break.tcl`` does
  not pass hold buffers. On ``4_cts.odb`` the case opened the SI of the
  second flop of chain 5 instead of a middle one, which still breaks the
  chain.
* The top's chains 15 and 16 keep their placement order.
* The specification's scan section still describes the chains as stitched
  by location after placement.
