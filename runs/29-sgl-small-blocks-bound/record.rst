SGL lists of small data blocks, bound and limit
===============================================

SGL lists of small data blocks stayed far below 400 MB/s on one port
(``full_a_sgl_48`` 184.6 MB/s, ``full_a_sgl_32`` 147.4 MB/s at ``d8d5bab``),
with neither tags nor credit setting the limit. This run derives what the
port's links allow, traces where the reads are held up, and fixes the part
that lay in the engine. Every simulation below ran port A alone with
128-byte splits, two or three cases at a time on a loaded machine.

Bound of the links
------------------

The link budget's section on SGL lists of small data blocks derives the
bound from the specification's formats. Each block costs an MRd of 16 or
20 bytes outbound, and its payload, at least one 16-byte completion header,
its 16-byte descriptor and a share of that descriptor's completion inbound.
The outbound link binds up to about 48-byte blocks and the inbound link
above. No block of 128 bytes or less reaches 400 MB/s (at most 395.1 MB/s),
and two completions a block reach it at 200 bytes.

The testbench's host model is harsher than that. It places each block at a
random doubleword offset, splits at every 128-byte boundary, puts half of
its pages above 4 GB and spreads a command over 1 to 15 segments however
many blocks it has. ``scripts/sgl_block_bound.py`` draws lists the way the
model does and gives the bound of its shapes. The bound of each case below
is taken instead from its own counts (payload, completions, descriptors
fetched, commands), and the script agrees with those within 2%::

  $ python3 scripts/sgl_block_bound.py 16:80 16:48 16:816 16:2032
        blocks    mean  segment   inbound  outbound  bound set by
         16:80    47.9     26.9     268.5     305.6  inbound
         16:48    32.0     40.2     226.0     207.6  outbound
        16:816   405.0      3.4     399.8    1532.0  inbound
       16:2032   958.5      1.9     415.7    2019.6  inbound

With these shapes the links allow 400 MB/s from a mean block of about
416 bytes, so the new full-list case ``full_a_sgl_416`` draws blocks of 16
to 816 bytes.

Where the reads were held up
----------------------------

``tb/probes/read_stall_probe.sv`` is bound into a testbench build of its own
(``tb/run_tests.py --probes``) and counts, in every core clock in which the
port holds a command, the walker's state and what it waits for, the time of
each descriptor fetch, what stops the issuer's request stage and the
transmit merge, and the outbound link's words by kind. The design is the
same with and without the probes (equal rates and counts on the same seeds).

================================================== ================== ==================
Core clocks with a command held, RTL of ``2650a4a`` ``full_a_sgl_48``  ``full_a_sgl_32``
================================================== ================== ==================
Clocks, reads granted (descriptor fetches)         103,185, 8,639     138,946, 13,693
                                                   (538)              (704)
Clocks per read                                    11.94              10.15
Walker busy (about 6 clocks a descriptor)          47.7%              56.5%
Walker waiting for a new segment's fetch           44.7% (342 waits)  35.6% (355 waits)
Walker waiting for a fetch inside a segment        3.9%               5.6%
Walker holding an extent that the issuer refuses   2.6%               1.4%
Descriptor fetch, hand-over to done                171.2 clocks       186.4 clocks
Request stage stopped for a free tag               11.9%              7.3%
Stopped for credit, MRd queue, slot or the link    0                  0
MRd held by the transmitter's FIFO                 0                  0
Outbound link busy (tokens, TLP and flow words)    59.5%              70.3%
================================================== ================== ==================

The walker walked a segment and then waited for the next one, because it
fetched a segment only after it had walked the Segment descriptor at the
end of the one before. That fetch then queued on the inbound link behind
the completions of the segment just walked, so it took 3.4 and 3.7 us, of
which the host model's delay of each piece is 0.2 to 1.5 us. The segments
held only 23 and 36 blocks. The tag stops come from the same queue: all 32 tags
are held while their completions wait for the inbound link. The outbound
link, the transmitter, credit and slots never held a read back.

Fix
---

The walker now reads a segment's last descriptor first, when its walk
enters the read that holds it (commit ``f642d73``). If that descriptor is a
Segment or Last Segment descriptor that will pass its checks, the next
segment's fetch starts at once into the other buffer, which is free by then,
and the descriptor is still checked in its turn. The peek costs four walker
clocks a segment. The change belongs in the walker, because only the walker
holds the descriptors. The issuer and the command context never see them,
and a unit beside the walker that snooped its buffer writes would be walker
logic in another module. A command that fails on an earlier descriptor of
that read may now have fetched the next segment, which the specification
now states. The SGL unit test's fetch check allows exactly that one segment,
and two new planted faults (a peeked descriptor fetched without its checks,
a fetched-ahead segment fetched again) are each caught.

========================= ====================== ======================
Walker alone, whole-design ``prp_sgl_walker``      ``prp_sgl_walker``
synthesis settings        at ``2650a4a``         at ``f642d73``
========================= ====================== ======================
LUT4                      1,394                  1,483 (+89, +6.4%)
CCU2C                     251                    251
TRELLIS_FF                1,234                  1,237
DP16KD                    4                      4
========================= ====================== ======================

