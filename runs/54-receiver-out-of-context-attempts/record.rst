Host link receiver out of context, second and third attempts
============================================================

``make ooc-release`` times ``host_link_rx`` alone at 167 MHz on its link
clock (``pad_clock``) on seeds 1 to 3, and release 1.3 missed it with 154.2,
166.7 and 168.7 MHz (``runs/52-receiver-out-of-context``). That record found
two families of slow paths, both with four to five ns of routing in six ns:
the enable of the eight lanes' window registers, which took the stop, loss
and restart flops and the training state through three LUTs and fanned out
to about 300 flops, and the window centre adder with the training state's
next-state logic. Its one change, the judgement and the centres formed a
clock ahead, did not move the spread. This record gives a second and a
third change, each on one of those families, and keeps both.

Every run below used the settings of ``make ooc-release`` for the receiver
(``tb/unit/host_link/ooc.sh``'s synthesis and clock file, ``--placer
static``, two threads) with ``scripts/ooc_paths.py`` after routing, on
``OOC_SEED`` 1 to 6 side by side and then on seeds 7 to 12. The receiver
RTL of this branch's base is that of ``9279721``, and its netlist gave
2,313 LUT4, 282 CCU2C and 2,201 flip-flops and exactly the figures of
``runs/52-receiver-out-of-context`` on seeds 1 to 6, so those six are the
release row.

Second attempt: eye search without the stop, loss and restart terms
-------------------------------------------------------------------

The routed netlist of the release shows what the enable was: the first LUT
after ``stop_sync``'s output combines it with ``fault_lose`` and
``fault_restart`` and drives 164 loads, because every register of the
training state machine, the window registers included, holds while any of
the three is high. Seed 1's worst path goes from there through five LUTs to
the clock enable of a window register:

.. code-block:: text

   ERROR: Max frequency for clock 'pad_clock': 154.25 MHz (FAIL at 167.00 MHz)
    1   6.48 ns  5 cells  0.90 logic  5.19 route, clock pad_clock

The eye search registers (the window registers, the rejected width, the
change positions and counts, and the transition flags) now sit in a block
per lane, and their enables leave the three terms out. Their LOAD, SETTLE
and DWELL conditions come from flags kept beside the training state
(``search_load``, ``search_settle``, ``search_dwell``), formed from the
state's next value, so no decode of the state lies before them either. The
terms can be left out because a loss or restart never comes in SETTLE or
DWELL, a clear in LOAD is repeated until LOAD is left, and after a stop the
state stays LOST until the link reset clears every one of these registers,
while no result is decided in LOAD or LOST. Simulation checks in
``host_link_rx`` hold each of those four grounds and the flags against the
state in every clock.

Two other forms of the second attempt were placed on the same twelve seeds.
With eight copies of each flag, one per lane, in an unpacked array in a
block marked ``keep`` (2,225 flip-flops), the result was no better than with
one flag, because the copies add loads to the state's next-state logic,
which then held the worst paths of seeds 3 and 4. With eight-bit copies in
a ``keep`` block, synthesis still merged each copy into one flop, so that
netlist holds the logic of the committed form and differs from it by seven
LUT4 and no flop. It gave 169.00 to 181.03 MHz on all twelve seeds, against
161.79 to 178.67 MHz for the committed form. That gap is the placement
spread of equal logic that ``runs/52-receiver-out-of-context`` found, and
the attribute has no reason in the design, so that form was not kept.

Third attempt: the centres and the tap before a clock ahead
-----------------------------------------------------------

After the second attempt, the worst path of seeds 2, 4, 5 and 6 runs from a
flop of the state machine's block whose 43 loads fit a tap bit, through the
closing window's centre adder, a carry chain, into a window register, 5.72
to 6.10 ns in 7 to 11 cells. Seed 1's goes from ``centre_moves`` into the
state's next value (5.78 ns), and seed 3's lies within the next-state logic:

.. code-block:: text

   ERROR: Max frequency for clock 'pad_clock': 161.79 MHz (FAIL at 167.00 MHz)
    1   6.18 ns  6 cells  1.08 logic  4.71 route, clock pad_clock     (seed 3)
    1   6.10 ns  9 cells  1.75 logic  3.95 route, clock pad_clock     (seed 6)

The two window centres (``(window_start + tap) >> 1`` and
``(window_start + tap - 1) >> 1``) and the tap before are now registered in
every clock, beside the width tests, and the judging clock only selects
them. This rests on the argument the width tests already use: a judging
clock is never the first dwell clock, and the tap, window start and window
open flag change only in a judging clock, so the values of the clock before
are those of the judging clock. A simulation check compares both centres
and the tap before with their sums in every judging clock of every lane.
The first attempt registered the same centres together with a judging flop
per lane, whose own next value then became the slowest path; here the
judgement is left as the second attempt made it.

Results
-------

``Max frequency`` of ``pad_clock`` in MHz, each netlist on seeds 1 to 6,
which decide the attempt, and on seeds 7 to 12:

