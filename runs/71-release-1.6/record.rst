Release 1.6 run of commit 9913f6d
=================================

This is one ``make full`` on a clean clone of ``9913f6d``, with ``build/`` a
link to an empty folder, run under ``env -i`` with an empty HOME and no step
done by hand. It started at 09:06 and ended at 12:09 (UTC), after 183
minutes::

  full: PASS

``9913f6d`` holds one change to the layout of release 1.5
(``runs/69-release-1.5``): the eight LUTs that nextpnr's packer puts in
front of the USB data pads' output enables
(``usb_data[n]$tr_io$invert_T``) are held in a box of their own,
``usb_enables``, X66 to X82 and Y1 to Y3, beside the pads. The RTL and the
synthesis are those of ``df39072``, cell for cell (38,889 LUT4, 26,574
flip-flops, 53 DP16KD), and every seed repeats the figures of the trial of
that box (``runs/70-usb-enable-lut-region``).

Cause of the change
-------------------

Release 1.5 failed ``make routed-checks`` on seed 3: the USB data bus's
output enable reached ``usb_data[2]`` in 4.164 ns against the I/O budget's
4.00 ns allowance. The enable runs from ``usb.drive`` through the packer's
LUT to the pad's tristate input. No timed path ends at a pad's enable, so the
placer does not pull those LUTs toward their pads, and on that seed three of
them sat at X44/Y3, the far end of the SDRAM region, 25 columns from their
pads. The allowance was not raised; the LUTs are now placed where the budget
assumes them.

Place and route and margin
--------------------------

Every seed passed its report with hold clean, and ``make margin-check``
passed on all four seeds::

  margin-check: PASS on seed1 seed2 seed3 seed4

=============== ======= ====== ========== ========== ========== ==========
Clock (MHz)     Target  Bar    Seed 1     Seed 2     Seed 3     Seed 4
=============== ======= ====== ========== ========== ========== ==========
core_clk        50      55     61.90      61.55      60.02      61.69
sdram_clk       100     105    128.72     124.33     137.70     131.61
usb_clk         60      63     112.94     110.75     110.08     104.30
port_a_rx_clk   125     131.25 137.70     135.30     140.75     137.01
port_b_rx_clk   125     131.25 136.07     135.39     134.90     137.67
credit_rx_clk   125     131.25 165.62     164.91     163.03     168.69
tx_left_clk     125     131.25 158.15     159.21     159.03     164.31
tx_right_clk    125     131.25 154.87     165.54     159.08     160.44
=============== ======= ====== ========== ========== ========== ==========

The thinnest clock is ``port_b_rx_clk`` at 134.90 MHz on seed 3, 2.8% above
its bar, and ``core_clk`` is 60.02 MHz at worst. Seed 1 uses 55,045 LUT4
(65%), 26,435 flip-flops and 53 DP16KD. The regions took 21,372 cells in
``port_a_engine``, 21,641 in ``port_b_engine``, 9,138 in ``back_end``,
2,542 in ``sdram_side`` and 8 in ``usb_enables``, and left 158 free whose
slice is shared with another region's cell, the same on every seed.
``placement-seed1.png`` is seed 1, and ``doc/floorplan.rst`` now gives its
tables.

Routed checks
-------------

``make routed-checks`` passed on all four seeds: the routed crossing check
(161 crossings, none failing) and the I/O budget check on 70 pins. The
USB enable route, the figure that failed release 1.5::

  budget-routed: usb/enable_route             1.934     4.000  usb_data[3]        ok
  budget-routed: usb/enable_route             2.163     4.000  usb_data[1]        ok
  budget-routed: usb/enable_route             2.775     4.000  usb_data[2]        ok
  budget-routed: usb/enable_route             2.309     4.000  usb_data[3]        ok
  routed-checks: PASS on seeds 1 2 3 4

Other stages
------------

