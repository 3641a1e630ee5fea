Routed I/O delays of the SDRAM and USB budgets
==============================================

The SDRAM and USB timing budgets took their routed figures from a probe
design that places only the I/O registers, the clocks and the PLL, so they
were not tied to the routed delays of the final design. ``make
budget-routed`` was added and run on the four routed seeds of the release
run (RTL ``e47a34c``). Each run reads the seed's ``routed.json`` into
nextpnr without packing, placing or routing it again and checks the 70 SDRAM
and USB pins of the pin plan against the budget.

Findings
--------

Every SDRAM and USB register that the budgets place in an I/O cell is in the
IOLOGIC beside its pad on all four seeds, including the output-enable
register of each SDRAM data pin and the ODDRX1F of ``sdram_clock``. The 56
SDRAM I/O cells hang on the ``sdram_clk`` DCCA fed from PLL CLKOS, and the 13
USB I/O cells on the ``usb_clk`` DCCA fed from ``usb_clock`` at D13. From
seed 1::

  budget-routed: sdram: 56 I/O registers on clocks.sdram_buffer.buffer
  budget-routed: usb: 13 I/O registers on clocks.usb_buffer.buffer
  budget-routed: sdram/pll_to_dcca            0.150     0.150  clocks.sdram_buffer.buffer ok
  budget-routed: usb/pad_to_dcca              0.250     0.250  usb_clock          ok

The dedicated routes are the same on every pin and seed and equal the
probe's (0.10 ns from an I/O register to its pad, 0.05 ns from a pad to its
I/O register, 0.15 ns from PLL CLKOS to the DCCA, 0.25 ns from D13 to the USB
DCCA). Three routed items were missing from the budget. The SDRAM
output-enable register reaches its pad in 0.05 ns. Every USB input passes
0.10 ns of routing from the DELAYF to its input register, which the USB
input rows left out. The output enable of the USB data pads comes from the
bridge's ``usb_drive`` flop through one LUT and general routing, which the
budget did not cover at all:

====================== ======== ======== ======== ========
Figure                 Seed 1   Seed 2   Seed 3   Seed 4
====================== ======== ======== ======== ========
usb_drive to the pads  2.250 ns 2.417 ns 2.259 ns 2.184 ns
Worst pin              data[0]  data[7]  data[0]  data[3]
====================== ======== ======== ======== ========

Fix
---

``scripts/budget.py`` now holds the routed figures of the whole design (RT),
the worst over the pins of the four seeds, and uses them for every SDRAM and
USB path that the design has. The probe figures (PR) remain only for
``usb_clock`` on bank 4 and the CLKOS3 forwarding, which the design does not
use. The USB budget gained the DELAYF route and two rows for the data bus
enable. The SDRAM slacks did not change.

=================================== =================== ===================
USB row                             Before              After
=================================== =================== ===================
bank 4 inputs, rising edge          5.88 ns, 1.17 ns    5.78 ns, 1.27 ns
bank 1 inputs, rising edge          4.13 ns, 2.92 ns    4.03 ns, 3.02 ns
bank 1 data bus driven, two clocks  not budgeted        18.59 ns
bank 1 data bus released before OE# not budgeted        14.02 ns
=================================== =================== ===================

Failures on bad inputs
----------------------

A copy of seed 1's ``routed.json`` with the output register of
``sdram_address[3]`` taken out of its IOLOGIC (its ``OUTREG.OUTREGMODE``
removed and the pad switched to ``PADDO``) failed the make target::

  budget-routed: FAIL sdram_address[3]: output register is not in its IOLOGIC
  budget-routed: FAIL sdram_address[3]: its pad is not driven by the IOLOGIC output register

The first version of the check then crashed in its own planted faults on
that copy, because the parameter that it removes was already gone. It now plants over a
missing register without failing. With the USB enable figure lowered to
2.100 ns the check failed with ``usb/enable_route is 2.250 ns at
usb_data[0], the budget uses 2.100 ns``, and ``make budget-routed SEED=7``
failed with ``no build/flow/seed7/routed.json``.

Not checked
-----------

The RTL of ``dffe029`` and later, which changes the SDRAM controller but no
I/O cell, was not routed here. The routed global clock delay is 0 ns on
every pin, because the timing model has none, so the check shows only that
it lies inside the budgets' ranges. The fixed delay of a DELAYF at tap 0 is
not in the model either.
