Closure margin of every clock
=============================

The closure rule asks every clock of the whole design to close at least 5%
above its target on all four seeds: 52.5 MHz for ``core_clk``, 105 MHz for
``sdram_clk``, 63 MHz for ``usb_clk`` and 131.25 MHz for each 125 MHz clock.
This record reads the worst path of every clock that missed that bar on a
seed of the whole design, gives each cause and its fix, and compares the
figures before and after. Every round is one ``make pnr-seeds`` (static
placer, seeds 1 to 4 side by side) on the committed flow, with no change to
``flow/`` or ``constraints/``. The paths come from each seed's
``report.json``. Their cell names come from Yosys's ``autoname`` pass and
name neighbouring nets, so each path's ends were read from the ``src``
attribute of its cells in ``routed.json``.

Before
------

The tree was ``77e2acc``, whose RTL is that of ``eb2c424`` in
``runs/34-transmit-path``. Seed 2 gave the same figures as that record. Three
clocks missed the bar, and ``credit_rx_clk`` missed its 125 MHz target on
seed 4, which fails that seed's place-and-route report.

=============== ======= ====== ======== ======== ======== ========
Clock (MHz)     Target  Bar    Seed 1   Seed 2   Seed 3   Seed 4
=============== ======= ====== ======== ======== ======== ========
core_clk        50      52.5   57.75    52.75    *51.14*  58.40
sdram_clk       100     105    130.91   121.65   118.08   124.64
usb_clk         60      63     121.08   131.08   115.37   122.80
port_a_rx_clk   125     131.25 161.68   174.31   160.13   165.70
port_b_rx_clk   125     131.25 153.26   145.67   151.52   153.40
credit_rx_clk   125     131.25 144.11   *131.16* 142.90   *118.86*
tx_left_clk     125     131.25 136.69   134.41   140.90   *128.67*
tx_right_clk    125     131.25 149.72   149.32   143.14   153.85
=============== ======= ====== ======== ======== ======== ========

Figures below the bar are marked. No seed had a hold violation.

Causes
------

Domain resets by the USB bridge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On seeds 2, 3 and 4 the worst ``tx_left_clk`` path is the domain reset net
alone, from the second flop of ``clocks.tx_left_sync`` to the I/O logic
reset of a back-end output pair. Seed 4::

  clk-to-q  0.395  backend_tx.clock_lane.reset_TRELLIS_FF_Q.Q (78,2)
  routing   7.277  net domain_in_reset[3] -> backend_tx_data[9]$tr_io$IOL.LSR (0,89)
  setup     0.100  7.772 ns in all

The placer puts that synchronizer beside the USB bridge (X78-86, Y2-15 on
the four seeds), because its reset input is fed by the ``SOFT_RESET``
register and its output is read by the ``RESET_STATUS`` synchronizer, and
both sit in the bridge. From there one net reaches 121 back-end flops at
X2-32, Y16-86, the I/O logic resets of twelve back-end and three port A
output pairs on the left edge, and the reset inputs of two synchronizers. On
seed 2 nextpnr's routed delays of that net were 6.95 ns to the farthest
output pair and 6.1 to 6.4 ns to the back-end flops, so a copy for the I/O
logic alone would have left the flops just as late. The credit domain has
the same shape. On seed 3 its worst path is the net from
``clocks.credit_sync`` at X80, Y13 to the credit pad's I/O logic reset at
X0, Y89, 6.50 ns of routing (142.90 MHz).

Credit receiver split in two
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On seeds 2 and 4 the worst ``credit_rx_clk`` path runs from a flop of the
aligner (``credit_rx.sv`` line 137) through its compare into the training
sequencer (line 213) and ends at the load enable of ``locked``. Seed 4::

  clk-to-q  0.395  aligner flop (34,26)
  logic     0.180  compare LUT (34,26)
  routing   4.199  -> training sequencer LUT (11,84)
  ...              four more LUTs in the sequencer, X9-11, Y83-84
  setup     0.000  8.413 ns in all, 1.475 ns logic, 6.938 ns routing

The placer puts the receiver in two parts. The training sequencer stays
beside the pad and its input delay, at X9-25, Y80-85. The history, CRC
checks, aligner and message fields (about 700 of the receiver's 900 cells
on seed 2) are placed at X20-40, Y20-35, toward the core side of the
message handshake. Every clock the sequencer reads the aligner's
``good_run == LOCK_GOOD``, ``misses == LOSS_MISSES`` and ``aligned`` across
that gap.

