Release 1.2 run of commit d090e30
=================================

Release 1.2 is commit ``d090e30``. It adds to release 1.1 (``5168fbe``) the
link bring-up diagnostics of the two host receivers and the credit receiver,
the clock monitor, the register bus's wait with its timer and read number and
USB status ``0x03``, the transmit path and port engine timing changes, the
closure-margin changes of ``runs/36-closure-margin`` (round 4), the trace
ring corner cases, and the release checks of ``runs/37-release-checks``. Its
record comes from one ``make full`` on a clean clone of that commit, with
``build/`` a link to an empty folder, run under ``env -i`` with an empty
HOME. No step was done by hand. The run started at 05:51 and ended at
07:06 (UTC), after 74 min 34 s, with ``full: FAIL``, on three stages::

  full: FAIL, margin-check mtbf-seeds reset-probe-faults

They are the closure margin, which the specification's own rule sets and
which is a known miss, and two checks of the project whose scripts did not
follow the release's RTL. Every other stage passed. A first start of the run on ``2d905c6`` was stopped at once, because ``make
fourstate`` failed to elaborate (below), and ``d090e30`` fixes that.

A clean-clone ``.ci/run`` of ``d090e30`` ran beside it and passed in 1,906 s
(31.8 minutes, with the load of the full run, which reached 30). An earlier
one of ``f7f6d35``, whose RTL differs only by the cast below, passed in
1,198 s with two planted-bug rows running beside it. After the run, a clean-clone ``.ci/run``
of ``2673f48`` (this commit with the two script fixes below and this
record) passed in 1,049 s with nothing beside it.

Place and route
---------------

Static placer, no regions, four seeds side by side. Seeds 1 to 3 meet every
clock. Seed 4 misses ``core_clk`` at 49.24 MHz, so its place-and-route report
fails. The requirements' rule of the committed seed (1) and at least one
other holds. No seed has a hold violation. The figures equal those of round
4 in ``runs/36-closure-margin``, whose RTL is the same.

=============== ======= ====== ======== ======== ======== ========
Clock (MHz)     Target  Bar    Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ====== ======== ======== ======== ========
core_clk        50      52.5   61.82    64.56    63.07    *49.24*
sdram_clk       100     105    129.47   131.32   127.99   122.50
usb_clk         60      63     117.91   118.25   124.80   117.44
port_a_rx_clk   125     131.25 154.97   151.03   148.70   154.58
port_b_rx_clk   125     131.25 133.92   150.90   154.92   157.90
credit_rx_clk   125     131.25 159.85   154.68   154.32   147.58
tx_left_clk     125     131.25 *128.02* 135.70   147.56   *129.02*
tx_right_clk    125     131.25 162.28   152.91   157.31   164.99
=============== ======= ====== ======== ======== ======== ========

Figures below the closure bar are marked. ``make margin-check`` fails with
four misses::

  margin-check: FAIL seed4: build/flow/seed4/summary.txt missing, the seed did not pass its place-and-route report
  margin-check: FAIL core_clk seed4: 49.24 MHz, -1.5% against 50 MHz, below 52.50 MHz
  margin-check: FAIL tx_left_clk seed1: 128.02 MHz, +2.4% against 125 MHz, below 131.25 MHz
  margin-check: FAIL tx_left_clk seed4: 129.02 MHz, +3.2% against 125 MHz, below 131.25 MHz

The worst path of seed 4 is the drain arbiter's replay choice, and that of
seed 1 the credit lock's synchronizer into the transmit clock, as
``runs/36-closure-margin`` reads them::

  slack -0.310 ns, delay 20.310 ns, core_clk, 59 steps
      from core.drain.head_number_TRELLIS_FF_Q_2
      to   core.drain.stage_start[0]_TRELLIS_FF_Q_133
  slack  0.189 ns, delay  7.811 ns, tx_left_clk, 17 steps (seed 1)
      from backend_tx.locked_sync.first_TRELLIS_FF_DI

Against release 1.1 the receive and transmit clocks rose on most seeds,
``tx_left_clk`` from 125.36 to 128.02 MHz at worst, while ``core_clk`` fell
from 53.22 to 49.24 MHz at worst and rose on the other three seeds.

