Completion split check in the RTL
=================================

The specification makes a completion piece that is split inside a 64-byte
host block malformed: it fails its command with SC 0x04, records no block
and still counts its new bytes. Before this change the engine did not test
the split, so such a piece recorded the whole block, counted only its part
of it, and its read timed out. This record gives the RTL change of
``5bb0d9f``, its cost against release 1.3 (``9279721``), ``port_engine``
out of context at 67 MHz on seeds 1 to 3, and the simulation and model runs
made with it.

Change
------

The whole test is formed in the arriving clock. The reorder unit has the
piece's first-block bytes ``(G + BC) mod 64`` and last-block bytes
``-(G + BC - P) mod 64`` from the arrival gap, and each is zero exactly when
the piece starts or ends at a 64-byte boundary. The start half goes to the
issuer as ``lookup_start_inside``, where the range check of both the table
row and the grant fails the piece unless its byte count is the read's
length. It reaches the header clock inside ``lookup_range_fault``, so that
term gains no input. The end half, waived when the payload equals the byte
count, needs no tag entry and is registered with the header beat as
``beat_end_split``. That flop is the one term added to ``other_fault``, and
the tag loop gains no step.

A piece whose payload exceeds its byte count or 128 bytes now counts its
whole payload and is never a repeat (``arriving_whole_payload`` in
``arriving_repeat``). Before, the 13-bit distance of its last byte could
wrap and match it against recorded blocks, so it counted nothing.

============================== ===================================================================
Signal or flop                 Meaning
============================== ===================================================================
``lookup_start_inside``        reorder to issuer, arriving clock: first byte not at a boundary
``lookup_fault_read``          issuer flop, existing, now also the start test on the table row
``lookup_fault_granted``       issuer flop, existing, now also the start test on the grant
``arriving_end_split``         reorder, arriving clock: ends inside a block and is not the last piece
``beat_end_split``             reorder flop, new, one per port, into ``other_fault``
``arriving_whole_payload``     reorder, arriving clock: payload above its byte count or 128 bytes
============================== ===================================================================

Out of context
--------------

``make ooc MODULE=port_engine CLOCK=clock MHZ=67`` with ``OOC_SEED`` 1, 2
and 3, run side by side on ``5bb0d9f`` (release 1.3 figures from
``runs/51-release-1.3``)::

  ooc: clock: 68.94 MHz against 67.00 MHz, PASS
  ooc: clock: 69.43 MHz against 67.00 MHz, PASS
  ooc: clock: 73.23 MHz against 67.00 MHz, PASS

==== ============ ============ =================================================================
Seed Release 1.3  ``5bb0d9f``  Slowest path of ``5bb0d9f``
==== ============ ============ =================================================================
1    71.83 MHz    68.94 MHz    reorder ``slot_state`` to ``slot_state`` reset, 14.51 ns (10.51 routing)
2    70.95 MHz    69.43 MHz    walker ``fetch_index`` to ``fetch_remaining``, 14.40 ns (9.44 routing)
3    74.62 MHz    73.23 MHz    port dispatch to reorder ``beat_new_bytes``, 13.65 ns (10.56 routing)
==== ============ ============ =================================================================

Every seed meets 67 MHz, and every seed is slower than in release 1.3 by
1.4 to 2.9 MHz. None of the ten slowest paths that ``scripts/ooc_paths.py``
lists for each seed passes through a signal of the change. The seed 3 path
is the arriving count, which the change does not touch, and the seed 1 path
is the reorder's slot path that limits ``core_clk`` in the whole design.
The release 1.3 paths out of context were not kept, so the cause of the
loss is not known. The unit uses 15,475 ``TRELLIS_COMB`` and 5,972
``TRELLIS_FF`` on every seed. ``placement-seed1.png`` is seed 1, placed
again with ``--write`` from the same netlist and seed, which gave 68.94 MHz
again.

Cost
----

