Port engine out of context at 67 MHz
====================================

``port_engine`` is timed alone out of context at 67 MHz, a third above the
50 MHz of ``core_clk``. ``runs/24-unit-timing`` met that aim by 0.1%, and
``runs/31-overlapping-completion`` and release 1.1 missed it. It was placed
and routed with nextpnr (LFE5U-85F, CABGA554, speed grade 8, static placer)
on seeds 1, 2 and 3, three runs side by side, with no extra sources::

  make ooc MODULE=port_engine CLOCK=clock MHZ=67 OOC_SEED=n

The clock port of ``port_engine`` is ``clock``. ``flow/ooc.sh`` now also
runs ``scripts/ooc_paths.py`` after routing, which times the slowest path
from every flop with the timing model of ``scripts/sync_slack.py`` and
writes the ten slowest, with the cells of the first three, to
``paths.txt`` beside the report. Its slowest path equalled nextpnr's worst
path on every run below (for example 16.68, 15.36 and 15.91 ns before). It
is a reading aid and judges nothing, but the flow fails when it writes no
list.

Every fix computes the same values at the same clock as before. No stage
was added to the tag loop or the write path, so the tag and slot pipeline
models describe the RTL as before and ``make model`` was not run again.

Before
------

The tree at the start was ``f22df33``. It gave 59.93, 65.09 and 62.86 MHz,
below the 66.77, 66.48 and 65.22 MHz of release 1.1 (``5168fbe``). The only
RTL change between them is ``dba0d5f`` in the issuer's fill slot, which
moved the placement. Two families filled the ten slowest paths of every
seed:

* The arriving clock's count of a completion's new bytes
  (``beat_new_bytes``), the worst path of all three seeds. It ran from the
  dispatch's beat select through the end-gap LUT RAM read, a 13-bit sum of
  the gap and ``BC - 1``, the block bounds as carry-chain compares, the
  record look-up at the first block and the three-term sum::

    Info:   clk-to-q  0.40  0.40 Source dispatch.read_select_LUT4_C_Z_TRELLIS_FF_DI.Q
    Info:    routing  0.88  2.93 Net arrival_index[1] (76,32) -> (76,33)
    Info:      logic  0.18  3.11 Source issuer.arrival_table.memory.0.2$DPRAM_COMB0.F
    Info:      setup  0.00 16.68 Source reorder.beat_new_bytes_TRELLIS_FF_Q_5.DI
    Info: 4.82 ns logic, 11.87 ns routing

* The command context's 32 slot states, entered at their set/reset input from
  ``status_tail`` and ``status_acked`` through the status queue's space test
  (a 16-bit difference, a sum and a compare) and the post pick. These were
  paths 2 to 10 on seeds 2 and 3 (15.74 to 14.85 ns). Seed 1 also had the
  header clock's fit test into the write enable of the reorder's failed
  generation table (15.21 ns).

Fixes
-----

``completion_reorder``. Only 6-bit sums follow the end-gap read now. Bits
12:6 of ``BC - 1`` and ``BC - P`` come from the header alone, and the gap
adds at most one carry to each. The block bounds are read from constant
masks for both values of the carry and picked by it, and the record bits of
the first block and the three below it are looked up from the header and
picked the same way. ``BC - P`` is formed without the format test, which
only chooses between it and ``BC``. The first and last blocks' bytes are
6-bit sums of the gap and a header field. Because a completion of three
blocks has at most 63 bytes in its first, the middle block's 64 go into bit
6 of that term and one adder is left. A simulation check compares the block
mask and the counted bytes with the direct sums on every header beat.

The failed generation of a tag is now written for every header that matches
its tag, instead of only when the check fails. For a tag that fails it is
the same write, for a tag already failed it rewrites the same value, and
otherwise the flag beside it is cleared in the same clock, so the value is
never read. This takes the completion check off the table's write enable.
There is no check of its own. It is exact by the argument above, and the
error cases of the CI list read the flag.

``command_context``. The status queue's space is registered from the next
values of the tail, the acknowledged count and the post stage, so no
arithmetic lies ahead of the 32 slot moves. The sender compares its sent
and fresh counts as an entry starts and keeps the entry's slot decoded,
because neither count moves while the entry is out. Intake moves its slot by
the one-hot free pick, as the other picks already did. A simulation check
compares the space and the kept compare with the pointers on every clock.

``prp_sgl_walker``. ``walk_ready`` reaches every slot's busy bit and the
drained pick behind it, so the idle state is kept as a flag of its own,
set and cleared with every move into and out of ``IDLE``, and checked
against the state on every clock.

Each new check was seen to fail on a fault planted in a copy of the tree::

  %Error: completion_reorder.sv:339: Assertion failed in tagloop_tb.reorder: completion_reorder tagloop_tb.reorder: arriving blocks 180 and new bytes 124, the direct sums give 180 and 64
  %Error: command_context.sv:455: Assertion failed in context_tb.dut: command_context context_tb.dut: status_space 0, the queue pointers give the other
  %Error: command_context.sv:469: Assertion failed in context_tb.dut: command_context context_tb.dut: send_fresh 1 with sent 194 and fresh 195
  %Error: prp_sgl_walker.sv:678: Assertion failed in sgl_tb.dut: prp_sgl_walker sgl_tb.dut: idle flag 0 in state 0

