Release 1.1 run of commit 5168fbe
=================================

Release 1.1 is commit ``5168fbe``. It adds SGL Bit Bucket descriptors to
release 1.0 (``6790838``): the walker's type 0x1 and its fill extents, fill
pieces through the issuer, the reorder's fill writer and aborted slot,
``SGL_CONTROL``, ``FILL_BYTES_A`` and ``_B``, the slot pipeline model, and
the unit and top-level tests. Its record comes from one ``make full`` on a
clean clone of that commit, with ``build/`` a link to an empty folder, run
under ``env -i`` with an empty HOME. No step was done by hand. The run
started at 22:21 and reported ``full: PASS`` at 23:00 (UTC). A clean-clone
``.ci/run`` of the same commit ran beside it and passed in 927 s, and the
machine's load reached 38, so the wall times below are those of a loaded
machine.

Place and route
---------------

Static placer, no regions, four seeds side by side. Every clock meets its
target on every seed, and no seed has a hold violation.

=============== ======= ======== ======== ======== ========
Clock (MHz)     Target  Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ======== ======== ======== ========
core_clk        50      58.16    56.90    53.22    53.44
sdram_clk       100     128.70   136.72   126.12   134.52
usb_clk         60      127.06   117.04   118.92   133.73
port_a_rx_clk   125     151.65   156.18   147.91   147.84
port_b_rx_clk   125     160.33   148.08   156.94   161.50
credit_rx_clk   125     143.82   152.37   132.33   134.55
tx_left_clk     125     129.25   125.36   129.42   129.17
tx_right_clk    125     154.99   139.53   154.99   142.53
=============== ======= ======== ======== ======== ========

The worst path of every seed is in ``tx_left_clk``. On seed 2 it is the
port A transmitter's path from its TLP FIFO's read side into its doubleword
buffer, the same path as in release 1.0, and it meets with 0.023 ns of
slack::

  slack 0.023 ns, delay 7.977 ns, tx_left_clk -> tx_left_clk, 21 steps
  from link_a_tx.tlp_fifo.pop_... to link_a_tx.buffer.memory.0.8_DO_1_...

The Bit Bucket change does not touch ``host_link_tx``, so that margin moves
with the placement alone, from 130.68 MHz at worst in release 1.0 to 125.36
MHz here. ``core_clk`` gives 53.22 MHz at worst against 52.63 MHz in release
1.0.

Seed 1 uses 51,444 LUT4 (61.5%, carry and RAM halves included), 23,874
flip-flops, 1,247 LUT RAM cells and 53 DP16KD, against 50,807, 23,526, 1,247
and 53 in release 1.0. Synthesis gives 35,892 LUT4 and 24,013 flip-flops
against 35,411 and 23,665. ``placement-seed1.png`` is seed 1, and ``make
bitstream`` wrote the image from it. The tables and picture of
``doc/floorplan.rst`` were rewritten from seed 1 after the run. On seed 2,
48 LUT cells, 35 flops and 8 LUT RAM cells of ``link_a_tx`` lie outside the
box X0-44, Y0-30 that held the whole transmitter on every other seed of
releases 1.0 and 1.1, which fits its low ``tx_left_clk`` figure.

Growth bar
----------

``make module-luts`` synthesized each unit alone with the commands of
``flow/synth.sh``, against the figures of release 1.0.

======================== ============ ============ ========
Module                   Release 1.0  Release 1.1  Change
======================== ============ ============ ========
``command_context``      3,874        3,874        0
``prp_sgl_walker``       1,583        1,448        -135
Walker unit (sum)        5,457        5,322        -2.5%
``read_issuer``          4,120        4,182        +62
``completion_reorder``   2,093        2,509        +416
Whole design, synthesis  35,411       35,892       +481
======================== ============ ============ ========

The walker unit shrank although the walker gained a descriptor type. Its
flip-flops went from 1,237 to 1,239 and its carry cells stayed at 251. The
drop comes from ABC's LUT mapping, not from less logic. Release 1.0's walker
was synthesized with the commands of ``scripts/module_luts.py``, first as it
stands and then with the parts of the Bit Bucket change applied one at a
time. Each version was also stopped before LUT mapping (``synth_ecp5
-nowidelut -run :map_luts``) to count its gates.

=================================================== ===== ===== ======
Walker version                                      Gates FF    LUT4
=================================================== ===== ===== ======
Release 1.0 (``6790838``)                           3,222 1,237 1,583
With the enable input and its unused flag           3,222 1,237 1,497
Then the fill flag of each extent                   3,223 1,238 1,483
Then the alignment rule that exempts Bit Buckets    3,224 1,238 1,538
Then the Bit Bucket type check, an ``if`` chain     3,226 1,239 1,448
Release 1.0, its type check as an ``if`` chain only 3,217 1,237 1,691
Release 1.1 with a ``case`` statement again         3,235 1,239 1,425
Release 1.1 with release 1.0's alignment rule       3,225 1,239 1,422
=================================================== ===== ===== ======

"Gates" counts the ``$_AND_``, ``$_OR_``, ``$_ORNOT_``, ``$_MUX_``,
``$_NOT_`` and ``$_XOR_`` cells before mapping. The fifth row is release
1.1's walker less its comments and its simulation-only assertion. The new
input and its flag are removed by synthesis in the second row, because
nothing reads the flag before the type check does, so ABC gets the same
gates of every type as in the first row. It still maps them into 86 fewer
LUT4. Before mapping, release 1.1's walker has four gates and two flip-flops
more than release 1.0's. After mapping, versions within 18 gates of each
other range from 1,422 to 1,691 LUT4. That spread of 269 LUT4 is about half
of the room that the growth bar leaves the walker unit (546 LUT4). The
versions were made in a scratch folder and are not committed.

