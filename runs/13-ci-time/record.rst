CI time: stage and case times, and the order of long work
===========================================================

``.ci/run`` on a clean clone of ``4f1e88d`` took 23.0 minutes on 15 cores,
against the 20 minutes aimed at. The machine was shared with other runs
(load average 12 to 14) while the figures below were taken, so each stage was
timed alone in a clean clone of the branch, and the whole CI was estimated
from those parts rather than timed again.

Stage times
-----------

Each stage ran alone with ``make -O <stage>`` in a fresh clone of ``d1f68b1``
(RTL of ``e47a34c``), timed with ``/usr/bin/time``. CPU is user plus system
time.

=============================================== ========== =========
Stage                                           Wall (s)   CPU (s)
=============================================== ========== =========
``lint``, ``pins-check``, ``budget-check``      8          8
``cdc``                                         132        144
``unit-host-link`` without its planted faults   79         141
``unit-host-link-planted`` (19 faults, serial)  406        714
``unit-backend``                                114        200
``unit-context``                                129        237
``unit-tagloop``                                80         133
``unit-models``                                 174        269
``unit-trace``                                  17         45
``unit-control``                                26         66
``synth``                                       346        384
``pack``                                        23         23
Top-level testbench build (two compiler jobs)   95
=============================================== ========== =========

The 36 cases of ``tests/ci.list`` ran on two processes with ``--record-times``
(1692 s of wall time, all passing) and their times are in
``tests/case_times.tsv``. Together they take 3333 s. The longest are
``restart_sequence`` (286 s), ``restart_flash_buffers`` (281 s),
``reset_core`` (231 s), ``r11_credit_budget`` (167 s) and ``prp_lists``
(166 s). They are slower than the 11 to 13 us a second of a quiet machine.

The planted rows ran one at a time with ``TB_JOBS=2`` in a clone without the
times table, so the cases ran in list order as before. The test-ci rows and
the case that caught each were:

====== ================= ===================== ============
Row    Caught by         At (s, in the case)   Row (s)
====== ================= ===================== ============
P02    ``error_poison``  28.8                  507
P03    ``smoke_both``    11.0                  114
P05    ``smoke_a``       68.7                  168
P10    ``reset_core``    12.7                  920
P11    ``smoke_a``       5.8                   92
====== ================= ===================== ============

The unit rows took 0 to 132 s each. P10 is caught by ``reset_core``, the 24th
case of the list, so its row ran 23 cases before it. ``credit_lock_runs``,
the case written for P10, catches it as well (``flash: back end sent
bcccccccccc to leave training after a run of 0 good credit messages, 4
needed``).

Cause
-----

Two long pieces of work started late. In the runner's list order the two
restart cases start 25th and 26th of 36 and run about 280 s each near the
end of the six-way pool. The planted stage, listed last in ``make ci``,
started only after make's four slots had passed through the quick checks and
the unit tests, and its P10 row ran about three quarters of the case list
before its catching case. With ``make -j4`` the stage order also decided
when ``synth`` (346 s, single-threaded) and ``unit-host-link-planted``
(406 s, serial) started.

Fix
---

``tb/run_tests.py`` orders the cases by ``tests/case_times.tsv``. A full run
starts the longest first. A ``--stop-on-fail`` run, as in every planted
test-ci row, starts the shortest first, because it ends at the first failure.
``make ci`` lists ``planted``, ``test-ci``, ``synth`` and ``pack`` first and
the quick checks last, and ``unit-host-link`` starts its planted faults
before its four short tests. No case, seed, time limit or check changed.
``.ci/run`` keeps ``make -j4``.

With the times table, P10 was run again in a clone of ``745a543`` with
``TB_JOBS=2``. ``credit_lock_runs`` is now among the first eight cases and
caught it after 11.2 s, and the row took 208 s instead of 920 s. P03 was caught by
``r3_prp1_offset``, the second case, in 101 s instead of 114 s.

Estimate
--------

The whole CI was estimated with a model that shares 15 cores evenly among
the running processes, runs make's slots and the runner's pools in their
order, and takes each stage's measured wall time and cores, each case's
measured time and each planted row's build and catching time. Cases that
did not run in a row are taken to pass in their full time. The model gives
1038 s for the old order, which is set equal to the measured 23.0 minutes,
and the other figures are scaled by the same factor.

============================================== =============== ==============
Figure                                         Before          After
============================================== =============== ==============
test-ci cases alone on six processes (model)   609 s           571 s
P10 row, two processes (measured)              920 s           208 s
P10 row, six processes (model)                 386 s           121 s
Planted stage ends (model, whole CI)           825 s           285 s
Whole CI (model, scaled to the measured 23.0)  23.0 min        16.4 min
============================================== =============== ==============

The case order alone gives 21.5 minutes in the model and the stage order
alone 18.3 minutes. With ``-j6`` or ``-j8`` the model gives 17.4 and 18.1
minutes, because more stages then share the cores with test-ci, which stays
the longest chain. These are estimates, and the CI time after the change has
not been measured. The model leaves out memory and cache contention, and
its stage times were taken before the merge of ``main`` that changed
``scripts/cdc_check.py`` and the control unit test. After that merge ``cdc``
took 115 s alone, and ``unit-control`` was not timed again.

A planted row whose only catching case is long now reaches it later than in
list order. No shortest-first run of P02, P05 and P11 was made, so the model
takes for them the case that caught them in list order, which is 13th for
P02 and 4th for P05 and P11 when the shortest start first.
