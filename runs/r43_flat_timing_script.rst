.. ---------------------------------------------------------------------------
.. r43_flat_timing_script.rst    flat timing and core skew across the levels
.. ---------------------------------------------------------------------------

=========================================================
r43: flat timing and core skew across the three levels
=========================================================

The specification requires flat timing and the core skew of 80 ps to be
measured on the final netlists and extracted parasitics of all three levels
together (hierarchy, clock and scan). Until this run the skew check read one
level's database and no script timed across the levels. Both now exist as
OpenSTA sessions on the three netlists linked under ``salina_sar``. No
level has a final netlist or a clock tree yet, so they were run on the two
partitions' placed databases under the top's synthesized netlist. Every run
failed, as it must on such inputs, and the figures below are placement
figures with ideal clocks, not flat sign-off figures.

1. Scripts and targets
======================

The following table lists what was added.

===================================  ========================================================================
File or target                       Function
===================================  ========================================================================
``scripts/flat_timing.tcl``          one mode at one corner: netlists, link, joined SPEF, the top's SDC,
                                     slack by path group and clock, paths across the partition pins,
                                     unconstrained endpoints, a verdict line and exit code
``scripts/flat_spef.py``             joins the levels' SPEFs at the partition pins (section 2)
``scripts/clock_network.tcl``        clock buffers, gates and largest fanout below ``clk`` through all levels
``scripts/clock_skew.py --level``    the skew check of one level, on the three netlists and joined SPEF
``scripts/clock_skew_levels.tcl``    its OpenSTA session, printing the same sink lines as ``clock_skew.tcl``
``scripts/level_parasitics.tcl``     a level's netlist and SPEF from a database before the final stage
``tests/cases/spef_damage.py``       a SPEF copy with nets dropped, or one leaf clock net made heavier
``make flat-views``                  netlist and SPEF of every level at ``FLAT_STAGE``
``make flat-timing``                 both modes at SS and FF, one session each (``FLAT_MODES``, ``FLAT_CORNERS``)
``make clock-skew-levels``           core skew of the three levels at SS and FF
``make flat-timing-case``,           must fail on a missing and on a thinned egress SPEF, and on an egress
``make clock-skew-levels-case``      leaf clock net fifty times heavier
===================================  ========================================================================

With ``FLAT_STAGE=6_final`` (the default) the inputs are each level's
``6_final.v`` and ``6_final.spef`` as the final stage writes them, and each
can be overridden (``FLAT_NETLIST.LEVEL``, ``FLAT_SPEF.LEVEL``). ``make
signoff`` runs ``flat-timing`` and ``clock-skew-levels`` on them after each
level's own checks. The Liberty is the platform's LVT and SLVT NLDM of
the corner with the SRAMs' typical views, one corner a session as the
flow's views are written. The
SDC is the top's ``constraints/func.sdc`` or ``constraints/shift.sdc``.
When every net below ``clk`` has a tree (at most 64 sinks a net, as in the
skew check) the clocks are propagated after ``::clock_tree_built`` is set,
as the flow does after its tree. Otherwise the session times ideal clocks
and fails. A run also fails on a missing netlist or SPEF, an unlinked
instance or a Liberty cell missing, a level with less than 99% of its nets
annotated (``FLAT_MIN_ANNOTATED``), an unconstrained endpoint, or negative
setup or hold slack. The core skew is that of ``scripts/clock_skew.py``
(late rising arrival from the ``clk`` port at every register and SRAM clock
pin, its own 1,000 ps clock without the SDC, latest less earliest), judged
against 80 ps at the worse of SS and FF as the one-level check judges it.

Hold is timed with the SDC's 8 ps of uncertainty. The specification states
no other hold margin for the flat run, neither at the partition pins nor
inside a partition (hierarchy, partition port budgets), so none is added.

2. Parasitics across the partition pins
=======================================

