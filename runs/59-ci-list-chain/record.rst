CI list's own build and cases
=============================

In the clean-clone CI runs of ``runs/53-planted-rows-ci-time`` the CI list's
own run inside ``make planted`` (its build, then its 60 cases) was the
longest chain: a 315 to 495 s build and 628 to 820 s of cases, with the
planted ``test-ci`` rows 82 to 94 s after it. This record finds where that
time went and gives five changes that keep every case, check and planted
row.

Where the time went
-------------------

The build and the cases of ``474c79e`` were first timed alone in the
worktree at ``nice`` 5. The build with four compiler jobs took 218 s (410 s
user, 12 s system, load average 0.3 to 2.3 beside it). Verilator itself took
about 10 s. Its 16 compiler runs, timed again one by one, took 190 s, and
one of them took 186 s: ``Vtb_top_tb_top__2.cpp``, which Verilator left out
of its four groups because its coroutine for the directed diagnostics cases
was 99,897 lines long. Verilator inlines every
task, with the USB chip model's ``register_read`` and ``register_write``,
into the calling process, so the thirteen cases became one function with 66
copies of ``register_read``, 113 of ``wait_response`` and 327 of ``check``.
``/* verilator no_inline_task */`` on the chip model's tasks is refused
(``%Error-IMPURE``), because they use the model's own variables.

In CI the build was slower still. Verilator's ``make`` finds make's job
server in ``MAKEFLAGS`` and then drops its own ``-j``, and GNU make 4.4 passes
its job server through a named FIFO even to the planted copies. The CI list's
build therefore shared the four slots of ``make -j4 ci`` with every other
stage. In the first clean-clone CI of this work (``dae013d``, stopped) it had
made 34 of its 89 compiles after 6.5 minutes, with no compiler of its own
running. The list itself ran six cases at a time, because ``make planted``
gave its own run the rows' ``--case-jobs 6`` and two compiler jobs. Every
row then compiled a whole testbench again, 422 CPU-s when timed alone, for
one changed RTL line.

The 60 cases took 1,223 s at four at a time (load 1.4 rising to 25 from
other work) and 4,085 s of CPU time in all, from 24 s
(``diag_status_at_edge``) to 201 s (``restart_flash_buffers``). They
simulate at about 9.5 us a second. Every case ends with a drain (60 us by
default), the diagnostics reads and the whole trace readout over USB, and
each of those is a check. The SDRAM's 200 us power-up runs beside the links'
training and the traffic and holds up no case, so no case was shortened.

Changes
-------

1. ``08362ea``: ``run_diag_case`` runs each directed case in a ``fork`` of
   its own, so that each becomes a function of its own. The largest function
   is now the main process with 24,331 lines, and the compile at four groups
   took 105 s with 264 s user (load 24 to 31) against 190 s and 380 s.
2. ``bc38dd0``: the testbench is compiled through ``ccache`` where it is
   installed, and ``.ci/run`` installs it. The cache is ``build/ccache``
   (``CCACHE_DIR``, exported by ``tb/tb.mk``), which the planted copies
   share. The sources are named relative to the tree, because Verilator
   writes their paths into the C++, and every generated file is compiled
   alone (``--output-groups 0``). With an empty cache and four jobs the
   build took 275 s (351 s user, 22 s system) at load 25 to 41, the largest
   file 72 s of it. In a copy with P10 planted, 88 of 89 compiles then came
   from the cache and the build took 21 s of CPU time.
   ``scripts/coverage.py`` now annotates in the tree for the relative paths.
   Its build and annotation on ``smoke_a`` alone gave 3,232 of 3,858 lines
   in 27 files on ``474c79e`` and on this change alike.
3. ``f81f819``: the CI list's own run in ``make planted`` uses ``make
   test-ci``'s job counts, now 10 cases (the runner's most) and 8 compiler
   jobs, and ``stamped-test-ci``, which only waits for that run, is listed
   last in ``make ci`` so that it holds no job slot while the other stages
   start.
4. ``dae013d``: the fourteen diagnostics cases, which had no time in
   ``tests/case_times.tsv`` and so started first, have their times from the
   run above (24 to 83 s, wall equal to CPU time at that load).
5. ``8e30842``: ``tb/run_tests.py`` builds without the calling make's
   ``MAKEFLAGS``, so Verilator's ``make`` runs ``-j 8`` of its own.

No Verilator or compiler flag that reaches the simulation changed (``-Os``
as before). ``compare_logs.py`` in this folder compares two log folders case
by case. It failed as it should on a copy of the logs with one check count
changed (``59 passed, 1 failed``). Between the logs of ``474c79e`` above and
those of the CI run below, all 60 cases give the same verdict, the same check
count and the same text apart from the tree's path and the simulator's own
timing lines::

    restart_flash_buffers: PASS restart_flash_buffers seed 38, 4786 passed, 0 failed | PASS restart_flash_buffers seed 38, 4786 passed, 0 failed: same result, same log text, cpu 201.0 and 217.4 s
    credit_lock_runs: PASS credit_lock_runs seed 41, 622 passed, 0 failed | PASS credit_lock_runs seed 41, 622 passed, 0 failed: same result, same log text, cpu 57.4 and 48.7 s
    cpu 4085 s and 4156 s over 60 cases
    60 passed, 0 failed

