Abort frame of a 1024-unit command
==================================

Review case T5 asks for the abort of a 1024-unit SGL command after every unit
has left, with an abort frame that counts 1024 units. ``t5_abort_1024_units``
gives the command a last segment that holds only a 4-byte block beyond the
command's length and answers its fetch 300 us late, with ``CPL_TIMEOUT`` raised
to 1000 us. It had never passed. This run found the cause, changed the walker
and the drain arbiter, and ran the case again with the short case
``abort_after_last_ack`` and the CI cases nearest to the change.

Cause
-----

The walker held back the extent that completes an SGL command until it had
reached the end of the list, so that a descriptor past the command's length
would fail the command before its last unit left. With a late last segment
the last unit therefore waited for that segment, which failed the command,
and the unit was never read. The run on the tree before the fix delivered
4092 KB (1023 units) before the status, so no stimulus could give an abort
frame of 1024 units, and the completion timeout was not the cause.

::

  [  10422.1 us] a 1/1, b 0/0 commands done, 4092 KB delivered, 404.0 MB/s

A second fault sat behind the first. The drain arbiter forgot a command's
count of units sent when its last unit was acknowledged, so a command that
failed after that acknowledgement would have sent no abort frame although the
flash side held the whole command.

Fix
---

The walker now sends the last extent at once and walks on to the end of the
list. ``port_engine`` keeps the command in walk busy until the walker is
idle, so no success is posted before the list has ended. The drain arbiter
keeps a command's count until the next command of the same slot starts its
walk (``command_start_valid``, ``command_start_slot``). The specification's
SGL, abort frame and acknowledgement sections say so, and the flash model
accepts an abort frame after a command's last unit and discards the command.
The trace's count of units acknowledged at a command's end was nine bits
wide and is now eleven.

Result
------

Before is the tree of ``50ade02``, with the runner's default wall limit of
1800 s. After is the tree of ``28d20cf``, with ``--timeout 3600``. Both ran on
a loaded machine, at about 7 us simulated per second.

======================================= ================================== ==================================
Check                                   Before                             After
======================================= ================================== ==================================
``t5_abort_1024_units``                 stopped at the 1800 s wall limit   pass, 2092 s
units delivered before the status       1023 (4092 KB)                     1024 (4096 KB), all acknowledged
abort frame                             not printed before the stop        1024 units, after the acknowledged last unit
``abort_after_last_ack``                not run                            pass, 8 aborts after the last acknowledgement
======================================= ================================== ==================================

::

  back end: 1024 data frames on the wire for 1024 units, 1 abort frames (1 accepted, 1 after an acknowledged last unit, largest 1024 units), ...
  port 0: 1 commands, 0 succeeded, 1 failed, 1024 frames, 1 aborts, 9227 reads (8 descriptor), 52490 completions, ...
  PASS t5_abort_1024_units seed 1

Checks seen to fail on a bad input:

* ``t5_abort_1024_units`` with ``expect_abort_units 1023`` failed with
  ``largest abort frame counts 1024 units sent, expected 1023`` (2064 s).
* ``abort_after_last_ack`` on a drain arbiter that clears the count at the
  last acknowledgement failed with an error status after 3 of 3 units and no
  abort frame.
* The drain unit test failed on that fault and on one that never clears the
  count at a walk start.
* The SGL unit test failed 96 of 799 checks on the walker of ``50ade02``.

After the change ``make unit-backend``, ``make unit-context``, ``make lint``
(no new warning), ``make cdc`` and ``sgl``, ``sgl_bad``, ``error_timeout``,
``error_late_completion``, ``error_bad_pointer``, ``backend_replay_failing``
and ``restart_sequence`` passed. After the merge of ``a0a1c14``, which changed
only the SDRAM controller in the RTL, ``abort_after_last_ack``, the same seven
cases, ``make unit-backend``, ``make lint`` and ``make cdc`` passed again, and
``t5_abort_1024_units`` was not run again. After the merge of ``ddb5fd4``
``make unit-backend``, ``make lint``, ``abort_after_last_ack`` and ``sgl``
passed. ``prp_chain_4mb`` first stopped at the 1800 s wall limit after both
commands had ended (12.3 ms simulated), and passed in 2788 s with ``--timeout
5400`` on the tree of ``28d20cf``. The drain arbiter timed at 89.65 MHz out of
context against 67 MHz. The rest of CI (``make ci``), the full list, place and
route of the whole design and out-of- context runs of ``port_engine`` and the
walker were not run.
