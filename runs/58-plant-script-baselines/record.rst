Plant scripts: each check run once on the unplanted tree
=========================================================

Cause
-----

``make planted`` runs each check of its rows on an unplanted copy first and
stops if one fails there (``runs/45-planted-baseline``). The other plant
scripts did not. They judge a fault by a failure line of its test group or
by its expected line, so a test that already failed on the unplanted tree
still counted every fault of it as caught. The same gap, in a smaller form,
was in ``scripts/doc_check.py --plant``, whose faults are caught by any error
of the check, and in ``make cdc``, which ran the planted crossing faults after
a failing structural check and counted the dropped table row as caught by the
difference that was already there. ``make netlist-planted`` had a baseline
only through its make prerequisite ``netlist-smoke``. The script alone had
none.

Fix
---

``baseline()`` in ``scripts/plant.py`` takes the checks of a script (a name,
a build command, a run command, the expected lines of its faults and the
copy's logs to read), makes one unplanted copy for each distinct build
command, builds it once and runs each check once on it. A check passes only
when its run exits with 0, every tally reads ``0 failed`` and the last counts
at least one pass, no line is a failure line (a ``FAIL`` line or an
assertion error), and no line matches the expected line of any of its
faults. The first failure stops the other runs, and the script exits without
planting. The shell scripts list their checks by running themselves with
``PLANT_LISTING=1``, in which ``plant`` prints the check instead of planting,
and ``scripts/plant_baseline.py`` reads the list. A fault added with
``plant``, such as a new tag loop group, is therefore covered without another
change to the script.

The stamps of ``scripts/check_stamp.py`` were not reused. Their checks are
make targets of the tree (``unit-tagloop`` runs every group on two seeds,
``unit-trace`` in ``build/trace``), while the scripts build their testbenches
with their own commands and judge expected lines that a passing make target
is not known to lack, and the scripts run outside CI, where no stamp is
written first. ``scripts/netlist_plant.py`` does take the smoke test of ``make
netlist-smoke``: when the good build's copy of the netlist equals the one to
be planted and its ``smoke_a`` log passed after the build, that is the
baseline, and otherwise it runs ``smoke_a`` on the unplanted netlist into the
good build.

============================================= ================================================== ================================================
Script                                        Checks of its faults                               Run on the unplanted tree first
============================================= ================================================== ================================================
``tb/unit/tagloop/plant.sh``                  groups directed, random, model, overlap, fill      one build, each group once
``tb/unit/context/sgl_planted_faults.sh``     ``sgl_tb +seed=1`` with three sets of arguments    one build, each set once
``tb/unit/host_link/planted_faults.sh``       five testbenches                                   each testbench, built and run once
``tb/unit/trace/plant.sh``                    ``unit-trace``, ``unit-control``                   each in a copy of its own
``tb/fourstate/planted_x.sh``                 the four-state run                                 once
``tb/diag_planted_faults.sh``                 six top-level cases, ``diag_read_tb``              one testbench build for the cases, and the unit
``tb/reset_probe_faults.py``                  five reset cases                                   one testbench build, each case once
``scripts/netlist_plant.py``                  ``smoke_a`` and the netlist checks before it       the smoke test of ``make netlist-smoke``, or one
``scripts/doc_check.py --plant``              the document check                                 the same check on the unplanted texts
``make cdc`` (``cdc_check.py planted``)       the structural crossing check                      the structural check, in the same recipe
============================================= ================================================== ================================================

These were left as they are, each for its own reason:

* ``flow/margin_check.py --plant`` and ``scripts/module_luts.py --plant``
  judge written figures, and each list holds cases that must pass, which
  serve as its unplanted run.
* ``scripts/mtbf_plant.py`` routes a test design of its own. The timer must
  agree on its unscaled routes before the shortened routes count.
* ``flow/floorplan_report.py --plant`` stops before its faults when the
  routed design does not parse, and its document fault is judged against a
  copy spliced from the same design.
* ``make unit-backend-reference`` runs the reference back end without a fault
  and stops if that fails.
* ``scripts/cdc_check.py routed --plant`` and ``scripts/budget_routed.py
  --plant`` catch a fault only by an error that names its own crossing, pin
  or figure, and fail the target when the unplanted check fails, but still
  count their catches then. A gate like that of ``doc-check`` would be two
  lines each, but no routed design was at hand to see it fail, so it was
  not made.
* ``model/run_models.py bugs`` (``make model-check-bugs``) judges each bug by
  its invariant, and ``make model`` runs the unplanted models separately, not
  first.
* ``scripts/plant_bugs.py`` already has its baseline.

Checks seen to fail
-------------------

Each script of ``b28728d`` was run in a scratch copy of the tree in which
one of its own faults was planted by hand or one check was broken. Each
stopped before any fault with the error that names the check:

==================== ====================================================== =============================================================
Script               Broken in the copy                                     Error
==================== ====================================================== =============================================================
tag loop             ``no_block_check`` in the reorder                      ``plant: baseline directed: FAIL on the unplanted tree (failure line: FAIL piece 0 sent twice, piece -1 held, 64-byte split: command 0 ended with 00, expected 04 ...)``
SGL                  ``type_status`` in the walker                          ``baseline sgl_tb +seed=1: FAIL on the unplanted tree (failure line: FAIL command 6: BAD_TYPE, ... expected one error 11, saw 1 code 0d)``
host link            ``load_into_reset`` in ``sync_handshake``              ``baseline host_link_tx_tb: FAIL on the unplanted tree (failure line: ... %Error: sync_handshake.sv:146: Assertion failed ...)``
trace                ``mrrs_reset`` in the register bus                     ``plant: baseline unit-control: FAIL on the unplanted tree (failure line: FAIL every register reads its reset value MRRS=0x00000201/00)``
four-state           ``usb_data_enable`` in the top level                   ``planted x: baseline fourstate: FAIL on the unplanted tree (failure line: FAIL fourstate seed 0: sdram_dq or usb_data enable was X or Z in 109299 samples)``
diagnostics          ``timeouts_saturate`` in the register bus              ``baseline diag_read_tb: FAIL on the unplanted tree (failure line: FAIL 257 timeouts wrap the timeout count: ...)``
reset probes         ``status_bits_swapped`` in ``clock_reset``             ``baseline reset_tx_right: FAIL on the unplanted tree (failure line: FAIL reset_tx_right seed 35: tx_right_clk: RESET_STATUS bit 4 never set)``
netlist              ``cell_without_model`` in a copy of the netlist        ``baseline smoke_a: FAIL on the unplanted netlist (exit 1)``, after ``netlist: FAIL, no simulation model for OSHX2A``
doc-check            ``REQUESTER_ID_A`` reset value ``0x0000_0101``         ``doc-check: FAIL, the check fails on the unplanted documents, so no planted fault was judged``
``make cdc``         one gray pointer row dropped from the crossing table   ``cdc: FAIL, the structural check fails on the unplanted design, so no planted fault was run``
==================== ====================================================== =============================================================

Each script's last line then named the check, for example::

  plant: baseline: FAIL, directed fails on the unplanted tree, so no fault of it can be judged, and no fault was planted

The commands were the scripts as make calls them (``sh
tb/unit/tagloop/plant.sh``, ``PLANT_JOBS=2 bash
tb/unit/host_link/planted_faults.sh``, ``PLANT_JOBS=2 bash
tb/diag_planted_faults.sh``, ``python3 tb/reset_probe_faults.py``, ``python3
scripts/netlist_plant.py --json broken.json``, ``python3 scripts/doc_check.py
--plant``, ``make cdc``), each in its copy, at ``nice`` 5. They stopped
after 111 s (tag loop), 19 s (SGL), 32 s (host link), 35 s (trace), 50 s
(four-state), 11 s (diagnostics, the top-level build stopped with it), 312 s
(reset probes, most of it the testbench build) and at once for the netlist,
doc-check and ``make cdc``.

On the same broken copies the checks before the change counted the faults
as caught:

==================================== ========================================== ==============================================
Broken copy                          Before                                     After
==================================== ========================================== ==============================================
doc-check, ``REQUESTER_ID_A`` value  9 of 9 caught, six of them by that error    no fault judged, FAIL
``make cdc``, one table row dropped  9 of 9 caught, the table-row fault too      no fault run, FAIL
==================================== ========================================== ==============================================

Whole runs on the clean tree
----------------------------

Each script was then run once whole on the clean tree (the RTL of
``474c79e``, with the scripts of ``b28728d`` and ``f5a41f1``, and for the host
link of ``ac5d98a``), at ``nice`` 5 beside
the other runs of this record and the work of other trees, with a load
average of 13 to 36 on 15 cores. The figures before are those of release 1.3
(``runs/51-release-1.3``) where it ran the script, and otherwise the last
record that gives one.

======================== ================================== ======== ============= =========
Script                   Before                             This run Unplanted run Whole run
======================== ================================== ======== ============= =========
tag loop                 23 of 23, release 1.3              23 of 23 132 s         3,178 s
SGL                      34 of 34, release 1.3              34 of 34 24 s          911 s
trace and control        no whole run recorded              7 of 7   about 30 s    273 s
four-state               3 of 3, ``runs/14-usb-write-rate`` 3 of 3   46 s          205 s
netlist                  7 of 7, release 1.3                7 of 7   0 s, taken    2,883 s
diagnostics              11 of 11, release 1.3              11 of 11 382 s         1,571 s
reset probes             8 of 8, release 1.3                8 of 8   462 s         2,535 s
host link, one at a time all, in every passing CI           25 of 25 65 s          463 s
doc-check                9 of 9                             9 of 9   same run      under 1 s
``make cdc``             9 of 9                             9 of 9   same recipe   165 s
======================== ================================== ======== ============= =========

The unplanted runs passed on every check, for example::

  plant: baseline: built for directed random model overlap fill in 125 s
  plant: baseline model: passed (6 s, 11525 passed, 0 failed)
  baseline: built for smoke_a diag_loss_causes diag_credit_pll_loss diag_stuck_lane diag_slow_clock diag_read_while_training in 223 s
  baseline diag_loss_causes: passed (93 s, 1349 passed, 0 failed)
  baseline reset_core: passed (145 s, 3673 passed, 0 failed)
  baseline smoke_a: passed on this netlist (PASS smoke_a seed 1, build/netlist/logs/smoke_a.log)

The netlist's whole run includes ``make netlist-smoke`` (its testbench build
took 885 s), whose ``smoke_a`` the baseline took. Its two faults that build
the testbench again took 963 and 920 s. The unplanted run costs one
testbench build and the longest of its runs, so the scripts that build a
whole top-level testbench for each fault gain one fault's time or less.

