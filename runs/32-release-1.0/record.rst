Release 1.0 run of commit 6790838
=================================

Release 1.0 is commit ``6790838``. Its record comes from one ``make full`` on
a clean clone of that commit, with ``build/`` a link to an empty folder, run
under ``env -i`` with an empty HOME and the system PATH. No step was done by
hand. The run started at 20:09 and ``scripts/full_summary.py`` reported
``full: PASS`` at 20:39 (UTC). It shared the machine with other simulation
work, so its wall times are those of a loaded machine.

Attempts before the release commit
----------------------------------

Three ``make full`` runs on clean clones came first, and each found a fault
that the hand-made release runs of ``d8d5bab`` had not shown.

================ ============================================================ ===============================
Commit           What failed                                                  Fix
================ ============================================================ ===============================
``8d241a9``      ``fourstate`` at once: Icarus Verilog 13 does not take the    ``139f032``, two comparisons
                 ``inside`` expression that the early segment fetch added to
                 the walker. The four-state run is not in CI, so CI passed.
``139f032``      Two Yosys runs wrote ``build/flow/synth`` side by side,       ``d451f8e``, synthesis as a
                 because the place-and-route and netlist-smoke stages each     stage of its own, and a hash
                 made the netlist in their own ``make``. Stopped.              file for each shell
``d451f8e``      ``test-full``: ``t5_abort_1024_units`` sent 1021 units and    ``6790838``, see below
                 its abort frame came before the last acknowledgement.
                 ``routed-checks``: the USB data bus enable route was
                 2.452 ns on seed 1 and 2.495 ns on seed 3, above the
                 budget's 2.417 ns.
================ ============================================================ ===============================

The early segment fetch reads a Last Segment descriptor as soon as the walk
enters the segment before it. In ``t5_abort_1024_units`` that is about
1.3 ms before the data ends, so the late tail, answered 300 us after its
fetch, failed the command while units were still on their way::

  back end: 1021 data frames on the wire for 1021 units, 1 abort frames (1 accepted,
  0 after an acknowledged last unit, largest 1021 units)

The engine did what the specification says, and the case no longer tested
what it names. The tail is now answered 3 ms after its fetch, with a
completion timeout of 5 ms, and the case passed with an abort frame of 1024
units after the last acknowledgement.

The USB enable route is general routing from the ``usb_drive`` flop to the
output enables of the eight data pads. Its budget figure was the worst routed
delay of an earlier commit, while the two paths that it feeds have two clocks
each (18.59 ns and 14.02 ns of slack at 2.417 ns). It is now an allowance of
4.00 ns, which leaves 17.00 ns and 12.44 ns, and ``make budget-routed`` checks
every seed against it as it does the write decision's allowances. The other
figures of ``d451f8e`` were those of the release commit below, because the
fix changed neither the RTL nor the flow's inputs.

Place and route
---------------

Static placer, no regions, four seeds side by side. Every clock meets its
target on every seed, and no seed has a hold violation.

=============== ======= ======== ======== ======== ========
Clock (MHz)     Target  Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ======== ======== ======== ========
core_clk        50      55.46    54.02    52.63    57.15
sdram_clk       100     124.77   122.16   126.20   119.57
usb_clk         60      124.67   117.05   119.12   122.62
port_a_rx_clk   125     169.43   146.89   153.82   163.27
port_b_rx_clk   125     159.72   160.38   157.70   162.79
credit_rx_clk   125     138.77   147.43   130.16   136.28
tx_left_clk     125     130.68   132.08   132.12   133.58
tx_right_clk    125     151.29   147.67   146.56   149.93
=============== ======= ======== ======== ======== ========

``core_clk`` gives 52.63 MHz at worst against 55.23 MHz on ``d8d5bab``. The RTL
between them adds the early segment fetch and the overlap count with its
end-gap table, and out of context ``port_engine`` already missed 67 MHz on
both (``runs/31-overlapping-completion``). The worst paths of seeds 1 and 2
are in ``tx_left_clk``, as on ``d8d5bab``, and that of seed 3 in
``credit_rx_clk``::

  seed 1  slack 0.348 ns, delay 7.652 ns, tx_left_clk -> tx_left_clk, 23 steps
          from link_a_tx.tlp_fifo.pop_... to link_a_tx.buffer.memory.0.3_DO_2_...
  seed 3  slack 0.317 ns, delay 7.683 ns, credit_rx_clk -> credit_rx_clk, 3 steps
          from clocks.credit_rx_reset_TRELLIS_FF_Q to backend_credit_data$tr_io$IOL

Seed 1 uses the following. Synthesis gives 35,411 LUT4, 23,665 flip-flops and
53 DP16KD before packing.

