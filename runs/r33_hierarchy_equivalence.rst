.. ---------------------------------------------------------------------------
.. r33_hierarchy_equivalence.rst    revision 3 RTL against revision 2's flat RTL
.. ---------------------------------------------------------------------------

==================================================
r33: hierarchy equivalence of revision 3
==================================================

Revision 3 splits the flat top of revision 2 (7f97f39) into the partitions
``sar_ingress`` and ``sar_egress`` under a new ``salina_sar``. The units
are unchanged except ``egr_port``, whose ``egr_valid`` is now the valid
flop itself. The top gates it with copy 19 of the core reset, where
``egr_port`` used copy 10 before. ``make equiv-hierarchy`` (Yosys 0.69,
one thread) proves the RTL of 0a69541 equivalent to the RTL of 7f97f39 at
the top ports. The run passed.

Method
------

Each side is read with ``read_slang``, then ``hierarchy``, ``proc``,
``flatten``, ``memory_map`` and ``opt_clean``. The reset flops are read
from their models in ``tb/models`` so that every reset copy is real state.
The clock gates and the SRAM macros are black boxes. The flattened
revision 3 names lose their ``u_ingress.`` and ``u_egress.`` prefixes
(``scripts/equiv_names.py``), except where the stripped name is already a
net of the top, and ``egr_port``'s flop is renamed from ``egr_valid`` back
to ``valid_q``. After ``async2sync``, ``equiv_make`` pairs the wires by
name and merges the clock gates and macros by instance name, so that
their inputs become proof points. Every top port is paired, since
``equiv_make`` stops on a port that it cannot pair. Copy 19 has no
counterpart in revision 2, so ``equiv_add`` pairs both of its stages with
those of copy 10.

The proof is in two passes. ``equiv_simple -seq 0`` cuts the state at
every flop. ``equiv_simple -seq 1`` then proves each remaining point from
the matched state one clock step earlier. ``equiv_status -assert`` ends the
run. The sizes of the two designs are given in the following table.

==========================  ==========  ==========
After flattening            7f97f39     revision 3
==========================  ==========  ==========
cells                       56,389      56,403
flop bits                   63,054      63,056
clock gates                 2,545       2,545
SRAM macros                 23          23
==========================  ==========  ==========

Every flop bit of 7f97f39 has a flop bit of the same name and width in
revision 3. The two extra bits are the stages of copy 19.

Result
------

The tool's own lines are quoted below, the first from the name pass and
the rest from ``build/equiv/equiv.log``::

   equiv_names: 56513 names stripped, 76 kept beside a top net
   Found 227252 unproven $equiv cells (23750 groups) in equiv:
   Proved 61258 previously unproven $equiv cells.
     Of those cells 61258 are proven and 165994 are unproven.
   Found 165994 unproven $equiv cells (4384 groups) in equiv:
   Proved 165994 previously unproven $equiv cells.
     Of those cells 227252 are proven and 0 are unproven.
     Equivalence successfully proven!
   End of script. Logfile hash: 35c5d71b8b, time: 1393.34s, user: 1386.94s, system: 2.45s, MEM: 967.03 MB peak

The 165,994 points left by the first pass were checked once, outside the
make target, against the connections of the flattened 7f97f39 design.
Each one is a flop output or a net tied to one, so every combinational
point was proved with the state cut. The two passes of ``equiv_simple``
took 1,347 s of the run. The run figures are given in the following
table. Both runs ran at the same time with one thread each, and the times
are wall-clock.

========================  ================  =================
Run                       Result            Time and memory
========================  ================  =================
``equiv-hierarchy``       passes, 227,252   1,396 s, 990 MB
                          points
``equiv-hierarchy-case``  fails, 8 of       1,370 s, 996 MB
                          227,252 points
========================  ================  =================

The case run applies ``tests/cases/equiv_valid_swap.sed`` to a copy of
the RTL. It wires each plane's ``fab_rx_valid`` input of ``rx_plane``
to ``fab_rx_sof``. The run stops on
``ERROR: Found 8 unproven $equiv cells in 'equiv_status -assert'``, for
``fab_rx_valid`` and ``valid_q`` of the four planes.

Scope of the proof
------------------

The proof shows that, from any pair of states that agree on every matched
flop, both designs give the same values at every top output for any
inputs. Every state bit is proved one clock step from the matched state,
so the result holds for any edge pattern of the gated clocks, whose enables
are proved equal, and of the two clocks ``clk`` and ``apb_pclk``. Copy 19
and copy 10 of the core reset reach the same state at every assertion of
``rst_n``, since its low level sets both first stages and clears both
second stages, and the proof shows that they stay equal from then on.

The following were not covered:

- The insides of the clock gates and SRAM macros, which are the same cells
  on both sides and were compared at their pins only.
- Unknown values. No ``-undef`` modelling was used, and the read ports of
  the memories with a depth that is not a power of two leave 399 unknown
  chunks on each side.
- States before the first assertion of ``rst_n``, where copy 19 and
  copy 10 may differ.
- The asynchronous timing of the reset, which ``async2sync`` models as
  acting within the step.
- Any netlist. The revision 3 netlists are left to sign-off's equivalence
  check.
