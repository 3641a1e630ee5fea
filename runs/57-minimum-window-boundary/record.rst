Minimum window width at its boundary
====================================

The host receivers skip every window of the eye search that is narrower than
11 taps and set the too-narrow bit of the lane result when no window is left
(specification, *Eye search* and *Training results*). Before this record the
narrowest eyes of the CI list were those of ``diag_narrow_lane`` (7 or 8
taps) and ``diag_budget_eye`` (36 or 37 taps), so a receiver minimum one tap
off in either direction passed every case. Two cases now place one lane's
eye exactly one tap below the minimum and exactly at it:
``diag_eye_10_taps`` and ``diag_eye_11_taps``, both with the directed check
``diag_case minimum_width``. The RTL, the bridge and cell models are those
of release 1.3 (``9279721``), and the testbench that of ``1414db7``.

Placing the eyes
----------------

A narrower eye can only come from the jitter bound in this testbench,
because the IDDRX2F model's sampling zone is fixed at 60 ps on each side of
a sampling edge and leaves 1880 ps (75 taps) without jitter. Port A lane 5
alone gets a bound ``J``, and every other lane of port A has none and a skew
that is a multiple of 25 ps. With the bound, a tap of phase ``p`` always
passes for ``p`` in (60 + J, UI - 60 - J], can go either way in the 20 ps
beyond each end of that span that only the even part of the shift reaches,
and fails further out. Port A runs at +150 ppm, so UI is 1999.7 ps.

=========================================== ============================== ==============================
Item                                        ``diag_eye_10_taps``           ``diag_eye_11_taps``
=========================================== ============================== ==============================
Lane 5 skew and bound                       1937 ps, 825 ps                0 ps, 812 ps
Span that always passes                     (885, 1114.7] ps               (872, 1127.7] ps
Width of that span                          229.7 ps                       255.7 ps
Last failing and first passing tap          37 (862.3 ps), 38 (887.3 ps)   34 (850 ps), 35 (875 ps)
Last passing and first failing tap          47 (1112.3 ps), 48 (1137.3 ps) 45 (1125 ps), 46 (1150 ps)
Eyes                                        38 to 47 and 118 to 127        35 to 45 and 115 to 125
Closest tap to a zone edge                  2.1 ps (tap 127)               1.7 ps (tap 114)
=========================================== ============================== ==============================

The bound and skew were solved from the four edges: the last failing tap at
or below 40 + J, the first passing tap above 60 + J, the last passing tap at
or below UI - 60 - J and the next above UI - 40 - J, each with more than the
prediction's spread to spare. An eye of n taps spans 25 (n - 1) ps from its
first to its last tap, 225 and 250 ps here, inside a passing span of
UI - 120 - 2J. The testbench prediction spreads a phase by at most 1.1 ps
(1 ps of rounding and the 20 ppm drift bound), so no tap of port A can go
either way, which the directed check requires before training starts. In the
simulation every data edge lies an integer ``skew + shift + 25 x tap`` ps
after its own clock edge and the next sampling edge 1999 or 2000 ps after
that clock edge, and the tightest failing edge, that of tap 114 of
``diag_eye_11_taps``, still reaches 1 ps into the 60 ps zone.

The second eye of ``diag_eye_10_taps`` ends at the last tap, so the
receiver's width test for a window that reaches tap 127 meets a rejected
window of the same width as the first, and the lane result must keep the
first (38 to 47).

Runs on the release RTL
-----------------------

Both cases passed on their case seeds and on seeds 1 and 2, two cases at a
time with the machine shared::

  [1/2] PASS diag_eye_10_taps seed 56 (32.6 s)
  [2/2] PASS diag_eye_11_taps seed 57 (32.8 s)
  diag: port A TRAINING_STATUS 0x00042001, lane 5 LANE_RESULT 0xb8002f26
  diag: port A TRAINING_STATUS 0x00010000, lane 5 LANE_RESULT 0x89282d23
  diag: minimum width case: port A lane 5 skew 0 ps jitter 812 ps: window 35 to 45, set 40,
        rotation 1, one clock 0 (predicted 35 to 45 (centre 40.0))

================= ===== ======================================= ============ =========
Case              Seed  Lane 5 result                           Checks       Wall
================= ===== ======================================= ============ =========
diag_eye_10_taps  56    step 1, mask 0x20, 4 attempts,          650 passed   32.6 s
                        too narrow, rejected 38 to 47