Core clock
~~~~~~~~~~

On seeds 2 and 3 the worst ``core_clk`` path runs from the issuer's
``lookup_granted_last`` through the reorder's header checks and the
failed-generation table's read, out to a LUT placed among the command
context's cells and back to that table's write enable, 19.556 ns on seed 3
with 15.87 ns of routing, two hops of 3.22 and 2.72 ns among them. No change
was made for it here. The port engine's own timing change
(``runs/35-port-engine-timing``, ``7948d8d``) writes the failed generation
for every matching header, which takes the completion check off that write
enable, and it was merged into the tree before round 3.

Fixes
-----

``backend_link_tx`` takes ``tx_reset`` through a ``reset_sync`` of its own
(``backend_tx.link_reset_sync``), which now drives the sequencer, the lock
synchronizer, the line register and the twelve lane cells. The top level
gives the credit receiver ``credit_reset_sync`` on ``credit_rx_reset`` in
the same way. Each copy asserts with the domain reset, asynchronously, and
releases two edges of its clock (16 ns) later. Both links train after every
release, so the only change is that training starts 16 ns later. The
back-end sequencer then leaves reset at the same edge as its frame path
when no core reset is pending, where it used to leave two edges earlier.
Port A's lane cells, ``RESET_STATUS`` and the other synchronizers still take
the domain reset itself. ``doc/clocking.rst`` lists both synchronizers and
states the release, and five rows of its reset crossing table now name the
copies. The planted fault ``reset-without-synchronizer`` of ``make cdc``,
which turned the back-end reset into ``tx_reset | core_reset``, now replaces
the new synchronizer with that expression and is still caught.

``credit_rx`` keeps three flags in flops beside the aligner, each set from
the aligner's next state so that it equals its compare in every clock:
``run_complete`` (``good_run == LOCK_GOOD``), ``alignment_lost``
(``misses == LOSS_MISSES || !aligned``) and ``message_ready`` (a message due
at a held alignment, which left only the chosen offset's good flag ahead of
the 41 load enables of the message fields). The training sequencer and the
field load read the flags. A new simulation check compares every flag with
its compare in every clock outside reset.

``host_link_tx`` compares its flow-control timer a clock ahead into
``fc_timer_due``, so that the sender's choice reads a flop instead of the
timer's carry chain. This is the third fix, after round 2, where port A's
transmitter gave the worst ``tx_left_clk`` path on seed 3, from the carry
chain of that compare through the sender's choice::

  link_a_tx carry chain (3,11)-(6,11) -> sender LUTs X8-14, Y30
  7.733 ns in all, 2.630 ns logic, 5.103 ns routing

A simulation check compares the flag with the timer in every clock.

Every fix keeps the specification's behaviour at every port. The flags
change no value or clock. The reset copies delay only the release of two
receivers and transmitters that train after it.

After
-----

Round 1 is ``4f72d0c`` (the reset copies and the two sequencer flags),
round 2 is ``56b2d3f`` (with ``message_ready``), and round 3 is ``0f0436f``,
which adds ``fc_timer_due`` and the port engine change of
``runs/35-port-engine-timing``. The figures of rounds 1 and 2 were not kept,
only the round 2 path quoted under Fixes.

Round 3 is not the fixes alone. Besides them, ``0f0436f`` carries the link
bring-up diagnostics (lane results, failed steps, cause counters, the clock
monitor and the diagnostic read), which add about 1,900 LUT4 against release
1.1 (``runs/38-link-diagnostics-cost``). Synthesis gave 37,651 LUT4 and
25,848 flip-flops, and the placed design uses 53,617 LUT4 cells (64.1%, carry
and RAM halves included). The round took 16 min 23 s for synthesis and the
four seeds side by side, and ``make margin-check`` 0.1 s.