Clean-clone CI
--------------

``.ci/run`` ran on a clean clone of ``8e30842`` under ``env -i`` with an
empty HOME, and again on ``f0a1fac``, which adds only this record. Other work
kept the machine busy: the load average was about 21 and 13 before they
started and 17 to 38 (mean 28 and 30) during them, on 15 cores, so their
times are upper bounds. The first run ended::

    baseline test-ci: passed (1277 s)
    P24: caught by 'test-ci' in diag_narrow_lane (1378 s, diag_narrow_lane run first)
    21 rows in 1378 s, 21 at a time with 6 cases each
    exit 0 after 1379 s

========================= =========================== ===============================
Figure                    Before                      After
========================= =========================== ===============================
Clean-clone CI            1,203 to 1,276 s, quiet     1,379 and 1,410 s, load 17 to 38
CI list build in CI       315 to 495 s, 2 jobs        362 and 352 s, 8 jobs
Build alone, 4 jobs       193 s, 377 CPU-s            107 s, 352 CPU-s, no cache
CI list cases in CI       628 to 820 s, 6 at a time   914 and 953 s, 10 at a time
Last row after the list   82 to 94 s                  101 and 104 s (P24, P23)
Row builds                whole build (422 CPU-s)     22 to 40 s each, nice 10
Largest C++ function      99,897 lines                24,331 lines
Case CPU time, 60 cases   4,085 s                     4,156 and 4,155 s
Rows caught, CI list      21 of 21, 60 of 60          21 of 21, 60 of 60, both runs
========================= =========================== ===============================

The "before" CI figures are those of ``runs/53-planted-rows-ci-time``, on a
quiet machine. The two builds alone ran one after the other at ``nice`` 5
with the load average at 11 to 13, ``474c79e`` first, the after build with
an empty cache of its own. The nine row builds finished 24 to 36 s after the
list's binary was written. ``ccache`` took 789 of its 890 compiles from the cache.
The 101 misses were the 89 of the list's own build and 12 over the nine rows.

What was not checked
--------------------

- The CI was not timed on a quiet machine, so this record does not show it
  within 1,200 s. In both runs the CI list's build took about 350 s at eight
  jobs, against 107 s at four jobs alone, because every stage compiles at
  the start of ``make ci`` and other work ran beside it. The chain needs at
  least that 107 s of build and 416 s of cases (4,156 CPU-s over 10
  processes) before the rows. How far the other stages stretch it on a quiet
  machine was not measured.
- Other ``-O`` levels and ``--output-split`` settings were not tried.
- ``make coverage`` (beyond ``smoke_a`` above), ``make netlist-smoke`` and
  the reset-probe and diagnostics plant scripts, which build through the same
  runner, were not run with the relative paths.
- Each ``test-ci`` row still runs six cases at a time, 54 simulations at once
  after the list passes. A smaller count was not tried.
- The unit benches still build inside make's job server and without
  ``ccache``.
- In the two CI runs P11 was caught by ``diag_status_twice`` and
  ``diag_status_at_edge``, and P03 by ``diag_status_at_edge`` and
  ``r3_prp1_offset``, shorter cases that ran beside their recorded case
  ``diag_stuck_lane``. The second run's logs also equal those before (60 of
  60).

Quiet clean-clone runs
----------------------

After the merge of every change of the release 1.4 work, two clean-clone
runs of ``.ci/run`` (``env -i``, an empty HOME, an empty ``build/``) were
made on 15 cores with nothing beside them:

=========== ========== ================= ================= ============ ===============
Commit      CI         CI list build     CI list cases     Rows caught  CI list
=========== ========== ================= ================= ============ ===============
``66015ab`` 697 s      115 s             518 s             24 of 24     63 of 63
``b40d64e`` 715 s      107 s             536 s             24 of 24     63 of 63
``6ad9dca`` 768 s      see below         see below         25 of 25     63 of 63
=========== ========== ================= ================= ============ ===============

Both are within the 1,200 s aimed at, with the CI list grown from 60 to 63
cases and the planted rows from 21 to 24 run. The CI list's own run in
``make planted`` ended at 636 s and 645 s, and the last ``test-ci`` row 60 and 70 s
after it. The two runs made beside other work earlier in this record
(1,379 and 1,410 s) and a clean-clone run of ``e829b69`` beside two rounds
of place and route (992 s) show how much of the earlier figure was load.
Between the two quiet runs, ``tests/planted_first_cases.tsv`` was rewritten
by ``make planted-record-first``, and in the second run four of the nine
``test-ci`` rows were caught by their recorded case. The third quiet run, of
``6ad9dca``, also runs planted row P18 again, and its last row ended 768 s
after the start, 25 of 25 caught. A first attempt at that run failed after
144 s because the disk was full of earlier clones and build folders
(``No space left on device`` in the unit builds). Each clean-clone CI run
leaves about 12 GB in its ``build/``.