======================== ====== ====== ====== ====== ====== ====== ====== ====== ======
Netlist                  Seed 1 Seed 2 Seed 3 Seed 4 Seed 5 Seed 6 Min    Median At 167
======================== ====== ====== ====== ====== ====== ====== ====== ====== ======
Release ``9279721``      154.25 166.69 168.69 160.26 164.39 159.87 154.25 162.32 1 of 6
Second, ``f395ba0``      172.89 173.73 161.79 174.83 178.13 164.04 161.79 173.31 4 of 6
Third, ``c43bb4d``       172.50 171.61 175.47 174.43 178.28 187.69 171.61 174.95 6 of 6
Second, flags per lane   164.83 178.64 166.81 169.12 171.20 177.05 164.83 170.16 4 of 6
Second, eight-bit copies 176.58 169.00 172.27 179.79 170.71 172.47 169.00 172.37 6 of 6
======================== ====== ====== ====== ====== ====== ====== ====== ====== ======

======================== ====== ====== ====== ======= ======= ======= ========= ============ ========
Netlist                  Seed 7 Seed 8 Seed 9 Seed 10 Seed 11 Seed 12 Min of 12 Median of 12 At 167
======================== ====== ====== ====== ======= ======= ======= ========= ============ ========
Release ``9279721``      156.57 175.04 160.75 166.53  169.95  165.92  154.25    165.15       3 of 12
Second, ``f395ba0``      172.83 162.79 175.78 178.67  177.27  176.09  161.79    174.28       9 of 12
Third, ``c43bb4d``       178.79 175.87 183.96 178.35  179.24  167.17  167.17    177.07       12 of 12
Second, flags per lane   161.24 166.28 168.38 165.18  172.65  172.29  161.24    168.75       7 of 12
Second, eight-bit copies 176.30 173.85 172.44 180.73  181.03  170.59  169.00    173.16       12 of 12
======================== ====== ====== ====== ======= ======= ======= ========= ============ ========

The second attempt raised the minimum of seeds 1 to 6 by 7.5 MHz and the
median by 11.0 MHz, and the third, on top of it, raised the minimum by
another 9.8 MHz and the median by 1.6 MHz. Both were kept.

``core_clk`` is 123.76 MHz or more against 67 MHz in every run. The third
attempt's worst paths are no longer in the eye search. On seeds 1 to 4 they
run from the classified link words (``word_data``, ``word_tlp``,
``word_fc``) through the framing error into the clock enable of the fault
and loss cause flops, 5.70 to 5.83 ns in 7 cells with 4.0 to 4.2 ns of
routing, and on seeds 5 and 6 from the lane words into their
classification, 5.61 and 5.33 ns:

.. code-block:: text

   Max frequency for clock 'pad_clock': 171.61 MHz (PASS at 167.00 MHz)
    1   5.83 ns  7 cells  1.26 logic  4.17 route, clock pad_clock     (seed 2)

``placement-seed6.png`` is seed 6 of the third attempt, the fastest run
(187.69 MHz). The unit is packed in one band around its four block RAMs, as
in the release.

Cost
----

=================== ===== ===== ========== ====== ==========================
Netlist             LUT4  CCU2C Flip-flops DP16KD Against release 1.3
=================== ===== ===== ========== ====== ==========================
Release ``9279721`` 2,313 282   2,201      4      -
Second, ``f395ba0`` 2,420 282   2,204      4      +107 LUT4, +3 flip-flops
Third, ``c43bb4d``  2,474 282   2,323      4      +161 LUT4, +122 flip-flops
=================== ===== ===== ========== ====== ==========================

The third attempt's 122 flops are the 16 centres of seven bits and the tap
before. Both receivers together grow by 322 LUT4 and 244 flip-flops, on a
device that release 1.3 filled to 65.2% of its LUT4.

Function
--------

``make unit-host-link-rx`` passed 75 of 75 on each committed attempt, and
its log equals that of the release RTL line for line, alignment times,
sweep ends, centre taps and lane results included, apart from Verilator's
wall-clock lines. ``make lint`` gave 0 errors and 56 warnings, as on the
release RTL. ``make unit-host-link`` passed on both commits, each from a
clean export, with the 25 planted host link faults caught. Each new
simulation check was seen to fail on a planted input in the receiver's unit
test: the DWELL flag taken from SETTLE, a restart raised in DWELL, LOAD left
under a restart (with nibble alignment made to fail so that restarts come
twice), LOST left for LOAD, a result decided in LOST, and the tap before
taken without its decrement. ``OOC_PATH_CLOCK`` naming no clock net gave
``ooc_paths: FAIL``.

What was not run
----------------

Neither change was placed and routed in the whole design, so the receive
clocks' margin there and the unit table of the floorplan document still
describe release 1.3. The top-level testbench, the four-state run, ``make
diag-planted`` and the CI list were not run on either commit. A one-hot
training state, the other measure for the next-state logic, was not tried,
because after the third attempt no path of that logic is among the slowest.
The seeds 1 to 3 verdict now passes on all three, but the spread of equal
logic seen here (161.79 against 169.00 at the minimum for two netlists that
differ by seven LUT4) is still about as wide as the margin won, so a later
change anywhere in the receiver can move a seed below 167 MHz again.
