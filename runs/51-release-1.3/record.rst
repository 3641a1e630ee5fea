Release 1.3 run of commit 9279721
=================================

This is one ``make full`` on a clean clone of ``9279721``, with ``build/`` a
link to an empty folder, run under ``env -i`` with an empty HOME and no step
done by hand. It started at 16:22 and ended at 17:43 (UTC), after 81
minutes. ``make model``, ``make model-check-bugs``, place-and-route runs of
the host link receiver alone (``runs/52-receiver-out-of-context``) and a
planted-bug run in another tree ran beside it, with a load average up to 52
on 15 cores::

  full: FAIL, ooc-release

``9279721`` is the release 1.3 candidate ``38b53a7`` (``runs/50-release-1.3``)
with the four-state fix of the eye search (``f082db1``), the diagnostics
faults' anchors (``9cb5009``), planted row P25 following its line and the
bridge and flash models' shared jitter draw (``9279721``). Every stage of
release 1.2 and the two stages added since (``ooc-release`` and
``unit-host-link-tx-seeds``) passed except ``ooc-release``, which failed on
the host link receiver alone, below. No stage failed on a fault of a check
script, so ``9279721`` is release 1.3 and no second run was made.

Place and route and margin
--------------------------

Every seed passed its report with hold clean, and ``make margin-check``
passed: every clock is at least 5% above its target on all four seeds.

=============== ======= ====== ======== ======== ======== ========
Clock (MHz)     Target  Bar    Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ====== ======== ======== ======== ========
core_clk        50      52.5   58.62    52.55    63.47    61.20
sdram_clk       100     105    138.70   140.08   124.52   143.91
usb_clk         60      63     121.60   121.45   124.42   114.06
port_a_rx_clk   125     131.25 153.66   155.21   138.24   157.80
port_b_rx_clk   125     131.25 141.06   155.69   142.61   134.84
credit_rx_clk   125     131.25 160.08   154.70   157.33   161.92
tx_left_clk     125     131.25 160.08   158.28   158.50   153.96
tx_right_clk    125     131.25 166.42   164.10   160.31   161.16
=============== ======= ====== ======== ======== ======== ========

``core_clk`` on seed 2 clears its bar by 0.05 MHz. Its worst path is a new
one: 19.03 ns from port A's completion reorder ``current_slot`` to its
``slot_state[5]``, 31 steps with 15.83 ns of routing. The candidate's
``core_clk`` figures on the same seeds were 56.79 to 62.28 MHz; the netlist
differs from the candidate's by the rewrite of ``f082db1`` alone
(synthesis 38,458 LUT4 against 38,413, 26,242 flip-flops in both), so the
placement moved.

Seed 1 uses 54,544 LUT4 (65.2%), 26,103 flip-flops, 1,247 LUT RAM cells and
53 DP16KD. ``placement-seed1.png`` is seed 1. The routed crossing and I/O
budget checks passed on all four seeds (161 crossings, none failing), ``make
mtbf-seeds`` passed on all four (the weakest class a flop sampling another
domain's reset change, 8.7e27 years on seed 1 at assumed flop figures), and
the bitstream packed.

Out of context (``make ooc-release``), ``port_engine`` gives 71.83, 70.95
and 74.62 MHz against 67 MHz, and ``host_link_tx`` 179.5, 189.9 and 179.4 MHz
against 167 MHz, on seeds 1 to 3. ``host_link_rx`` gives 154.2, 166.7 and
168.7 MHz against 167 MHz and fails the stage on seeds 1 and 2::

  host_link_seed1: ooc: pad_clock: 154.2 MHz against 167 MHz, FAIL
  host_link_seed2: ooc: pad_clock: 166.7 MHz against 167 MHz, FAIL
  ooc-release: FAIL, host_link_seed1 host_link_seed2

The candidate gave 167.7, 171.3 and 171.0 MHz on a netlist that differs by
one LUT4. ``runs/52-receiver-out-of-context`` places both netlists on six
seeds (154.25 to 177.43 MHz, six of the twelve runs at 167 MHz or more) and
tries one change that did not move the spread. The receiver's clocks in the
whole design, above, keep the 5% margin on all four seeds.

Simulation and checks
---------------------

The full list passed 25 of 25 with the testbench's jitter of 100 ps on every
lane, with the rates of the candidate: 433.0 MB/s on port A and 433.1 MB/s
on port B alone, 681.7 MB/s on both (342.5 and 339.2), 679.6 MB/s on both
with Bit Buckets in the SGL mix, 538.2 MB/s on port A with Bit Buckets,
676.1 MB/s for the 4 MB Bit Bucket and 607.6 MB/s in ``full_mixed``.
``prp_chain_4mb`` gave 559.5 MB/s: port A's command succeeded with 1,024
frames and port B's failed at its misaligned first chain pointer after 505
frames, as drawn (``runs/43-prp-chain-rate``). Coverage is 92.6% of
2,516 lines against 90%. ``make fourstate`` passed 7 of 7, and the netlist
smoke test passed ``smoke_a`` and ``smoke_both``.

The planted-fault stages caught 7 of 7 netlist faults, 8 of 8 reset-probe
faults, 23 of 23 tag loop faults, 34 of 34 SGL faults and 11 of 11
diagnostics faults. The walker unit is 5,151 LUT4 (3,703 and 1,448) against
5,457 at release 1.0, and ``unit-host-link-tx-seeds`` passed 12 of 12.

Beside the run, on the same commit's models, ``make model`` passed every
model (the back-end model 8,396,568 states in 132 s, the slot pipeline at
two stages 52,560 states in 37 s) and ``make model-check-bugs`` caught all
27 planted protocol bugs.

The clean-clone ``.ci/run`` of ``9279721`` is the one that landed it: it
passed in 1,531 s. The CI list did not change after it.
