USB write rate, third attempt
=============================

The bridge now writes one byte per clock while ``usb_txe_n`` is low. A
256-record readout with the host draining faster than the bridge writes
runs at 59.6 MB/s from the request to the last byte at the host, against
29.9 MB/s before, and ``make unit-control-rate`` (40 MB/s) passes.

Cause
-----

Both earlier attempts (``runs/07-usb-write-rate``, ``runs/11-usb-write-rate``)
decided the strobe for edge n+1 from a registered ``usb_txe_n``. That flag
is sampled at edge n, the same edge at which the strobe for edge n+1 leaves
its I/O register, so a byte refused at edge n alone could not be told from
one taken, and the bridge had to leave a free edge after every strobe.

``usb_txe_n`` for edge n is valid 9 ns after the CLKOUT edge before it, so
it is settled well before edge n. The write strobe can therefore be decided
from the flag of the edge that is just ending, through the fabric, as the
usual FT245 synchronous designs do.

Fix
---

``usb_io`` passes ``usb_txe_n`` from its DELAYF to the bridge unregistered
(``txe_level``). The WR# output register takes
``write_candidate && !txe_level``, where ``write_candidate`` comes from
registers alone. No strobe follows a refusal, so the byte for the next edge
needs no flag. It is the byte after the one on the pins whenever a strobe is
on the pins, and the head of the queue otherwise. The rest of the write side
(a three-byte queue with the byte on the pins at its head, and the stream
word, now reloaded in the clock that hands out its last byte) follows the
registered flag a clock later. The bridge rebuilds the strobe on the pins as
``write_candidate_seen && !txe_sample``, so the unregistered path ends at the
WR# register and at the flop that holds ``txe_sample``.

nextpnr cannot place an input register in the IOLOGIC behind a DELAYF whose
output also feeds the fabric. The first routed probe stopped with::

  ERROR: Failed to pack flipflop 'txe_q_TRELLIS_FF_Q' with 'syn_useioff' set into IOLOGIC.

so ``txe_sample`` is now a fabric flop. Its path from the DELAYF is budgeted
with the decision.

The chip model gained ``WRITE_REACTION_EDGES``, set to one edge in the
control and top-level testbenches, so both check that ``usb_wr_n`` rises one
edge after ``usb_txe_n``.

The Murphi model ``model/usb_write.m`` was changed to the new rule before the
testbench was run. It gained the check that the bridge's copy of WR# equals
the pin and a cover for strobes at two edges running, and passes with 609
states and liveness proved. Its four planted bugs are each caught
(``decision_registered_txe``, ``byte_taken_txe_high``,
``write_strobe_ignores_txe``, ``strobe_ignores_take``). A first version
decided the byte from ``usb_txe_n`` as well, and the planted bug that dropped
the flag from the byte was not caught, because the two are equivalent. The
flag was then taken out of the byte path in the model and the RTL, which
leaves the WR# register as the only output register on the path.

Budget
------

The path is budgeted in ``scripts/budget.py`` from the data sheet (TXE#
valid 9 ns at most and held 0 ns at least after CLKOUT), the input buffer,
the DELAYF at tap 127 and two allowances for the fabric part (worst routed
delay plus setup 3.50 ns, least routed delay less hold 0.50 ns). It closes
for an insertion delay from 0 to 3.43 ns, with 1.15 ns of setup slack and
3.43 ns of hold slack at zero insertion delay. The other bank 1 rows close
below 3.02 ns, so the range that they already assume is contained.

``scripts/budget_routed.py`` follows the routed path from the ``usb_txe_n``
DELAYF through up to four LUTs to every register it feeds, adds the routed
wire delays, each LUT's delay and each register's setup and hold from the
timing database, and fails when either allowance is broken, when a delay is
missing or when the path does not reach the ``usb_wr_n`` register.
``scripts/budget_routed_delays.py`` now records those connections.

The whole design was not routed for this change. The budget probe gained a
``decision`` variant with the same path (one LUT to the WR# register, the
DELAYF to a fabric flop), routed on seed 1::

  decision to txe_q_TRELLIS_FF_Q.M: 0.992 ns routed, setup 0.000 ns, hold 0.231 ns
  decision to usb_wr_n$tr_io$IOL.TXDATA0: 2.236 ns routed, setup 0.113 ns, hold 0.000 ns
  usb_txe_decision         2.349 ns
  usb_txe_decision_hold    0.761 ns

The figure of the whole design is still to come from ``make budget-routed``
on a new place and route. The probe's LUT sits next to its pads, so the
whole design may route it longer.

Results
-------

