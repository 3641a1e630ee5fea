Routed crossing and I/O budget checks on all four seeds
=======================================================

The release record checked the routed crossing delays and the routed SDRAM
and USB I/O budgets on seed 1 only. ``make routed-checks`` now runs
``make cdc-routed`` and ``make budget-routed`` on each seed of
``make pnr-seeds``, and ``make full`` calls it in their place.

The place and route ran with ``make pnr-seeds`` on the RTL, constraints and
floorplan of ``1c05132``, unchanged up to ``48772b4``. It took 43 minutes
for the four seeds side by side, on a machine shared with other runs.

Place and route
---------------

Every clock met its target with hold clean on all four seeds. Seeds 1, 2
and 4 gave the release figures to the hundredth. Seed 3 gave different
figures (``core_clk`` 57.69 against 54.17 MHz), which was not traced to a
cause. Its netlist was synthesized again for this run, and the synthesized
netlist of the release was not kept to compare.

=============== ======= ======== ======== ======== ========
Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ======== ======== ======== ========
core_clk        50      58.18    57.00    57.69    58.90
sdram_clk       100     136.46   142.29   138.48   140.35
usb_clk         60      115.27   124.27   114.35   120.61
port_a_rx_clk   125     160.59   154.11   149.08   145.94
port_b_rx_clk   125     161.34   162.79   160.13   169.66
credit_rx_clk   125     162.92   161.00   160.21   152.65
tx_left_clk     125     140.43   132.17   133.73   130.74
tx_right_clk    125     139.35   142.49   150.81   142.88
=============== ======= ======== ======== ======== ========

``placement-seed3.png`` is seed 3, the one whose placement changed.

Routed checks
-------------

``make routed-checks`` passed on every seed. Each seed's crossing check found
all 64 routed synchronizer and held-data paths within their bounds, and each
caught its four planted faults (a slow gray pointer, a stray crossing, a
reset into a flop that is no synchronizer, and a merged synchronizer moved
to another clock). The closest crossing to its bound was the level
synchronizer ``usb.reset_status_sync`` on every seed::

  seed 1  usb.reset_status_sync  level  port_b_rx_clk  1  3.379  8.000  PASS
  seed 3  usb.reset_status_sync  level  port_b_rx_clk  1  2.472  8.000  PASS
  seed 4  usb.reset_status_sync  level  port_b_rx_clk  1  3.757  8.000  PASS

Each seed's budget check found every SDRAM and USB register in the I/O cell
beside its pad, 11 cell delays equal to the timing database, every routed
figure within the budget on 70 pins, and caught its six planted faults. The
figures that vary between seeds are the USB ones (ns):

=============================== ======== ======== ======== ======== ========
Figure                          Budget   Seed 1   Seed 2   Seed 3   Seed 4
=============================== ======== ======== ======== ======== ========
``usb/enable_route``            2.417    1.984    1.927    1.889    2.032
``usb/txe_decision``            3.500    2.482    2.483    2.889    2.467
``usb/txe_decision_hold``       0.500    1.018    0.975    0.837    1.122
=============================== ======== ======== ======== ======== ========

Not checked
-----------

The routed checks take nextpnr's delays of the slow speed grade. No fast
corner exists in the open timing model, so the hold figures have none. The
cause of the change on seed 3 was not looked for.