``scripts/module_luts.py read_issuer completion_reorder`` on ``5bb0d9f``
and on a ``git archive`` of ``9279721`` (whose RTL, constraints and flow
equal those of this branch's base), and ``make synth`` on ``5bb0d9f``:

============================ ============= ============= ============== ==============
Unit                         LUT4 1.3      LUT4 now      FF 1.3         FF now
============================ ============= ============= ============== ==============
``read_issuer`` alone        4,238         4,211         1,780          1,780
``completion_reorder`` alone 2,455         2,433         1,427          1,428
Whole synthesis              38,458        38,623        26,242         26,244
============================ ============= ============= ============== ==============

The flip-flops grow by ``beat_end_split`` in each port. Both modules
synthesized alone come out a few LUT4 smaller, and the whole design 165
LUT4 larger, so the LUT4 figures move by more than the change itself adds.

Simulation and models
---------------------

``make lint`` gave 0 errors and the same 56 warnings as on ``9279721``.
``make unit-tagloop`` passed all seven groups (random 139,852 and 129,726
checks, faults 454,989, directed 18,179, model 11,525, overlap 125,426, fill
183,795, none failed). ``make unit-context`` passed all eight runs. The
tag loop bench and the port-test stand-ins only gained the new port.

Twelve top-level cases passed: ``smoke_a``, ``smoke_both``, ``stalls``,
``prp_lists``, ``r3_prp1_offset``, ``r4_prp_entry_boundaries``, ``sgl``,
``error_poison``, ``error_bad_status``, ``error_overlap_completion``,
``error_duplicate_completion`` and ``error_oversize_completion``. The last
passed only because its list seed, 31, stretches no piece (no ``also:``
line, all 12 commands succeed). With seeds 1, 2 and 3 it fails on the
malformed count alone, because the piece after each stretched one now
starts inside a block::

  FAIL error_oversize_completion seed 1: 2 malformed-completion events, 1 oversized, ...
  FAIL error_oversize_completion seed 2: 8 malformed-completion events, 4 oversized, ...
  FAIL error_oversize_completion seed 3: 4 malformed-completion events, 2 oversized, ...

Each stretched read failed its command and none timed out (seed 2: 12
commands, 8 succeeded, 4 failed, 0 link losses). No RTL assertion fired in
any case.

The two new simulation checks were seen to fail on planted faults in the
tag loop bench (``scripts/plant.py``, one fault at a time, not committed as
rows): the end test without its waiver and the issuer's start test without
the length compare each stopped the random group on the split check, and a
repeat flag read from the recorded blocks instead of the new ones stopped
the overlap group on the direct sums::

  plant: end_split_without_waiver: caught ([1530000] %Error: completion_reorder.sv:505: ... tag 7 split at end 1 and range fault
  plant: start_split_without_waiver: caught ([1110000] %Error: completion_reorder.sv:505: ... tag 6 split at end 0 and range fault
  plant: repeat_from_recorded_blocks: caught ([2710000] %Error: completion_reorder.sv:361: ... arriving blocks 080, new bytes 0 and

A copy of the tag loop bench, not committed, ran three cases through its
``test_overlap`` task. The example of the specification, a 128-byte read at
``0x1000`` answered by ``[0x1000, 0x1020)`` and ``[0x1020, 0x1080)``, failed
its command with SC 0x04 and freed its tag at the last piece in either
order, with no timeout, quarantine or retrain and every tag and credit
returned::

  tagloop: tag 20 seen with bytes remaining 128 96 at its pieces and free after them, ...
  tagloop: tag 20 seen with bytes remaining 128 32 at its pieces and free after them, ...

The bench's own model of the bytes remaining still records the blocks of a
split piece, so it gave 96 and 32 where the engine freed the tag, and that
check failed in both. The model's ``extra_split_piece`` scenario (a 64-byte
read, an extra ``[0x1000, 0x1020)`` and then the whole read) left the tag
live with 32 bytes remaining, and it timed out and was quarantined, as the
model predicts.

A comment of ``completion_reorder.sv`` was reworded after these runs, with
no change to the logic.

``make model`` passed every model, with the new variant
``read_blocks_split`` at 1,384,989 states in 28 s and every other model at
its earlier state count. ``make model-check-bugs`` caught 29 of 29 planted
bugs, the two new ones included (27 before them). This line first gave 30
of 30, a miscount.

What failed or was not run
--------------------------

- ``error_oversize_completion`` fails on seeds 1 to 3 as above until the
  testbench's malformed count adds the next piece of each stretched read.
  At its list seed it injects nothing, so the CI list does not exercise it.
- Checked without its exception, ``read_blocks_split`` fails: an extra
  piece or a repeat that meets a piece split inside a block can count the
  same bytes twice, and the tag then times out after the command has failed
  (``doc/protocol_models.rst``, scenarios ``extra_split_piece`` and
  ``split_piece_repeated``). The specification's sentence that the read
  completes for every piece, split or not, does not hold in that case.
- No committed top-level or unit case splits a read inside a block, apart
  from the piece after a stretched one, and none sends a whole-payload piece
  that would have been a repeat. The tag loop bench's model of the bytes
  remaining (``apply_piece``) predates the split rule.
- The whole design was not placed and routed, so ``core_clk`` was not
  timed with the change. ``make full``, the netlist smoke test and the
  planted-bug runs were not run.