============================================================ ============================ ============================
Figure                                                       Before                       After
============================================================ ============================ ============================
``make unit-control``                                        40 passed, 0 failed          40 passed, 0 failed
256-record readout, ``usb_txe_n`` held low                   29.9 MB/s                    59.6 MB/s
64-record readout, host at 25 ns a byte                      29.6 MB/s                    39.3 MB/s
``make unit-control-rate`` (40 MB/s)                         1 passed, 1 failed           2 passed, 0 failed
One-edge sweep, whole readouts                               64 of 64                     64 of 64
Two-edge sweep, whole readouts                               64 of 64                     64 of 64
``usb_wr_n`` high after ``usb_txe_n`` rises                  at most two edges            one edge
Write model                                                  553 states                   609 states
Decision path, routed probe (delay plus setup, less hold)    not built                    2.35 ns, 0.76 ns
============================================================ ============================ ============================

Planted faults
--------------

The decision taken from the registered flag
(``write_strobe_next = write_candidate && !txe_sample``) was planted in a copy
of the tree and caught by the one-edge sweep::

  FAIL usb_txe_n high for one edge at each of 64 phases of a burst: 64 readouts not whole (phases 0 1 2 3), 2 pulses of another width, 41 refused strobes, 220 violations

It is now the ``decision_registered_txe`` row of ``tb/unit/trace/plant.sh``.

``budget_routed.py`` was run on the routed probe with a copy of
``budget.py`` whose decision allowance was lowered to 2.30 ns, and failed::

  budget-routed: FAIL usb/txe_decision is 2.349 ns at usb_wr_n$tr_io$IOL.TXDATA0, the budget uses 2.300 ns

Its two new plants (the allowance 20 ps below the routed figure, the routed
delays from the DELAYF removed) were both caught on the same probe.

Out of context, ``flow/ooc.sh usb_bridge usb_clk 80 core_clk 67`` gives
162.39 MHz for ``usb_clk`` (164.12 MHz before), and ``usb_bridge_ooc``, with
the I/O registers as fabric flops, gives 152.32 MHz (143.12 MHz before),
both on seed 1 against 80 MHz. Neither times the path from ``usb_txe_n``,
which starts at an input port.

Checks
------

================================================================= ===============================================
Check                                                             Result
================================================================= ===============================================
``make lint``                                                     Verilator 0 errors, ``read_slang`` clean
``make cdc``                                                      125 crossings, 0 failing, 6 of 6 planted faults caught
``make unit-control``                                             40 passed, 0 failed
``make unit-control-rate``                                        2 passed, 0 failed, 59.6 MB/s
``make unit-models``                                              150 passed, 0 failed
``make fourstate``                                                7 passed, 0 failed
``tb/fourstate/planted_x.sh``                                     3 passed, 0 failed
``model/run_models.py models --only usb_write``                   pass, 609 states
``model/run_models.py bugs --only usb_write``                     4 of 4 caught
``tb/run_tests.py trace_readout_live reset_core smoke_a``         3 passed, 0 failed
``scripts/budget.py --check doc/timing_budgets.rst``              pass
``scripts/budget.py --probe build/budget/probe``                  pass, every probe figure within 10 ps
``make synth pack``                                               pass, the ``usb_txe_n`` DELAYF packed into its IOLOGIC
``make unit``, ``unit-control-rate`` included                     pass
================================================================= ===============================================

After the last merge with ``main``, which changed testbench files and the
``Makefile`` but no RTL, ``make lint``, ``make cdc``, ``make unit-control``,
``make unit-control-rate``, ``make unit-models``, ``make fourstate`` and the
three top-level cases were run again with the same results. ``make unit`` as
a whole, ``planted_x.sh`` and ``make synth pack`` were run before it.

The USB rows of ``tb/unit/trace/plant.sh`` were run alone, with one more
fault that drops ``usb_txe_n`` from the strobe. Each was caught::

  plant: write_strobe_ignores_txe: caught by "FAIL USB pins kept the protocol (4091 violations, WR# while TXE# high: WR# low with TXE# high for 2 edges (clock 36491))"
  plant: byte_taken_txe_high: caught by "FAIL usb_txe_n high for one edge at each of 64 phases of a burst: 64 readouts not whole (phases 0 1 2 3), 10 pulses of another width, 39 refused strobes, 640 violations"
  plant: decision_registered_txe: caught by "FAIL usb_txe_n high for one edge at each of 64 phases of a burst: 64 readouts not whole (phases 0 1 2 3), 2 pulses of another width, 41 refused strobes, 220 violations"

Not checked
-----------

* The trace rows of ``tb/unit/trace/plant.sh``, ``make test-ci``,
  ``make planted`` and the other protocol models were not run for this
  change.

* The whole design was neither synthesized nor routed with the change, so
  ``make budget-routed`` has not been run against the new allowances.
* The probe run of ``budget_routed.py`` used only the USB lines of the
  probe's own pin file and fails on the SDRAM and other figures that the
  probe does not have. Only its write-decision lines were read.
* The hold allowance uses nextpnr's single routed delay. A faster corner is
  not covered, and the path keeps 0.41 ns of hold slack at 3.02 ns of
  insertion delay.