``make mtbf-seeds`` passed on all four seeds. The weakest class is the
two-flop level synchronizers on seed 3, whose worst,
``link_a_tx.state_sync.first`` in ``tx_left_clk``, keeps 4.19 ns of
settling time (6.2e23 years at assumed flop figures); on seed 1 the weakest
is a flop sampling another domain's reset change,
``trace.record_fifo.skid_valid``, at 4.32 ns (1.1e25 years). The bitstream
packed.

* The full list passed 37 of 37: 433.0 MB/s on port A, 433.1 MB/s on port B
  and 681.7 MB/s on both (342.5 and 339.2), 538.2 and 679.6 MB/s with Bit
  Buckets. ``error_timeout_meets_empty_completion`` (seed 31) dropped the
  last piece of 9 of its 1,592 reads two clocks after their completion
  without data, each with a timeout.
* Line coverage 93.1% of 2,532 lines.
* ``make ooc-release``: ``port_engine`` 70.16, 69.73 and 70.41 MHz against
  67 MHz, ``host_link_rx`` 175.9, 187.3 and 178.4 MHz and ``host_link_tx``
  179.5, 189.9 and 179.4 MHz against 167 MHz.
* The four-state run (7 of 7), the netlist smoke test (``smoke_a``,
  ``smoke_both``), the walker's growth bar (5,129 LUT4 against 5,457), the
  reorder proof and its 3 planted faults, and the planted faults of the
  netlist (7 of 7), the reset probes (8 of 8), the tag loop
  (28 of 28), the SGL walker (34 of 34) and the link diagnostics (11 of
  11); the transmitter bench on 12 of 12 seeds.

A clean-clone ``.ci/run`` of ``111303f`` (the constraints, RTL and testbench
of ``9913f6d``, with the CI list's case of a completion without data on its
new seed) ran beside this run from 10:35 and passed in 1,563 s, with the CI
list 73 of 73 and all 25 run planted rows caught. The longest stage was
again the tag loop's planted faults, 28 builds of the unit bench one after
another, from 09:06 to 12:09.

``make model`` and ``make model-check-bugs`` ran on ``111303f`` (no model
file changed since ``c808970``): every model passed, the pipeline model of
the tag loop with 41,486 states, and all 29 planted protocol bugs were
caught. A first ``make model`` at 09:13, beside the start of this run at a
load average near 27, failed ``tag_pipeline`` and ``slot_pipeline`` on the
script's 300 s limit and was stopped; the run above was made from 10:24 at
a load average near 8, where they took 47 s and 115 s.

The records of release 1.5 and of the USB enable trial gave seed 1's
weakest MTBF class as the weakest. Read again from the logs, release 1.5's
weakest is the two-flop level on seed 2 (3.84 ns), and this run's is the
two-flop level on seed 3 (4.19 ns); both records now say so.

CI case of a completion without data
------------------------------------

``error_timeout_meets_empty_completion_short`` ran seed 7, which showed no
timed-out meet on the mended reorder and so asked for none. Seeds 1 to 20
were run on the testbench of ``9913f6d`` with the mended RTL (13 meets in
3,200 reads, 11 seeds with one to three) and seeds 1 to 6 with the RTL of
``7462be4`` (seeds 1, 4 and 5 failed with a piece dropped of a read that
did not time out). The case now runs seed 1 and asks for one meet
(``111303f``)::

  mended RTL, seed 1:   rounds: 160 reads with a completion without data, 2 of them with the last piece dropped within two clocks
                        PASS error_timeout_meets_empty_completion_short seed 1
  RTL of 7462be4:       FAIL error_timeout_meets_empty_completion_short seed 1: port 0 tag 0x02: 1 pieces dropped of a read that did not time out
  mended RTL, seed 4:   FAIL error_timeout_meets_empty_completion_short seed 4: 0 last pieces dropped within two clocks of their completion without data, expected at least 1

Beside the first hour of this run a case took 600 to 650 s, and beside its
later stages 81 to 125 s.
