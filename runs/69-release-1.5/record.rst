Release 1.5 run of commit df39072
=================================

This is one ``make full`` on a clean clone of ``df39072``, with ``build/`` a
link to an empty folder, run under ``env -i`` with an empty HOME and no step
done by hand. It started at 03:36 and ended at 07:00 (UTC), after 204 minutes. A clean-clone
``.ci/run`` of the same commit ran beside it for its first 47 minutes and
passed in 2,840 s, with a load average of 20 to 42 on 15 cores::

  full: FAIL, routed-checks

``df39072`` holds two changes to the layout of release 1.4
(``runs/66-release-1.4``): the reorder unit's clock without a beat after a
completion that ends in its header beat, and the trace ring in the SDRAM
controller's region (``runs/67-trace-ring-region``). Its netlist is that of
``runs/67-trace-ring-region`` cell for cell (38,889 LUT4), and every seed
repeats that record's figures.

Completion behind a completion without data
-------------------------------------------

A completion without data, or an unsuccessful one, writes its tag update in
the clock after its header beat, and the next header of the same tag could
be judged in that very clock. The timeout scan's step of that clock is held
off by the update, but the issuer's header state, decided a clock early from
the scan's look-ahead, cannot see the update, so the header was judged
against a quarantined tag that was never timed out. It was dropped and
counted, no timeout record was written, and its bytes freed the tag as a
live tag. The same header also saw the tag's remaining bytes before the
update, which a piece behind an unsuccessful completion could have counted
against a tag about to be freed (found by reading the RTL, not by a run).

The reorder unit now lowers ``cpl_ready`` for one clock after a completion
that ends in its header beat (``fe0557f``). No header is judged in the clock
of a tag update, a simulation check in the reorder says so in every clock,
and the early header state needs no term for the hold-off. The cost is one
LUT4 and one beat after each unsuccessful completion or completion without
data.

=============================================== ======================== ==========================
Test                                            ``7462be4``              ``6f1361c`` and ``df39072``
=============================================== ======================== ==========================
``unit-tagloop`` header group, two sweeps       4 failed (dropped and    8,758 passed, one timed-out
                                                counted, no timeout)     meet in each sweep
``error_timeout_meets_empty_completion``, 31    7 of 1,588 reads dropped 9 timed-out meets, passed
                                                without a timeout
``error_timeout_meets_empty_completion``, 2, 3  not run                  7 and 8 meets, passed
``error_timeout_meets_empty_completion_short``  1 read of 160, failed    passed, no meet shown
planted ``header_only_no_gap``                  -                        caught by the reorder check
=============================================== ======================== ==========================

The failing line on ``7462be4``::

  FAIL completion without data and the next piece, across its tag's timeout: last piece 0 clocks from
  its tag's timeout: 1 dropped records and DROPPED_CPL up by 1 for a tag neither timed out nor quarantined

On the mended tree the last piece is judged two clocks after the completion
without data. If the scan reaches the tag in the clock between, the update
holds the timeout off until the tag's next scan and the piece is taken; if it
reaches it in the piece's clock, the tag times out and the piece is dropped
and counted. The interface document's Requests that meet and the
specification's tag loop rules and timeout bound say so.

Place and route and margin
--------------------------

Every seed passed its report with hold clean, and ``make margin-check``
passed on all four seeds::

  margin-check: PASS on seed1 seed2 seed3 seed4

=============== ======= ====== ========== ========== ========== ==========
Clock (MHz)     Target  Bar    Seed 1     Seed 2     Seed 3     Seed 4
=============== ======= ====== ========== ========== ========== ==========
core_clk        50      55     59.42      61.46      62.58      59.96
sdram_clk       100     105    127.68     114.89     127.21     133.42
usb_clk         60      63     121.02     110.23     112.69     112.88
port_a_rx_clk   125     131.25 138.33     145.05     134.28     143.97
port_b_rx_clk   125     131.25 141.78     135.89     139.72     143.91
credit_rx_clk   125     131.25 166.31     162.02     163.24     164.58
tx_left_clk     125     131.25 147.78     147.62     153.66     160.28
tx_right_clk    125     131.25 152.74     163.24     165.40     159.06
=============== ======= ====== ========== ========== ========== ==========

Seed 1 uses 55,045 LUT4 (65.8%), 26,435 flip-flops and 53 DP16KD, and 158
cells were left out of the regions because their slice is shared with
another region's cell (78 at release 1.4). ``placement-seed1.png`` is seed
1, and ``doc/floorplan.rst`` now gives its tables.

Routed checks
-------------

The routed crossing check passed on all four seeds (161 crossings, 133
with routed delays, none failing), and so did the I/O budget check on seeds
1, 2 and 4. On seed 3 it fails one figure::

  budget-routed: usb/enable_route             4.164     4.000  usb_data[2]        WORSE
  budget-routed: FAIL usb/enable_route is 4.164 ns at usb_data[2], the budget uses 4.000 ns
  routed-checks: FAIL, budget-routed:3

The USB data bus's output enable runs from ``usb.drive`` through one LUT to
the eight pads' tristate inputs. nextpnr's packer makes that LUT, one per
pad (``usb_data[n]$tr_io$invert_T``), and no timed path ends at a pad's
enable, so the placer leaves those LUTs where they fall. On seed 3 the
three LUTs of ``usb_data[0]`` to ``[2]`` (pads at X69 and X71) sit at
X44/Y3, the left edge of the ``sdram_side`` box, which now holds the ring
as well, and their routes take 3.63 to 4.16 ns. On seed 1 all eight sit
beside their pads, and the routes take 1.76 to 2.21 ns. The 4.00 ns is the
budget's allowance for this route, and the enable paths keep 16.84 ns and
12.28 ns of slack with 4.164 ns in it, so the FT232H timing still closes;
the check fails because the layout breaks the budget's assumption, and the
allowance was not raised. Holding the eight LUTs beside their pads needs a
new layout, which was not made for this release; a trial of that constraint
is in ``runs/70-usb-enable-lut-region``.

Other stages
------------

``make mtbf-seeds`` passed on all four seeds. The weakest class is the
two-flop level synchronizers on seed 2, whose worst,
``link_a_tx.state_sync.first`` in ``tx_left_clk``, keeps 3.84 ns of
settling time (6.3e20 years at assumed flop figures). On seed 1 the weakest
is a flop sampling another domain's reset change,
``trace.record_fifo.skid_valid``, at 4.75 ns (6.0e28 years).
The bitstream packed.

* The full list passed 37 of 37: 433.0 MB/s on port A, 433.1 MB/s on port B
  and 681.7 MB/s on both (342.5 and 339.2), 538.2 and 679.6 MB/s with Bit
  Buckets.
* Line coverage 93.1% of 2,532 lines.
* ``make ooc-release``: ``port_engine`` 70.16, 69.73 and 70.41 MHz against
  67 MHz, ``host_link_rx`` 175.9, 187.3 and 178.4 MHz and ``host_link_tx``
  179.5, 189.9 and 179.4 MHz against 167 MHz.
* The four-state run (7 of 7), the netlist smoke test (``smoke_a``,
  ``smoke_both``), the walker's growth bar (5,129 LUT4 against 5,457), the
  reorder proof and its 3 planted faults, and the planted faults of the
  netlist (7 of 7), the reset probes (8 of 8), the tag loop (28 of 28),
  the SGL walker (34 of 34) and the link diagnostics (11 of 11); the
  transmitter bench on 12 of 12 seeds.

Not run: ``make model`` (no model file changed since ``c808970``), and a
quiet clean-clone ``.ci/run``.
