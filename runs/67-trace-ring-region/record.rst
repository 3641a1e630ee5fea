Trace ring region
=================

Release 1.4 (``runs/66-release-1.4``) missed the closure margin on two
clocks. Seed 4's slowest ``sdram_clk`` path ran from the trace ring's record
store at X25/Y3 through the controller at X60/Y9 to a ring LUT at X60/Y30 and
back to X25/Y3, 9.53 ns with 8.06 ns of routing. The ring runs in
``sdram_clk`` alone and feeds the controller's 256-bit burst data, but only
the controller was held in ``sdram_side``, and the ring spread from X25 to
X96 and down to Y61 on every seed. The ring (861 cells, 423 LUT4, 16 LUT RAM
cells) was put into the same region, X44 to X91, Y2 to Y10, on the netlist
of ``fe0557f``, which also carries the reorder's stall after a completion
that ends in its header beat (38,889 LUT4 in synthesis against 38,851).

``make pnr-seeds FLOW_DIR=build/exp1`` and ``flow/margin_check.py`` on the
four seeds, every report passed with hold clean::

  margin-check: PASS on seed1 seed2 seed3 seed4

=============== ====== ========== ========== ========== ========== ========== ========== ========== ==========
Clock (MHz)     Bar    1.4 seed 1 1.4 seed 2 1.4 seed 3 1.4 seed 4 Seed 1     Seed 2     Seed 3     Seed 4
=============== ====== ========== ========== ========== ========== ========== ========== ========== ==========
core_clk        55     60.22      63.97      60.89      60.56      59.42      61.46      62.58      59.96
sdram_clk       105    116.70     109.17     110.31     **104.89** 127.68     114.89     127.21     133.42
usb_clk         63     121.65     111.59     113.22     115.19     121.02     110.23     112.69     112.88
port_a_rx_clk   131.25 144.53     148.13     141.52     147.30     138.33     145.05     134.28     143.97
port_b_rx_clk   131.25 146.74     139.06     **128.24** 142.37     141.78     135.89     139.72     143.91
credit_rx_clk   131.25 179.37     171.61     177.97     174.00     166.31     162.02     163.24     164.58
tx_left_clk     131.25 153.28     143.12     159.34     156.45     147.78     147.62     153.66     160.28
tx_right_clk    131.25 157.33     158.43     166.58     158.18     152.74     163.24     165.40     159.06
=============== ====== ========== ========== ========== ========== ========== ========== ========== ==========

With the ring beside the controller, both now lie within X44 to X91 and Y2
to Y9 on every seed, and the slowest ``sdram_clk`` path (seed 2, 8.70 ns with
6.87 ns of routing) stays inside the controller, from the record FIFO's skid
flag to the next bank choice. Seed 1 uses 55,045 LUT4 (65.8%) and 53 DP16KD.

The two receive clocks pass, but not by much: ``port_a_rx_clk`` gives
134.28 MHz on seed 3 and ``port_b_rx_clk`` 135.89 MHz on seed 2. Seed 3's
``port_a_rx_clk`` path runs inside the receiver's training logic, from a flop
of the eye search through eight LUT levels to the flop of ``aligned`` (7.45
ns, 5.61 ns of routing), the same logic as release 1.4's seed 3 miss of port
B. Seed 2's ``port_b_rx_clk`` path runs from the diagnostics request's
synchronizer through four LUT levels to the held answer (7.36 ns, 6.24 ns of
routing). ``placement-seed4.png`` is seed 4.

Not run: the routed crossing, budget and MTBF checks were not run on this
round. The release run repeats it on the final netlist.