=============== ====== ======= ======== ======== ======== ========
Clock (MHz)     Bar    Tree    Seed 1   Seed 2   Seed 3   Seed 4
=============== ====== ======= ======== ======== ======== ========
core_clk        52.5   Before  57.75    52.75    *51.14*  58.40
core_clk        52.5   Round 3 *52.15*  60.04    56.90    54.17
core_clk        52.5   Round 4 61.82    64.56    63.07    *49.24*
core_clk        52.5   Round 5 55.23    *48.95*  56.55    58.24
sdram_clk       105    Before  130.91   121.65   118.08   124.64
sdram_clk       105    Round 3 139.51   120.47   137.01   131.13
sdram_clk       105    Round 4 129.47   131.32   127.99   122.50
sdram_clk       105    Round 5 137.19   128.47   142.47   133.96
usb_clk         63     Before  121.08   131.08   115.37   122.80
usb_clk         63     Round 3 123.66   110.62   109.13   113.12
usb_clk         63     Round 4 117.91   118.25   124.80   117.44
usb_clk         63     Round 5 118.89   121.48   118.27   116.02
port_a_rx_clk   131.25 Before  161.68   174.31   160.13   165.70
port_a_rx_clk   131.25 Round 3 142.65   *129.23* *126.42* 139.51
port_a_rx_clk   131.25 Round 4 154.97   151.03   148.70   154.58
port_a_rx_clk   131.25 Round 5 156.32   164.53   160.46   158.00
port_b_rx_clk   131.25 Before  153.26   145.67   151.52   153.40
port_b_rx_clk   131.25 Round 3 131.68   *129.72* *124.73* *131.08*
port_b_rx_clk   131.25 Round 4 133.92   150.90   154.92   157.90
port_b_rx_clk   131.25 Round 5 142.07   143.39   140.77   151.24
credit_rx_clk   131.25 Before  144.11   *131.16* 142.90   *118.86*
credit_rx_clk   131.25 Round 3 159.18   167.28   158.05   159.39
credit_rx_clk   131.25 Round 4 159.85   154.68   154.32   147.58
credit_rx_clk   131.25 Round 5 158.03   155.91   155.71   165.40
tx_left_clk     131.25 Before  136.69   134.41   140.90   *128.67*
tx_left_clk     131.25 Round 3 155.59   152.51   160.62   141.92
tx_left_clk     131.25 Round 4 *128.02* 135.70   147.56   *129.02*
tx_left_clk     131.25 Round 5 141.98   153.00   *129.87* 152.09
tx_right_clk    131.25 Before  149.72   149.32   143.14   153.85
tx_right_clk    131.25 Round 3 150.49   167.53   161.39   154.30
tx_right_clk    131.25 Round 4 162.28   152.91   157.31   164.99
tx_right_clk    131.25 Round 5 163.72   171.03   159.16   157.36
=============== ====== ======= ======== ======== ======== ========

Figures below the bar are marked. No seed had a hold violation. The credit
and back-end transmit clocks now clear the bar on every seed, by 26% and
13% at worst, and their worst paths are inside ``credit_rx`` (its tap and
lock block, at most 16 LUTs in X24-44, Y8-20) and inside the back-end
transmitter beside its pads. ``port_b_rx_clk`` fell below its 125 MHz target
on seed 3, so that seed's place-and-route report fails, and ``make
margin-check`` fails with seven misses::

  margin-check: FAIL seed3: build/flow/seed3/summary.txt missing, the seed did not pass its place-and-route report
  margin-check: FAIL core_clk seed1: 52.15 MHz, +4.3% against 50 MHz, below 52.50 MHz
  margin-check: FAIL port_a_rx_clk seed2: 129.23 MHz, +3.4% against 125 MHz, below 131.25 MHz
  margin-check: FAIL port_a_rx_clk seed3: 126.42 MHz, +1.1% against 125 MHz, below 131.25 MHz
  margin-check: FAIL port_b_rx_clk seed2: 129.72 MHz, +3.8% against 125 MHz, below 131.25 MHz
  margin-check: FAIL port_b_rx_clk seed3: 124.73 MHz, -0.2% against 125 MHz, below 131.25 MHz
  margin-check: FAIL port_b_rx_clk seed4: 131.08 MHz, +4.9% against 125 MHz, below 131.25 MHz
  margin-check: FAIL, 7 misses

``placement-round3-seed3.png`` is seed 3 of round 3, drawn by
``flow/placement_png.py``.

Round 3 misses
~~~~~~~~~~~~~~