No other unit changed. Against the walker unit of the estimate table
(``command_context`` 3,874 LUT4 and the walker), the growth is 1.7%. Yosys's
mapping moves the count by about 30 LUT4 either way with small changes of
the peek condition (1,480 to 1,517 in three forms that were tried), so the
figure is that of the committed form only.

=================== ========== ========= ============================= ==========
Case                Before     After     Links allow (after, counts)   Share
=================== ========== ========= ============================= ==========
``full_a_sgl_48``   184.6 MB/s 205.3     267.4 (inbound)               77%
``full_a_sgl_32``   147.4 MB/s 162.8     203.8 (outbound)              80%
``full_a_sgl_416``  not run    322.8     400.1 (inbound)               81%
=================== ========== ========= ============================= ==========

After the fix the probes give, for ``full_a_sgl_48`` and ``full_a_sgl_32``,
a new segment's wait of 36.6% and 27.6% of the clocks (324 and 335 waits,
172.3 and 183.4 clocks a fetch), tag stops of 14.4% and 7.8%, and an
outbound link busy 65.7% and 77.3% of the time.

What still limits the rate
--------------------------

Each segment's address is in the segment before it, so the list is fetched
one round trip a segment at best, however many buffers the walker has. With
the host model's delays and the inbound queue a round trip is about 3.3 to
3.7 us, so a segment of a few blocks costs a round trip and little else. In
``full_a_sgl_416`` the segments hold 3.4 blocks, and the walker waits for a
segment 62.9% of the clocks (310 waits, 163.8 clocks a fetch), with credit
stops of 30.7% behind the inbound queue. Commands of up to 32 units give
segments of 8 to 17 blocks, and the rate then comes within 3 to 5% of what
the links allow. These cases were run from copies of
``full_a_sgl_416`` with ``commands 12``, ``max_units 32`` and the block
range and seed below, and they are not in the lists:

============================ ========== ============== ========== ============= =====
Blocks (mean), seed          Commands   Segment        Rate       Links allow   Share
============================ ========== ============== ========== ============= =====
16:816 (428.8 bytes), 115    12 of 32   17.3 blocks    390.2 MB/s 408.6         95.5%
16:1104 (553.9 bytes), 118   12 of 32   13.4 blocks    397.7 MB/s 413.7         96.1%
16:1520 (757.2 bytes), 116   12 of 32   10.3 blocks    406.0 MB/s 418.9         96.9%
16:2032 (1034.2 bytes), 117  12 of 32   8.0 blocks     409.9 MB/s 422.6         97.0%
16:2032 (940.8 bytes), 114   40 of 4    2.1 blocks     366.2 MB/s 416.2         88.0%
============================ ========== ============== ========== ============= =====

So 400 MB/s is reached, measured, between a mean block of 554 and one of
757 bytes (about 610 bytes by linear interpolation) when segments hold ten
or more blocks, against 416 bytes derived from the links for these shapes
and 200 bytes for aligned blocks. With the lists of the 40-command cases,
whose segments hold one to three blocks at these sizes, it is not reached
up to 1 KB blocks.

What failed or went unchecked
-----------------------------

``port_engine`` no longer meets 67 MHz out of context. With the walker of
``f642d73`` it gives 63.54 MHz on seed 1 and 64.03 MHz on seed 2 (15,174
TRELLIS_COMB), while ``2650a4a`` run again in the same way gives 67.81 MHz on
seed 1 (14,990 TRELLIS_COMB)::

  ooc: clock: 63.54 MHz against 67.00 MHz, FAIL      (f642d73, seed 1)
  ooc: clock: 64.03 MHz against 67.00 MHz, FAIL      (f642d73, seed 2)
  ooc: clock: 67.81 MHz against 67.00 MHz, PASS      (2650a4a, seed 1)

Neither failing path touches the walker. Seed 1 runs from the issuer's
``extent_held`` through ``command_busy`` and the command context's drained
pick to a slot state (4.02 ns logic, 11.72 ns routing), and seed 2 from the
status queue's tail through its space test to a slot state (4.45 ns logic,
11.16 ns routing). These are the command-context paths that already met by
0.1 to 1.2% before, and the larger walker moved the placement. No fix was
tried for lack of time, seed 2 of ``2650a4a`` was not run again, and the
miss stays open.

The other checks on ``f642d73`` passed: ``make lint`` (no warning in the
changed files), ``make cdc`` (9 of 9 planted faults caught), ``make
unit-context`` (SGL 799 of 799, saturation 15 of 15, walker, chain, context
and port tests), ``make unit-tagloop``, ``make context-sgl-planted`` (25 of
25, the two new ones included) and ``make test-ci TB_JOBS=3`` (38 of 38 in
1,034 s of simulation). ``make unit`` as a whole, the planted bugs of CI,
the rest of the full list, coverage, the whole-design synthesis, place and
route and the netlist smoke test were not run. The change has had no review
of its own. The long-segment cases ran once each on one seed, and the rate
figures vary with the seed because the lists are random.
