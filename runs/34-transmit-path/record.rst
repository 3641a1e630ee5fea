Transmit path timing margin
===========================

On every seed of release 1.1 the worst path of the whole design is in
``tx_left_clk``, and on seed 2 it met by 0.023 ns in the port A
transmitter. This record reads those paths from the routed runs of release
1.1 (``runs/33-release-1.1``, commit ``5168fbe``), shortens the
transmitter's path in ``host_link_tx``, removes a reset that reached the
back-end transmitter's logic as data, and gives the figures before and after.
``host_link_tx`` was placed and routed alone with
``tb/unit/host_link/ooc.sh`` on seeds 1, 2 and 3 side by side (``OOC_SEED``,
167 MHz on ``slow_clock``), and the whole design once with ``make pnr
SEED=2``.

Release 1.1 paths
-----------------

The worst ``tx_left_clk`` and ``tx_right_clk`` paths of the four seeds, from
their ``report.json``. Logic includes the clock-to-output and setup times,
and the box holds every cell on the path.

====== ============== ======== ===== ======= ==== ==================== =======================================
Seed   Clock          Delay    Logic Routing LUTs Box                  Path
====== ============== ======== ===== ======= ==== ==================== =======================================
1      ``tx_left``    7.737 ns 2.02  5.72    9    X15-20, Y3-5         loader of ``link_a_tx``
1      ``tx_right``   6.452 ns 2.20  4.26    10   X91-94, Y7-11        ``link_b_tx``
2      ``tx_left``    7.977 ns 2.02  5.96    9    X29-38, Y2-5         loader of ``link_a_tx``
2      ``tx_right``   7.167 ns 2.20  4.97    10   X103-105, Y11-14     loader of ``link_b_tx``
3      ``tx_left``    7.727 ns 0.58  7.15    1    X10-87, Y11-81       domain reset to ``backend_tx.header``
3      ``tx_right``   6.452 ns 1.84  4.62    8    X103-106, Y9-14      ``link_b_tx``
4      ``tx_left``    7.742 ns 0.58  7.17    1    X4-87, Y16-77        domain reset to ``backend_tx.header``
4      ``tx_right``   7.016 ns 2.02  5.00    9    X100-109, Y6-8       ``link_b_tx``
====== ============== ======== ===== ======= ==== ==================== =======================================

On seeds 1 and 2 both ends of the ``tx_left_clk`` path are flops of the
loader's register block in ``host_link_tx``, and no back-end cell lies on it.
The cell names come from Yosys's ``autoname`` pass and name neighbouring
nets, so ``host_link_tx`` was also synthesized with its nets kept and routed
alone on seeds 1 to 3 to read the path. On all three it runs from
``load_crc`` through the CRC step into the descriptor queue, six LUTs deep::

  clk-to-q  0.40  0.40 Source $auto$ff.cc:337:slice$4760.Q
  routing   0.12  6.02 Net $abc$36761$descriptors$1039[76] (99,71) -> (99,71)
  1.48 ns logic, 4.54 ns routing

That run's figures come from a different netlist and are not in the tables.

On seeds 3 and 4 the worst ``tx_left_clk`` path is a single net. The
``tx_left_clk`` domain reset leaves its synchronizer in the clock unit and
reaches the load enable of ``backend_tx.header`` in the lower left, because
the header had no reset value inside a block that the reset clears::

  clk-to-q  0.40  0.40 Source backend_tx.clock_lane.reset_TRELLIS_FF_Q.Q
  routing   6.23  6.62 Net domain_in_reset[3] (87,11) -> (10,78)
  setup     0.00  7.73 Source backend_tx.header_TRELLIS_FF_Q_39.CE
  0.57 ns logic, 7.15 ns routing

Sharing the left edge
---------------------

Port A's transmitter and the back-end transmitter share only the clock and
its domain reset. The logic of the two units does not mix. On every seed
``backend_tx`` has 91 to 96% of its cells in the lower-left quadrant and
``link_a_tx`` all of its cells in the upper left. ``flow/floorplan_report.py
--box`` counted the other units' cells in the box X0-44, Y0-30 that holds
port A's transmitter and in the box X81-125, Y0-30 that holds port B's:

====== ===================== ====================== ======================
Seed   ``link_a_tx`` box     Other COMB, left box   Other COMB, right box
====== ===================== ====================== ======================
1      X5-30, Y3-40          3,282                  3,472
2      X13-46, Y2-53         3,580                  3,218
3      X11-36, Y3-56         3,210                  3,279
4      X5-31, Y5-60          3,189                  3,221
====== ===================== ====================== ======================

