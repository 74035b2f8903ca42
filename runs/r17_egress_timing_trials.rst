.. ---------------------------------------------------------------------------
.. r17_egress_timing_trials.rst    placement trials of the egress table reads
.. ---------------------------------------------------------------------------

==========================================================
r17: placement trials of the egress table reads
==========================================================

The worst path of r15 ran from playout's readout register across the die
into reorder's decode of the tributary, a 128-way read of the partition
size and the compare that writes ``u_reorder.hd_slot`` (-1,795 ps). The
changes tried here shorten the table reads of reorder, playout and the pool
without moving any cycle, except the lookup of the slot after a moved head.

* The lookup of the slot after a released or skipped head moves from
  two to four cycles after the commit, and reads the rows in two steps
  (registers for each group of rows, then a group select). A flush in
  between cancels it. No release or skip of the same tributary can come
  first, because the next release is at least eight cycles away and a skip
  needs a sweep visit after the advance. The egress pipeline model and the
  specification follow (commit cccffd8).
* Playout hands its one-hot readout select to reorder, the arrival check
  and capture row selects are registered a cycle ahead, each row keeps its
  head slot (base plus head) and the pool registers each bank's row and
  bank selects (0631b6b). The register port's row select and a per-row
  last-cell flag are registered too (faf72f0).
* Every 128- and 256-entry table read of reorder and playout is written as
  one OR reduction for each bit (c88b570, 2963adf). Written as a running
  OR, the read mapped to a chain of 64 gates, which was the worst path of
  trial 2.
* The loss sweep's second-stage row select is registered from its first
  stage (a74ca95), for the worst paths of trial 3.

Each trial was synthesized and placed on three threads in a build folder
of its own (``make place NUM_CORES=3``), with the flow of r15, and timed
with ``flow/report_timing.tcl`` (SS, func, ideal clocks). The bench gave the
same figures as on main for every change (payload 200.37 Gb/s, header 10
cycles, lockstep 175.6 Gb/s as the listed miss), and the four-state reset
check passes on 2963adf.

==========================  ==========  ==========  ==========  ==========
Figure                      r15         T2          T3          T4
==========================  ==========  ==========  ==========  ==========
commit                      83caee0     0631b6b     c88b570     a74ca95
WNS                         -1,795 ps   -1,852 ps   -1,496 ps   -1,030 ps
TNS                         -5,074 ns   -7,837 ns   -6,366 ns   -5,612 ns
synthesized cells           227,691     236,681     241,143     242,099
placed cells                285,659     289,957     291,969     288,204
failing ``u_reorder``       5,087       n/a         5,593       5,288
failing ``u_playout``       1,563       n/a         6,207       5,270
failing ``u_pool_write``    1,200       n/a         1,173       1,185
failing ``u_ing_packer``    1,546       n/a         1,294       1,433
failing ``u_cell_asm``      3,919       n/a         3,279       1,132
==========================  ==========  ==========  ==========  ==========

In T3 the endpoints of r15's worst paths pass: ``hd_slot`` (-1,795 ps in
r15), the register port's ``pr_row`` (-1,710 ps), ``ls_slot`` (-976 ps) and
``tag_rd_slot`` (-918 ps). Playout's ``owed`` and ``word_index`` rose from
-790 to about -215 ps, and pool_write's ``a2_slot`` from -1,187 to -1,100 ps.
The pool address inputs stayed at -779 ps. The new worst paths start at the
loss sweep's register and run through the skip decision to every row
(``wait_q`` -1,496 ps, ``full_head`` -1,309 ps), which commit a74ca95
registers one stage earlier.

In T4 the worst path is ``u_reorder.g_table[35].wait_q[2]`` at -1,030 ps,
pool_write's worst rose to -700 ps and the pool address inputs to -663 ps.
Only the ingress packer got worse (-903 ps, 139 more failing endpoints).
Global placement of T4 ended with a routability estimate of 1.72 against
1.96 in T3, and inflated cells by 28% for routability against 83%. TNS is
still 10% worse than r15's and playout's failing endpoints more than three
times as many, for a cause not yet found, and the cells grew by 6% at
synthesis. Units that were not changed moved by 100 to 400 ps between the
trials (csr from -114 to -502 ps in T3), so part of each difference is
placement variation.

The egress pipeline model passes on the new lookup (5,193,244 states in
299 s on two threads, against its cap of 300 s; flush run 224,548 states).
The moved lookup now comes after the release is written, so the wrong
variant without release forwarding stopped failing. The model now checks
that a cell in the window is dropped only when its slot holds a cell, with
a waiting release taken as done, and the variant fails again on the
arrival check (783,472 states in 36 s). The variant that skips a reserved
head ran into the 300 s cap without its error on a loaded machine. On the
merged head (880b80d), with only CI running beside it, ``make
model-variants`` passed, that variant failing with its error after
4,148,922 states in 206 s, and ``make model`` passed its six runs, the
pipeline run in 284 s of its 300 s cap.

Both T4's RTL and the power-up fixes of design review G1 to G4 are merged
(commit d178142). The merged head passes the bench (nine of ten runs,
lockstep the listed miss at 175.55 Gb/s) and the four-state reset check,
and CI passed on 67e4f97. It has not been placed as a whole.
