Eye search through a status change
==================================

The host receivers now judge a tap of the eye search by the positions of the
training block at which a lane's samples differ from those eight clocks
earlier, and skip windows narrower than 11 taps (specification, *Eye
search*). The testbench gives every bridge lane and the credit lane a jitter
bound, 100 ps unless a case sets another, and checks every lane of every
training run, lanes 0 to 2 included, against the windows that its prediction
allows, with the set tap within one tap of the predicted centre. The rule
that accepted a cut window on lanes 0 to 2 is gone (``tb/README.md``,
*Jitter* and *Eye prediction and tolerance*).

The receiver is that of ``429415f``, merged in ``0195d7c`` together with the
unit bench change of ``61be7ec``. The receiver of release 1.2 is
``rtl/link/host_link_rx.sv`` of ``d090e30``, placed in a copy of the tree
with every other file as committed. That copy was built and run and not
committed.

Directed cases
--------------

Each case was run once on each receiver, three cases at a time. This
receiver's runs are those of the CI list below (``0e540b2``). The runs on the
receiver of release 1.2 used the testbench of ``0195d7c``, which lacks only
the check of two neighbouring taps that can go either way. The bridge of port A reports state ``0x0`` until
lane 0 of port A reaches the case's tap, and its real state 14 receive
clocks later.

============================ ======= ================================ ============================================
Case                         Jitter  This receiver                    Receiver of release 1.2
============================ ======= ================================ ============================================
``diag_status_in_eye``       100 ps  pass, 35 s                       fail, lane 0 cut at tap 80
``diag_status_at_edge``      0       pass, 28 s, windows exact        fail, lane 0 cut at tap 115
``diag_status_twice``        100 ps  pass, 34 s                       fail, lane 0 cut at tap 80
``diag_narrow_lane``         850 ps  pass, 37 s                       fail, the 7-tap window is taken
``diag_budget_eye``          485 ps  pass, 54 s                       fail, port A lane 0 on 3 to 7
============================ ======= ================================ ============================================

On this receiver the changes came at the chosen taps, and lanes 0 to 2 kept
their whole windows::

  [     29.5 us] diag: port A bridge sent status 3 with lane 0 at tap 80
  [     29.6 us] diag: port A bridge sent status 0 with lane 0 at tap 80
  [     46.9 us] diag: status change case: port A lane 0 skew 1000 ps jitter 100 ps: window 47 to 113, set 80, ...
  [     48.3 us] diag: status change case: port A lane 0 skew 1000 ps jitter 0 ps: window 43 to 117, set 80, ...
  [    151.7 us] diag: port A TRAINING_STATUS 0x00042001
  [    158.3 us] diag: narrow lane case: port A lane 5 skew 951 ps jitter 850 ps: LANE_RESULT 0xb800554f, rejected window 79 to 85

The receiver of release 1.2 failed a tap on the change and took the window
below it::

  diag_status_in_eye   ERROR status change case: port A lane 0 (skew 1000 ps, jitter 100 ps): window 47 to 79, predicted 47 to 113 (centre 80.0) or 46 to 113 (centre 80.0) or 47 to 114 (centre 80.0) or 46 to 114 (centre 80.0)
                       ERROR status change case: port A lane 0 (skew 1000 ps, jitter 100 ps): set tap 63, predicted centre 80.0 within 1 tap
  diag_status_at_edge  ERROR status change case: port A lane 0 (skew 1000 ps, jitter 0 ps): window 43 to 114, predicted 43 to 117 (centre 80.0)
                       ERROR status change case: port A lane 0 (skew 1000 ps, jitter 0 ps): set tap 78, predicted centre 80.0 within 1 tap
  diag_status_twice    ERROR status change case: port A lane 0 (skew 1000 ps, jitter 100 ps): window 47 to 79, predicted 47 to 113 (centre 80.0) or ...
                       ERROR status change case: port A lane 0 (skew 1000 ps, jitter 100 ps): set tap 63, predicted centre 80.0 within 1 tap
  diag_narrow_lane     ERROR narrow lane 5: TRAINING_STATUS 0x00010000, expected failed step 1 with mask 0x20
  diag_budget_eye      ERROR end of run: port A lane 0 (skew 1281 ps, jitter 485 ps): window 3 to 7, predicted 51 to 86 (centre 68.5) or ...

A run ends at its first failing check, so the status cases read lane 0
alone on that receiver. In ``diag_status_at_edge`` the cut moves the set tap
by two, so the old receiver fails the centre check as well as the exact
edge. In ``diag_budget_eye`` the bridge aligned during the first taps, as it
does in most cases, and port A's lane 0 took a window of five taps from the
run at tap 0. Port B's lane 0 read 3 to 38, cut at tap 2.