Seed 1 uses 54,083 LUT4 (64.7%, carry and RAM halves included), 25,821
flip-flops, 1,247 LUT RAM cells and 53 DP16KD, against 51,444, 23,874, 1,247
and 53 in release 1.1. Synthesis gives 37,985 LUT4 and 25,960 flip-flops
against 35,892 and 24,013, so release 1.2 adds 2,093 LUT4 and 1,947
flip-flops, of which the diagnostics account for 1,913 and 1,720
(``runs/38-link-diagnostics-cost``) and the transmit path, port engine and
closure-margin changes for the rest. ``placement-seed1.png`` is seed 1, and ``make bitstream`` wrote the
image from it.

Routed checks and MTBF
----------------------

On each seed the routed crossing check found 133 crossings with routed
delays and none failing, and caught its four planted faults. The structural
check lists 161 crossings and 61 reset-domain crossings. The I/O budget
check passed on 70 pins and caught its planted faults.

=============================== ========== ======== ======== ======== ========
Figure (ns)                     Budget     Seed 1   Seed 2   Seed 3   Seed 4
=============================== ========== ======== ======== ======== ========
``usb/enable_route``            4.000      2.385    2.247    1.864    2.301
``usb/txe_decision``            3.500      2.157    2.082    2.319    1.860
``usb/txe_decision_hold``       0.500 min  0.919    0.818    0.838    0.895
=============================== ========== ======== ======== ======== ========

``make mtbf-seeds`` failed on every seed::

  mtbf: FAIL no routed first stage for monitor.lock_sync

The clock monitor synchronizes the three PLL lock outputs into ``core_clk``
with a level synchronizer, the first of its kind whose first stage is fed by
a PLL and not by a flop, and ``scripts/mtbf.py`` took only flop-fed first
stages. The check did as it should, failing on a listed synchronizer that it
could not find, and the design was not at fault. Commit ``3f00448`` counts a
PLL-fed first stage and gives the lock the assumed bound of one change a
microsecond. ``make mtbf-seeds`` with that script on this run's four routed
seeds then passed on all four. The weakest class is a flop that samples
another domain's reset change, on seed 4, at 3.36 ns of settling time in
``core_clk`` (9.5e16 years at the assumed ``tau`` of 50 ps and ``T0`` of
1 ns), in the drain arbiter whose path also decides that seed's clock.

Simulation and checks
---------------------

The full list passed 25 of 25, eight at a time, on a loaded machine. The
testbench now draws each lane's skew from the case seed, with a generator of
its own that leaves the commands' random stream alone, so the links train to
other taps and the rates moved a little against release 1.1.

========================== ======== ================================================
Entry                      Wall     Result
========================== ======== ================================================
``full_a_400``             2,128 s  port A 434.0 MB/s
``full_b_400``             2,020 s  port B 433.3 MB/s
``full_both_640``          3,104 s  671.8 MB/s (324.3 and 347.5)
``full_both_sgl_bb_640``   1,712 s  674.1 MB/s (353.9 and 320.1), SGLs with Bit Buckets
``full_a_sgl_bb_400``      1,058 s  port A 582.9 MB/s, SGLs with Bit Buckets
``bit_bucket_4mb``         698 s    pass, 676.1 MB/s, a 4 MB command that is one Bit Bucket
``full_mixed`` seed 104    1,989 s  pass, 614.3 MB/s with errors and link loss
``prp_chain_4mb``          2,754 s  pass, 559.3 MB/s
``t5_abort_1024_units``    2,364 s  pass, abort frame of 1024 units after the last acknowledgement
``r12_trace_rate``         452 s    pass, 667.8 MB/s with 64-byte completions
``trace_ring_wrap``        368 s    pass, 668.5 MB/s
``trace_reader_lapped``    267 s    pass
``trace_drop_wrapped``     92 s     pass
``full_a_sgl_48``          268 s    212.3 MB/s with 47.6-byte blocks
``full_a_sgl_32``          367 s    164.5 MB/s with 32.1-byte blocks
``full_a_sgl_416``         221 s    331.7 MB/s with 394.5-byte blocks
others                     66-367 s ``sdram_refresh_capture``, ``t1_duplicate_frames``, ``reset_usb_clk``, ``reset_sdram_clk``, ``error_link_loss`` (two seeds), ``smoke_both`` (three seeds) pass
========================== ======== ================================================