The receive clocks missed only after the diagnostics were added. On all
eight receiver paths of round 3, both ports and every seed, the worst path
starts at a flop of the training block of ``host_link_rx`` (the state and
its check counters, ``host_link_rx.sv`` line 379) and ends at
``fault_lanes`` (line 362), the lane mask of a failure that the diagnostics
publish. The mask was built in one clock from the training state, the check
position, a compare of each lane's nibble of ``word_data`` with the status,
marker or training word, the status word's state check on lanes 0 to 2, and
a last test that widens an empty mask to all eight lanes. That is 9 to 11
LUTs, all inside the receiver (X98-124 on port B, X2-34 on port A). Seed 3,
port B::

  clk-to-q  0.395  training block flop (110,32)
  logic     2.375  ten LUTs, X108-111, Y31-35
  routing   5.642
  setup     0.000  fault_lanes (109,31), 8.017 ns in all

The worst ``core_clk`` path on seeds 1, 3 and 4 is in the trace unit's
admission. It starts at ``events_in_valid`` (``trace_capture.sv`` line 69),
runs through the ranking of the sixteen sources and its compare with the
free entries into ``event_accept``, then through ``group_push`` into the
group count (line 200). Seed 1::

  clk-to-q  0.395  events_in_valid (74,65)
  routing   4.225  -> event_valid LUT (40,13)
  ...              rank and free-entry compare, X39-45, Y8-14
  routing   1.756  -> (56,27), and 1.922 back to event_accept[15] (45,11)
  ...              group_push, group count carry chain (39,8)
  setup     0.000  19.176 ns in all, 4.27 ns logic, 14.91 ns routing

The register of incoming valids sits near its sources, 4.2 ns of routing
away from the ranking. On seed 2 the worst ``core_clk`` path is a reset
synchronizer's net (16.655 ns, 60.04 MHz).

Round 4
~~~~~~~

``host_link_rx`` now keeps the lane compares of each link word in three
flops beside ``word_data``, loaded from ``word`` in the same clock:
``word_status_lanes`` (with the state check of lanes 0 to 2),
``word_marker_lanes`` and ``word_training_lanes``. The failure mask picks
one of them by the check position. ``fault_lanes`` now holds the mask
without the widening of an empty mask, and the result register widens it
as it takes ``fault_lanes``, which is the only reader. Each flop equals its
old compare in every clock, and the published mask is unchanged. A
simulation check compares the three flops with compares on ``word_data`` in
every clock after the link leaves reset.

``trace_capture`` pushes a group when any event of the clock is valid, the
ring side is up and an entry is free. The lowest valid event has rank zero,
so this equals the OR of ``event_accept`` in every clock, and the group
count no longer waits for the ranking and its compare. A simulation check
compares the two.

Round 4 is ``a9f6926``. Before the commit, ``unit-host-link``
(with its planted faults), ``unit-trace``, ``make lint`` and ``make cdc``
passed. ``make test-ci`` passed 47 of 54 cases. The seven that failed
(``reset_core``, ``restart_sequence``, ``restart_flash_buffers``,
``bit_bucket_core_restart``, ``backend_credit_lost``, ``credit_lock_runs``
and ``backend_replay_failing``) fail with the same messages on
``0f0436f``, where they were run again from a copy of that commit. Six of
them end on a credit lane result (``LANE_RESULT 0x00000000 has valid
clear`` after a core restart, or a window away from the predicted one), and
``backend_replay_failing`` on ``only 2 of 3 requested payload bit flips
were made``. The round took 32 min 32 s, with ``make test-ci`` running
beside it.

Every receive clock now clears the bar on every seed, the lowest
``port_b_rx_clk`` on seed 1 at 133.92 MHz (+7.1%). ``core_clk`` rose to
61.82 and 63.07 MHz on seeds 1 and 3, where the trace admission had been
the worst path. Four misses remain::

  margin-check: FAIL seed4: build/flow/seed4/summary.txt missing, the seed did not pass its place-and-route report
  margin-check: FAIL core_clk seed4: 49.24 MHz, -1.5% against 50 MHz, below 52.50 MHz
  margin-check: FAIL tx_left_clk seed1: 128.02 MHz, +2.4% against 125 MHz, below 131.25 MHz
  margin-check: FAIL tx_left_clk seed4: 129.02 MHz, +3.2% against 125 MHz, below 131.25 MHz

