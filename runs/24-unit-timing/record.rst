Host link transmitter and port engine out of context
=====================================================

Two units missed the out-of-context aim of a third above their clocks:
``host_link_tx`` on ``slow_clock`` (167 MHz) and ``port_engine`` on the core
clock (67 MHz). Both were placed and routed alone with nextpnr (LFE5U-85F,
CABGA554, speed grade 8, static placer) on seeds 1, 2 and 3, three runs at a
time. The flows now take the seed from ``OOC_SEED``::

  OOC_SEED=n tb/unit/host_link/ooc.sh host_link_tx
  OOC_SEED=n make ooc MODULE=port_engine CLOCK=clock MHZ=67

The cell names in the nextpnr report come from Yosys's ``autoname`` pass
and often name a neighbouring net. To read the paths, each unit was also
synthesized once without that pass, so that nets keep their RTL names. Those
runs were used only to read paths, and their figures are not in the tables.

Every fix below computes the same values at the same clock as before. No
clock of latency was added anywhere, so the contracts of the specification
and the microarchitecture hold as written. Where a value is now carried in a
new register, a simulation check compares it with the direct form on every
clock of every simulation.

host_link_tx
------------

All three seeds failed on paths into the loader's descriptor queue, six LUTs
deep and about three quarters routing. Seeds 1 and 2 ran from a register of
the sender, seed 3 within the loader, and the run without ``autoname``
showed the path from ``flush_seen``::

  clk-to-q  0.40  0.40 Source $auto$ff.cc:337:slice$5820.Q
  routing   1.00  1.40 Net flush_seen (60,73) -> (60,79)
  routing   0.12  5.72 Net $abc$36695$descriptor_count$1046[2] (51,77) -> (51,77)
  1.48 ns logic, 4.24 ns routing

``descriptor_count`` takes the loader's push and the sender's pop in one
clock. The pop compared the byte index, the sender state and the chosen word,
and decoded the link loss from the 4-bit receiver status. The pop is now
armed on the byte before the last (``pop_armed``, from the same next choice
that loads ``choice``) and gated only by the three loss inputs, and the
receiver's up state is kept as a flag (``receiver_up``) beside
``receiver_status``. The full test of the queue uses ``descriptor_count[2]``,
because the count never exceeds four.

Planted bug P11 followed the byte compare to the ``pop_armed`` line. A pop
armed one byte early stops ``unit-host-link-tx`` at its new check::

  %Error: host_link_tx.sv:589: Assertion failed in host_link_tx_tb.dut: host_link_tx host_link_tx_tb.dut: armed pop differs from the pop on the last byte

After the fix the worst paths are still six LUTs deep. They run within the
loader on seeds 1 and 2, and from the buffer read to the sender's next word
on seed 3.

port_engine
-----------

Four paths crossed unit boundaries, each more than 11 ns of routing. Each
fix moved the worst path on to the next one.

* The completion valid went from the dispatch's beat store through the header
  decode, including the 64-bit command window compare, to the tag lookup
  address and on through the issuer's 32-way reads to ``lookup_state``
  (18 LUTs on seed 2 before)::

    clk-to-q  0.40  0.40 Source dispatch.read_select_LUT4_C_Z_TRELLIS_FF_DI.Q
    routing   1.68  5.08 Net dispatch.header_kind_..._LUT4_D_Z[3] (44,56) -> (48,71)
    routing   1.29 11.04 Net issuer.lookup_index_LUT4_Z_D[2] (56,50) -> (53,38)
    setup     0.29 16.72 Source issuer.lookup_state_TRELLIS_FF_Q_1.LSR
    3.74 ns logic, 12.98 ns routing

  ``port_dispatch`` now compares the TLP type as a beat is stored and keeps
  the result with the beat, so ``cpl_valid`` is one LUT after the store.

* ``command_busy`` compared the command of each issuer stage and of the
  walker with every slot, and the command context then ran its 32-way picks
  on it. Each stage now keeps its command decoded (``cursor_select``,
  ``sized_select``, ``request_select``, ``walking_select``), and each live
  count has a registered nonzero flag. The command context moves its slots
  by the one-hot picks, instead of encoding each pick and decoding it again.

* The timeout scan read the stamp, live bit and remaining count of its tag
  through 32-way multiplexers and a subtraction, and the timeout then reached
  the registered lookup. The scan now reads its next tag a clock ahead, with
  that clock's grant, update, release and link-loss retirement applied, into
  ``scan_expired``, ``scan_live`` and ``scan_outstanding``.

* The completion header check added the entry's address and length and
  subtracted the byte count in two carry chains after the lookup
  multiplexer. The byte count is now added to the lower address as the beat
  arrives (``beat_lower_end``), and the header clock compares it with the
  entry's own sum. The extent cursor keeps its bytes left in the page in a
  register (``cursor_page_left``) and finds its last piece from the sizing
  compares, so the cursor update no longer waits on the chosen size.

