SGL small-block rate and trace ring wrap
========================================

Two open items needed only testbench work. The rate of SGL lists made of
small data blocks had been estimated and never measured, and the trace
ring's wrap had been tested only by a readout across its end, because the
ring holds 4,194,304 records. Commit ``f90c99c`` makes the ring size a
parameter, adds a top-level case that wraps a small ring many times, and
adds two rate cases with small SGL blocks. Every figure below is of that
commit, run two cases at a time on a shared machine.

Ring size parameter
-------------------

``trace_ring`` takes ``RING_RECORDS``, which ``fetch_engine_top`` passes
down as ``TRACE_RING_RECORDS`` through ``trace_unit``, with a default of
4,194,304. The first version masked the fill pointer and the reader's record
with ``RING_RECORDS - 1``. With the default mask of all ones it still changed
the synthesized design (62,095 cells against 62,103). The committed version
sizes both indexes to the ring instead, so that they wrap at their width,
and ``make synth`` gives exactly the counts of the parent commit.

========================= ================= =================
``stat`` of ``synth_ecp5`` ``e880fad``       ``f90c99c``
========================= ================= =================
cells                     62,103            62,103
LUT4                      34,503            34,503
CCU2C                     2,920             2,920
TRELLIS_FF                23,269            23,269
TRELLIS_DPR16X4           1,237             1,237
DP16KD                    53                53
wires, wire bits          31,236, 152,112   31,236, 152,112
========================= ================= =================

The two ``utilisation.txt`` files are equal line for line. Equality of the
netlists themselves was not checked.

Ring wrap
---------

``trace_ring_wrap`` builds the testbench with a ring of 256 records and reads
the ring every 5 us while both ports run. The first run, with 24 commands a
port, wrapped the ring only 6 times and failed its ``expect_trace_wraps 10``.
With 48 commands a port it passed::

  trace: the ring of 256 records wrapped 12 times, 2949 records overwritten, a readout's first record at most 40 behind the writer after it (limit 240)
  trace: 3205 records, 0 events dropped, 3204 events seen, 291 SDRAM refreshes
  trace: the whole ring read again from index 133 holds records 2949 to 3204
  trace: 3204 event records and 0 drop markers compared with 3204 events, 0 events not recorded
  throughput: port a 336.7 MB/s, port b 332.5 MB/s, total 669.2 MB/s over 1995.4 us
  PASS trace_ring_wrap seed 61

With ``--seed 62`` it passed again, with 13 wraps (3,331 records) and a
readout's first record at most 39 records behind the writer. No other seed
was run.

The specification did not say how a reader tells that the writer has come
round to the records of a readout. The testbench's rule, with the copy's lag
of up to 1 us, is in ``tb/README.md`` under Trace ring wrap, and the
specification's Trace section now states it, with the ring's accounting.

Checks seen to fail on a bad input, each on a copy of the tree or a copy of
the case:

* ``TRACE_WRAPS`` never counted in ``trace_ring``: the per-clock check printed
  ``TRACE_RECORDS 256 is not TRACE_WRAPS 0 x 256 + TRACE_WRITE_POINTER 0``,
  and the run failed with ``the writer reached record 15 during a readout of
  records 234 to 251, within 16 records of overwriting them`` (32 s).
* The reader's record index kept at 22 bits, so that a readout runs on past
  the end of the ring: ``125 of the 256 records left in the wrapped ring
  differ from the last records read`` and ``record 256 (000...0) is no event
  seen in order on port a`` (305 s).
* Readouts every 400 us instead of 5 us: ``the writer is at record 724 and
  the reader at 0, so 468 records were overwritten unread`` (74 s).
* The case run on the model built with the design's ring: ``the case needs a
  trace ring of 256 records, and this testbench was built with 4194304``.

SGL small blocks
----------------

``sgl_block_bytes`` draws every data block's length evenly from a range in
doublewords, with no limit on the blocks of a command. Both cases run port A
alone with 128-byte completions, as ``full_a_400`` does, and pass on the
byte-for-byte stream check and the returned tags, credits and slots. The
rate has no target.

================= ===== ==================== ================== ================ ========== ======== =====
Case              Units Blocks (average)     Reads (descriptor) Most in flight   Throughput Span     Wall
================= ===== ==================== ================== ================ ========== ======== =====
``full_a_sgl_48`` 93    7,972 (47.8 bytes)   8,639 (538)        11 reads, 119    184.6 MB/s 2.06 ms  257 s
``full_a_sgl_32`` 100   12,850 (31.9 bytes)  13,693 (704)       11 reads, 114    147.4 MB/s 2.78 ms  335 s
================= ===== ==================== ================== ================ ========== ======== =====

The most in flight gives reads and credit beats. Reads issued at 4.19 and
4.93 million a second, about one every 12 and 10 core clocks. With at most
11 of 32 tags and 119 of 352 credit beats in use, neither set the limit, and
the outbound MRd stream (16 or 20 bytes a read with its token) used about
75 and 89 of its 125 MB/s. The limit therefore lies in how fast the engine issues reads of
one small block each, which this run did not trace further.

Other checks
------------

After the merge of main (``2e278a0``, whose merged changes touch only the
runner's job limits, the planted-bug script and the README), the CI list
passed 38 of 38 on two processes (1,617 s of wall time), on a model built
from the same RTL and testbench sources. ``make lint`` (no warning in the
changed files), ``make cdc`` (tables current, 9 of 9 planted faults caught),
``make unit-trace`` (23 of 23), ``make unit-control`` (40 of 40), ``make
pins-check``, ``make budget-check`` and ``make pack`` passed, and Icarus
compiles the four-state testbench. The second merge of main (``62cfcb3``)
brought no RTL or top-level testbench change. After it both models were
built again from the merged tree, ``make cdc`` (9 of 9 planted faults
caught) and ``make lint`` passed again, and so did ``trace_ring_wrap``,
``trace_readout_live`` and ``smoke_a``. A third merge of main brought only
documents, a run record and a unit-test script. ``make ci`` as one target,
the planted bugs, the other unit tests, the rest of the full list, coverage,
the four-state run, place and route and the netlist smoke test were not run.