The first whole run of the host link faults stopped in its baseline::

  baseline sync_handshake_tb: FAIL on the unplanted tree (a fault's expected line: [43660 ns] pass: no load accepted while the destination is in reset (0)), log .../baseline_sync_handshake_tb.log

The expected line of ``load_into_reset``, ``load accepted while the
destination is in reset``, is part of the testbench's own passing line, so
that fault was counted as caught whether or not the handshake caught it.
Its expected line is now the testbench's ``FAIL`` line or the handshake's
assertion, and the fault alone is still caught by the assertion::

  planted fault load_into_reset: caught ([20730000] %Error: sync_handshake.sv:146: Assertion failed in sync_handshake_tb.dut: sync_handshake sync_handshake_tb.dut: load accepted while the destination i)

The whole host link run above is the one after that change. This script runs
in ``make unit``, so in CI, where the unplanted run adds the build of five
small testbenches (6 to 27 s each here) and their runs before the first
fault.

What failed or went unchecked
-----------------------------

* ``scripts/cdc_check.py routed --plant`` and ``scripts/budget_routed.py
  --plant`` were neither changed nor run, because this record made no routed
  design, so they still count their catches when the unplanted check fails.
  ``make model-check-bugs`` was neither changed nor run.
* The host link faults ran one at a time (``PLANT_JOBS=1``) to keep to the
  cores given, so neither their CI time nor that of ``make unit`` was
  measured with the unplanted run added. No ``make ci`` and no ``make full``
  was run.
* The tag loop run used the groups of this tree. Faults added to
  ``tb/unit/tagloop/plant.sh`` later are listed by the same ``plant``
  function, but their groups were not run here.
* The failing copies of the SGL and tag loop scripts each broke the check
  that runs first. A break in ``+saturation`` alone, or in a tag loop group
  other than ``directed``, was not tried.
* The baseline judges a check by its output only. A check whose passing
  output contains the expected line of another check's fault is not seen,
  because each check is matched only with its own faults' lines.
* The whole runs shared the machine with other trees, so their times are not
  comparable with earlier records.
