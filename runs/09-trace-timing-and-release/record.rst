Trace admission timing and the release runs
===========================================

The first routed runs with the trace unit, the USB bridge and the register
bus at the top level (integration commit ``0fdfb6d``, four seeds) failed
``core_clk`` on every seed, while every other clock met its target.

=========== ============================ ==========================
Seed        core_clk, placement estimate core_clk, routed
=========== ============================ ==========================
1           38.83 MHz                    36.10 MHz
2           35.21 MHz                    not routed, stopped
3           35.03 MHz                    not routed, stopped
4           35.03 MHz                    35.70 MHz
=========== ============================ ==========================

Cause and fix
-------------

The critical path ran from the port engines' event logic through the trace
capture's admission of seventeen sources: one running sum over all of them
(``rank``, a carry chain per source), the accept decision against the free
queue entries, a second running sum for the accepted count, and the queue
occupancy. From the routed report of seed 4::

  clk-to-q  0.40  0.40 Source core.port_a.issuer.trace_timeout_TRELLIS_FF_Q_4.Q
  logic     0.18  5.07 Source trace.capture.store[5].events.write_enable_...
  logic     0.35 12.44 Source trace.capture.store[11].events.write_enable_...
  logic     0.33 19.11 Source $nextpnr_CCU2C_551$CCU2_COMB0.F
  logic     0.35 26.78 Source trace.capture.head_load_...

Commit ``ca9f25e`` registers the events at the capture's input, keeps the
clock of their arrival for the timestamp, counts the sources in groups of
four whose counts are added in a short chain, and pushes a group when any
event is accepted rather than when the accepted count is not zero. The
out-of-context wrapper was given the seventeen sources of the top level
(it had fourteen) and times at 68.96 MHz against 67 MHz.

Seed 1 was routed again with that capture on the integration RTL.

=============== ======= ==========================
Clock           Target  Seed 1, routed
=============== ======= ==========================
core_clk        50      54.88 MHz
sdram_clk       100     104.41 MHz
usb_clk         60      113.62 MHz
port_a_rx_clk   125     152.21 MHz
port_b_rx_clk   125     154.68 MHz
credit_rx_clk   125     157.36 MHz
tx_left_clk     125     129.18 MHz
tx_right_clk    125     142.71 MHz
=============== ======= ==========================

Hold had no violation. The device use was 49,245 LUT4 (58.9%, carry and
RAM halves included), 22,775 flip-flops, 1,229 LUT RAM cells (the trace
queue is 17 stores of 16 entries of 94 bits, most of them) and 53 DP16KD.
``placement_seed1.png`` is that run. Its worst paths by slack were in
``tx_left_clk`` (0.26 ns, the credit lock level into the back-end
transmitter's frame head) and ``sdram_clk`` (0.42 ns). Routing took about
40 minutes, against 11 for the design without the trace unit, and seed 2 of
the same RTL still had about 115,000 overused wires after 26 minutes of
routing when it was stopped to free the machine.

Release runs
------------

The final RTL (``e47a34c``) was placed and routed on four seeds. Hold had no
violation on any seed. ``sdram_clk`` met its target only on seed 2, so the
committed seed fails.

=============== ======= ======== ======== ======== ========
Clock           Target  Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ======== ======== ======== ========
core_clk        50      50.96    55.93    56.46    54.87
sdram_clk       100     99.53    102.06   95.01    99.30
usb_clk         60      119.67   127.55   124.70   120.47
port_a_rx_clk   125     172.89   171.03   149.68   165.40
port_b_rx_clk   125     160.33   171.44   172.86   159.64
credit_rx_clk   125     143.68   137.55   134.41   130.70
tx_left_clk     125     134.84   129.48   125.44   130.21
tx_right_clk    125     141.24   151.22   136.97   141.58
=============== ======= ======== ======== ======== ========

The design used 49,464 LUT4 (59.1%), 22,790 flip-flops, 1,229 LUT RAM cells
and 53 DP16KD. ``placement_final_seed2.png`` is seed 2. Its worst slack was
0.20 ns in ``sdram_clk``, from the SDRAM controller's request register to its
address register in 31 steps, and the same path limits the failing seeds.
The controller times at 143.7 MHz out of context, so the loss is in the
spread of the full design's placement. Registering the decoded row, column
and bank of a request, and the issue decision, one clock earlier is the
planned fix, not yet made.

The netlist smoke test did not build: Verilator stops on the tristate
buffers of the SDRAM data pads in the netlist (``Unsupported: tristate in
top-level IO``).

The figures below come from the commits named in each row. The RTL did not
change after ``e47a34c``, and the RTL of ``612fff3`` differs from it only in
the trace capture's input register (``ca9f25e``, ``e47a34c``), the SDRAM bank
pins between commands and the receiver's link-loss counter.

=================================== ============================================ ==========
Run                                 Result                                       Commit
=================================== ============================================ ==========
``full_a_400``                      433.9 MB/s, pass                             ``612fff3``
``full_b_400``                      433.3 MB/s, pass                             ``612fff3``
``full_both_640``                   681.6 MB/s, pass                             ``612fff3``
``full_mixed`` seed 104             634.7 MB/s with link losses and errors, pass ``612fff3``
``r12_trace_rate``                  668.1 MB/s, 2,872 records, no drop           ``612fff3``
``smoke_both`` 201 to 203           pass                                         ``612fff3``
``error_link_loss`` 204, 205        pass                                         ``612fff3``
``t1_duplicate_frames``             pass                                         ``612fff3``
``prp_chain_4mb``                   1024 units over three list pages, pass       ``612fff3``
``reset_usb_clk``                   pass                                         ``612fff3``
``reset_sdram_clk``                 pass                                         ``4f1e88d``
Line coverage, CI list              91.0% of 2,160 lines                         ``0cf29e8``
``.ci/run``, clean clone            pass, 23.0 minutes                           ``4f1e88d``
``make fourstate``                  7 of 7                                       ``e47a34c``
=================================== ============================================ ==========

The coverage report's lowest files are ``register_bus`` (50.8%, most
registers are only read at the end of a run), ``backend_link_tx`` (71.5%)
and ``async_fifo`` (79.3%).

What was not finished before the changes landed is listed in the README's
open list with its state at that time.
