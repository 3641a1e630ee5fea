Completion split rule and whole-payload count, tests on release 1.3 RTL
=======================================================================

The specification now makes a completion piece malformed when it starts or
ends inside a 64-byte host block away from the ends of its read, and makes a
piece above 128 bytes or its byte count count its whole payload (*Header
fields*). These tests were written from that text and from the interface
document's *Host port, normal operation* and *Errors*, and were run on the
RTL of release 1.3 (``rtl/`` of ``9279721``, unchanged at ``474c79e``), which
does not check the split rule. The testbench is that of ``2f75d4d`` and
``9831c71``.

What was added
--------------

Three groups of ``make unit-tagloop`` follow every read by the
specification alone and compare the tag entry that the reorder sees at each
header with the bytes remaining that the rules give. ``legal`` answers
reads of command 0 with legal shapes (doubleword offsets, 1 DW reads, short
reads across a boundary, 128-byte pieces off a 128-byte boundary, last
pieces away from a boundary, lengths that are not a power of two) and needs
success with no malformed piece. ``split`` cuts pieces inside blocks at the
first, a middle and the last piece of a read, the 128-byte read answered by
bytes 0 to 31 and 32 to 127 among them, and ``oversize`` sends pieces whose
payload exceeds their byte count by less than the read's end gap or exceeds
128 bytes over received blocks. Each needs SC 0x04 within four clocks of
the first malformed piece, the read complete at its last piece with its
tag free, one malformed trace event for each malformed piece and no
timeout. ``tb/README.md`` (*Completion shapes*) has the tables.

At the top level the host memory model gained ``split_piece_rate``, which
cuts one piece of a data read at a doubleword inside a block, at the first,
a middle and the last piece in turn. ``error_split_completion`` (rate 0.05,
both ports, six commands each) was added to ``tests/ci.list``. The expected
count of malformed trace events now adds one for each stretched piece of
``oversize_rate`` whose next piece starts inside a block, and two for each
split piece.

Results on release 1.3 RTL
--------------------------

The release RTL records the blocks of a split piece and counts only its
part, so the other half of the block is an overlap that counts nothing for
that block and the read times out. It takes a piece above 128 bytes, or one
whose payload exceeds its byte count by less than the end gap, as a repeat
when its blocks were received, and counts nothing. Every split and
oversize test therefore fails, except the stretched piece that ends on a
64-byte boundary, whose next piece is legal. Lines from the logs::

  unit-tagloop: legal: 5310 passed, 0 failed
  FAIL split: 128-byte read at a page boundary answered by bytes 0 to 31, then 32 to 127: read of 128 bytes
       at 0000000001101000, tag 20 still live, seen with bytes remaining 128 96, the specification gives 96 0
  FAIL split: ...: command 0 failed at clock 96, its first malformed piece was taken at clock 54
  FAIL split: ...: 1 completion timeouts
  unit-tagloop: split: 4487 passed, 55 failed
  FAIL oversize: 132-byte piece over received blocks: tag 20 at its piece 3 (bytes 256 to 319) is live with
       196 bytes remaining, the specification gives 64 bytes remaining
  FAIL oversize: 132-byte first piece, the next piece starts 4 bytes into a block: 1 malformed-completion
       events, the specification gives 2
  oversize: 3753 passed, 24 failed
  FAIL error_split_completion seed 47: host links lost 2 times with no link loss, domain reset or dropped
       completion in the case
  FAIL error_oversize_completion seed 31: 1 malformed-completion events, 1 oversized with 1 next pieces
       inside a block, 0 repeated, 0 overlapping and 0 split pieces injected

In ``error_split_completion`` on the release RTL the six split pieces (two
at a first piece, two at a middle one, one at a last one and one inside an
only piece) left tags waiting, the quarantined tags forced a retrain of
both links, and the run failed on the link-loss check, which also turns off
the malformed count. In the split group the SC 0x04 that the release RTL
raises comes 42 to 85 clocks after the first malformed piece, from the
overlap of the piece that follows, and in the oversize group 2 clocks after
it.