On seed 4 the worst ``core_clk`` path is in the drain arbiter, which no
round changed. It runs from ``head_number`` through the two carry chains of
``replay_number`` and ``replay_remaining`` (``drain_arbiter.sv`` lines 237
and 238) and the replay choice into the data of ``stage_start[0]``. The
choice logic was spread over the die, with one LUT at X101 while the rest
lies in X27-33::

  clk-to-q  0.395  head_number (27,31)
  routing   2.141  -> replay_number carry chain (27,61)
  ...              replay_remaining, replay_left, replay choice (29-33, 32-69)
  routing   2.975  -> choice LUT (101,71)
  routing   3.482  -> stage_start[0] data LUT (30,66)
  setup     0.000  20.310 ns in all, 3.88 ns logic, 16.43 ns routing

On seeds 1 and 4 the worst ``tx_left_clk`` path starts at the output of
``backend_tx.locked_sync``, the credit lock's synchronizer into the
transmit clock. The placer puts it toward the core, where the lock comes
from, and its output travels to the symbol sequencer on the left edge.
Seed 1::

  clk-to-q  0.395  locked_sync second flop (49,48)
  routing   3.073  -> sequencer LUT (6,67)
  ...              five LUTs, X4-6, Y67-72
  setup     0.000  send_state block (4,72), 7.811 ns in all, 6.16 ns routing

Round 5
~~~~~~~

Round 5 tried one fix for ``tx_left_clk``. ``backend_link_tx`` copied the
synchronized lock into a flop of its own, reset with the link, and the
sequencer and the frame start read the copy. The copy delays the lock by
one transmit clock, which the specification's rule (training until the
credit receiver has locked) allows. Before the run, ``unit-backend`` passed
its transmitter, drain and replay tests and failed two ``credit_rx`` tests
(``TRAINING_STATUS counts 2 attempts after 5 sweeps``), exactly as it
does on ``0f0436f``. ``make lint`` and ``make cdc`` passed, and ``make
test-ci`` passed 47 of 54 with the same seven failures. The round ran on
``a9f6926`` with this edit in the working tree and took 19 min 50 s.

``tx_left_clk`` rose to 141.98 and 152.09 MHz on seeds 1 and 4, but fell to
129.87 MHz on seed 3. There the copy was placed at X32, Y38 while all five
of its loads lie in X7-8, Y72-79, so the long hop only moved to the copy's
output (2.98 ns, 7.700 ns in all). On seed 2 ``core_clk`` fell to 48.95 MHz
on the tag loop path that the Before section describes, from the issuer's
``lookup_granted_last`` at X99 through the reorder's header checks and
``beat_overlap`` to the command context's ``slot_state``, 20.427 ns with
16.59 ns of routing::

  margin-check: FAIL seed2: build/flow/seed2/summary.txt missing, the seed did not pass its place-and-route report
  margin-check: FAIL core_clk seed2: 48.95 MHz, -2.1% against 50 MHz, below 52.50 MHz
  margin-check: FAIL tx_left_clk seed3: 129.87 MHz, +3.9% against 125 MHz, below 131.25 MHz
  margin-check: FAIL, 3 misses

The copy did not stay beside its loads on the static placer, so it was not
committed, and the committed tree is that of round 4.

Remaining misses
~~~~~~~~~~~~~~~~

The closure rule is not met. On the committed tree (round 4) ``core_clk``
misses on seed 4 at 49.24 MHz, which also fails that seed's place-and-route
report, and ``tx_left_clk`` misses on seeds 1 and 4 at 128.02 and 129.02
MHz. Every ``core_clk`` miss of rounds 4 and 5 is a path of 20.3 to 20.4 ns
with over 16 ns of routing, in the drain arbiter's replay choice or the tag
loop between the issuer, the reorder and the command context, and no small
change was found for either. The ``tx_left_clk`` misses are the credit lock
reaching the back-end sequencer from a synchronizer placed toward the core.

Checks
------

Round 3 ran ``make pnr-seeds`` and ``make margin-check`` on a clean build
folder, so synthesis ran again first. The checks of each later round are
given with it. No seed of rounds 3 to 5 had a hold violation.

What failed or went unchecked
-----------------------------

The figures of rounds 1 and 2 were not kept. ``make routed-checks`` and the
synchronizer MTBF were not run on any round here, and the reports give only
the worst path of each clock, so a clock's next path is not known. Seven CI
cases fail on ``0f0436f`` and on every later round, as listed under round 4.
They were not investigated here.
