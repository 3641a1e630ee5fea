Cause of the core clock figure of release 1.3 seed 2
====================================================

In the release 1.3 run (``runs/51-release-1.3``, ``9279721``) ``core_clk``
reached 52.55 MHz on seed 2, 0.05 MHz above the specification's old 5% bar
and 2.45 MHz below the 55 MHz that the closure margin now asks of the core
clock. This record reads the placement of that seed before any change is
made to it.

The run
-------

Seed 2 of ``9279721`` was placed and routed again with ``make pnr SEED=2``
on a clean clone of the release commit (synthesis 38,458 LUT4 and 26,242
flip-flops, as in the release run). It gave the release figures exactly,
``core_clk`` 52.55 MHz with hold clean, and the same worst path::

  slack   0.969 ns, delay  19.031 ns, posedge core_clk -> posedge core_clk, 31 steps
      from core.port_a.reorder.current_slot_LUT4_B_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q
      to   core.port_a.reorder.slot_state[5]_TRELLIS_FF_Q

The path has 2.52 ns of logic in 14 LUTs and 15.83 ns of routing. Synthesis
names the first flop after a neighbouring net. It is a flop of the write or
finish stage of port A's reorder at X30/Y81, and the path is the byte count
of a finishing completion into ``slot_state`` through ``finish_counts``
(``rtl/core/completion_reorder.sv``). Its steps lie as follows:

=================================================== ================ ==========
Steps                                               Tiles            Routing ns
=================================================== ================ ==========
start flop and three LUTs of the finish decode      X29-30, Y81-86   2.13
route to the LUTs that compare ``finish_command``   X30/Y85 to X112  4.61
two LUTs with ``finish_command`` and its flags      X112/Y64         0.47
route back to the slot logic                        X112 to X26/Y79  4.22
eight LUTs of the sum compare and slot update       X25-28, Y79-84   4.40
=================================================== ================ ==========

Two routes across the die, 8.83 ns, take the path from about 10 ns to 19 ns.

Where the cells are
-------------------

``flow/floorplan_report.py --spread`` gives the middle 80% of each
instance's logic cells on this run (columns X, rows Y, left half up to X67):

=========================== ===== ======== ====== ================
Instance                    Cells Median   Left % X and Y of 80%
=========================== ===== ======== ====== ================
``core.port_a.issuer``      6467  X35/Y28  82     X24-114, Y12-64
``core.port_a.commands``    5656  X106/Y74 35     X24-121, Y47-88
``core.port_a.reorder``     4419  X24/Y67  89     X6-70, Y47-85
``core.port_a.walker``      3092  X35/Y63  98     X26-48, Y55-69
``core.port_b.issuer``      6697  X97/Y41  1      X80-118, Y30-77
``core.port_b.commands``    5784  X75/Y81  28     X61-88, Y37-91
``core.port_b.reorder``     4377  X77/Y68  30     X57-111, Y48-79
=========================== ===== ======== ====== ================

Port A's command contexts lie mostly in the lower right, beyond port B's
reorder, while the rest of port A lies in the left half. The reorder's flags
that are indexed by command follow the command contexts, which abort
commands and take the reorder's errors: the 32 ``command_failed`` flops at
X108-117/Y60-63, ``current_command`` at X110/Y61, ``finish_command`` at
X111-114/Y62-64 and ``reorder_error_command`` at X109/Y62. The slot state
(``slot_state``, ``slot_command``, ``slot_bytes``) stays at X22-32/Y77-88
beside the write buffer and the finish stage. ``finish_counts`` joins both
groups (``slot_command[finish_slot] == finish_command &&
!command_failed[finish_command]``), so the slot update crosses the die and
back. In ``placement-seed2.png`` (``flow/placement_png.py --unit
core.port_a. --unit core.port_b.``) port A's logic is magenta and port B's
teal: port A has a second block at the lower right edge.

With ``--box``, 4,207 of port A's 15,099 LUT cells and 1,291 of its 5,817
flops lie in the right half, and 2,285 LUT cells and 972 flops of port B in
the left half.

Cause
-----

The placer split port A's engine across the die on this seed, with its
command contexts on the far right and its reorder's slots on the left. The
one path of the reorder that reads both the command flags and the slot state
in one clock then carries two die-wide routes. The logic of the path is
short. The candidate ``38b53a7`` gave 62.28 MHz on the same seed with a
netlist that differs by one rewrite in a receiver (``runs/49-closure-margin-1.3``),
so where the engine's parts land, not the depth of the path, sets the figure.

Two measures follow from it: take the command flags out of the slot update
(``runs/61-core-clock-slot-path``), and keep each port engine on its own
half of the die (``runs/62-port-engine-regions``).

Not checked
-----------

Only seed 2 of the release commit was run again, so the other three seeds'
slowest paths beyond the one in each report are not known.
``scripts/routed_paths.py`` on this run finds five flops whose slowest path
is above 18.18 ns (55 MHz), all of the slot path family (18.22 to 19.03 ns),
so no second family sets this seed below 55 MHz. Why the placer puts port
A's command contexts on the right was not traced further than their loads.