=========== ======= ========= ======
Resource    Used    Available Share
=========== ======= ========= ======
LUT4        50,807  83,640    60.7%
FF          23,526  83,640    28.1%
LUT RAM     1,247   10,455    11.9%
DP16KD      53      208       25.5%
EHXPLLL     3       4         75.0%
CLKDIVF     4       4         100%
I/O         110     365       30.1%
IOLOGIC     35      224       15.6%
=========== ======= ========= ======

``placement-seed1.png`` is seed 1. ``make bitstream`` wrote the image from
seed 1. The tables of ``doc/floorplan.rst`` and its picture were rewritten
from seed 1, and ``flow/floorplan_report.py --check`` passes against it.

Routed checks and MTBF
----------------------

On each seed the routed crossing check found 124 crossings, 107 of them with
routed delays, none failing, and caught its four planted faults. The I/O
budget check passed on 70 pins and caught its planted faults.

=============================== ========== ======== ======== ======== ========
Figure (ns)                     Budget     Seed 1   Seed 2   Seed 3   Seed 4
=============================== ========== ======== ======== ======== ========
``usb/enable_route``            4.000      2.452    1.972    2.495    2.329
``usb/txe_decision``            3.500      2.061    2.522    2.423    2.544
``usb/txe_decision_hold``       0.500 min  0.809    0.995    0.781    0.912
=============================== ========== ======== ======== ======== ========

``make mtbf-seeds`` passed on all four seeds and caught its two planted
faults. The weakest class is a flop that samples another domain's reset
change, in ``core_clk`` on seeds 1, 3 and 4 (3.89, 3.44 and 3.57 ns of
settling time, at worst 4.9e17 years) and in ``sdram_clk`` on seed 2 (4.80 ns),
with the assumed ``tau`` of 50 ps and ``T0`` of 1 ns.

Simulation and checks
---------------------

The full list passed 20 of 20, eight at a time.

========================== ======== ================================================
Entry                      Wall     Result
========================== ======== ================================================
``full_a_400``             979 s    port A 433.4 MB/s
``full_b_400``             983 s    port B 433.5 MB/s
``full_both_640``          1,457 s  681.6 MB/s (342.5 and 339.1), 16,952 trace records
``full_mixed`` seed 104    976 s    pass, 609.8 MB/s with errors and link loss, 62 abort frames
``prp_chain_4mb``          1,608 s  pass, 682.0 MB/s
``t5_abort_1024_units``    1,280 s  pass, abort frame of 1024 units after the last acknowledgement
``r12_trace_rate``         356 s    1.545 M records/s (24.7 MB/s), no drop
``trace_ring_wrap``        209 s    256-record ring wrapped 12 times, every record compared
``full_a_sgl_48``          148 s    204.9 MB/s with 47.8-byte blocks
``full_a_sgl_32``          288 s    162.8 MB/s with 31.9-byte blocks
``full_a_sgl_416``         114 s    323.4 MB/s with 407.0-byte blocks
``sdram_refresh_capture``  165 s    pass
``t1_duplicate_frames``    89 s     pass
``reset_usb_clk``          42 s     pass
``reset_sdram_clk``        40 s     pass
``error_link_loss``        47, 49 s seeds 204 and 205 pass
``smoke_both``             28-31 s  seeds 201 to 203 pass
========================== ======== ================================================

``make coverage`` gives 91.6% of 2,246 lines against 90% (``register_bus``
lowest at 56.5%). ``make fourstate`` passed 7 of 7. ``make netlist-smoke``
passed the block RAM model check, ``smoke_a`` (233 us simulated in 21 s) and
``smoke_both`` (325 us in 32 s) on the netlist of this commit.

Walker baseline
---------------

``make module-luts`` synthesized each unit alone with the commands of
``flow/synth.sh``. ``command_context`` and ``prp_sgl_walker`` together,
5,457 LUT4, are the baseline of the next release's growth bar.

====================== ====== ====== ================ ====== ========== ======
Module                 LUT4   CCU2C  TRELLIS_DPR16X4  DP16KD TRELLIS_FF Cells
====================== ====== ====== ================ ====== ========== ======
``command_context``    3,874  173    112              0      1,166      5,325
``prp_sgl_walker``     1,583  251    0                4      1,237      3,075
``read_issuer``        4,120  359    66               0      1,753      6,298
``completion_reorder`` 2,093  136    25               16     1,302      3,572
====================== ====== ====== ================ ====== ========== ======

Not run
-------

``make full`` does not run ``make planted``, ``make reset-probe-faults``,
``make netlist-planted``, ``make model`` or the unit tests. Of these, CI runs
``make planted`` and the unit tests on every landing. After the run, ``make
reset-probe-faults`` caught 8 of 8 and ``make netlist-planted`` 7 of 7 in the
same clone. ``make model`` was not run on this commit, and ``port_engine`` was
not timed out of context again on it.

A clean-clone ``.ci/run`` of ``549264e``, which adds this record and changes
no RTL, passed in 723 s.
