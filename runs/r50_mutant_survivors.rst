.. ---------------------------------------------------------------------------
.. r50_mutant_survivors.rst    mutant survivors of each level's own draw
.. ---------------------------------------------------------------------------

=================================================
r50: mutant survivors of each level's own draw
=================================================

Each level's sign-off configuration draws its own 30 mutants and 20 more in
control logic from the RTL it builds, and judges them with the top's bench.
This run ran the mutant check of ``sar_ingress``, ``sar_egress`` and the top
(``signoff run signoff/LEVEL.toml --only mutants``) on b625f13, read each
survivor, added tests for those a port can show, and ran the three checks
again on a048137. The reasons for the others, and each test's outcome
against its mutant, are in the salina_sar design review, section 12.2.

1 Draws before and after
------------------------

The following table gives each level's draw against the bars of 26 of 30
and 14 of 20 (85% and 70%).

===============  ========  =============  =============  ==========================  =======  ======
Level            Commit    Whole draw     Control draw   Survivors                   Check    Time
===============  ========  =============  =============  ==========================  =======  ======
``sar_ingress``  b625f13   27/30, 90.0%   15/20, 75.0%   9 14 25; 93 94 97 101 103   pass     1034 s
``sar_ingress``  a048137   27/30, 90.0%   17/20, 85.0%   9 14 25; 93 94 97           pass     1483 s
``sar_egress``   b625f13   24/30, 80.0%   18/20, 90.0%   8 12 17 20 23 27; 103 107   fail     1167 s
``sar_egress``   a048137   26/30, 86.7%   19/20, 95.0%   8 12 17 23; 107             pass     1773 s
``salina_sar``   b625f13   30/30, 100%    18/20, 90.0%   99 110 (control)            pass     1305 s
``salina_sar``   a048137   30/30, 100%    17/20, 85.0%   99 107 110 (control)        pass     1339 s
===============  ========  =============  =============  ==========================  =======  ======

The first runs and the top's second took four threads each. The
partitions' second runs went side by side at two threads each, which is
why they took longer. The top's mutant 107 (``~rb_ack`` stuck at 1 in
``cell_header``) was proved equivalent and replaced in the first run and
stood as a survivor in the second, on the same RTL and draw.
``sar_egress``'s check failed before, and no pending row named it:

::

    FAIL  mutants      1 of 2 items passed, 1167 s
            fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

After the tests:

::

    PASS  mutants      2 of 2 items passed, 1773 s
            note: survivor 8 (all): rtl/sar_egress.sv:482: bit 0 of a constant inverted in 'enable_clear_valid <= 1'b0;', ...
            note: survivor 12 (all): rtl/sram_128x64.sv:15: u_playout.u_sweep.u_loop.wdata[4] inverted at pin wd_in ...
            note: survivor 17 (all): rtl/reorder.sv:946: u_reorder.hd_hi_held_out[0] inverted (Yosys's $dff, pin Q, ...
            note: survivor 23 (all): rtl/playout_loop.sv:415: u_playout.u_sweep.s3_kp[2] inverted in 's3_error * ...
            note: survivor 107 (control): rtl/pool_write.sv:788: '~dup' stuck at 1 in 'a2_hdr & ~dropped & relock & ~dup', ...

2 Tests
-------

Three tests were added to the bench. Each was first run on a scratch copy
of the RTL with its mutation written in by hand, where it fails, and on the
unmodified RTL, where all twelve runs pass, from the all-ones start of
sign-off's mutant runs (``make sim``'s build, ``+verilator+rand+reset+1``).

* Run lockstep ends with four trials of runs of full words to one assembly
  bank (ba15222). Twenty-one tributaries of one half, spaced by three,
  write word 0 to bank 2 or bank 4 in consecutive cycles, while four cells
  of alternating halves are read in consecutive cycles as the planes come
  free. It kills ingress 101 and 103 (a word of tributary 32 and of 99
  lost), and also egress 20, because tributary 120 now releases enough
  cells for its head to reach slot 244.
* Run burst ends with twelve rounds in which one cell of each of the 128
  tributaries is lost on its plane (a048137), so every egress row's loss
  sweep count runs to the timeout with a cell held. It kills egress 27
  (tributary 4 skips 759 cycles into a wait of 1,024).
* The register checks of run resets write and read back a second pattern
  in ``PLAY_RATE`` and ``PLAY_TARGET`` (a048137). The all-ones pattern
  alone equals the all-ones start, so a read that returns the data of the
  access before it passed. It kills egress 103.

3 Survivors
-----------

The following table gives each survivor of the first draws with its
outcome. Equal digests mean that a scratch copy with the mutation gave the
unmodified RTL's digest of every core and APB output in every cycle of all
twelve runs.

=============  ===========================================================
Survivor       Outcome
=============  ===========================================================
ingress 9      changes no output, by reasoning; digests equal
ingress 14     timing only, while the final-word store is full; burst and
               lockstep digests differ, all runs pass; reason written
ingress 25     timing only, by reasoning; digests equal
ingress 93     changes no output under the top's traffic, by reasoning;
               a probe found the case never arises; digests equal
ingress 94     timing only (home of a residue); burst and lockstep digests
               differ, all runs pass; reason written
ingress 97     timing only (home of a residue); burst and lockstep digests
               differ, all runs pass; reason written
ingress 101    killed by the bank runs of run lockstep
ingress 103    killed by the bank runs of run lockstep
egress 8       changes no output, survivor 14 of review section 5; digests
               equal
egress 12      survivor 21 of review section 5, not tested; digests equal
egress 17      not resolved, no test; digests equal
egress 20      killed by the bank runs of run lockstep
egress 23      seen at the ports below any check's resolution (at most one
               word in about 29,000 visits); nine runs' digests differ, all
               pass; no test
egress 27      killed by the losses of run burst
egress 103     killed by the second register pattern of run resets
egress 107     not resolved, no test; digests equal
top 99, 110    reasons of review section 12 stand
=============  ===========================================================

4 Bench time
------------

The tests add 8,161 of the twelve runs' 625,805 cycles (1.3%), as the
following table gives. Run times are the CPU seconds of sign-off's bench
builds of b625f13 and a048137, run back to back on the same machine.

==========  =============  =============  ============
Run         Cycles before  Cycles after   CPU seconds
==========  =============  =============  ============
lockstep    34,367         37,438         4.8 to 5.2
burst       55,058         59,861         7.5 to 8.3
resets      46,450         46,737         6.4 to 7.0
==========  =============  =============  ============

Sign-off's own count of all twelve runs (``--only bench -j 2``) went from
98 s to 104 s, both runs made beside other work on the machine, so about
2 s of the 6 s are the tests. The bench was already far over its 40 s.
Coverage on a048137 reads 99.76% of lines and 99.20% of branches, and every
bench run passes (``--only bench,coverage``).

5 Not done
----------

* Egress 17 and 107 are not resolved. Both reach an output only through
  an arrival check of a tributary in the cycles right after the release of
  its last held cell. A sweep of a cell ahead of the window across such a
  release (24 offsets in run protocol, scratch copy only, not kept) saw the
  release's fourth word reach the egress port at B + 8 or 9 or at B + 15 or
  later, never between, and both mutations passed it with the unmodified
  RTL's digest.
* Egress 23 and 12 have no test. Ingress 14, 25, 94 and 97 are changes of
  timing that the bench has no cycle-exact reference to judge.
* Ingress 93 and the reasons by reasoning were not proved.
* Gate simulation was not rerun on the changed bench, and no whole
  sign-off run was made. The partitions' own ``--only bench`` and
  ``coverage`` were not run; their mutant runs pass every run unmutated.
