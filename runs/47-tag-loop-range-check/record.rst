Tag loop range check a clock early
==================================

The tag loop path of ``runs/36-closure-margin`` runs in one core clock from
the issuer's ``lookup_granted_last`` through the reorder's header checks and
``beat_overlap`` to the failure decode of the header clock. This record
finds that path on the routed seeds of release 1.2, moves the two header
checks that need the read's length and host address into the clock before
the header clock, and times ``port_engine`` out of context at 67 MHz before
and after.

The path in release 1.2
-----------------------

The whole-design report lists only the worst path of each clock, and on
release 1.2 that is another path on every seed. ``scripts/routed_paths.py``
times the slowest path from every ``core_clk`` flop of a routed design with
the timing model of ``scripts/sync_slack.py`` and gives the steps of the
paths from the flops that you name. It was run on the four routed seeds of
``runs/40-release-1.2`` with ``ROUTED_FROM=lookup_granted_last``::

  ROUTED_PATHS=paths.txt ROUTED_FROM=lookup_granted_last nextpnr-ecp5 --85k --package CABGA554 --speed 8 \
    --json seed1/routed.json --no-pack --no-place --no-route --run scripts/routed_paths.py

Each run took about a minute and 3 GB. The slowest path of every seed equals
the one in that seed's ``report.json``.

====== ============ ========================== ============================================
Seed   Worst (ns)   Tag loop path (ns), rank   End
====== ============ ========================== ============================================
1      16.18        14.21, 26th                port A ``command_failed``
2      15.49        14.70, 23rd                port B ``reorder_error_command`` (enable)
3      15.86        15.86, 2nd                 port A ``command_failed``
4      20.31        19.41, 9th                 port A ``command_failed``
====== ============ ========================== ============================================

Every one of these paths runs from the grant flag through the field mux of
``lookup_entry``, the expected-end adder (``completion_reorder.sv`` line
434) or the carry chain of the byte count against the length (line 437),
the malformed check beside ``beat_overlap``, ``fail`` and the command decode
into ``command_failed`` or the error report's enable. Synthesis names some
of the last LUTs after ``commands.slot_state`` and ``commands.status_space``,
which is where ``runs/36-closure-margin`` read the path as ending in the
command context. Their ``src`` attributes and their loads place them in the
reorder's failure decode. Seed 4, port A, 2.88 ns of logic and 16.14 ns of
routing::

  X46 Y56         lookup_granted_last
  X22 Y71         field mux of lookup_entry
  X13 Y56         last cell of the length compare's carry chain (line 437)
  X13-19 Y55-56   four LUTs, malformed with beat_overlap
  X39-40 Y57      fail
  X4 Y57          one more LUT of the failure decode
  X20 Y81         command decode
  X70 Y86         two LUTs of the decode, then command_failed
  19.41 ns

Fix
---

The issuer makes the two checks in the clock that presents the header's
index, with the byte count and the lower address plus byte count that the
reorder computes from the arriving beat (``lookup_byte_count``,
``lookup_lower_end``). It makes each check against the table row and against
that clock's grant and registers both results. ``lookup_range_fault`` picks
one of them with ``lookup_granted_last``, the flag that picks the entry's
fields. The fields are written only at a grant, so the result equals the
check made on ``lookup_entry`` in the header clock, in every clock. The
reorder's ``other_fault`` reads it in place of the compare of the byte count
with the length and of the lower address with the expected end.

No effect moves to another clock. Every header is judged, and every error,
update, placement and failed-generation write happens, in the clock it
happened in before. The tag pipeline model has no lengths or addresses and
gains no stage, so it was not changed or run.

A simulation check in the issuer compares ``lookup_range_fault`` with the
check made on the fields that ``lookup_entry`` shows, every clock after
reset. A fault planted with ``scripts/plant.py`` in a scratch copy, the row
check made on the previous clock's read (``lookup_fields_read``), was caught
by ``unit-tagloop``'s random group on its first header::

  %Error: read_issuer.sv:696: Assertion failed in tagloop_tb.issuer: read_issuer tagloop_tb.issuer: range fault 1 for tag 6, byte count 364 and lower end 0 give 0