The tag loop's planted faults that named the rewritten lines follow them
(``lower_address_from_slot``, ``no_block_check``,
``timeout_at_zero_remaining``). Each new check was seen to fail on a fault
planted in a copy of the tree: ``sized_select`` loaded with zero, the
release left out of ``scan_live``, and the page wrap left out of
``cursor_page_left``::

  %Error: read_issuer.sv:705: Assertion failed in tagloop_tb.issuer: read_issuer tagloop_tb.issuer: command_busy 00000004, the stages give 0000000c
  %Error: read_issuer.sv:441: Assertion failed in tagloop_tb.issuer: read_issuer tagloop_tb.issuer: scan flags of tag 1 differ from the table
  %Error: read_issuer.sv:449: Assertion failed in tagloop_tb.issuer: read_issuer tagloop_tb.issuer: page left 0000 at cursor address 00000000b4deb000

The dispatch type flag, the one-hot slot moves and the lower-address sum
have no check of their own. They are exact by construction, and the unit
tests and the CI list cover them.

Result
------

Figures in MHz. "Before" is the tree at the start of this work. The run of
``runs/15-duplicate-completion`` gave 64.16 MHz on seed 1 for
``port_engine``, and the later reset-domain changes left it at 63.23 MHz.

============================== ====== ====== ====== ======
``host_link_tx``, slow_clock   Target Seed 1 Seed 2 Seed 3
============================== ====== ====== ====== ======
Before                         167    165.70 165.18 167.03
Armed pop, receiver flag       167    169.95 168.38 167.42
============================== ====== ====== ====== ======

============================== ====== ====== ====== ======
``port_engine``, clock         Target Seed 1 Seed 2 Seed 3
============================== ====== ====== ====== ======
Before                         67     63.23  59.81  60.13
Dispatch type, decoded busy    67     63.56  64.98  65.29
Scan read ahead                67     64.17  64.85  61.92
One-hot slot moves             67     64.78  64.92  65.70
Lower-address sum              67     67.46  66.55  62.10
Page-left register             67     67.81  68.63  67.10
============================== ====== ====== ====== ======

``host_link_tx`` went from 1,989 to 1,978 LUT4 and from 1,031 to 1,033
flip-flops. ``port_engine`` went from 14,767 to 14,990 LUT4 and from 5,602 to
5,780 flip-flops, most of them the decoded stage commands and the nonzero
flags. The ``core_clk`` side of ``host_link_tx`` stays above 220 MHz.

::

  ooc: slow_clock: 170.0 MHz against 167 MHz, PASS
  ooc: clock: 67.81 MHz against 67.00 MHz, PASS

What failed or went unchecked
-----------------------------

Both units meet the aim on the three seeds, but by little: 0.3% on seed 3 of
``host_link_tx`` and 0.1% on seed 3 of ``port_engine``. The worst
``port_engine`` paths after the fixes are about 3.5 to 4.2 ns of logic and
11 ns of routing, in the command context's slot states (the free-slot pick
on seed 1, the status queue space and post pick on seed 3) and in the
completion header check on seed 2. No seed beyond the third was run.

P11 on its new line is caught at once by the armed-pop check (``test-ci``
stopped at its first case, ``r10_sgl_cycle``, in 120 s with three cases at a
time). With that check removed from the planted copy, ``smoke_a`` still fails
on the bridge model's token check (``bridge a: TLP token fb000000``). The
tag loop's planted fault ``retire_on_link_loss_edge`` is caught by the
model group's own failures, but the scan check now stops that run before its
tally, so ``plant.sh`` reports it as caught with no result line.

These were run on the final RTL and pass: ``make lint`` (0 errors, 56
warnings, as on the tree before), ``make cdc`` (124 crossings, 0 failing, 55
reset-domain crossings, 9 of 9 planted faults caught, table unchanged),
``make unit-host-link``, ``make unit-tagloop``, ``make unit-tagloop-planted``
(13 of 13 caught), ``make unit-context``, and the 38 cases of
``tests/ci.list`` (``python3 tb/run_tests.py --list tests/ci.list --jobs 3
--build-jobs 2``, 38 passed in 1,043 s). After the merge with main
they were run again and pass: ``make lint``, ``make cdc`` (0 rows now "not
shown"), ``make unit-host-link`` (24 planted faults caught),
``make unit-tagloop``, ``make unit-context`` and the CI list (38 passed in
832 s). ``make unit-backend`` was not run, because no unit that it tests was
changed.

The whole design was not placed and routed with these changes, so their
effect on the routed ``core_clk`` and transmit clocks is not measured. The
full list, coverage, the netlist smoke test, the four-state run and the
whole ``make planted`` run were not rerun.
