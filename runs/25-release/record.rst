Release runs of commit d8d5bab
==============================

Commit ``d8d5bab`` changes the RTL of the release of ``1c05132`` in three
ways: the unit timing fixes of ``host_link_tx`` and ``port_engine``
(``runs/24-unit-timing``), the SDRAM controller that takes no request before
initialisation (review C3, ``runs/23-unchecked-items``), and the trace ring's
size as a parameter with the design's default (``runs/22-sgl-small-blocks-and-ring-wrap``).
Every release run was made again on it. The place and route also changed its
flow, because the transmitter regions no longer legalised.

Placement regions
-----------------

``make pnr-seeds`` with the regions of ``constraints/floorplan.py`` ran the
static placer's strict legaliser for more than an hour on all four seeds
without a line of log output, and the runs were stopped. The same netlist
with the HeAP placer and the same regions stopped with::

  ERROR: Unable to find legal placement for cell 'link_a_tx.tlp_fifo.pop_LUT4_D_Z_..._LUT4_Z_73'
  of type 'TRELLIS_COMB' after 171739747 attempts, check constraints and utilisation.

The regions had kept each transmitter beside its pins since ``1c05132``,
because the placer had left some of their flops across the die and
``tx_left_clk`` missed on two seeds. The transmitters of ``d8d5bab`` have
shorter paths into the descriptor queue (``runs/24-unit-timing``), and
without regions the static placer met ``tx_left_clk`` on every seed, so
commit ``e272d6d`` removes the regions from the flow. Why the legaliser
could not place the cell inside its box was not found. The static placer's
strict legaliser searches around a cell's current location, so a
constrained cell that global placement leaves outside its region may never
find a site.

Place and route
---------------

Static placer, no regions, the netlist of ``d8d5bab``. Each seed ran the
nextpnr command of ``flow/pnr.sh`` at ``e272d6d`` by hand, in a folder of its
own, and ``flow/pnr_report.py`` then judged it as ``make pnr-seeds`` does.
The runs shared the machine with the full list and coverage.

=============== ======= ======== ======== ======== ========
Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ======== ======== ======== ========
core_clk        50      55.23    57.62    55.66    59.47
sdram_clk       100     123.43   126.60   125.99   125.14
usb_clk         60      126.81   117.18   119.46   111.58
port_a_rx_clk   125     156.79   158.60   151.17   159.72
port_b_rx_clk   125     159.13   159.26   156.91   168.35
credit_rx_clk   125     136.87   138.12   138.62   130.53
tx_left_clk     125     136.33   137.76   128.85   132.89
tx_right_clk    125     146.22   154.99   153.49   155.01
=============== ======= ======== ======== ======== ========

Every clock meets its target on every seed, and hold has no violation on any
seed. Seed 1 uses 50,270 LUT4 (60.1%, carry and RAM halves included),
23,490 flip-flops, 1,239 LUT RAM cells and 53 DP16KD, against 49,927,
23,130, 1,237 and 53 at ``1c05132``. The worst path of seeds 1 and 2 is in
``tx_left_clk``, from the port A TLP FIFO's read side into the transmitter's
doubleword buffer::

  slack   0.665 ns, delay   7.335 ns, posedge $glbnet$tx_left_clk -> posedge $glbnet$tx_left_clk, 21 steps

``placement-seed1.png`` is seed 1. ``ecppack``, with the command of ``make
bitstream``, wrote the image from seed 1. ``sdram_clk`` is 123.43 to 126.60 MHz
against 135.85 to 142.29 at ``1c05132``, and its cause was not looked for.

Routed checks
-------------

``make cdc-routed`` and ``make budget-routed`` passed on every seed, each in
a folder of its own. The crossing check found 107 crossings with routed
delays and none failing, and caught its four planted faults, on each seed.
The budget check found every SDRAM and USB register in the I/O cell beside
its pad and every routed figure within the budget on 70 pins, and caught its
six planted faults, on each seed. The closest crossing to its bound was a
level synchronizer at 2.93 ns against 8 ns (``usb.reset_status_sync``, seed
1). The USB figures that vary between seeds (ns):

