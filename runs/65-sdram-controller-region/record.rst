SDRAM controller region on the merged netlist
=============================================

The six fault changes of ``runs/64-top-level-faults`` were placed and routed
on four seeds with the three regions of ``runs/62-port-engine-regions``
(``make pnr-seeds`` on ``93f2773``, whose netlist is that of ``ae00179``).
``core_clk`` rose to 61.83 MHz or more, but ``sdram_clk`` failed its 100 MHz
target on seed 2 and its 105 MHz bar on seed 3::

  ERROR: Max frequency for clock 'sdram_clk': 96.92 MHz (FAIL at 100.00 MHz)
  margin-check: FAIL sdram_clk seed3: 102.25 MHz, +2.2% against 100 MHz, below 105.00 MHz

Seed 2's path runs from the trace record FIFO's skid flag through the
controller's read and write choice to its next command, 10.32 ns with 8.48 ns
of routing, between X15 and X60 of the top edge. The SDRAM pins take columns
4 to 121 of banks 0 and 1, so the controller has no one place to go. The
region ``sdram_side`` of ``runs/63-merged-core-clock-round`` (X44 to X91, Y2
to Y10, 1,563 cells of ``trace.controller``) was put back on the same netlist.
In that record it cost ``core_clk`` a seed, but ``core_clk`` now has more
room.

=============== ====== ========== ========== ========== ========== ========== ========== ========== ==========
Clock (MHz)     Bar    Without 1  Without 2  Without 3  Without 4  With 1     With 2     With 3     With 4
=============== ====== ========== ========== ========== ========== ========== ========== ========== ==========
core_clk        55     61.90      61.83      62.15      63.34      60.22      63.97      60.89      60.56
sdram_clk       105    113.06     **96.92**  **102.25** 107.85     116.70     109.17     110.31     **104.89**
usb_clk         63     111.37     112.74     113.97     117.87     121.65     111.59     113.22     115.19
port_a_rx_clk   131.25 144.61     145.03     144.76     143.29     144.53     148.13     141.52     147.30
port_b_rx_clk   131.25 145.35     147.21     149.28     143.95     146.74     139.06     **128.24** 142.37
credit_rx_clk   131.25 170.50     169.64     166.69     169.09     179.37     171.61     177.97     174.00
tx_left_clk     131.25 149.30     150.22     155.42     154.30     153.28     143.12     159.34     156.45
tx_right_clk    131.25 161.13     160.80     170.44     167.06     157.33     158.43     166.58     158.18
=============== ====== ========== ========== ========== ========== ========== ========== ========== ==========

With the region every clock meets its target on all four seeds, and
``make margin-check`` misses two bars::

  margin-check: FAIL sdram_clk seed4: 104.89 MHz, +4.9% against 100 MHz, below 105.00 MHz
  margin-check: FAIL port_b_rx_clk seed3: 128.24 MHz, +2.6% against 125 MHz, below 131.25 MHz

The region was adopted in ``0082ab5``, because without it seed 2 fails its
place-and-route report. On seed 4 the slowest ``sdram_clk`` path now runs
from the trace ring's record store at X25 to the controller at X60 and back,
9.53 ns with 8.06 ns of routing: the ring sits outside the region, so the
next measure would hold it beside the controller. Seed 3's ``port_b_rx_clk``
path stays inside port B's receiver at the right edge (5.78 ns of routing in
hops of 0.1 to 1.1 ns), and no region touches that receiver, so its drop
comes from the placement moving and was not examined further.
``placement-seed2-without.png`` and ``placement-seed2-with.png`` are seed 2
of each round.

Not run: hold is clean on every seed that passed its report, but the routed
crossing, budget and MTBF checks were not run on these rounds. The release
run of ``0082ab5`` repeats the round with the region.