The reorder fault (the first block's record read without the gap's carry,
``new_bytes_without_carry``) is a row of ``make unit-tagloop-planted``, and
the walker fault (the flag left clear after a list's last segment,
``idle_after_list``) a row of ``make context-sgl-planted``. The two command
context faults were run once with ``scripts/plant.py`` on the context bench
(the status acknowledgement left out of the next space, and the kept
compare set to 1). The space fault is not caught by the short-address run of
``context-status``, whose queue never fills (0 full clocks), and is caught
by the long-address run (580 full clocks).

Result
------

Figures in MHz against 67, and the cells that ``flow/ooc.sh`` reports.

================================================ ====== ====== ====== ============ =====
``port_engine``, clock                           Seed 1 Seed 2 Seed 3 TRELLIS_COMB FF
================================================ ====== ====== ====== ============ =====
Release 1.1 (``5168fbe``)                        66.77  66.48  65.22
Before (``f22df33``)                             59.93  65.09  62.86  15,541       5,956
Split sums, first version (working tree)         65.16  62.09  70.25  15,457       5,956
Mask bounds, context and walker (``8cd7929``)    69.66  69.94  64.57  15,365       5,986
Failed generation written on match (``7948d8d``) 69.32  70.44  67.81  15,378       5,986
================================================ ====== ====== ====== ============ =====

::

  ooc: clock: 69.32 MHz against 67.00 MHz, PASS
  ooc: clock: 70.44 MHz against 67.00 MHz, PASS
  ooc: clock: 67.81 MHz against 67.00 MHz, PASS

The first version of the split sums still built the bounds as increments
and carry-chain compares and formed ``BC - P`` after the format test. Its
worst path on seed 2 ran through that subtraction into ``beat_overlap``
(16.11 ns), and the walker's state through ``walk_ready`` and the drained
pick into the slot states was next (15.48 ns). The second row of fixes
removed both. On seed 3 of ``8cd7929`` the header clock's fit test into the
failed generation's write enable was worst (15.49 ns), which the last
change removed.

After the fixes the slowest paths are these. On seeds 1 and 2 they lie in
the walker's list fetch sizing, from ``fetch_index`` through five carry
chains (bytes left in the page, the chained compare, the chunk, the chain
test and the subtraction) into ``fetch_remaining``. On seed 3 the header
clock's failure decode into ``command_failed`` of the reorder is worst::

  Info: Max frequency for clock 'clock': 69.32 MHz (PASS at 67.00 MHz)
  Info: 5.55 ns logic, 8.88 ns routing      (seed 1, walker.fetch_index to walker.fetch_remaining)
  Info: Max frequency for clock 'clock': 67.81 MHz (PASS at 67.00 MHz)
  Info: 3.78 ns logic, 10.97 ns routing     (seed 3, issuer.lookup_granted_last to reorder.command_failed)

LUT4 growth
-----------

``make module-luts`` synthesized each unit alone on ``7948d8d`` (with the
documents of this record uncommitted), the "after" columns, and on
``f22df33``, the "before" columns.

======================= ============ ============ ============ ============
Module                  LUT4 before  LUT4 after   FF before    FF after
======================= ============ ============ ============ ============
``command_context``     3,874        3,703        1,166        1,195
``prp_sgl_walker``      1,448        1,448        1,239        1,240
``read_issuer``         4,148        4,148        1,778        1,778
``completion_reorder``  2,509        2,465        1,434        1,434
======================= ============ ============ ============ ============

``command_context`` and ``prp_sgl_walker`` together take 5,151 LUT4 against
5,322 before and the bar of 6,002 (110% of release 1.0's 5,457). The cause
of the drop in ``command_context`` was not examined beyond the one-hot
intake, which no longer decodes ``free_pick``.

Tests
-----

These were run on ``7948d8d`` and pass:

======================================================== =====================================================
Run                                                      Result
======================================================== =====================================================
``make lint``                                            0 errors, 56 warnings as before, ``read_slang`` clean
``make unit-tagloop``                                    every group with the same tallies as before, 0 failed
``make unit-context``                                    8 of 8 runs, 0 failed
``make unit-tagloop-planted``                            23 of 23 caught, ``new_bytes_without_carry`` included
``make context-sgl-planted``                             34 of 34 caught, ``idle_after_list`` included
``tb/run_tests.py`` with the nine cases below            9 of 9 in 151 s
``make test-ci TB_JOBS=4``                               46 of 46 in 562 s of simulation
======================================================== =====================================================

The nine cases were ``smoke_a``, ``smoke_both``, ``stalls``, ``sgl``,
``sgl_bit_bucket``, ``error_timeout``, ``error_link_loss``, ``prp_lists``
and ``r11_credit_budget``, all also in the CI list. ``unit-tagloop`` and
``unit-context`` were also run on ``8cd7929`` and passed there. No planted row of ``tests/planted_bugs.tsv`` names a
changed line, and ``make planted``, ``make model``, ``make cdc`` and the
full list were not run.

What failed or went unchecked
-----------------------------

The margin is small: 1.2% on seed 3, 3.5% on seed 1 and 5.1% on seed 2. The
first version missed on two seeds, and ``f22df33`` lost up to 6.8 MHz against
``5168fbe`` from an issuer edit that gave the same logic, so the figures
move by several percent with placement alone. No seed beyond the third was
run. The walker's fetch sizing and the reorder's header-clock failure decode
are the next paths and were not changed.

The whole design was not placed and routed with these changes, so their
effect on the routed ``core_clk`` is not measured, and no ``make full`` was
run. The failed generation write has no simulation check of its own.
