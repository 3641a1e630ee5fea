Host link receiver out of context at the release commit
=======================================================

``make ooc-release`` times ``host_link_rx`` alone at 167 MHz on its link
clock (``pad_clock``, a third above 125 MHz) on seeds 1 to 3. In the release
1.3 candidate run (``runs/50-release-1.3``, ``38b53a7``) it passed with
167.73, 171.29 and 171.03 MHz. In the release run of ``9279721``
(``runs/51-release-1.3``) it failed on seeds 1 and 2 with 154.25 and
166.69 MHz, and gave 168.69 MHz on seed 3. This record finds why and gives
the one change that was tried.

What changed between the two runs
---------------------------------

The only change to ``host_link_rx.sv`` between ``38b53a7`` and ``9279721``
is ``f082db1``: the eye search's rotation of its change positions moved into
a continuous assignment for Icarus, with the same value, and one statement
was joined onto one line. Synthesis gives 2,313 LUT4 against 2,312, 282
CCU2C and 2,201 flip-flops in both. Both netlists were placed and routed on
seeds 4 to 6 as well, with the same ``flow`` settings as ``make
ooc-release`` (``--placer static``, two threads, ``tb/unit/host_link/ooc.sh``'s
clock file); the figures are ``Max frequency`` of ``pad_clock`` in MHz:

============================= ====== ====== ====== ====== ====== ======
Netlist                       Seed 1 Seed 2 Seed 3 Seed 4 Seed 5 Seed 6
============================= ====== ====== ====== ====== ====== ======
``38b53a7``                   167.73 171.29 171.03 177.24 156.23 177.43
``9279721`` (release)         154.25 166.69 168.69 160.26 164.39 159.87
Change tried below            163.88 159.90 169.98 164.20 172.41 163.85
============================= ====== ====== ====== ====== ====== ======

Of the eighteen runs, eight reach 167 MHz, and six of the twelve runs of
the two netlists of the same logic. Those two netlists spread from 154.25
to 177.43 MHz over six seeds each, so the stage's verdict
on three seeds is decided by placement, not by the logic: the receiver sits
at the out-of-context aim, not a third above its clock with room to spare.
The core clock of the unit is 123.9 MHz or more against 67 MHz in every run.
In the whole design, ``port_a_rx_clk`` and ``port_b_rx_clk`` keep the
specification's 5% closure margin on all four seeds of the release run.

Where the paths are
-------------------

``scripts/ooc_paths.py`` listed the slowest paths of seeds 1 and 2 of the
release netlist. Above 5.9 ns every ``pad_clock`` path is one of two kinds,
both with four to five ns of routing in six ns:

- from the stop, loss and restart flops (``stop_sync``'s output,
  ``fault_lose``, ``fault_restart``) and the training state through three
  LUTs to the clock enables of the eight lanes' window registers, 6.48 ns on
  seed 1 (0.90 ns of logic, 5.19 ns of routing, 5 cells): one enable that
  takes the state, the dwell judgement and the stop, loss and restart fans
  out to about 300 flops,
- from the window run and start through the centre adder
  (``(window_start + tap - 1) >> 1``) to the window registers, 5.99 ns
  (7 to 11 cells).

``placement-seed1.png`` is seed 1 of the release netlist: the unit is
packed around its four block RAMs in one column band, so the length of these
routes is fanout, not spread.

The change tried
----------------

The judgement and the centres were taken a clock ahead, on the argument the
receiver already uses for its width tests: a judging clock is never the
first dwell clock, and a dwell clock that does not judge changes no window
register, tap or found flag. Each lane got its own judging flop
(``judge_lane``), formed from the next dwell clock's timer and lanes-done
values, and the lane's window registers moved into a block of their own
with an enable of that flop and the stop, loss and restart. The two centres
and the tap before were registered a clock ahead. RTL checks compared each
``judge_lane`` with the state, timer and lanes-done every clock, and the
early centres with their sums in each judging clock.

``unit-host-link-rx`` passed 75 of 75 with a log equal to that of the
release RTL line for line, the alignment times and sweep ends included,
and ``make lint`` was clean. Synthesis gave 2,379 LUT4 (+66) and 2,328
flip-flops (+127). Out of context it gave the third row above: seeds 1 and 2
still below 167 MHz. The worst paths moved to the new flop's own next value
(the training state, the timer and the eight lanes' tap results through
five LUTs) and into the training state's next-state logic (the centre moves'
zero test, the marker checks' timer compares and ``word_marker``), each at
6.0 to 6.25 ns with four to five ns of routing.

The change did not move the spread and was not merged. No second or third
change was made: each family is a wide function of the training state
within 0.3 ns of the next one, and the spread of equal netlists is larger
than what one family gives back. The shortfall stays listed in the README,
with these figures; it is a miss of the project's out-of-context aim for
its units, not of a specification target.