Routed checks and MTBF
----------------------

On each seed the routed crossing check found 107 crossings with routed
delays and none failing, and caught its four planted faults. The I/O budget
check passed on 70 pins and caught its planted faults.

=============================== ========== ======== ======== ======== ========
Figure (ns)                     Budget     Seed 1   Seed 2   Seed 3   Seed 4
=============================== ========== ======== ======== ======== ========
``usb/enable_route``            4.000      2.233    2.069    2.071    2.186
``usb/txe_decision``            3.500      2.373    2.003    2.105    1.897
``usb/txe_decision_hold``       0.500 min  0.837    0.901    0.630    0.921
=============================== ========== ======== ======== ======== ========

``make mtbf-seeds`` passed on all four seeds. The weakest class is a flop that
samples another domain's reset change, at 2.56 ns of settling time in
``core_clk`` on seed 3 (1.2e10 years at the assumed ``tau`` of 50 ps and
``T0`` of 1 ns).

Simulation and checks
---------------------

The full list passed 23 of 23, eight at a time. A Bit Bucket byte counts as
payload delivered to the back end, although it never crosses the host link,
so a port with Bit Buckets can pass its link's rate.

========================== ======== ================================================
Entry                      Wall     Result
========================== ======== ================================================
``full_a_400``             1,120 s  port A 433.4 MB/s
``full_b_400``             1,135 s  port B 433.5 MB/s
``full_both_640``          1,586 s  681.6 MB/s (342.5 and 339.1)
``full_both_sgl_bb_640``   1,027 s  675.2 MB/s (350.0 and 325.2), SGLs with Bit Buckets, ``FILL_BYTES`` exact on both ports
``full_a_sgl_bb_400``      629 s    port A 559.8 MB/s, SGLs with Bit Buckets, ``FILL_BYTES_A`` exact
``bit_bucket_4mb``         432 s    pass, 676.1 MB/s, a 4 MB command that is one Bit Bucket, ``FILL_BYTES_A`` 4,198,400
``full_mixed`` seed 104    1,127 s  pass, 609.8 MB/s with errors and link loss
``prp_chain_4mb``          1,756 s  pass, 682.0 MB/s
``t5_abort_1024_units``    1,440 s  pass, abort frame of 1024 units after the last acknowledgement
``r12_trace_rate``         232 s    pass, 668.1 MB/s with 64-byte completions
``trace_ring_wrap``        176 s    pass, 669.2 MB/s
``full_a_sgl_48``          128 s    206.8 MB/s with 47.6-byte blocks
``full_a_sgl_32``          172 s    168.5 MB/s with 32.0-byte blocks
``full_a_sgl_416``         108 s    337.0 MB/s with 396.7-byte blocks
others                     30-169 s ``sdram_refresh_capture``, ``t1_duplicate_frames``, ``reset_usb_clk``, ``reset_sdram_clk``, ``error_link_loss`` (two seeds), ``smoke_both`` (three seeds) pass
========================== ======== ================================================

The three small-block SGL entries draw other lists than in release 1.0,
because the host model now also draws Bit Bucket shapes, so their rates moved
with their block sizes.

``make coverage`` gives 91.9% of 2,270 lines against 90% (``register_bus``
lowest at 59.7%). ``make fourstate`` passed 7 of 7. ``make netlist-smoke``
passed the block RAM model check, ``smoke_a`` and ``smoke_both`` on the
netlist of this commit.

Beside the run
--------------

The clean-clone ``.ci/run`` of ``5168fbe`` passed in 927 s. In it ``make
planted`` caught 15 of the 15 rows it runs, P15 to P17 on the Bit Bucket
lines among them, and reported P01 as a listed miss and P09 as equivalent. The
CI list passed 46 of 46. ``make model`` on the same commit passed its seven
runs (the slot pipeline model at three write stages, 107,600 states in 126 s,
and at two, 52,560 states in 64 s), and ``make model-check-bugs`` caught all
27 planted protocol bugs.

Planted faults after the run
----------------------------

In the same clone, ``make reset-probe-faults`` caught 8 of 8,
``make netlist-planted`` 7 of 7 and ``make unit-tagloop-planted`` 22 of 22,
the nine fill faults among them. ``make context-sgl-planted`` caught 31 of 33
and failed on two faults of its own script, not of the design. The anchor of
``peek_unchecked`` was the walker's ``inside`` line, which ``139f032``
rewrote, so it no longer matched, and ``zero_length_emitted`` was stopped by
the walker's new fill assertion before the bench printed its own failure
line. Commit ``4b418f1`` fixes both in the script, and each is caught again
when run alone. ``make context-sgl-planted`` is not in ``make full``, so
release 1.0 carried the first of these unseen. Run whole on ``fa01680``,
whose RTL equals this commit's, ``make context-sgl-planted`` then caught 33
of 33, and a clean-clone ``.ci/run`` of ``fa01680`` passed in 759 s.

Unit timing
-----------

``make full`` does not time units out of context. ``port_engine`` was timed
on the same RTL before the merge commit (``e167ba8``, whose ``rtl/`` equals
this commit's), at 66.77, 66.48 and 65.22 MHz on seeds 1 to 3
against 67 MHz, a listed miss. Its worst paths were in ``command_context``
(seed 1) and in the reorder's count of a completion's new bytes (seeds 2 and
3), none in the fill logic.