A second scratch fault, ``lookup_range_fault`` taken from the row check
alone, was not caught by the same group (139,852 passed, 0 failed). The
grant half decides only for a header that names, with the new generation, a
tag granted in its own arriving clock, which a bridge can send only by
answering a read before it is issued. No test sends one, so that half is not
checked by any test.

The planted faults ``lower_address_from_slot`` and
``byte_count_against_remaining`` of ``make unit-tagloop-planted`` named the
rewritten lines. The first now plants the slot offset into the issuer's
expected end, and the second adds its byte count test to the new
``other_fault`` line.

Out of context
--------------

``make ooc MODULE=port_engine CLOCK=clock MHZ=67`` on seeds 1 to 3, three
runs of one core each, about five minutes a run. "Before" is the tree of
``f60312c``, whose ``port_engine`` RTL differs from ``7948d8d`` of
``runs/35-port-engine-timing`` only by an enum cast, and it gave the same
figures and cell counts. "After" is ``abfb013``.

=================== ====== ====== ====== ============ =====
``port_engine`` MHz Seed 1 Seed 2 Seed 3 TRELLIS_COMB FF
=================== ====== ====== ====== ============ =====
Before              69.32  70.44  67.81  15,378       5,986
After               71.83  70.95  74.62  15,459       5,971
=================== ====== ====== ====== ============ =====

Before, the tag loop path was the worst path of seed 3 and six of its ten
slowest, and it was among the ten slowest on seeds 1 and 2::

  seed 1  14.38 ns  issuer.lookup_fields_read to reorder.reorder_error_command (enable), 4th
  seed 2  13.98 ns  issuer.lookup_granted_last to reorder.command_failed, 7th
  seed 3  14.75 ns  issuer.lookup_granted_last to reorder.command_failed, 1st

After, no path from the issuer's lookup registers is among the 30 slowest
of any seed (the 30th is 12.95, 12.75 and 12.51 ns). The worst paths are
the arriving clock's count of new bytes on seed 1 (13.92 ns, from the
dispatch's beat select to ``beat_new_bytes``) and the walker's list fetch
sizing on seeds 2 and 3 (14.10 and 13.40 ns, ``fetch_index`` to
``fetch_remaining``). Neither contains the new check. ``paths.txt`` gives
one path for each start flop, and the arriving clock's path into the two new
registers starts at the dispatch's registers like the count of new bytes, so
it is hidden behind that count and was not timed alone. It is no slower
than the worst path of each seed.

The gain on seed 2 is small because the walker's path was already the worst
there. The design grows by 81 LUT4 cells, and 15 fewer flops remain because
the registered host address bits of the lookup no longer have a load in
synthesis.

Tests
-----

==================================== ==========================================================
Run                                  Result
==================================== ==========================================================
``make unit-tagloop``                7 groups, 0 failed
``make unit-context``                8 of 8 runs, 0 failed
``make lint``                        0 errors, 56 warnings as before, ``read_slang`` clean
``make cdc``                         161 crossings, 0 failing, 9 planted faults caught
``make test-ci TB_JOBS=2``           54 of 54, 2,069 s of simulation
``make unit-tagloop-planted``        the two moved rows alone, both caught (29 and 6 failures)
==================================== ==========================================================

What failed or went unchecked
-----------------------------

The whole design was not placed and routed with this change, so its effect
on the routed ``core_clk`` of the four seeds is not measured. The tag loop
paths above were 14 to 19 ns on the routed seeds against 13 to 15 ns out of
context, so the routed figure will differ. ``make fourstate``, ``make model``
and ``make planted`` were not run. Icarus elaborated the top level with the
change.
