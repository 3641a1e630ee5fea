Core clock round on the merged netlist
======================================

The two core clock measures (``runs/61-core-clock-slot-path``,
``runs/62-port-engine-regions``) were placed on the netlist of ``e5ee193``,
which lacks the completion split check (``runs/55-completion-split-rtl``)
and the host receiver's two timing changes
(``runs/54-receiver-out-of-context-attempts``). This record places the
merged tree, ``66015ab``, on the four seeds with the regions of
``runs/62-port-engine-regions``, and once more with a fourth region for the
SDRAM controller, because ``sdram_clk`` had fallen to 105.81 MHz with the
regions.

Both rounds used one synthesis of ``66015ab`` (38,860 LUT4, 26,486
flip-flops, 3,169 CCU2C), ``make pnr-seeds`` with four seeds side by side
and ``flow/margin_check.py`` on the four reports. They ran beside each other
and beside one clean-clone CI run, so the wall times say nothing.

Regions of the merged tree
--------------------------

====================== ======== ====================== ====================== ====================== ======================
Clock                  Bar      Seed 1                 Seed 2                 Seed 3                 Seed 4
====================== ======== ====================== ====================== ====================== ======================
core_clk               55       55.28                  56.45                  56.49                  58.28
sdram_clk              105      110.10                 111.46                 105.13                 106.68
usb_clk                63       110.25                 111.25                 121.29                 109.08
port_a_rx_clk          131.25   153.92                 149.34                 145.43                 147.19
port_b_rx_clk          131.25   156.89                 149.39                 148.35                 148.26
credit_rx_clk          131.25   169.18                 163.96                 167.08                 163.67
tx_left_clk            131.25   156.18                 146.26                 160.36                 159.31
tx_right_clk           131.25   162.65                 155.01                 158.96                 150.78
====================== ======== ====================== ====================== ====================== ======================

::

  margin-check: PASS on seed1 seed2 seed3 seed4

Every seed passed its report with hold clean. Seed 1 uses 54,966 LUT4
(65.7%), 26,347 flip-flops, 1,247 LUT RAM cells and 53 DP16KD. The
``core_clk`` figure clears its 55 MHz bar by 0.28 MHz on seed 1, and
``sdram_clk`` clears 105 MHz by 0.13 MHz on seed 3, so the margin is met
but thin.

The deciding ``core_clk`` path of seeds 1, 3 and 4 starts at the register
bus's trace enable and that of seed 2 at its trace clear, 17.2 to 18.1 ns
with 13.7 to 14.7 ns of routing. The register bus lies at the lower
right (X76 to X84, Y27 to Y76), the trace capture's stores along the top
edge and down the middle of the die between the two engine boxes, and each
path goes from the register bus up to the capture (Y5 to Y17), down to the
middle column (X51 to X59, Y51 to Y68) and back up to a store's write enable
(X70 to X75, Y18 to Y21). The trace enable gates every one of the
seventeen event sources and the flush. The regions leave the trace unit the
top strip and the column between the boxes, which ``placement-seed1.png``
shows (port A magenta, port B teal, trace brown). The family appeared as
seed 1's deciding path without regions in ``runs/61-core-clock-slot-path``
(16.689 ns). The walker's list fetch sizing, which decided every seed in
``runs/62-port-engine-regions``, is no longer the slowest path on any seed.

A fourth region for the SDRAM controller
----------------------------------------

The ``sdram_clk`` paths of ``runs/62-port-engine-regions`` ran inside
``trace.controller`` along the top edge, X61 to X94 at Y2 to Y5, with hops
of 1.5 to 1.6 ns between its LUTs. A region ``sdram_side`` of X44-91 and
Y2-10 held the controller's 1,724 cells beside its pins in banks 0 and 1:

====================== ======== ====================== ====================== ====================== ======================
Clock                  Bar      Seed 1                 Seed 2                 Seed 3                 Seed 4
====================== ======== ====================== ====================== ====================== ======================
core_clk               55       60.56                  57.04                  **54.01**              55.29
sdram_clk              105      122.68                 124.36                 128.35                 119.60
usb_clk                63       115.05                 106.99                 116.58                 107.67
port_a_rx_clk          131.25   133.53                 150.97                 147.19                 133.82
port_b_rx_clk          131.25   153.56                 156.32                 150.24                 148.72
credit_rx_clk          131.25   170.44                 175.53                 175.19                 175.72
tx_left_clk            131.25   161.66                 157.26                 150.40                 164.99
tx_right_clk           131.25   151.13                 157.65                 139.74                 152.58
====================== ======== ====================== ====================== ====================== ======================

::

  margin-check: FAIL core_clk seed3: 54.01 MHz, +8.0% against 50 MHz, below 55.00 MHz

The SDRAM region gives ``sdram_clk`` 119.60 MHz or more, but ``core_clk``
misses its bar on seed 3 on the same trace enable family (18.52 ns, 15.35 ns
of routing), and ``port_a_rx_clk`` falls to 133.53 MHz on seed 1. The
region was not adopted, and the tree keeps the three regions of
``runs/62-port-engine-regions``.

Units out of context
--------------------

``make ooc-release`` on ``b40d64e``, whose RTL is that of ``66015ab``,
passed on seeds 1 to 3 (MHz against 67 for ``port_engine`` and 167 for the
link clocks)::

  port_engine_seed1: ooc: clock: 73.69 MHz against 67.00 MHz, PASS
  host_link_seed1: ooc: pad_clock: 172.5 MHz against 167 MHz, PASS
  host_link_seed1: ooc: slow_clock: 179.5 MHz against 167 MHz, PASS
  port_engine_seed2: ooc: clock: 71.89 MHz against 67.00 MHz, PASS
  host_link_seed2: ooc: pad_clock: 171.6 MHz against 167 MHz, PASS
  host_link_seed2: ooc: slow_clock: 189.9 MHz against 167 MHz, PASS
  port_engine_seed3: ooc: clock: 74.57 MHz against 67.00 MHz, PASS
  host_link_seed3: ooc: pad_clock: 175.5 MHz against 167 MHz, PASS
  host_link_seed3: ooc: slow_clock: 179.4 MHz against 167 MHz, PASS
  ooc-release: PASS on seeds 1 2 3

What was not run
----------------

No routed checks, MTBF, bitstream, full list or coverage were run on these
rounds. The trace enable family was not changed. Taking the enable and
clear into the trace capture through a flop of their own would move the
clock at which a ``TRACE_CONTROL`` write takes effect, which the testbench
and the specification would have to follow, and it was left for a later
change. The floorplan document's tables and picture are those of seed 1 of
the first round above.