========================================= ========================= =================================
Check on release 1.3 RTL                  Testbench of ``474c79e``  Testbench of ``9831c71``
========================================= ========================= =================================
``unit-tagloop`` groups random to fill    pass                      pass, the same check counts
``legal``                                 not present               pass, 6 of 6 tests
``split``                                 not present               fail, 6 of 6 tests
``oversize``                              not present               fail, 4 of 5 tests
``error_oversize_completion`` seed 31     pass (68.7 s)             fail, 1 malformed event of 2
``error_split_completion`` seed 47        not present               fail, forced retrain of both links
``error_overlap_completion`` seed 43      pass (45.4 s)             pass (54.9 s)
========================================= ========================= =================================

The existing groups gave the same check counts with both testbenches
(random 139,852, random_seed2 129,726, faults 454,989, directed 18,179,
model 11,525, overlap 125,426, fill 183,795). With the new testbench ``make
lint``, ``make doc-check`` and ``make test-unit-host`` (236 checks on each
of seeds 1 to 3) passed, and so did ``smoke_a``,
``smoke_both``, ``stalls``, ``prp_lists``, ``r3_prp1_offset``, ``sgl``,
``error_poison``, ``error_bad_status``, ``error_timeout`` and
``error_duplicate_completion``. ``make unit-tagloop`` stops at ``split``,
so ``oversize`` was run alone. The commands were::

  make unit-tagloop
  build/tagloop/sim/Vtagloop_tb +test=oversize +seed=1
  python3 tb/run_tests.py error_split_completion error_oversize_completion error_overlap_completion

Can the checks fail, and can they pass
--------------------------------------

The ``legal`` group was run on two faults planted with ``scripts/plant.py``
in copies outside the tree, each a split check that forgets one end of the
read: a piece must end on a 64-byte boundary, and a piece must start on
one. Both were caught, the first by all six tests (68 failure lines), the
second by five (43 lines). The test whose reads all start on a boundary
does not see the second, as expected::

  plant: end_without_read_end: caught (FAIL legal: reads at doubleword offsets in one piece and in pieces
         at 64- and 128-byte boundaries: command 0 failed with 04 (time 85651000))

The ``split`` and ``oversize`` groups and both cases fail on the release RTL
as shown above. To check that they can also pass, a scratch copy of the
reorder was given a behavioural form of the rule, formed in the header
clock with no regard for timing: a piece fails the split test from the
entry's length and address, which adds to its other faults, and a piece
above 128 bytes or its byte count is counted even when its blocks were all
received. It is not an implementation and was not committed. On it every
``unit-tagloop`` group passed with the same counts as above for the
existing ones (``split`` 4,471 and ``oversize`` 3,777 checks, SC 0x04 2
clocks after the first malformed piece in every test), and
``error_split_completion`` (eight splits, three at a first, three at a
middle and two at a last piece), ``error_oversize_completion``,
``error_overlap_completion``, ``error_duplicate_completion`` and
``smoke_a`` passed on their own seeds, the first two also on seeds 1 and 2.
With the trace event of a split piece suppressed in a further copy,
``error_split_completion`` failed on the malformed count::

  FAIL error_split_completion seed 47: 0 malformed-completion events, 0 oversized with 0 next pieces
       inside a block, 0 repeated, 0 overlapping and 8 split pieces injected

What was not checked
--------------------

The tests have run on the release RTL and on the scratch form of the rule
only, not on the RTL that will carry the rule, whose port list may differ.
The stretched piece that ends on a boundary (a first piece of a read that
starts 60 bytes into a block) is tested at the unit level only, because
``oversize_rate`` reaches it rarely. A stretched read that also draws a
poisoned, bad-status or dropped piece breaks the malformed count, and no
case combines them. ``error_split_completion`` has no row in
``tests/case_times.tsv``, because that table takes the times of passing
runs, so it starts first in a CI list run. The unit model and the
hand-worked tables share one reading of the specification.
