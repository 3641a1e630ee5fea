Release 1.3 run of commit 38b53a7
=================================

This is one ``make full`` on a clean clone of ``38b53a7``, with ``build/`` a
link to an empty folder, run under ``env -i`` with an empty HOME and no step
done by hand. It started at 12:19 and ended at 13:43 (UTC), after 83
minutes, with a clean-clone ``.ci/run`` and ``make model`` beside it (load
average above 30 on 15 cores)::

  full: FAIL, fourstate diag-planted

``38b53a7`` adds to release 1.2 the eye search's position rule and minimum
window width, the testbench jitter and eye search cases, the diagnostics
coverage cases, the drain arbiter and tag loop timing changes, the credit
lock's fixed slice, the planted-bug baseline, the transmitter bench's
per-pass bound and the new full-run stages ``ooc-release`` and
``unit-host-link-tx-seeds``. Both failing stages failed on faults of this
tree that later commits fix, listed below, so ``38b53a7`` is not a release.
No second ``make full`` was run on the fixed commit.

Place and route and margin
--------------------------

Every seed passed its report with hold clean, and ``make margin-check``
passed for the first time: every clock is at least 5% above its target on
all four seeds. The figures equal round 2 of
``runs/49-closure-margin-1.3``, whose RTL and constraints are the same.

=============== ======= ====== ======== ======== ======== ========
Clock (MHz)     Target  Bar    Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ====== ======== ======== ======== ========
core_clk        50      52.5   56.79    62.28    61.73    59.51
sdram_clk       100     105    110.19   128.88   118.13   131.48
usb_clk         60      63     110.39   116.80   106.51   106.59
port_a_rx_clk   125     131.25 151.98   143.91   144.82   150.90
port_b_rx_clk   125     131.25 149.70   159.16   149.70   154.46
credit_rx_clk   125     131.25 151.01   147.17   158.98   158.70
tx_left_clk     125     131.25 154.32   162.42   156.20   151.65
tx_right_clk    125     131.25 149.41   152.86   158.35   157.04
=============== ======= ====== ======== ======== ======== ========

Seed 1 uses 54,535 LUT4 (65.2%), 26,103 flip-flops and 53 DP16KD.
Synthesis gives 38,413 LUT4 and 26,242 flip-flops, against 37,985 and
25,960 in release 1.2. ``placement-seed1.png`` is seed 1. The routed
crossing and I/O budget checks passed on all four seeds, ``make
mtbf-seeds`` passed on all four, and the bitstream packed.

Out of context (``make ooc-release``), ``port_engine`` gives 71.83, 70.95
and 74.62 MHz against 67 MHz, and ``host_link_rx`` 167.7, 171.3 and
171.0 MHz and ``host_link_tx`` 179.5, 189.9 and 179.4 MHz against 167 MHz on
seeds 1 to 3. ``host_link_rx`` keeps 0.7 MHz on seed 1.

Simulation and checks
---------------------

The full list passed 25 of 25 with the testbench's jitter of 100 ps on every
lane: 433.0 and 433.1 MB/s on one port, 681.7 MB/s on both, 679.6 MB/s on
both with Bit Buckets, 538.2 MB/s on port A with Bit Buckets, 676.1 MB/s for
the 4 MB Bit Bucket, and 607.6 MB/s in ``full_mixed``. ``prp_chain_4mb``
gave 559.5 MB/s with port B's command failing at its first chain pointer
after 505 frames (an earlier form of this record said port A; the case log
names port 1), which ``runs/43-prp-chain-rate`` explains. Coverage is 92.6% of 2,516 lines.
The netlist smoke test passed, and 7 of 7 netlist faults, 8 of 8 reset-probe
faults, 23 of 23 tag loop faults and 34 of 34 SGL faults were caught. The
walker unit is 5,151 LUT4, and ``unit-host-link-tx-seeds`` passed 12 of 12.

What failed
-----------

``make fourstate`` did not elaborate::

  rtl/link/host_link_rx.sv:522: error: Array index expressions must be constant here.

The eye search rotates its change positions with a part-select of a packed
row indexed by the loop variable, which Icarus does not take. ``f082db1``
moves the rotation into a continuous assignment with the same value, and
``make fourstate`` then passed 7 of 7. The eye search change was tested
with Verilator and Yosys only, as release 1.2's port engine change had been.

``make diag-planted`` counted 9 of 11. ``transition_always_set`` was not
planted, because the lane result line it plants on gained the too-narrow
bit, and ``first_tap_off`` failed 32 checks but not with the message that
the stage expects, which the jitter testbench rewrote. ``9cb5009`` follows
both, and ``make diag-planted`` then caught 11 of 11 in 13 minutes.

The clean-clone ``.ci/run`` of ``38b53a7`` failed after 3,137 s in ``make
planted`` on row P25::

  planted bug P25: operator assign-zero no longer fits line 342, FAIL

P25 was drawn on an earlier form of the eye search's width test, which was
later rewritten over two lines. ``f082db1`` joins the statement and lets the
row follow it. The other 20 rows were caught, and every other CI stage
passed. ``make model`` beside the run failed ``slot_pipeline_two_stages``
with no result within 300 s on the loaded machine; the models did not
change since ``5168fbe``.

A clean-clone ``.ci/run`` of ``32fcfef`` (``f082db1`` with this record and
the README) passed in 1,488 s with nothing beside it: the CI list 60 of 60
and all 21 run planted rows caught, P25 by ``diag_clock_stop``. Not run on
the fixed commit: ``make full`` and ``make model`` on a quiet machine.