The left box is no fuller than the right one, so the back end does not
crowd port A's transmitter. On seeds 1 and 2, where port A's own path is the
worst, it is 1.29 and 0.81 ns longer than port B's worst path of the same
seed. The whole difference is routing (5.72 against 4.26 ns, and 5.96
against 4.97 ns), with one LUT fewer on port A. On seed 2 the routing hops
of the path add up to 18 tiles of Manhattan distance against 6 on the right,
with one hop of 1.18 ns from X38 to X29. That is placement spread inside
port A's own transmitter, not the back end.

The domain reset is where the two share. One flop drives the resets of 121
back-end flops (X2-32, Y16-86 on seed 3), two LUT inputs, among them the
header's load enable, the I/O logic resets of 15 output pairs along the left
edge, and the ``RESET_STATUS`` synchronizer of the USB bridge. The placer put it at
X80, Y4 on seed 2 and at X87, Y11 on seed 3, beside the USB bridge and far
from every other load. On seeds 3 and 4 that one net is 93% of the worst
``tx_left_clk`` path, so the whole figure there (129.42 and 129.17 MHz)
comes from the shared reset reaching the back end. Port A's own worst path
on those seeds is shorter, but the reports give only the worst path of each
clock, so its figure is not known.

Fixes
-----

``host_link_tx`` now queues a finished TLP's token fields one clock after
the push of its last doubleword. The push stores ``{length, crc}`` in
``finished``, and the queue takes ``finished`` in the next clock, so the
CRC step ends in a register and the queue's write multiplexer starts from
that register. A beat takes two clocks to load, so two descriptor pushes are always at
least three clocks apart and the queue's full test needs no look at the held
entry. A new simulation check fails on a push while an entry is held, and
the planted fault ``held_descriptor_kept`` (an entry never released) was
seen to stop ``unit-host-link-tx`` at it::

  planted fault held_descriptor_kept: caught ([8554000] %Error: host_link_tx.sv:603:
  Assertion failed in host_link_tx_tb.dut: host_link_tx host_link_tx_tb.dut:
  descriptor pushed while the last one is still )

``backend_link_tx`` loads ``header`` in a block of its own, gated by the same
conditions less the domain reset. That reset holds the sender in
``SEND_TRAINING``, so the header loads in exactly the same clocks as before,
and the domain reset reaches only reset inputs.

Latency and the link rules
~~~~~~~~~~~~~~~~~~~~~~~~~~

The descriptor reaches the sender's count one transmit clock (8 ns) later.
The sender picks its next word a clock ahead, so a TLP token can leave one
word (32 ns) later than before. Nothing else moves:

* The words, the training blocks and the sender's states are unchanged, and
  a TLP is still sent only once all its doublewords are in the buffer.
* The flow-control choices still come ahead of a waiting TLP token and
  behind a TLP in progress, and read no loader state. A flow-control word
  moves only where the TLP in front of it moves. ``host_link_tx_tb``
  measured at most 976 clocks between flow-control words against 1024.
* The flush and the sender's leaving traffic clear the held entry in the
  same clock as the queue, so no TLP queued before a loss is sent after it.
  ``finished`` and its valid flag are cleared by the link reset with the
  queue. The TLP FIFO and its crossing are unchanged.

The back-end change adds no latency.

The change shifted the traffic in ``host_link_tx_tb`` by a clock, and its
check that the sender stays in training while the link is down then failed
(``2 clocks out of it``). That check allowed four transmit clocks after the
core's link-up level fell, but the sender leaves traffic only on the last
byte of a word, up to six clocks after the fall. The unchanged RTL of
``f22df33`` fails the same check on 8 of 12 Verilator seeds
(``+verilator+seed+1`` to ``12``). The check now allows six clocks, and the
changed RTL passes it on all 12 seeds. The planted fault
``up_without_core_link`` is still caught by it, at 8 clocks.

Result
------

``host_link_tx`` out of context, ``slow_clock`` in MHz against 167. "Before"
is ``f22df33``, whose ``host_link_tx`` is that of release 1.1, and "after"
is ``8ee6775``.

============ ====== ====== ====== ========= =========
Tree         Seed 1 Seed 2 Seed 3 LUT4      Flops
============ ====== ====== ====== ========= =========
Before       170.0  168.4  167.4  1,978     1,033
After        182.9  178.7  183.7  1,849     1,056
============ ====== ====== ====== ========= =========

