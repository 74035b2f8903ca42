# salina-sar

salina_sar is one ODU segmentation-and-reassembly slice of an OTN switch in
ASAP7. It packs up to 128 client tributaries (ODU0 to ODU4 and ODUflex, 200
Gb/s in total) into 128-byte cells with a 64-bit header, sprays the cells over
four credit-based fabric planes, and on the way back reorders each
tributary's cells in a 512-cell pool and plays them out at a rate steered by a
per-tributary PI loop. It is timed at 941 ps (1.0625 GHz), with APB on its
own 100 MHz clock, and holds 23 SRAM macros and about 254,000 standard cells.
Revision 3 builds it as two hardened partitions split by data direction,
`sar_ingress` (client port to fabric transmit) and `sar_egress` (fabric
receive to client port), under the top `salina_sar`, which holds APB, the
registers, the time base, both reset synchronizers and the wires between
the partitions and the chip pins.

![Whole die by unit](doc/layout.png)

The whole die, 930.42 x 240.84 um, with `sar_ingress` after detailed
placement (run r42) and `sar_egress` after its clock tree (run r45), drawn
by `make picture DESIGN=salina_sar` (scripts/layout_picture.py): macros grey,
`sar_ingress` in the north-west (ingress units orange to green, transmit
planes teal at its east end), the top's cells in the channel and in its
east region, where it carries the fabric transmit wires, `sar_egress` in
the south sub-strip (pool row grey at the west, pool and reorder blue to
purple, playout pink, receive planes teal). Each level's own picture is
doc/layout_LEVEL.png.

## Status

The design is **not signed off**. Run r56 built both partitions again
from synthesis on a new machine (67e1bff) and added a bounded timing
repair to global routing (`flow/grt_repair.tcl`), which takes the place of
the ECO stage's repair while that crashes on routed databases. On
`sar_ingress` it took setup from -210.2 to -166.3 ps and hold from -32.8 to
-6.4 ps at SS (-33.3 to -23.4 ps at FF), with 1,232 hold buffers, in 72
minutes. Both tree stages ended this time: with the scan chains in tree
order `sar_ingress` needed 1,628 hold buffers (13,963 in run r53) and
`sar_egress`'s stage, which had never ended, closed at -239.1 ps setup and
-91.3 ps hold. Placement left `sar_ingress` at -125.0 ps (run r53: -22.6
ps), on a path from the packer's `s4_valid` into the assembly's allocator
rows. The pool writer's candidate slot path was shortened in the RTL (run
r55, proved equal to the old unit by a scratch equivalence run, every
bench run passing): placed alone the unit went from -69.3 to -11.8 ps
before repair; `sar_egress` has not been placed with it. No partition was
detail-routed in this session. The top, routed on the partitions' placed
views with no violation, carried revision B's ECO for the first time on a
routed database: 0.105% of the cells added or moved, its detailed route
not ended in the session (run r56).

Earlier: the build folder of run r53's pass was lost with its machine, so
both partitions were built again from synthesis (run r53, b625f13) with run r47's clock tree and the macro grid's stacks
two cuts wide. `sar_ingress` placed at -22.6 ps after repair, within the
placement target, and was routed again: global routing without overflow
at -149.9 ps of setup (run r46: -269.5 ps), detailed routing with 599
violations left after 8 passes in 2 h 49 min (46.4 GB resident, with
swap). Its second whole sign-off run, on a final database without ECO, is
SIGNOFF OPEN with 19 checks passed and open on slack (setup -220.8 ps,
hold -96.5 ps at SS), clocks, slew, IR drop (3.26%), DRC (M7.W.2 down from
68 markers to 14), LVS (46 shorts), routing and the record. The ECO stage
(run r48) is part of the flow now (`route`, `eco`, `final`), but every
repair_timing on the routed partition crashed in the global router's pin
callback (four attempts and a bare session), so its repair is off by
default and the stage passes the routed database through.

`sar_egress` places at -141.3 ps, its worst path 30 levels of the pool
writer's candidate slot logic, which waits for the RTL. Its tree stage did
not end: a feed chain of the balance laid across the pool's macro row made
the latest sinks later, the pads raised every sink to about 1.3 ns, and
the hold repair met 31,681 failing endpoints and was stopped after 45
minutes. Run r52 plans the chains around the macros (insertion 966 to
1,035 ps at SS), and FF skew stays at 188.8 ps against 80. Most hold
misses of both partitions' trees are scan inputs, whose chains were
stitched before the tree: run r54 stitches them again by clock leaf after
the balance.

