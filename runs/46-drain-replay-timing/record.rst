Drain arbiter replay choice out of context
==========================================

Seed 4 of release 1.2 (``runs/40-release-1.2``) missed ``core_clk`` at
49.24 MHz, below the 52.5 MHz closure bar, on a path inside the drain
arbiter. This record gives the path, the change that takes it out of one
clock, and the drain arbiter timed alone before and after it. The whole
design was not placed and routed again for this change, so its effect on
seed 4 is not known yet.

Cause
-----

The path starts at ``head_number``, runs through the carry chain of
``replay_number`` (``(replay_pointer - head_number) >= 2048``, then the
pick of the head or the pointer) and through that of ``replay_remaining``
(``replay_end - replay_number``). From there ``replay_left`` and
``replay_busy`` feed the frame choice, whose priority mux ends at
``stage_start[0]``. The cells were read from seed 4's ``report.json`` and
their ``src`` attributes in ``routed.json``, which name lines 237 and 238 of
``rtl/core/drain_arbiter.sv`` as of ``f60312c`` for the two chains and line
537 for the start flop. The mux LUTs carry no line. Seed 4's ``nextpnr.log``::

  clk-to-q  0.40  0.40 Source core.drain.head_number_TRELLIS_FF_Q_2.Q
  routing   2.14  2.54 Net core.drain.head_number[0] (27,31) -> (27,61)
  routing   2.27  9.95 Net core.drain.replay_start_LUT4_Z_D_LUT4_B_C[3] (29,63) -> (33,32)
  routing   1.91 12.69 Net core.drain.head_table.write_data_LUT4_Z_3_D[0] (33,32) -> (33,69)
  routing   2.97 15.84 Net core.drain.send_port_TRELLIS_FF_Q_DI_LUT4_Z_B_LUT4_C_Z_LUT4_Z_B[1] (33,69) -> (101,71)
  routing   3.48 19.50 Net core.drain.head_table.write_data_LUT4_Z_21_D_LUT4_Z_B_LUT4_D_Z_LUT4_D_1_Z[2] (101,71) -> (30,66)
  59 steps, 20.310 ns, slack -0.310 ns at 50 MHz

Out of context the same family was the worst path of all three seeds
before the change. It goes from ``head_number`` through both chains to the
sent table's write enable (seed 1) or to the enable of ``unit_port`` (seeds
2 and 3).

Change
------

``replay_number`` and ``replay_remaining`` are now flops. In every clock
they are loaded with what the old arithmetic gives on the pointer, head and
end of the next clock. The candidates are worked out from flops alone (head,
head plus one, number plus one, pointer, end and tail), and the frame
choice and the retirement only select among them. The first version
computed the next pointer first and ran the old arithmetic on it. On seed 1
it reached only 83.64 MHz, with the worst path from the skid count through
the frame choice, the pointer select and both chains (11.96 ns, 24 cells),
so it was replaced before it was committed.

The change is ``4dba0d2``. ``doc/microarchitecture.rst`` gives the argument
that frame order and acknowledgement are unchanged. A simulation check
compares both flops with the direct arithmetic in every clock outside reset.
A scratch copy with one wrong update (the frames left after the head passes
the pointer, without the minus one) stopped both ``drain_arbiter`` and
``backend_replay`` of ``make unit-backend`` at the check::

  [5910000] %Error: drain_arbiter.sv:677: Assertion failed in tb_drain_arbiter.dut:
  drain_arbiter tb_drain_arbiter.dut: replay number 2 and remaining 4095 differ from 2 and 4094

Yosys also proved the new module equivalent to that of ``f60312c``
(``read_slang -D SYNTHESIS``, ``prep -flatten``, ``memory_map``,
``async2sync``, ``equiv_make``, ``equiv_simple``, ``equiv_induct -seq 2``).
The new flops are matched by name with the old combinational values, and
all 7,612 ``$equiv`` cells were proven in 232 s. The induction has no base
case of its own. Its base is the reset values 1 and 4095, which the old
arithmetic gives on the reset registers (head 1, pointer and end 0).

Before and after
----------------

Each run is ``make ooc MODULE=drain_arbiter CLOCK=core_clk MHZ=67
OOC_SEED=n``, two at a time with one core each. Before is ``f60312c`` and
after is ``4dba0d2``.

====== ========== ========== ==================================================
Seed   Before     After      Worst path after
====== ========== ========== ==================================================
1      89.65 MHz  97.13 MHz  ``outstanding`` chain and retirement into the
                             withdrawal state's enable, 10.29 ns, 16 cells
2      93.37 MHz  90.14 MHz  port 1's queue head through the withdrawal block
                             and the unit choice into the sent table's write
                             enable, 11.09 ns, 9 cells, 8.81 ns of routing
3      90.67 MHz  98.61 MHz  the same family as seed 2, 10.14 ns, 9 cells
====== ========== ========== ==================================================

Every run meets 67 MHz. The worst of the three rose from 89.65 to 90.14 MHz,
and no cell of the replay arithmetic is on any of the three paths that
``paths.txt`` lists in full after the change. The drain arbiter grew from
3,584 to 3,784 ``TRELLIS_COMB`` and from 1,481 to 1,505 flip-flops, with 113
``TRELLIS_RAMW`` before and after.

Checks
------

On ``4dba0d2``: ``make unit-backend`` passed 40 of 40 (9, 12, 9 and 10).
``make lint`` gave 0 errors and 56 warnings, the same count as
``f60312c``, and ``read_slang`` was clean. ``make cdc`` passed with 161
crossings and 61 reset-domain crossings, and caught 9 of 9 planted faults.
Fifteen cases of the CI list passed on one build, two at a time, in 677 s:
``backend_abort_corrupt``, ``backend_credit_lost``,
``backend_four_replays``, ``backend_lost_start``,
``backend_replay_failing``, ``t1_duplicate_frames``,
``t3_rejection_full_fifo``, ``s3_payload_bit_flip``,
``abort_after_last_ack``, ``restart_flash_buffers``, ``restart_sequence``,
``smoke_both``, ``reset_core``, ``reset_tx_left`` and ``credit_lock_runs``.
The other 40 cases of the list, with ``smoke_both`` again, then passed 41 of
41 in 1,311 s on the same build, so every case of the CI list passed.

The planted rows on this file were run with ``scripts/plant_bugs.py run
--only P02 P09 P12 --jobs 1 --case-jobs 2`` in 584 s. P02 was caught by
``test-ci`` (``bit_bucket_bad``: frame port 1 CID 0x0000 unit 0 belongs to
no command) and P12 by ``unit-backend`` (``drain_arbiter``: a rejected frame
is replayed with the frames behind it, 3 errors). P09 is noted equivalent
and was not run. ``scripts/equiv_planted.py --only P09`` proved it
equivalent again on the new RTL (``equiv_induct -seq 4``, 7,686 ``$equiv``
cells proven, 0 unproven, 265 s). ``make fourstate`` passed 7 of 7.

The back-end messages model has no clock and keeps the replay position as an
offset from the oldest frame, so it does not describe the stage that moved,
and ``make model`` was not run again.

Not run: the full list, whole-design synthesis, place and route and its
margin check.
