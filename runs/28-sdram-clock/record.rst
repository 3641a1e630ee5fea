SDRAM clock after the release of d8d5bab
========================================

``sdram_clk`` fell from 135.85 to 142.29 MHz on the four seeds of ``1c05132``
to 123.43 to 126.60 MHz on those of ``d8d5bab``. The cause is the gate that
review C3 added to the SDRAM controller's ready (``access_ready =
!request_valid && initialised``, commit ``2348745``). The placement regions
and the SDRAM I/O registers are not the cause. No fix is committed.

Paths
-----

On seed 1 of ``d8d5bab`` the worst path runs from the readout FIFO's write
pointer (``trace.readout_fifo.write_gray``) through its full compare, five
LUTs in a chain, to ``staging_pop`` and through the carry chain of the
ring's staging count (``trace_ring.sv`` staging counters). It has 8 logic
levels (7 LUTs and a carry sum) and is 70% routing::

  clk-to-q  0.40  0.40 Source trace.readout_fifo.write_gray_TRELLIS_FF_Q.Q
  routing   0.87  1.26 Net trace.readout_fifo.write_gray[0] (88,20) -> (90,19)
  routing   0.72  7.80 Net ..._CCU2C_A1_S0[1] (87,15) -> (89,16)
  setup     0.00  8.10 Source ..._LUT4_Z_1_A_TRELLIS_FF_Q.DI
  2.39 ns logic, 5.71 ns routing

Seed 4 has the same path (7.99 ns), seed 3 the same compare into the
reader's ``reserved`` count, and seed 2 the controller's command decision
(7.90 ns, 77% routing). On seed 1 of ``1c05132`` the worst path was the
reader's record pointer into its own adder (7.33 ns, 2.57 ns logic).

The routed delays of each run were read back through nextpnr's Python API
and summed along every path with fixed cell delays (this reproduces
nextpnr's worst path to 0.03 ns). The worst delay in ns and logic levels
between two groups of flops, seed 1:

============================================== ========== ========== ==========
Path                                           1c05132    d8d5bab    d8d5bab,
                                                                     C3 undone
============================================== ========== ========== ==========
readout write pointer to staging count         6.46, 5    8.09, 8    6.27, 7
readout write pointer to ``reserved``          6.23, 5    7.83, 8    7.12, 7
controller timers to command state             7.15, 8    7.90, 8    7.47, 8
ring writer to controller request flags        6.35, 7    6.63, 9    5.69, 8
============================================== ========== ========== ==========

The request flags' enable takes ``access_ready``, so the gate adds a LUT
there. The readout compare does not depend on ``access_ready`` at all. Yosys
(ABC9) maps the whole design at once, and with the gate it mapped the
compare and ``staging_pop`` one LUT deeper (5 levels against 4). A fresh
synthesis of ``d8d5bab`` gives a netlist identical to that of the release,
so the difference comes from the one line.

Runs
----

Static placer, seed 1 or 2, the LPF and clock sites of the release, one
core each. "C3 undone" is the RTL of ``d8d5bab`` with ``access_ready =
!request_valid``. "Registered ready" keeps C3's behaviour with
``access_ready`` a flop set where ``!request_valid && initialised`` will
next be true, checked against that form by an assertion (``unit-trace`` 23
of 23, ``unit-control`` 53 of 53, ``unit-control-trace-init`` 4 of 4, and a
planted early set caught by the assertion).

============================= ======= ==== ========= ========================== ============
Netlist                       Regions Seed sdram_clk Other clocks               Hold
============================= ======= ==== ========= ========================== ============
``1c05132``                   yes     1    136.46    met                        0 violations
``1c05132``                   no      1    134.77    tx_left_clk 123.46 fails   0 violations
``d8d5bab`` (release)         no      1    123.43    met                        0 violations
``d8d5bab`` (release)         no      2    126.60    met                        0 violations
``d8d5bab``, C3 undone        no      1    135.83    met                        0 violations
``d8d5bab``, C3 undone        no      2    135.59    credit_rx_clk 123.90 fails 0 violations
``d8d5bab``, registered ready no      1    128.19    met                        0 violations
``d8d5bab``, registered ready no      2    120.96    met                        0 violations
============================= ======= ==== ========= ========================== ============

The run of ``1c05132`` with regions gives exactly the release figure, so the
flow is repeatable. Without the regions ``sdram_clk`` lost only 1.7 MHz.
The registered ready gained 4.8 MHz on seed 1 and lost 5.6 MHz on seed 2. Its
seed 2 path is the controller's command decision (8.27 ns, 78% routing), and
its netlist keeps the deeper readout compare, so it was not committed.

A lasting fix takes the readout FIFO's compare out of the staging and
``reserved`` counts, for example by the FIFO's registered ready
(``READY_REGISTER``) in ``trace_unit``. That file lies outside the SDRAM
controller and its constraints, and it was not tried.

Not run
-------

Seeds 3 and 4 were not run for any variant, and ``make budget-routed`` and
``make cdc-routed`` were not run on these layouts. ``make ooc`` was not run.
``make lint``, ``make cdc`` and the CI list were not run, because no RTL is
committed.