CI list with jitter
-------------------

``make test-ci TB_JOBS=3 TB_BUILD_JOBS=3`` ran the 59 cases of the list on
``0e540b2`` in 1,647 s of simulation wall time, 58 passed and one failed::

  [52/59] FAIL credit_lock_runs seed 41: end of run: credit lane 0 (skew 0 ps, jitter 100 ps): set tap 117, predicted centre 40.0 within 1 tap

The credit lane had taken 108 to 127 after spoiled credit messages, which
the relaxed credit rule accepts, and the new centre check measured it against
the centre of the first window. This was a fault of the check. ``027ca15``
centres such a window on its own passing taps, and ``credit_lock_runs`` and
``diag_credit_pll_loss`` then passed. The whole list was run again in the
same way on ``6d15849``, whose testbench is that of ``027ca15``, and passed
59 of 59 in 1,317 s of simulation wall time after a build of 166 s. The lane
figures below come from that run and equal those of the first, case for
case, apart from the credit lane of ``credit_lock_runs``.

The end-of-run and directed checks read 1,035 lane results, 977 of host
lanes (368 of lanes 0 to 2) and 58 of the credit lane. Every host result
matched a window of its prediction, none needed a rule for cut windows, and
265 ended at tap 127.

============================ ============ ===========
Jitter bound                 Host results Window taps
============================ ============ ===========
0 (``diag_status_at_edge``)  24           51 to 75
100 ps                       937          48 to 68
485 ps (``diag_budget_eye``) 16           36 to 37
============================ ============ ===========

Over all 1,035 results the set tap lay at -1 (128 results), -0.5 (218), 0
(684) and +0.5 (4) taps from the predicted centre, and 288 results had an edge
on a tap that can go either way. In release 1.2, 295 of 906 results had
passed only as a cut window, nine of them 3 taps wide or less
(``runs/40-release-1.2``).

Planted rows
------------

Three rows were drawn on the lines of ``rtl/link/host_link_rx.sv`` that
changed since ``f60312c``, each checked by the CI list, and the table was
committed in ``0e540b2`` before any of them ran::

  scripts/plant_bugs.py draw --seed 41 --check test-ci --changed-since f60312c \
      rtl/link/host_link_rx.sv rtl/link/host_link_rx.sv rtl/link/host_link_rx.sv

``make planted`` has no row filter, so the rows were run with the script
alone, one row at a time with three cases each, on the RTL of ``0195d7c``
and the testbench of ``027ca15``::

  scripts/plant_bugs.py run --work build/planted --only P23 P24 P25 --jobs 1 --case-jobs 3 --timeout 3000
  3 rows in 802 s, 1 at a time with 3 cases each
  3 passed, 0 failed

=== ======================= =============== ============================================================================== ======= =====
Row Line                    Operator        Planted                                                                        Verdict Wall
=== ======================= =============== ============================================================================== ======= =====
P23 ``host_link_rx.sv`` 557 assign-zero     ``rejected_start[lane] <= '0;``                                                caught  384 s
P24 ``host_link_rx.sv`` 550 swap-inequality ``if (window_open[lane] && window_start[lane] == 7'd0 && closing_wide[lane])`` caught  230 s
P25 ``host_link_rx.sv`` 342 assign-zero     ``closing_wide[lane] <= '0;``                                                  caught  188 s
=== ======================= =============== ============================================================================== ======= =====

P23 was caught by ``diag_narrow_lane``, whose lane 5 reported its rejected
window from tap 0::

  [12/59] FAIL diag_narrow_lane seed 54: narrow lane case: port A lane 5 (skew 951 ps, jitter 850 ps): rejected window 0 to 85, predicted narrow 79 to 85 or ...

P24 takes only a window that starts at tap 0, and ``diag_stuck_lane``, the
first case run, found lane 0 of port A on the run at tap 0::

  [1/59] FAIL diag_stuck_lane seed 41: stuck lane case: port A lane 0 (skew 620 ps, jitter 100 ps): window 0 to 48, predicted 62 to 127 (centre 94.5) or 61 to 127 (centre 94.5)

P25 rejects every window that a failing tap closes, so a lane can take only
a window that ends at tap 127. Port B did not come up in time in
``diag_clock_stop``, the first case run, which failed on its traffic check
before any lane was read::

  [1/59] FAIL diag_clock_stop seed 42: port B ended no command while port A's clock was stopped

What was not run
----------------

The full list was not run with jitter, so the rates of release 1.2 are not
confirmed with it. ``make unit``, ``make diag-planted`` and the netlist smoke
test were not run. The check that fails two neighbouring taps that can go
either way was added after the CI run and has not been seen to fail. No case
shows the bit errors of a lane set on a tap that can go either way.
