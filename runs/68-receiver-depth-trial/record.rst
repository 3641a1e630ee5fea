Receiver training depth trial
=============================

Release 1.4's ``port_b_rx_clk`` miss (128.24 MHz on seed 3, bar 131.25)
ran inside port B's receiver, 7.80 ns with 2.02 ns of logic in nine LUT4
levels, from a bit of the training state through the state decodes and the
enable of ``aligned`` into one of the eye search flags. On the netlist of
``runs/67-trace-ring-region`` the receive clocks passed, but seed 3's
``port_a_rx_clk`` path ran through the same logic (eight levels, 134.28
MHz). This trial cut that logic in ``host_link_rx``:

* the all-windows, centres-reached, nibbles-good, rotation-window and
  last-check-word tests are flops beside their registers,
* the eye search flags follow only the transitions into their own states,
* each link word is sorted a clock early into the link states in which it is
  a framing error.

Every new flag equals the term it replaces in every clock, and a simulation
check ties each one to it. ``make unit-host-link`` passed (28 of 28 planted
faults, two of them new), the receiver testbench log is the same as before
to the nanosecond, and the CI list passed 72 of 72 on ``d488307`` with the
patch. Out of context, ``host_link_rx`` went from 175.9, 187.3 and 178.4 MHz to
187.7, 181.7 and 181.0 MHz on seeds 1 to 3, and its deepest link-clock path
from 7 to 5 LUT4 levels. ``receiver-depth.patch`` is the change, against
``7462be4``, and ``git apply`` takes it on ``d488307``.

``make pnr-seeds`` on ``d488307`` with the patch (38,810 LUT4 in synthesis):

=============== ====== ========== ========== ========== ==========
Clock (MHz)     Bar    Seed 1     Seed 2     Seed 3     Seed 4
=============== ====== ========== ========== ========== ==========
core_clk        55     56.73      58.83      **54.95**  **53.52**
sdram_clk       105    118.09     130.07     120.47     124.25
usb_clk         63     122.67     117.44     115.86     113.08
port_a_rx_clk   131.25 157.58     152.72     166.94     158.28
port_b_rx_clk   131.25 162.15     134.99     150.15     152.65
credit_rx_clk   131.25 171.85     169.41     161.79     167.73
tx_left_clk     131.25 152.09     155.74     158.68     161.00
tx_right_clk    131.25 168.86     166.61     168.46     168.63
=============== ====== ========== ========== ========== ==========

::

  margin-check: FAIL core_clk seed3: 54.95 MHz, +9.9% against 50 MHz, below 55.00 MHz
  margin-check: FAIL core_clk seed4: 53.52 MHz, +7.0% against 50 MHz, below 55.00 MHz

The receive clocks rose by 9 to 33 MHz on three seeds, but seed 2's
``port_b_rx_clk`` path (134.99 MHz) still runs eight LUT4 levels, now from
the published result into the new centres-reached flag, and ``core_clk``
fell below its bar on two seeds on paths that the patch does not touch. Seed
4's runs from the register bus's trace enable at X65/Y49 through the trace
capture's store enables at X83 to X112 and back to X62 (18.69 ns, 14.84 ns
of routing), the path that set every seed of
``runs/63-merged-core-clock-round``. Seed 3's runs inside port A's walker
(18.20 ns, 27 levels with the carry cells). The patch moved the placement,
not those paths, so it was left out of the release, whose netlist is that of
``runs/67-trace-ring-region``. ``placement-seed4.png`` is seed 4.

Not run: the routed crossing, budget and MTBF checks, and the top-level
cases with the patch beyond the CI list.
