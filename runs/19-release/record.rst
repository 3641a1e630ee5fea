Release runs of the closed image
================================

The release runs of commit ``e47a34c`` met every clock on seed 2 only.
``sdram_clk`` missed its 100 MHz on seeds 1, 3 and 4 (99.53, 95.01 and
99.30 MHz), on a path from the SDRAM controller's request register through
the row compare and the command decision to the address register. This
record covers the fix of that path, the transmitter clock that then became
the limit, and the full list, coverage and the other release checks on the
final RTL (commit ``5a85961``).

SDRAM command decision
----------------------

The controller compared the request's row with its bank's open row, and read
each bank's four timers against zero, in front of the command decision. From
the routed report of seed 1 of ``e47a34c``::

  clk-to-q  0.40  0.40 Source trace.controller.request_burst_TRELLIS_FF_Q_7.Q
  logic     0.18  8.92 Source trace.controller.issue_refresh_..._LUT4_A.F
  setup     0.00 10.05 Source trace.controller.issue_refresh_..._TRELLIS_FF_Q_2.DI
  2.91 ns logic, 7.13 ns routing

Commit ``dffe029`` takes the row hit with the request, follows the bank while
the request waits, and keeps a flag beside each timer that is set when the
timer reads zero. An assertion checks every flag against its timer and the
row hit against the compare on every clock of every simulation, and a
planted flag that is one clock late stops the trace unit test. Commit
``3f219fd`` derives each flag from its timer's start value, so that a
one-clock figure keeps its flag right (the planted ``trcd_short`` of
``tb/unit/trace/plant.sh`` is caught again). Out of context the controller
went from 143.7 to 188.2 MHz against 133 MHz.

Transmit clock
--------------

With the SDRAM path fixed and the reset-domain fixes in, seeds 1 and 2 of
commit ``5a85961`` missed ``tx_left_clk`` (123.46 and 120.13 MHz). Both
paths were mostly routing, and each began with a long net from a flop that
the placer had left far from the logic that reads it: a synchronizer of the
back-end transmitter at (29,33) for logic at (11,81) on seed 1 (3.29 ns), and
the port A transmitter's flush level across 1.57 ns on seed 2. Commit
``5a85961`` had already taken the back-end frame FIFO's words from its output
register, which lifted ``backend_link_tx`` out of context from 152.6 to
177.8 MHz on its transmit clock, but the routed paths did not pass through
that multiplexer.

Commit ``1c05132`` adds ``constraints/floorplan.py``, run by nextpnr before
placement. It keeps the logic of each transmitter (``backend_tx``,
``link_a_tx``, ``link_b_tx``) in a box beside its own pins that contains the
box that it filled unconstrained. The RTL is that of ``5a85961``.

============== ======= ============== ============== ============== ==============
Clock          Target  Seed 1         Seed 2         Seed 3         Seed 4
============== ======= ============== ============== ============== ==============
tx_left_clk    125     123.46, 140.43 120.13, 132.17 132.87, 136.04 129.94, 130.74
============== ======= ============== ============== ============== ==============

Each cell gives ``5a85961`` without the floorplan, then ``1c05132`` with it,
in MHz.

Place and route of ``1c05132``
------------------------------

=============== ======= ======== ======== ======== ========
Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ======== ======== ======== ========
core_clk        50      58.18    57.00    54.17    58.90
sdram_clk       100     136.46   142.29   135.85   140.35
usb_clk         60      115.27   124.27   112.57   120.61
port_a_rx_clk   125     160.59   154.11   147.75   145.94
port_b_rx_clk   125     161.34   162.79   151.03   169.66
credit_rx_clk   125     162.92   161.00   160.59   152.65
tx_left_clk     125     140.43   132.17   136.04   130.74
tx_right_clk    125     139.35   142.49   153.78   142.88
=============== ======= ======== ======== ======== ========

Every clock meets its target on every seed, and hold has no violation on any seed. Seed 1 uses 49,927 LUT4 (59.7%, carry and RAM halves
included), 23,130 flip-flops, 1,237 LUT RAM cells and 53 DP16KD.
``placement-seed1.png`` is seed 1. Its worst ``sdram_clk`` path now runs
from the trace ring's access register to the controller's request register
in 24 steps at 7.33 ns, and its worst ``tx_left_clk`` path from the port A
transmitter's flush level into its doubleword buffer at 7.12 ns (2.02 ns
logic, 5.11 ns routing).

On seed 1, ``make cdc-routed`` passed (107 crossings with routed delays, 0
failing, 4 of 4 planted routed faults caught), ``make budget-routed`` passed
on all 70 SDRAM and USB pins (the USB write decision at 2.48 ns against its
3.50 ns allowance, and 1.02 ns against 0.50 ns for hold), and ``make
bitstream`` wrote the image.

Simulation and checks of ``5a85961``
------------------------------------

The full list passed every entry (``make test-full``, six at a time, 2,291 s
for the longest).

========================= ======== ================================================
Entry                     Wall     Result
========================= ======== ================================================
``full_a_400``            1,421 s  port A 433.6 MB/s
``full_b_400``            1,347 s  port B 433.3 MB/s
``full_both_640``         1,990 s  681.6 MB/s (337.8 and 343.8), 17,539 trace records
``full_mixed`` seed 104   1,349 s  pass, 603.6 MB/s with errors and link loss
``prp_chain_4mb``         2,291 s  pass
``t5_abort_1024_units``   1,595 s  pass, abort frame of 1024 units
``r12_trace_rate``        313 s    1.545 M records/s (24.7 MB/s), no drop
``sdram_refresh_capture`` 234 s    pass
``t1_duplicate_frames``   124 s    pass
``reset_usb_clk``         55 s     pass
``reset_sdram_clk``       52 s     pass
``error_link_loss``       64, 66 s seeds 204 and 205 pass
``smoke_both``            36-42 s  seeds 201 to 203 pass
========================= ======== ================================================

The CI list passed 38 of 38 at ``5a85961``. Line coverage of the RTL by the
CI list is 91.5% of 2,201 lines (``make coverage``); ``register_bus`` is the
lowest file at 56.5%. ``make fourstate`` passed 7 of 7. ``make model``
passed its four models and ``make model-check-bugs`` caught 19 of 19
planted protocol bugs. ``make netlist-smoke`` passed ``smoke_a`` on the
netlist of ``5a85961`` (230 us simulated in 30 s).

Not run or not met
------------------

``make netlist-planted`` and ``make reset-probe-faults`` were not run on
``5a85961``. The routed crossing check and the routed I/O budget were run on
seed 1 only. The four transmitter timings were not taken out of context
again with the floorplan, which the out-of-context runs do not use.