=============================== ======== ======== ======== ======== ========
Figure                          Budget   Seed 1   Seed 2   Seed 3   Seed 4
=============================== ======== ======== ======== ======== ========
``usb/enable_route``            2.417    2.102    2.345    2.229    2.127
``usb/txe_decision``            3.500    2.343    2.027    2.615    2.386
``usb/txe_decision_hold``       0.500    0.751    1.313    1.017    0.993
=============================== ======== ======== ======== ======== ========

The routed crossing tables of the clocking plan are rewritten from seed 1.

``make mtbf`` fails on seed 1. Its path model gives the TLP FIFO's
registered ready flop of port B (in ``core_clk``, one of the flops that
sample another domain's reset) a path of 16 LUT levels into the command
slots and a resolution time of -0.54 ns::

  mtbf: FAIL One flop sampling another domain's reset change: MTBF 1.4e-17 years below 100
  (worst core.port_b.tx_mux.tx_valid_LUT4_B_Z_TRELLIS_FF_Q, t_r -0.54 ns)

nextpnr's timer gives 18.11 ns for the worst ``core_clk`` path of the same
run, so no path from that flop is longer and its resolution time is at least
1.89 ns (about 1.8e4 years at the assumed tau and T0). The model, which
adds route delays and a fixed LUT delay along every fan-out, is pessimistic
here and was not corrected. Before the unit timing fixes the same class gave
3.49 ns on ``1c05132``.

Simulation and checks
---------------------

The full list passed 19 of 19 (``make test-full``, eight at a time,
2,495 s for the longest). The rates are those of ``5a85961`` to the tenth,
because no change moves a clock of the engine's behaviour.

========================== ======== ================================================
Entry                      Wall     Result
========================== ======== ================================================
``full_a_400``             1,608 s  port A 433.6 MB/s
``full_b_400``             1,512 s  port B 433.3 MB/s
``full_both_640``          2,337 s  681.6 MB/s (337.8 and 343.8), 17,539 trace records
``full_mixed`` seed 104    1,540 s  pass, 603.6 MB/s with errors and link loss
``prp_chain_4mb``          2,495 s  pass, 682.0 MB/s
``t5_abort_1024_units``    1,827 s  pass, abort frame of 1024 units after the last acknowledgement
``r12_trace_rate``         417 s    1.545 M records/s (24.7 MB/s), no drop
``trace_ring_wrap``        296 s    256-record ring wrapped 12 times, every record compared
``full_a_sgl_48``          246 s    184.6 MB/s with 47.8-byte blocks
``full_a_sgl_32``          351 s    147.4 MB/s with 31.9-byte blocks
``sdram_refresh_capture``  263 s    pass
``t1_duplicate_frames``    163 s    pass
``reset_usb_clk``          65 s     pass
``reset_sdram_clk``        56 s     pass
``error_link_loss``        68, 87 s seeds 204 and 205 pass
``smoke_both``             51-55 s  seeds 201 to 203 pass
========================== ======== ================================================

``make coverage`` gives 91.5% of 2,222 lines (``register_bus`` lowest at
56.5%). ``make fourstate`` passed 7 of 7. ``make netlist-smoke`` passed
``smoke_a`` (233 us simulated in 39 s) and ``smoke_both`` (325 us in 52 s) on
the netlist of ``d8d5bab``. ``make reset-probe-faults`` caught 8 of 8.
``make netlist-planted`` caught 7 of 7 faults planted in copies of that netlist.

CI time
-------

A clean-clone ``.ci/run`` of ``1bf3389`` under ``env -i`` with an empty HOME
passed in 973 s (16.2 minutes) on the quiet machine, against 20.9 minutes for
``468ffac``. The CI list ran eight cases at a time (419 s after a 199 s build,
against 609 s on six), and the host link planted faults four at a time
(about 140 s against 480 s), as ``376a1de`` and ``48772b4`` set.

Not run
-------

The protocol models (``make model``) were not run again, because no model
file changed. ``make context-sgl-planted`` ran on the branch of the SGL
saturation test, not on ``d8d5bab``. The out-of-context timing of the
transmitters was not taken again without regions.
