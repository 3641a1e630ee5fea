Trace unit at the top level
===========================

The trace unit, the USB bridge and the register bus were joined at the top
level, and the top-level testbench was given the SDRAM and USB chip models.
Every run now ends by reading the tag, credit, slot and link-loss registers
over USB and by comparing the trace ring with the events at the trace unit's
input (see the testbench README).

Cause and fix
-------------

``make cdc`` failed at first with ``cell trace of type trace_unit ... is not
handled by this check``. read_slang keeps a module with an inout port (the
trace unit and its SDRAM pins) as a module of its own, so the netlist script
now flattens after reading, and the check maps the flattened cell names back
to read_slang's and handles the SDRAM I/O cell registers, the ODDRX1F and the
BB pads. A copy of the trace unit that fed ``sdram_dqm`` from
``trace_enable`` was caught as ``core_clk -> sdram_clk unsynchronized``.

The first trace comparison counted 48 of 118 events as missing. The probe had
kept the events in an unpacked array of three queues, which the Verilator
build filled wrongly, and the events are now kept in one queue with their
source group beside them.

The CI case ``error_link_loss`` fails on the new USB check: ``LINK_LOSS_A``
reads 1 while port A lost its link twice. The port's own trace events carry
the counts 1 and 2, so the second loss (a bad token at 170 us) reached the
port but not the receiver's count. The receiver counts a loss only while its
``rx_link_up`` is high, and that level can fall one clock before the loss is
seen. This is left open in the RTL.

Results
-------

========================= ======== ======= ============ ============== ============= ========
Run                       Records  Dropped Record rate  Trace writes   Ring depth    Wall
========================= ======== ======= ============ ============== ============= ========
``full_both_640``         17,563   0       1.58 M/s     25.3 MB/s      2.65 s        1213 s
``r12_trace_rate``        2,872    0       1.55 M/s     24.7 MB/s      2.72 s        342 s
``sdram_refresh_capture`` 3,166    0       1.59 M/s     25.4 MB/s      2.64 s        215 s
``trace_readout_live``    481      0       1.50 M/s     24.0 MB/s      2.80 s        55 s
========================= ======== ======= ============ ============== ============= ========

``full_both_640`` delivered 673.1 MB/s and passed, with 1,515 SDRAM refreshes
checked by the model. It was run with ``trace_readout 0`` added to a copy of
its case file, so its ring was not read out. At the 160 MB/s peak the ring
holds 0.42 s.

``reset_usb_clk`` passed (77 s): the ``SOFT_RESET`` write over USB reset the
USB domain in mid-traffic, the read of ``ID`` queued during the reset had its
RXF# taken at the first ``usb_clk`` edge after the release, and every command
completed. ``reset_sdram_clk`` failed, because no probe of the first
``sdram_clk`` access is written and that check ends the run, so the ring
after an SDRAM reset was not compared.

``make synth`` and ``make pack`` passed on the tree with the per-domain
resets (33,920 LUT4, 22,388 flip-flops, 53 DP16KD), before the USB bridge's
write strobe fix was merged. Place and route with the trace unit was not run, and neither was the
out-of-context timing of the capture with its 17 sources (the earlier run
used 14).

The CI list before the merge with the per-domain resets passed 26 of 27
cases, ``error_link_loss`` failing as above. On the tree with the resets,
before the USB bridge's strobe fix, 31 of 35 passed (1472 s on two
processes) and four failed:
``error_link_loss``, and ``reset_core``, ``restart_sequence`` and
``restart_flash_buffers`` on ``ACTIVE before LOAD MODE REGISTER`` from the
SDRAM model. The testbench had taken the capture's view of the SDRAM domain,
which reads as down while the core is in reset, for an SDRAM reset and told
the model to expect a new initialisation. The probe now ignores the core's
own reset, and the ring is not compared after a core restart, because the
capture starts the trace again. That fix was run only on ``reset_core``.

