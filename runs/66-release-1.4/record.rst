Release 1.4 run of commit 0082ab5
=================================

This is one ``make full`` on a clean clone of ``0082ab5``, with ``build/`` a
link to an empty folder, run under ``env -i`` with an empty HOME and no step
done by hand. It started at 21:23 and ended at 23:55 (UTC), after 152
minutes. A clean-clone ``.ci/run`` of the
same commit ran beside it for its first 53 minutes, with a load average of
24 to 44 on 15 cores. ``0082ab5`` holds the six fault fixes of
``runs/64-top-level-faults``, their tests, the pin plan generator's
corrected lines and the SDRAM controller region of
``runs/65-sdram-controller-region``::

  full: FAIL, margin-check

Every stage passed except ``make margin-check``, which fails on the
specification's closure margin, not on a fault of a check script, so no
second run was made.

Place and route and margin
--------------------------

Every seed passed its report with hold clean: every clock meets its target
on all four seeds. ``make margin-check`` misses two bars.

=============== ======= ====== ========== ========== ========== ==========
Clock (MHz)     Target  Bar    Seed 1     Seed 2     Seed 3     Seed 4
=============== ======= ====== ========== ========== ========== ==========
core_clk        50      55     60.22      63.97      60.89      60.56
sdram_clk       100     105    116.70     109.17     110.31     **104.89**
usb_clk         60      63     121.65     111.59     113.22     115.19
port_a_rx_clk   125     131.25 144.53     148.13     141.52     147.30
port_b_rx_clk   125     131.25 146.74     139.06     **128.24** 142.37
credit_rx_clk   125     131.25 179.37     171.61     177.97     174.00
tx_left_clk     125     131.25 153.28     143.12     159.34     156.45
tx_right_clk    125     131.25 157.33     158.43     166.58     158.18
=============== ======= ====== ========== ========== ========== ==========

::

  margin-check: FAIL sdram_clk seed4: 104.89 MHz, +4.9% against 100 MHz, below 105.00 MHz
  margin-check: FAIL port_b_rx_clk seed3: 128.24 MHz, +2.6% against 125 MHz, below 131.25 MHz

The figures equal those of the round with the region in
``runs/65-sdram-controller-region``, whose netlist and regions are the
same, and that record gives the two paths. ``core_clk`` keeps 5.22 MHz above
its 55 MHz bar, against 0.28 MHz in ``runs/63-merged-core-clock-round``.

Synthesis gives 38,851 LUT4, 26,574 flip-flops and 53 DP16KD. Seed 1 uses
54,999 LUT4 (65.8%), 26,435 flip-flops, 1,253 LUT RAM cells and 53 DP16KD,
and 78 cells were left out of the regions because their slice is shared
with another region's cell. ``placement-seed1.png`` is seed 1, and
``doc/floorplan.rst`` now gives its tables. The routed crossing check (161
crossings, 133 with routed delays, none failing) and the I/O budget check
(70 pins) passed on all four seeds, ``make mtbf-seeds`` passed on all four,
and the bitstream packed.

Out of context (``make ooc-release``), ``port_engine`` gives 68.88, 70.30
and 75.49 MHz against 67 MHz, ``host_link_rx`` 175.9, 187.3 and 178.4 MHz
and ``host_link_tx`` 179.5, 189.9 and 179.4 MHz against 167 MHz, on seeds 1
to 3.

Simulation and checks
---------------------

The full list passed 36 of 36, with the five new fault cases and the two
transmit reset cases on three seeds each. The rates equal those of release
1.3: 433.0 MB/s on port A and 433.1 MB/s on port B alone, 681.7 MB/s on both
(342.5 and 339.2), 679.6 MB/s on both with Bit Buckets in the SGL mix, 538.2
MB/s on port A with Bit Buckets, 676.1 MB/s for the 4 MB Bit Bucket, 645.5
MB/s in ``full_mixed`` and 559.6 MB/s in ``prp_chain_4mb``, which checks
completion and not a rate. Line coverage is 93.1% of 2,534 lines against
90%. The four-state run passed 7 of 7 checks, the netlist smoke test passed
``smoke_a`` and ``smoke_both``, and the walker's growth bar gives 5,129 LUT4
against 5,457 at release 1.0.

================================ ===============
Planted faults                   Caught
================================ ===============
reset probes                     8 of 8
SGL walker                       34 of 34
link diagnostics                 11 of 11
reorder proof                    3 of 3
tag loop                         27 of 27
netlist                          7 of 7
================================ ===============

The transmitter bench passed on 12 of 12 seeds.

The clean-clone ``.ci/run`` beside it passed in 3,140 s, every one of the
25 planted rows that run caught and the CI list 72 of 72 on the planted
baseline.

Not run
-------

``make model`` and ``make model-check-bugs`` were not run. No model file
changed after ``c808970``, where they passed with 29 of 29 planted protocol
bugs caught (first given here as 30 of 30, a miscount), and the models do
not cover what the six fixes change (``runs/64-top-level-faults``).
