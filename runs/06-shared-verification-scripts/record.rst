Shared plant script, unit harness and netlist build
===================================================

Every plant-and-run loop now goes through ``scripts/plant.py``, the unit
testbenches include ``tb/unit/common/unit_harness.svh``, and the netlist smoke
test builds through ``run_tests.build``. To show that none of this changed a
verdict, each check was run on the parent commit ``68ffb66`` (an exported
copy) and on the changed tree, and the verdicts were compared fault by fault.

========================================= ====== ================ ================
Check                                     Faults Before           After
========================================= ====== ================ ================
``tb/fourstate/planted_x.sh``             3      2 caught, 1 miss 2 caught, 1 miss
``tb/unit/host_link/planted_faults.sh``   14     14 caught        14 caught
``tb/unit/context/sgl_planted_faults.sh`` 23     23 caught        23 caught
``tb/unit/tagloop/plant.sh``              11     11 caught        11 caught
``scripts/plant_bugs.py run``             4      4 caught         4 caught
``make model-check-bugs``                 11     11 caught        11 caught
``make cdc`` planted faults               6      6 caught         6 caught
========================================= ====== ================ ================

The miss is ``usb_data_enable`` in the four-state script. Its sed expression
looks for ``assign usb_data = 'z;``, which the top level no longer contains
since the USB data bus is driven for real, so the edit does not apply and the
fault counts as missed before and after. It stays listed until the fault is
moved to the new line.

``make unit`` gave the same tallies before and after, and every unit test
printed the same lines, apart from Verilator's own closing lines. It was run
once more after merging ``main`` (which adds the SDRAM model and its
self-test, not yet part of ``make unit``), with the same result. The cell
self-test under Icarus (``make unit-models-icarus``) also printed the same
lines, 22 passed.

====================== ==========================
Unit test              Tally before and after
====================== ==========================
host link receiver     28 passed, 0 failed
host link transmitter  18 passed, 0 failed
async FIFO             8 passed, 0 failed
walker                 600 passed, 0 failed
walker, 8-entry pages  600 passed, 0 failed
SGL, limit 16          799 passed, 0 failed
SGL, limit 4           799 passed, 0 failed
context, both runs     1501 passed, 0 failed
port                   9 passed, 0 failed
tag loop random        133527 passed, 0 failed
tag loop random seed 2 148513 passed, 0 failed
tag loop faults        597991 passed, 0 failed
tag loop directed      4219 passed, 0 failed
tag loop model         7453 passed, 0 failed
testbench models       59 passed, 0 failed
====================== ==========================

``make netlist-smoke`` passed ``smoke_a`` on the synthesized netlist both
times (``PASS smoke_a seed 1``, 204 us simulated). The build took 650 s
before and 1359 s after, on a more heavily loaded machine. The netlist was
synthesized once and used by both runs. After merging ``main``, whose SDRAM
model joins the testbench sources (15 instead of 14), the smoke test passed
again (808 s build).

The plant-bug rows were run with ``TB_JOBS=1`` before, and the after run
split the rows into two invocations (``--only P05`` with ``TB_JOBS=3`` before
the merge, ``--only P02 P03 P04`` with ``TB_JOBS=1`` after it). Each caught row
failed on cases, not on its build: P02 with 5 of 18 CI cases failing, P03 and
P05 with all 18, and P04 in ``pins-check``.
The back-end unit tests were not changed and were not compared line by line.