OpenSTA keeps one parasitic network for each net, at the net's highest
level. Read with ``read_spef -path``, a partition's network for a net that
leaves through a pin is not used once the top's SPEF annotates the net
above it, and without the top's SPEF the top's side is missing. A probe with
a two-level netlist of three cells showed the driver's load staying at the
top's 1.0 fF with a 20 fF partition wire read after it. ``flat_spef.py``
therefore writes each net that touches a partition pin into the top's SPEF
as one network, the partition's side hung from the pin's node, and leaves it
out of the partition's SPEF. In the probe the load became 21.5 fF and the
wire delay to the partition's cell 12.5 ps.

With no placed top, no top SPEF exists, so the runs of section 3 time the
crossing nets without their wires and fail for it. To check the join on the
real names, a probe top SPEF with 0.5 fF and 10 ohm a pin was written for
each top net (not committed, and not used for section 3's figures). The
joiner then hung all 739 ingress and 751 egress pin nets from 1,435 top
nets, and the levels read 99.99%, 99.99% and 99.98% annotated. On the
placed partitions of section 3 the worst setup path across a pin (``u_csr``'s
``rb_addr[4]`` into ``playout``'s ``rb_rdata[12]``) then read -114.1 ps,
against +79.5 ps for the worst such path without the join, because the
partitions' pin wires now load the top's unbuffered synthesized flops.
Which part of the difference is the egress wire and which the stand-in top
wire was not separated, and a placed top will buffer its side.

3. Flat timing on the placed partitions
=======================================

The inputs were the following.

===============  ==============================================================  ==================
Level            Database                                                        Parasitics
===============  ==============================================================  ==================
``salina_sar``   none; ``make netlist`` at 3f34255 (1_2_yosys.v, 6,044 cells)     none
``sar_ingress``  3_place.odb of the ``ing112`` worktree (3f34255 with its          placement estimate
                 uncommitted new outline, since committed as 741383c; the
                 files were not compared), 17:05 UTC
``sar_egress``   3_place.odb of main's build at 3f34255 (run r41's placement),   placement estimate
                 17:12 UTC
===============  ==============================================================  ==================

``make flat-views FLAT_STAGE=3_place`` wrote the partitions' netlists and
SPEFs (about 30 s each) and failed on the missing top database, as it
should. ``make flat-timing FLAT_STAGE=3_place FLAT_NETLIST.salina_sar=...
FLAT_SPEF.salina_sar=`` then ran the four sessions, about 2 to 4 minutes
each at 2 threads. The following table gives what they printed, in ps.

=====  ======  ===========  ==========  =======  ==========  ==========  =======  =============
Mode   Corner  Setup WNS    Setup TNS   Failing  Hold WNS    Hold TNS    Failing  Unconstrained
=====  ======  ===========  ==========  =======  ==========  ==========  =======  =============
func   SS      -213.1       -7,085.8    274      -14.0       -857.1      64       0
func   FF      -48.6        -48.6       1        -15.7       -1,416.6    585      0
shift  SS      +827.1       0           0        -14.0       -786.8      58       66,537
shift  FF      +877.1       0           0        -15.7       -1,195.1    319      66,537
=====  ======  ===========  ==========  =======  ==========  ==========  =======  =============

Every session ended with a line of the following form.

    flat_timing: FAIL, func at slow: no SPEF of salina_sar; salina_sar annotated 9.58% of its nets,
    under 99.0%; no clock tree on clk (0 buffers, 13479 sinks on one net), timed with ideal clocks;
    setup WNS -213.1 ps; hold WNS -14.0 ps

The partitions read 99.67% (``sar_ingress``, 362 of 110,582 nets without
parasitics) and 99.75% (``sar_egress``, 395 of 157,152) annotated. The
worst setup path at SS is ``sar_egress``'s own, from the pool's ``east_rst``
copy to ``east_q[15]``, at the -213.1 ps of its placement report (run r41),
and with the egress SPEF left out (section 5) the worst is -15.4 ps, the
figure of ``sar_ingress``'s own placement report. At FF the same egress
path fails by 48.6 ps, because its five wire repeaters carry 311 ps of
placement-estimated wire that does not scale with the corner. The worst
setup path across a partition pin has +79.5 ps at SS (``u_csr``'s
``rb_addr[13]`` into ``playout``'s ``loop_rdata[1]``), without the top's
wire. Hold fails by 14.0 ps at SS at the top's ``tbase_time`` port flops,
which have no wire without a placed top, and by 11.7 ps from ``scan_in``
to the first SI of each chain, both with ideal clocks and 0 ps minimum
input delay.

In the shift mode 66,537 endpoints read as unconstrained (15,158 D pins and
49,069 SI pins, almost all in the partitions). A probe session with the
plain ``shift.sdc`` and no parasitics counted the same 66,537, and 0 with
``scan_en`` set to 0, so the count comes from the SDC and OpenSTA, not from
the joined parasitics: OpenSTA passes no edge through a clock gate whose SE
is held high, as ``flow/ci_checks.tcl`` notes. The shift sessions
therefore cannot pass as written. Sign-off times that mode in its own way,
and the flat script was not changed for it.

4. Core skew across the levels
==============================

``make clock-skew-levels`` printed ``clock_skew: FAIL, no SPEF of
salina_sar ()``. With the probe top SPEF of section 2 it printed
``clock_skew: FAIL, no clock tree on clk: 2546 gates and no buffer below the
port``. No skew figure exists across the levels. The arrival part of
``clock_skew_levels.tcl`` ran in a probe copy with the tree check taken
out, on the placed partitions with the probe top SPEF joined (82 s at SS).
It printed an arrival for each of the 63,066 sinks (23 of them SRAMs). On
clock nets of up to 13,479 sinks without a tree those arrivals mean
nothing, so they are not given.

5. Case targets
===============

``make flat-timing-case`` passed. Its two sessions printed the following
(the top's misses shortened).

    flat_timing: FAIL, func at slow: no SPEF of salina_sar; no SPEF of sar_egress
    (.../case/missing.spef); ... sar_egress annotated 0.25% of its nets, under 99.0%; ...
    flat-timing-case: the check failed the bad input, as it must
    spef_damage: 141403 of 157115 nets dropped
    flat_timing: FAIL, func at slow: ... sar_egress annotated 10.20% of its nets, under 99.0%; ...
    flat-timing-case: the check failed the bad input, as it must

``make clock-skew-levels-case`` failed. Its first case was seen
(``clock_skew: FAIL, no SPEF of salina_sar (); no SPEF of sar_egress
(...)``), but the second stopped in its generator with ``spef_damage: no
clock net driven by a buffer``, because a placed database has no tree. The
skew check across the levels has not yet been seen to fail on a skew.

6. Open items
=============

The following were not run or not checked:

* flat timing and core skew with a placed, routed or final top, with any
  clock tree, and on extracted parasitics; every figure above is from
  placement estimates with ideal clocks,
* ``flat_spef.py`` on an extracted SPEF. OpenRCX writes a name map, other
  units (pF and ohm against the estimate's fF and kohm) and coupling
  capacitance. The joiner expands the map and converts each partition's
  values to the top's units, which two hand-written three-cell cases
  checked, but no extracted file of this design has been through it. A
  coupling capacitance from a joined net to another joined net keeps the
  other net's partition name and is not moved to its joined node,
* the second skew case (section 5),
* the extraction branch of ``level_parasitics.tcl`` for a routed
  database, and a verdict of PASS from either script, which no input yet
  can give,
* the mean clock arrival that ``at_mean_arrival`` takes for the port
  budgets: under OpenSTA alone it counts the SRAM clock pins, which the
  same helper leaves out under OpenROAD. With ideal clocks it was not used,
  and its effect with a tree was not measured.
