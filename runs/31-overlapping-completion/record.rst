Overlapping completion piece
============================

A completion piece that overlaps a recorded 64-byte block and also brings
new blocks failed its command with SC 0x04, was subtracted in full from the
tag's bytes remaining and recorded nothing. The completer's own pieces then
left bytes expected that never came, so the tag timed out, was quarantined
and forced a retrain of the port (review row C4). The fix was checked first
in the read block model (``model/read_blocks.m``) and then made in
``completion_reorder``. ``port_engine`` was placed and routed out of
context on seeds 1, 2 and 3 before and after::

  OOC_SEED=n make ooc MODULE=port_engine CLOCK=clock MHZ=67

Cause and fix
-------------

The model caught the old rule at once, and it also caught the first
written fix, which counted only the new blocks but kept the fit test on the
whole payload. A read of two blocks is answered by one piece of both, and
an extra piece of the second block arrives first. It overlaps nothing, so
it is taken as good. The completer's piece then overlaps, its whole payload
exceeds the bytes remaining, and the tag waits for the first block until it
times out. The fit test now uses the counted bytes, and the specification
says so.

The counted bytes are the payload less its bytes in recorded blocks. They
are summed as the header beat arrives, from the piece's own byte count,
lower address and length and the record row read for its tag, and
registered as ``beat_new_bytes``. The header clock compares and subtracts
them where it used the payload, so its depth is unchanged. The first
version summed over all nine block bits with one-hot first and last blocks
and a final subtraction. On seed 1 its worst path ran from the dispatch's
LUT RAM through the length decode, the block numbers, the one-hot compare
and three carry chains into ``beat_new_bytes``::

  ooc: clock: 63.65 MHz against 67.00 MHz, FAIL
  Info: 4.81 ns logic, 11.66 ns routing

The final version looks up only the three block positions that a piece of
at most 128 bytes can cover and adds the bytes of those not recorded. A
longer piece, which is malformed anyway, counts its whole payload. On none
of the three seeds is the reported worst path in the reorder any more.

Result
------

Figures in MHz against a target of 67. The tree before is ``2650a4a``, whose
seed 2 was run again here and gave the same 68.63 MHz as
``runs/24-unit-timing``.

================================= ====== ====== ====== ======= =====
``port_engine``, clock            Seed 1 Seed 2 Seed 3 LUT4    FF
================================= ====== ====== ====== ======= =====
Before (``2650a4a``)              67.81  68.63  67.10  14,990  5,780
Nine-block sum                    63.65  60.70         15,046  5,793
Three-position sum (committed)    67.15  61.52  65.25  15,028  5,793
Three-position sum, status count  63.82  64.86         15,057
================================= ====== ====== ====== ======= =====

::

  ooc: clock: 67.15 MHz against 67.00 MHz, PASS
  ooc: clock: 61.52 MHz against 67.00 MHz, FAIL
  ooc: clock: 65.25 MHz against 67.00 MHz, FAIL

The worst paths on seeds 2 and 3 lie in the command context, which this
change does not touch: from the walker's state through the post pick into
the 32 slot states on seed 2, and from ``status_acked`` through
the status-space test and the post pick into the slot states on seed 3.
They are about 4.3 to 4.8 ns of logic and 11 ns of routing, as the record
of the unit timing found for the paths that met by 0.1% there. The fix adds
38 LUT4 and 13 flip-flops to a port, which is enough to move those paths.

The status-count row tried one fix for the seed 3 path. It kept
``status_tail - status_acked`` in a register of its own, checked by an
assertion against the pointers, so that the status-space test needed no
carry chain. ``unit-context`` passed with it and the assertion caught a
planted fault, but seed 1 fell to 63.82 MHz on the drained pick and seed 2
rose only to 64.86 MHz on the post pick, so it was not kept.

What failed or went unchecked
-----------------------------

``port_engine`` misses 67 MHz out of context on seeds 2 and 3 with the fix.
Only the one worst path of each run is reported by nextpnr, so the slack of
the reorder's own paths on those seeds is not known. The whole design was
not placed and routed, so the routed ``core_clk`` at 50 MHz is not measured
with the fix.

The arithmetic of ``beat_new_bytes`` was compared with a byte-by-byte count
on 2,000,000 random pieces (random lower address, 4 to 128 bytes, byte count
up to 512 and record row) in a throwaway Verilator bench outside the tree.
All agreed, and a planted wrong middle-block size was caught. The unit and
top-level tests of overlapping pieces are written separately and are not
part of this record.
