USB enable LUT region
=====================

The release 1.5 run (``runs/69-release-1.5``) failed ``make
routed-checks`` on seed 3: the USB data bus's output enable reached
``usb_data[2]`` in 4.164 ns against the budget's 4.00 ns allowance. The
enable runs from ``usb.drive`` through one LUT per pad that nextpnr's packer
makes (``usb_data[n]$tr_io$invert_T``). No timed path ends at a pad's
enable, so the placer does not pull those LUTs toward their pads, and on
seed 3 the LUTs of ``usb_data[0]`` to ``[2]`` sat at X44/Y3, at the far end
of the ``sdram_side`` box that now also holds the trace ring, 25 columns
from their pads at X69 and X71.

This trial holds the eight LUTs in a box of their own beside the pads,
``usb_enables``, X66 to X82, Y1 to Y3 (``usb-enable-region.patch``, against
``df39072``). It was placed and routed on the release netlist of
``df39072`` (the synthesis of the release run, copied), with ``make
pnr-seeds``, ``flow/margin_check.py`` and ``make routed-checks`` on the four
seeds::

  port_engine_regions: 8 cells in usb_enables
  margin-check: PASS on seed1 seed2 seed3 seed4
  routed-checks: PASS on seeds 1 2 3 4

=================== ====== ========== ========== ========== ==========
Figure              Bar    Seed 1     Seed 2     Seed 3     Seed 4
=================== ====== ========== ========== ========== ==========
usb/enable_route ns 4.00   1.934      2.163      2.775      2.309
core_clk MHz        55     61.90      61.55      60.02      61.69
sdram_clk MHz       105    128.72     124.33     137.70     131.61
usb_clk MHz         63     112.94     110.75     110.08     104.30
port_a_rx_clk MHz   131.25 137.70     135.30     140.75     137.01
port_b_rx_clk MHz   131.25 136.07     135.39     134.90     137.67
credit_rx_clk MHz   131.25 165.62     164.91     163.03     168.69
tx_left_clk MHz     131.25 158.15     159.21     159.03     164.31
tx_right_clk MHz    131.25 154.87     165.54     159.08     160.44
=================== ====== ========== ========== ========== ==========

On every seed the eight LUTs sit in rows 2 and 3 between X69 and X79, every
report passed with hold clean, and the routed crossing check passed (161
crossings, 133 with routed delays). The placement moved everywhere, as any
constraint change moves it: ``core_clk`` is 60.02 MHz at worst (59.42 in
the release), and the thinnest clock is now ``port_b_rx_clk`` at 134.90 MHz
on seed 3. ``placement-seed3.png`` is seed 3.

``make mtbf-seeds`` passed on the four seeds. Its logs were not kept; the
release 1.6 run (``runs/71-release-1.6``), whose netlist, constraints and
timing figures equal this trial's, gives the weakest class as the two-flop
level synchronizers on seed 3, ``link_a_tx.state_sync.first`` in
``tx_left_clk`` at 4.19 ns of settling time (6.2e23 years at assumed flop
figures), and on seed 1 a flop sampling another domain's reset change at
4.32 ns.

This trial is not a release. The patch went into ``constraints/`` in
``9913f6d``, and one ``make full`` on a clean clone of that commit is the
release 1.6 run (``runs/71-release-1.6``). The patch stays here as it was
tried, against ``df39072``.