diag_eye_10_taps  1     the same                                649 passed   37.7 s
diag_eye_10_taps  2     the same                                624 passed   53.5 s
diag_eye_11_taps  57    no failed step, window 35 to 45, set 40 720 passed   32.8 s
diag_eye_11_taps  1     the same                                719 passed   33.9 s
diag_eye_11_taps  2     the same                                794 passed   54.6 s
================= ===== ======================================= ============ =========

In ``diag_eye_11_taps`` port A carried its six commands through lane 5 on
every seed, and the end-of-run check read the same window and set tap.

Minimum changed by one
----------------------

Two scratch copies of ``1414db7`` outside the tree changed only
``MIN_WINDOW_TAPS`` in ``rtl/link/host_link_rx.sv``, from 11 to 10 and to 12,
and ran both cases on their case seeds. With 10, ``diag_eye_10_taps`` takes
its first eye and fails::

  diag: port A TRAINING_STATUS 0x00010000, lane 5 LANE_RESULT 0x8a2a2f26
  tb: ERROR narrow lane 5: TRAINING_STATUS 0x00010000, expected failed step 1 with mask 0x20
  tb: ERROR narrow lane: 1 training attempts after 150 us
  tb: ERROR narrow lane: port A link came up
  FAIL diag_eye_10_taps seed 56: narrow lane 5: TRAINING_STATUS 0x00010000, expected failed step 1 with mask 0x20

With 12, ``diag_eye_11_taps`` rejects both of its eyes and fails::

  diag: port A TRAINING_STATUS 0x00042001, lane 5 LANE_RESULT 0xb8002d23
  tb: ERROR minimum width: port A link not up within 150 us
  tb: ERROR minimum width: port A TRAINING_STATUS 0x00042001, expected attempts and no failed step
  FAIL diag_eye_11_taps seed 57: minimum width: port A link not up within 150 us

The other case of each pair passed on the changed RTL, as it must:
``diag_eye_11_taps`` with 10 and ``diag_eye_10_taps`` with 12.

The two cases that the CI list had for narrow eyes pass with either change,
so before this record a minimum one tap off was not caught. Each column is
one run on the case seed, two cases at a time:

==================== ========== ========== ==========
Case                 Minimum 10 Minimum 11 Minimum 12
==================== ========== ========== ==========
``diag_narrow_lane`` pass       pass       pass
``diag_budget_eye``  pass       pass       pass
``diag_eye_10_taps`` FAIL       pass       pass
``diag_eye_11_taps`` pass       pass       FAIL
==================== ========== ========== ==========

The directed check's own tests were seen to fail on bad input with the
unchanged RTL. Lane 5 at a skew of 10 ps puts taps inside the zones, and a
bound of 788 ps gives an eye of 13 taps::

  FAIL bad_either_tap seed 57: minimum width: port A lane 5 (skew 10 ps, jitter 812 ps) has 4 taps
       that can go either way and the prediction narrow 35 to 44 or 34 to 44 (centre 39.5) or ...
  FAIL bad_width_13 seed 57: minimum width: port A lane 5 (skew 0 ps, jitter 788 ps) is predicted
       34 to 46 (centre 40.0), not an eye of 10 or 11 taps

Earlier attempts
----------------

The first form of ``diag_eye_10_taps`` placed lane 5 at a skew of 12 ps,
with eyes at 35 to 44 and 115 to 124, and the first form of the check waited
up to 400 us for port A. A minimum of 10 failed that case in the same way.
With a minimum of 12 the 11-tap case failed only at the run's own link-up
limit (``links not up after 400 us (a 0, b 1)``), before any lane result
was read, because the run ends soon after its first failed check. A second
form waited 150 us and failed on the link check (``diag: port A link not up
within 150 us``), again before the read. The check now reads ``TRAINING_STATUS`` and the lane's result before any of its
checks and waits 150 us, and the 10-tap eye was moved so that its second
window ends at the last tap.

Not run or not covered
----------------------

The CI list, ``make diag-planted`` and the netlist smoke test were not run
with the new cases, only the cases of this record. The cases narrow one
lane of port A, and only at one placement of its eye each. A window of
exactly 11 taps that ends at the last tap is never reached, because an eye
that narrow repeats 80 taps earlier, where it is taken first. The check
copies the specification's minimum of 11, so a wrong minimum in both the
specification and the testbench would still not be seen, and the DELAYF
model's fixed 25 ps step means no case runs at the assumed largest step of
40 ps.