The core clock side went from 220.3, 230.1 and 232.5 MHz to 234.9, 236.3
and 229.6 MHz against 67. After the change the worst ``slow_clock`` paths
are about six LUTs or a carry chain and 3.5 to 4.3 ns of routing. Seed 1
runs from ``staged`` into the loader's CRC terms, seed 2 from the
flow-control count compare into the sender's choice, and seed 3 from the
count handshake's reset flag through ``flush_seen`` and the FIFO pop to the
load enable of ``staged``::

  ooc: slow_clock: 182.9 MHz against 167 MHz, PASS
  ooc: slow_clock: 178.7 MHz against 167 MHz, PASS
  ooc: slow_clock: 183.7 MHz against 167 MHz, PASS

The whole design, seed 2, with the RTL of ``eb2c424``, against the same seed
of release 1.1. The tree also holds ``dba0d5f``'s issuer edit, which gives
the same values. Every clock meets, with no hold violation.

=============== ======= ============= ==========
Clock (MHz)     Target  Release 1.1   ``eb2c424``
=============== ======= ============= ==========
core_clk        50      56.90         52.75
sdram_clk       100     136.72        121.65
usb_clk         60      117.04        131.08
port_a_rx_clk   125     156.18        174.31
port_b_rx_clk   125     148.08        145.67
credit_rx_clk   125     152.37        131.16
tx_left_clk     125     125.36        134.41
tx_right_clk    125     139.53        149.32
=============== ======= ============= ==========

Port A's loader path is no longer the worst ``tx_left_clk`` path. The worst
is now the domain reset alone, into the I/O logic of a back-end output pair::

  clk-to-q  0.40  0.40 Source backend_tx.clock_lane.reset_TRELLIS_FF_Q.Q
  routing   6.95  7.34 Net domain_in_reset[3] (86,15) -> (0,92)
  setup     0.10  7.44 Source backend_tx_data[10]$tr_io$IOL.LSR
  0.50 ns logic, 6.95 ns routing

The worst ``tx_right_clk`` path runs from the flow-control count compare to
the count handshake, as out of context on seed 2. The design uses 51,238
LUT4 and 23,920 flops against 51,444 and 23,874.

What failed or went unchecked
-----------------------------

Only seed 2 of the whole design was placed and routed. On it ``core_clk``
fell from 56.90 to 52.75 MHz, below the 53.22 MHz worst of release 1.1, and
``credit_rx_clk`` from 152.37 to 131.16 MHz. Both still meet, and neither
domain's RTL changed, so this is the placement moving with the netlist, but
no other seed was run to show it.

The ``tx_left_clk`` margin on the whole design is now set by the domain
reset net, whose flop sits beside the USB bridge. A copy of the reset flop
for the left-edge transmitters, or a ``RESET_STATUS`` synchronizer fed from
elsewhere, would shorten it. Neither was tried, because both change the
clock and reset unit.

The paths after the change were read by their ``autoname`` cell names only,
without a run that keeps the nets' names. The new ``finished`` register has
no check of its own beyond the held-entry check. Its contents reach the
line, where the unit test's CRC and length checks and every top-level case
compare them.

``host_link_tx_tb`` fails another check on Verilator seeds 1 and 4 of 12,
with the RTL before and after this change: a status word carries 0xF twice,
not at most once, where the swept flags show ``11`` for one clock. The sweep
steps by 84 to 86 clocks, so its phases against the 32-clock training block
depend on where it starts, and some phases can be met twice. Whether the
bound of one is wrong for those phases or the transmitter is was not
examined. The default seed passes, and the check was not changed.

These were run on the final RTL and pass:

* ``make unit-host-link``, planted faults 25 of 25 with
  ``held_descriptor_kept``, and every unit bench with its clean tally,
* ``make unit-backend``, all four benches,
* ``make lint``, 0 errors and 56 warnings,
* ``make cdc``, 124 crossings with none failing, 55 reset-domain crossings
  and the table current, 9 of 9 planted faults caught,
* the CI list, 46 of 46 (``python3 tb/run_tests.py --list tests/ci.list
  --jobs 3``, 810 s),
* the two domain-reset probe faults planted in ``host_link_tx``
  (``python3 tb/reset_probe_faults.py idle_before_flow_control
  restart_on_transmit_reset``), both caught.

The full list, coverage, the netlist smoke test, the four-state run and
``make planted`` were not run. Planted bug P11 names the ``pop_armed`` line,
which this change left as it was.