The top has a tree of its own and its corridors open to the global router
(run r51): on the partitions' placed views it routes globally without
overflow (10,671 before) at -159.0 ps of setup and -85.9 ps of hold at
SS, and its detailed route ended with no violation in 26 minutes. It has
not been built on the partitions' final views, and revision B's ECO has
not been run on a routed top. `make views` collects the hand-off views of
both revisions (run r49, tried on placed databases only).

RTL changes of the earlier passes, each with every bench run passing on
revision 2's figures: clock gate enables formed from registers in both
partitions and the pool's registered reset copies (review cases P2 and
P5), bench tests for the mutant survivors 2, 6, 28 and 99 and runs for
the open review cases W6 and W7 (`limits`), W10 (`window`, failing as a
listed miss) and R10 (SRAM activity). Every open item stands in
`signoff/pending` with its figure and cause.

## Targets against measured results

The following table gives each target of the specification and the figure
measured for it, with the run and commit that made the figure. Placement
figures are at SS in the functional mode with ideal clocks and placement
parasitics. Bench figures come from `signoff run ... --only bench` with seed
1 on a clean clone.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core clock | 941 ps at SS, 0.63 V, 100 C, OCV; within 5% (-47 ps) at placement | `sar_ingress` rebuilt (r56): -125.0 ps after placement repair, -187.5 ps after the tree's repair, -210.2 ps at global route and -166.3 ps after its repair (not met); `sar_egress` -139.7 ps after placement repair, -239.1 ps after the tree's; the pool writer's unit alone -69.3 to -11.8 ps before repair with run r55's RTL; `sar_ingress` rebuilt and routed (b625f13), sign-off with routed parasitics and no repair after the tree: setup -220.8 ps SS (2,308 endpoints), -3.4 ps TT, hold -96.5 ps SS and -75.1 ps FF, not met; after its placement repair -22.6 ps (met), `sar_egress` -141.3 ps (not met, the pool writer's candidate slot logic); `sar_ingress` routed, sign-off with routed parasitics and no repair after the tree: setup -357.2 ps SS (2,599 endpoints), -114.0 ps TT, +20.2 ps FF, hold -89.0 ps SS and -48.9 ps FF, not met; after detailed placement and setup repair: `sar_ingress` -21.6 ps, TNS -0.06 ns (-303.1 ps before repair), met, its worst path the reset gate of `fab_tx_valid[0]` against the new fabric budget; `sar_egress` -213.1 ps, TNS -7.13 ns (-306.8 ps before), not met, worst from the pool's `east_rst` into `east_q`, whose flops placed 550 um from their AND-OR; top +2.3 ps on the partitions' placed views | r56, 67e1bff and 89be234; r55, 5e561c8; r53, b625f13; r46, b1bb101; r42, 741383c; r45, 3f34255 |
| clock tree | gate enables met with the tree built | r56: both tree stages ended; `sar_ingress` balance 555.7 to 624.8 ps, hold -87.5 to -56.5 ps SS (FF -63.2 ps) with 1,628 buffers; `sar_egress` balance 998.3 to 1,067.4 ps, hold -149.7 to -91.3 ps SS (FF -192.2 to -112.6 ps) with 17,687 buffers in 51 min; `sar_ingress` with run r47's tree: balance 586.7 to 650.8 ps, setup -245.4 and -91.3 ps, hold -102.4 and -84.0 ps before and after repair (FF -72.3 ps), 13,963 hold buffers at the bound; with the chains in tree order (run r54) the hold repair ends within its bound at -56.8 ps SS and -52.3 ps FF; `sar_egress`'s stage stopped in its hold repair (31,681 failing endpoints) after a feed chain across the pool row raised the tree to 1,257 to 1,321 ps, which run r52 brings to 985 to 1,054 ps; `sar_egress` rebuilt on branch `p4` (not merged): setup -169.6 ps and hold -132.2 ps before repair, the stage stopped in its repair for memory; `sar_egress` with the tree stage's bounded repair, SS: setup -460.3 ps before repair and -280.3 ps after, hold -274.3 and -313.3 ps (FF -167.2 ps), 1,633 hold buffers, 212,822 cells; the clock gates arrive about 600 ps before their leaf flops, so enable paths lose that much of the period; `sar_ingress` on its new outline: setup -114.2 and -97.2 ps, hold -112.3 and -95.7 ps (FF -46.7 ps) before and after repair, 12,475 hold buffers at the repair's bound, insertion 308 to 669 ps; the top's tree not built | r56, 67e1bff; r53, b625f13; r54, 4059ed9; r52, 18eed5d; r47, 8bd42bf; r45, 3f34255; r42, 2a3cbbe |
| APB clock | 10 ns, asynchronous | constrained in the top; crossings bounded by set_max_delay | constraints/func.sdc |
| modes | func, shift (100 MHz) | SDCs of both modes for every level; sign-off's early check passes on every level's globally placed database | CI trial of a8e60a9 |
| uncertainty | setup 28 ps, hold 8 ps | set in every SDC | constraints/ |
| port budgets, revision A | 376 / 376 / 423 / 329 / 4000 ps | the top with its own tree, globally routed on the partitions' placed views, read on the global routes at SS and FF: fabric out misses setup by 124.5 ps from the top's flops to `fab_tx_valid` (3 endpoints) and by 86.3 ps from `sar_ingress`'s pins to `fab_tx_*` (36); 2 inputs into `sar_ingress`'s pins miss setup by 34.0 ps; the inputs that reach a partition pin by wire miss hold by 56.6 ps into `sar_ingress` (278 endpoints; 8.8 ps on 265 at FF) and by 31.5 ps into `sar_egress` (268; met at FF); egress out, `ing_ready`, time base and APB have no failing endpoint, with no figure recorded; not met. The top rebuilt in r56 was not timed by port group at these budgets | r51, 7eafdd6; r56, 89be234 |
| port budgets, revision B | 470 egress, 489 fabric | revision B's ECO on the top routed on the partitions' placed views, SS, placement parasitics: egress out +49.6 ps at 470 ps with revision B's pins; fabric in -100.1 ps (2 failing) and fabric out -140.0 ps (121 failing) at 489 ps, the same before the ECO with revision A's pins; the ECO's detailed route not ended, so no routed figure; not met. The partitions hold revision B's budgets themselves: `sar_ingress`'s `fab_tx_valid[1]` misses its 694 ps by 8.9 ps (r53, routed, sign-off) and its `fab_tx_credit` inputs miss hold by 23.4 ps at FF (r56, global route after repair); `sar_egress` egress out +181.3 ps at 590 ps, fabric in +342.6 ps and fabric out +131.4 ps at 499 ps (r41, placement, ideal clocks) | r56, aa36df0 and 89be234; r53, b625f13; r41, d5c21f6 |
| starting utilization | 47% | `sar_ingress` 47.0% (588.06 x 111.78 um core), `sar_egress` 47.0%, each outline from its synthesis; die 930.42 x 240.84 um (3.9:1, the plan's 5:1 missed because the ingress row needs 112 um of height) | floorplan of 741383c |
| layers | signal M1 to M7, power M8 and M9 | `sar_ingress` rebuilt: global route without overflow after 8 passes, detailed route 2 h 49 min at 8 threads (46.4 GB resident with swap), 599 router violations after 8 passes, mostly in one column under the M9 strap at x 412.4 um; sign-off DRC: M7.W.2 14 markers (68 in r46), M7.AUX.3 12, and the router's column; LVS 46 shorts; the top on placed views routed with no violation (26 min, 15.1 GB); signal on M2 to M7 at every level, M7 open in each partition's corridor, M5 and M7 closed over the SRAMs at global route; global route without overflow on both partitions' trees with up to fifty overflow passes (10 and 16 used; 64 and 70 were left by eight); `sar_ingress` routed in 2 h 14 min at 8 threads, 48.9 GB peak with swap, 293 router violations left after 8 passes, 84 DRC markers (M7.W.2 and M7.AUX.3, 142 of 708 windows) and 23 LVS shorts; `sar_egress`'s detailed route not finished | r53, b625f13; r51, 7eafdd6; r46, 45a88a0 and b1bb101 |
| SLVT share | at most 28% of cells | `sar_ingress` rebuilt and routed: 5.06% of 153,035 cells (`scripts/slvt_share.py` on its final database); `sar_ingress` routed 5.15% of 131,007 cells (`make slvt-share`); after the placement repair 5.3% of `sar_ingress`'s and 9.4% of `sar_egress`'s cells; `sar_egress` after its tree 8.1%; top 14.9% | r53, b625f13; r46; r42, r45 |
| core skew | 80 ps across all levels | `sar_egress` balanced tree of r53: 63.7 ps at SS and 166.1 ps at FF (insertion up to 1,302.2 ps); with run r52's feed chains 68.6 and 188.8 ps (insertion up to 1,035.0 ps); sign-off's port register skew on `sar_ingress` routed 60.3 ps SS against 47.05; `sar_ingress` routed: 67.2 ps at SS and 89.2 ps at FF (project script, placement parasitics, insertion up to 663.5 ps), sign-off's port register skew 57.2 ps against 47.05; `sar_egress` rebuilt tree on branch `p4` before repair: 64.9 ps SS, 108.9 ps FF, insertion 848 to 913 ps; not measured across the levels (scripts/clock_skew.py --level exists and has not yet had three trees to read, run r43); each partition alone, placement parasitics: `sar_egress` 180.9 ps at SS and 228.6 ps at FF, insertion up to 1,350.9 ps, 17,847 tree buffers; `sar_ingress` 94.8 and 181.8 ps on its old outline's tree | r53; r52, 18eed5d; r46; r47, 8bd42bf; r45; r37 |
| static IR drop | 2% per rail: 1.6% a partition, 0.4% the top | `sar_ingress` routed, sign-off: 3.26% of VDD and 2.51% of VSS at clock cells of the balance near the corridor; `make ir-judge` on its tree with the macro stacks two cuts wide: every macro under 1.6% (worst `u_ictx`, 1.54% VDD and 1.57% VSS); `sar_ingress` routed, sign-off on its workload: 1.87% of VDD and 2.70% of VSS at clock buffers; `make ir-judge`, activity 0.2: `sar_egress`'s second tree with the moved macro grid, every macro supply pin under 1.6% (worst 1.57% of VDD and 1.42% of VSS at `u_ectx`), worst cell pins 4.42% and 4.35%, over the share; `sar_ingress` 1.32% at its worst macro on r37's placement, 4.97% at cell pins; the top not judged | r53, b625f13; r46, b1bb101; r38, 032ac86; r37 |
| size | ceilings 222,000, 262,000 and 14,000 cells | `sar_ingress` 103,836 (28,457 flops), `sar_egress` 143,689 (33,310 flops), top 6,044 (904 flops) | syntheses of r37 |
| macros | 23 | 11 in `sar_ingress`, 12 in `sar_egress`, all fixed, on grid and clear of each other; the top's two partitions | r37 |
| sign-off | SIGNOFF PASS at every level | `sar_ingress`'s second whole run on its rebuilt final database (no ECO): SIGNOFF OPEN, 19 checks passed, open on routing, IR, DRC, LVS, slack, clocks, electrical and record (55 min at 6 cores); `sar_ingress`'s first whole run on its final database: open on slack, clocks, electrical, IR, routing, DRC, LVS and record, every other check passed or not applicable (1 h 27 min at 4 cores); `sar_egress` and the top not run | r53, b625f13; r46, b1bb101 |
| power | reported | `sar_ingress` 119.1 mW on sign-off's workload at SS (run r53); run r46: 99.0 mW on sign-off's workload at SS, 50.3 mW of it in its SRAMs and 10.7 mW in its clock | r53, b625f13; r46, b1bb101 |
| payload rate | at least 200 Gb/s | 200.02 Gb/s | bench workload, CI trial of a06ac5d |
| header latency | at most 11 cycles | 10 cycles | bench workload, CI trial of a06ac5d |
| R1 residue bank | 200 and 190.7 Gb/s offered | 200.03 and 190.77 Gb/s | bench residue, CI trial of a06ac5d |
| R2 synchronized start | 159 Gb/s sustained | 159.26 Gb/s, 159.23 unaligned | bench burst, CI trial of a06ac5d |
| R6 playout | ODU4 and ODU0 at their NCO rates | ODU4 -9.6 ppm, largest gap 10 cycles; ODU0 +2,866 ppm, largest gap 261 cycles; rows 2 and 105 at +1,210 and +924 ppm | bench playout, CI trial of a06ac5d |
| S3 lockstep | 128 x 1.5625 Gb/s sustained | 200.03 Gb/s in lockstep, 200.20 unaligned | bench lockstep, CI trial of a06ac5d |
| scan chains | 16 on clk, 1 on apb_pclk | chains 0 to 7 in `sar_ingress` and 8 to 15 in `sar_egress`, 8 a partition of equal count in bands that start and end beside their pins; the tree stage stitches each partition chain again by clock gate and leaf, which on `sar_ingress` leaves 412 of 4,649 scan inputs failing hold at SS before repair and 0 after, and its 8 chains shift in simulation; the top's 773 clk flops continue chain 15 and its 89 apb_pclk flops form chain 16 | r37; 855b4a7; r54, 4059ed9 |
| bench run time | all runs, under 40 s in all | 208 s by sign-off's count for its twelve runs; missed, mostly the per-row clock gates under Verilator (run r29); run r50's tests add 1.3% of the cycles, and sign-off counted 98 s before and 104 s after them at two threads on a shared machine | CI trial of a06ac5d; r50, a048137 |
| four-state reset check | no control output unknown | scripts/xcheck.sh passes | CI |
| protocol models | every run passes within 5 minutes, every wrong variant fails | not rerun on revision 3, whose units keep revision 2's function; `make model` passed its 13 runs on 126f9ad | 126f9ad |
| coverage | 90% of lines and of branches | 99.76% of lines, 99.20% of branches | r50, a048137 |
| mutants | 85% of 30 caught, 70% of 20 in control logic | each level's own draw after run r50's bench tests: `sar_ingress` 27 of 30 (90%) and 17 of 20 (85%), `sar_egress` 26 of 30 (86.7%) and 19 of 20 (95%), top 30 of 30 and 17 of 20 (85%); `sar_egress` failed at 80% before them; every survivor's outcome is in the design review, section 12, and egress survivors 17 and 107 are not resolved | r50, a048137 |
| hierarchy equivalence | revision 3 equal to revision 2 | proved at the top ports, 227,252 points | r33, 0a69541 |
| revision B ECO | at most 4% of cells added or moved | on the top routed on the partitions' placed views, 280 repeaters on the egress port nets, 4 on the gate's inputs and one gate moved, 0.105% of the three levels' 270,261 cells; egress out +49.6 ps at 470 ps (placement parasitics); fabric in -100.1 ps and fabric out -140.0 ps at revision B's budgets before and after the ECO; its detailed route not finished in the session; on the placed top, 284 repeaters in the top margin and one gate moved, 0.106% of the three levels' 268,641 cells; egress out +70.3 ps at 470 ps (ideal clocks, placement parasitics); not routed | r56, aa36df0; r44, 318a629 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | hand-written SystemVerilog, one module per file; `sar_ingress.sv` and `sar_egress.sv` are the partitions, `salina_sar.sv` the top |
| `tb/` | self-checking top-level testbench and simulation models |
| `model/` | reference model and the Murphi models of the egress protocol |
| `constraints/` | SDC by level and mode: `func.sdc`, `shift.sdc` and `func_b.sdc` for the top, `LEVEL_func.sdc` and `LEVEL_shift.sdc` for each partition |
| `designs/` | design descriptions of the partitions; the top's is `design.json` |
| `flow/` | flow settings by stage, each level's outline, macro, pin and grid scripts in `flow/LEVEL/`, and the scan, clock, view and ECO scripts |
| `signoff/` | sign-off configuration of each level, locked limits and the pending list |
| `scripts/` | the project's own checks and the CI driver |
| `doc/` | specification, interface, design review and integration notes, layout pictures |
| `runs/` | run table and run records |
| `tests/cases/` | inputs that the project writes, with their generators |

## Test command

    make ci

It runs the four-state reset check, then sign-off's lock, design, bench,
coverage and mutants checks on the RTL beside the flow of every level
through global placement (`sar_egress` with its own checks for unconstrained
endpoints, unmatched constraints, macros and supplies), then sign-off's
early check of every level on its placed database beside the floorplan and
scan check of every level, and ends with a line `ci: N passed, N failed`.
`.ci/run` calls it. CI places without the timing-driven and
routability-driven passes; the full flow keeps them.

Every stage takes the level as `DESIGN` (`sar_ingress`, `sar_egress` or
`salina_sar`) and reruns only when the content of its inputs changed:
`make synth`, `make floorplan`, `make place`, `make cts`, `make grt`,
`make route`, `make eco`, `make final`. `make eco` repairs the routed
database's timing at both corners within set bounds, holds the SLVT share
within 28% and routes the changed nets again (run r48, not yet run on a
level of the design), and the final stage starts from its database; `make
eco-case` must see it stop on a missing or SLVT-heavy database.
`make partitions STAGE=place` builds both
partitions side by side at 7 threads each (through `grt` only: the
detailed router's memory follows the partition's area, about 49 GB each,
so `make signoff` routes them one after the other at `ROUTE_CORES`, 8,
and the route stage needs 80 GB of memory and swap), and `make abstract` writes a
partition's LEF and its slow, typical and fast views of `VIEW_STAGE`, one
corner a session, which the top reads at `PARTITION_STAGE`. Other targets:
`make sim` (testbench runs), `make model` (protocol models, outside CI),
`make equiv-hierarchy` (the proof of run r33, with its `-case` target),
`make check-floorplan`, `make ir-judge` (static IR drop of a placed grid at
a stated activity, with a partition's macro supply pins held to 1.6%),
`make xcheck`, `make scan-shift` (a partition alone or the flat top),
`make clock-skew` and `make slvt-share`
(the project's own checks, each with a `-case` target that must see it fail
on a damaged input), `make scan-order-case` (the tree stage's chain order
must stop on a broken chain), `make hold-endpoints` (failing hold endpoints
of a tree database by pin kind), `make picture`, `make eco-b` (the revision B ECO)
and `make signoff`, which builds both partitions to their GDS side by side,
then the top on their final views, and runs the whole sign-off and the own
scripts of each level. It takes hours and has not yet been run end to end on
revision 3, whose flow has run to global routing (runs r38 and r39).

## Hand-off views

`make views` builds the views of both revisions and collects them, each
with a manifest, in `build/views/A` and `build/views/B`, one folder per
level. Revision A takes every level's database at `VIEWS_STAGE` (6_final),
and revision B takes the ECO's database of the top (`revb/eco_b.odb`) with
revision A's partition views, which revision B leaves frozen. The target
looks for every database and GDS before any step runs and stops naming each
one that is missing. `VIEWS_REVISIONS=A` builds revision A alone. The
views are listed in the following table.

| View | File | Made by |
|---|---|---|
| GDS | `LEVEL.gds` | `make final`, copied; revision B's top from `revb/6_final.gds` |
| LEF with the placed pins | `LEVEL.lef` | partitions: `make abstract`; top: `scripts/view_model.tcl` |
| Liberty, SS, TT and FF | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `write_timing_model`, one corner a session, partitions by `make abstract`, top by `scripts/view_model.tcl` on the partitions' models of the same corner |
| netlist | `LEVEL.v` | `scripts/view_parasitics.tcl`, without physical-only cells |
| SPEF | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | `scripts/view_parasitics.tcl`, the platform's extraction rules, one corner a session |
| SDC of each mode | `salina_sar_func.sdc`, `salina_sar_shift.sdc` | `scripts/view_sdc.tcl`, the top's constraints read on its database and written back with no `source` and no path |
| timing reports | `timing/LEVEL_MODE_CORNER.rpt` | `scripts/view_timing.tcl`, func and shift at SS, TT and FF, one session each |
| manifest | `manifest.txt`, `SHA256SUMS` | `scripts/collect_views.py`, with the sha256, size and source of every file |

Each step has a content stamp and runs again only when its database,
constraints or script change. The views have been built from placed
databases only (run r49), and no target writes revision B's GDS yet.

## Tools

The project needs the tools installed on the build machine and nothing from
outside the repository:

| Tool | Use |
|---|---|
| `signoff` | the project's sign-off command, configured in `signoff/` |
| OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`) with its ASAP7 platform | floorplan to GDS |
| Yosys with `read_slang` | synthesis |
| Verilator 5 | testbench |
| Icarus Verilog | four-state reset check and scan shift simulation |
| rumur (Debian package, installed by `make model`) | protocol models |
| Python 3 | layout picture, own sign-off scripts and generators |

The detailed route of a partition needs 80 GB of memory and swap together
(48.9 GB peak for `sar_ingress` in run r46), which the route stage checks
before it starts. On a machine with 47 GB, add swap first, for example
`fallocate -l 64G /var/swapfile && chmod 600 /var/swapfile && mkswap
/var/swapfile && swapon /var/swapfile`.