``prp_chain_4mb`` gave 682.0 MB/s in release 1.1. The case checks that its
4 MB command completes and that the one with a misaligned chain pointer
fails, not a rate, and the cause of the change was not examined.

``make coverage`` gives 92.6% of 2,499 lines against 90%. ``make
fourstate`` passed 7 of 7. ``make netlist-smoke`` passed the block RAM model
check, ``smoke_a`` and ``smoke_both`` on the netlist of this commit.
``make module-luts`` gives the walker unit 5,151 LUT4 (``command_context``
3,703 and ``prp_sgl_walker`` 1,448), 5.6% below the release 1.0 baseline of
5,457, and passes its bar of 6,003.

Planted faults
--------------

The planted-fault stages ran in the release run for the first time.

================================ ======== =========== ===========================================
Stage                            Wall     Result      Note
================================ ======== =========== ===========================================
``make netlist-planted``         1,469 s  7 of 7
``make unit-tagloop-planted``    3,028 s  23 of 23
``make context-sgl-planted``     1,329 s  34 of 34
``make diag-planted``            1,026 s  11 of 11
``make reset-probe-faults``      1,694 s  5 of 8      three faults no longer planted, below
================================ ======== =========== ===========================================

``make reset-probe-faults`` failed on three of its own faults, as its stage
is meant to when a fault's line moves. ``count_never_taken`` and
``count_after_lock`` replaced ``good_run >= 3'(LOCK_GOOD - 1)``, which the
closure-margin change now uses in two flags held a clock ahead and in their
simulation check, and ``idle_before_flow_control`` restarted the
flow-control timer without its new flag. In each copy the flag's simulation
check stopped the run before the probe could see the fault::

  %Error: credit_rx.sv:645: Assertion failed in tb_top.dut.credit: credit_rx tb_top.dut.credit: aligner flags differ from its state
  %Error: host_link_tx.sv:608: Assertion failed in tb_top.dut.link_a_tx: host_link_tx tb_top.dut.link_a_tx: fc_timer_due differs from the timer

Commit ``62b8233`` plants the two count faults on the message flag and its
check, and the flow-control fault with its flag, so that the probe and not
the flag check has to see each. ``make reset-probe-faults`` on a clean clone
of ``3f00448``, whose RTL equals this commit's, then caught 8 of 8 in 1,507 s.

``make planted`` in the clean-clone ``.ci/run`` caught all 18 rows that it
runs, P19, P21 and P22 on the diagnostics lines among them, and reported
P01, P18 and P20 as listed misses and P09 as equivalent. The CI list passed
54 of 54.

The fourstate failure
---------------------

The first start of the run, on ``2d905c6``, failed ``make fourstate`` in its
first minute::

  rtl/core/command_context.sv:285: error: This assignment requires an explicit cast.

The port engine's timing change (``8cd7929``) assigns a conditional of two
enum constants to the command slot's state, which Icarus does not take
without a cast. That change was tested with Verilator, Yosys and the unit
tests, but ``make fourstate`` was not run on it. ``d090e30`` adds the cast,
which changes no value, and the run was started again on it.

What failed or went unchecked
-----------------------------

* ``make margin-check`` fails, as above. It stays in the known issues.
* ``make mtbf-seeds`` and ``make reset-probe-faults`` failed on scripts that
  did not follow the release's RTL. Both were fixed after the run, and each
  passed when run again on the same RTL, but not inside this ``make full``.
* ``make full`` does not run ``make model``. No pipeline stage of a Murphi
  model changed in release 1.2, and the models were not run on this commit.
* Out of context, ``port_engine`` and ``host_link_tx`` were timed on their
  own commits (``runs/35-port-engine-timing``, ``runs/34-transmit-path``), not
  on this one.
