Clock and reset plan
====================

The engine runs in eight clock domains. Every signal that passes from one
domain to another goes through one of the synchronizers in ``rtl/lib``, and a
structural check finds every such crossing in the netlist and rejects any
other. What each clock and each reset does is stated in the specification's
"Clocks" and "Resets" sections. This document gives where each clock is built
and placed, how each reset is released, and how every crossing is checked and
bounded.

Clocks
------

The sites below are those of the routed design of seed 1. nextpnr inserts the
global buffer (DCCA) of every CLKDIVF output itself. The register counts are
bits of the elaborated netlist, before mapping.

================= === =================================================================== ================================================================================ =========
Clock             MHz Source                                                              Sites                                                                            Registers
================= === =================================================================== ================================================================================ =========
``core_clk``      50  PLL_UL CLKOS2, VCO 500 MHz from ``osc_left`` (A2)                   EHXPLL_UL X1/Y4, DCCA X67/Y0/TDCC6                                               13735
``tx_left_clk``   125 PLL_UL CLKOP (250 MHz), ECLKSYNCB, CLKDIVF                          ECLKSYNC0_BK6 X0/Y47, CLKDIV0 X0/Y46, DCCA X3/Y46/LDCC4                          2133
``tx_right_clk``  125 PLL_UR CLKOP (250 MHz) from ``osc_right`` (A24), ECLKSYNCB, CLKDIVF EHXPLL_UR X125/Y4, ECLKSYNC0_BK2 X126/Y46, CLKDIV0 X126/Y46, DCCA X123/Y46/RDCC4 964
``port_a_rx_clk`` 125 ``port_a_rx_clock`` (N6, PCLKT7_0), ECLKSYNCB, CLKDIVF              ECLKSYNC1_BK7 X0/Y46, CLKDIV1 X0/Y46, DCCA X3/Y46/LDCC1                          1386
``port_b_rx_clk`` 125 ``port_b_rx_clock`` (N21, PCLKT2_0), ECLKSYNCB, CLKDIVF             ECLKSYNC1_BK2 X126/Y46, CLKDIV1 X126/Y46, DCCA X123/Y46/RDCC1                    1386
``credit_rx_clk`` 125 PLL_LL CLKOS from ``backend_credit_clock`` (W2)                     EHXPLL_LL X2/Y94, DCCA X3/Y46/LDCC6                                              638
``sdram_clk``     100 PLL_UL CLKOS                                                        EHXPLL_UL X1/Y4, DCCA X67/Y0/TDCC3                                               1729
``usb_clk``       60  ``usb_clock`` (D13, PCLKT1_0)                                       DCCA X67/Y0/TDCC1                                                                580
================= === =================================================================== ================================================================================ =========

Each 125 MHz clock has a 250 MHz edge clock that drives the gearing cells of its
lanes. ``tx_left_edge`` reaches bank 6 and bank 7 on ECLK0 (ECLKBUF0 at
X0/Y47 and X0/Y46), ``tx_right_edge`` reaches bank 2 on ECLK0, the two receive
edge clocks use ECLK1 of banks 7 and 2, and ``credit_rx_edge`` (PLL_LL CLKOP)
uses ECLK1 of bank 6 through its own ECLKSYNCB (ECLKSYNC1_BK6 at X0/Y47).
``sdram_clock`` is forwarded from ``sdram_clk`` by the ODDRX1F in its own I/O
cell, so PLL_UL CLKOS3 is not used.

``core_clk``, ``sdram_clk`` and ``tx_left_clk`` come from one VCO, so their
edges keep a fixed relation. The design does not rely on it. Every crossing
between them is synchronized as if the clocks were unrelated, so that a change
of PLL settings never turns a crossing into a timing path. ``tx_right_clk``
runs from the second oscillator copy and has the same frequency as
``tx_left_clk`` but no fixed phase to it. The receive and credit clocks come
from the bridges and the flash board and are asynchronous to everything else.

Resets
------

There is no reset pin. Every reset below is asserted asynchronously and
released through a ``reset_sync`` (two flops) in its own clock, so it is
released only while that clock runs.

================= ===================================== ================================================================= =========================================================
Domain            Synchronizer                          Asserted while                                                    Resets
================= ===================================== ================================================================= =========================================================
``core_clk``      ``clocks.core_sync``                  PLL_UL is not locked, or ``SOFT_RESET`` bit 0                     the whole core (``core_reset``)
``sdram_clk``     ``clocks.sdram_sync``                 PLL_UL is not locked, or bit 6                                    the trace ring and SDRAM controller (``sdram_reset``)
``usb_clk``       ``clocks.usb_sync``                   PLL_UL is not locked, or bit 7                                    the USB bridge and register path (``usb_reset``)
``usb_clk``       ``clocks.usb_power_sync``             PLL_UL is not locked                                              the ``SOFT_RESET`` pulse generator of the USB bridge
``tx_left_clk``   ``clocks.tx_left_sync``               PLL_UL is not locked, or bit 3                                    ``tx_left_reset``: port A lane cells and the synchronizers below
``tx_left_clk``   ``backend_tx.link_reset_sync``        ``tx_left_reset``                                                 back-end training, lock and lane cells
``tx_left_clk``   ``link_a_tx.link_reset_sync``         ``tx_left_reset`` or ``core_reset``                               port A transmitter logic
``tx_left_clk``   ``link_a_tx.restart_reset_sync``      ``core_reset``                                                    port A restart flag (state ``0x5``)
``tx_left_clk``   ``backend_tx.frame_reset_sync``       ``tx_left_reset`` or ``core_reset``                               back-end frame path and frame FIFO read side
``core_clk``      ``backend_tx.frame_reset_core_sync``  the back-end frame path is in reset                                back-end frame count and the tail of a cut frame
``tx_right_clk``  ``clocks.tx_right_sync``              PLL_UR is not locked, or bit 4                                    ``tx_right_reset``: port B lane cells
``tx_right_clk``  ``link_b_tx.link_reset_sync``         ``tx_right_reset`` or ``core_reset``                              port B transmitter logic
``tx_right_clk``  ``link_b_tx.restart_reset_sync``      ``core_reset``                                                    port B restart flag (state ``0x5``)
``credit_rx_clk`` ``clocks.credit_sync``                PLL_LL is not locked, or bit 5                                    ``credit_rx_reset``: the synchronizer below
``credit_rx_clk`` ``credit_reset_sync``                 ``credit_rx_reset``                                               the credit receiver
``credit_rx_clk`` ``credit.diag_reset_sync``            ``core_reset``                                                    the credit receiver's training result, diagnostic answers and clock counter
``port_a_rx_clk`` ``link_a_rx.domain_reset_sync``       ``core_reset``                                                    clock-activity and gray clock counters, link-up flag, training results and diagnostic answers
``port_a_rx_clk`` ``link_a_rx.link_reset_sync``         ``core_reset`` or the link-loss sequence's reset request           the rest of the receiver and the FIFO write side
``port_b_rx_clk`` as port A, in ``link_b_rx``
``core_clk``      ``trace.sdram_in_core``               ``sdram_reset``                                                   the ring status registers and the capture's sink level
``sdram_clk``     ``trace.usb_in_sdram``                ``usb_reset``                                                     the readout FIFO's write side
``usb_clk``       ``trace.sdram_in_usb``                ``sdram_reset``                                                   the readout FIFO's read side and the readout request
================= ===================================== ================================================================= =========================================================

Synthesis merges reset synchronizers that share a clock net and whose reset
inputs are the same function of the same flops, because their flops are then
identical. The merge is harmless, since such synchronizers must behave the
same, and it cascades: once ``link_a_tx.link_reset_sync`` and
``backend_tx.frame_reset_sync`` are one pair of flops, the four ``core_clk``
synchronizers of the port A and back-end resets become one pair too. In seed 1
the 49 instances are 32 pairs of flops, listed under "Routed delays".

The back-end transmitter takes ``tx_left_reset`` through
``backend_tx.link_reset_sync``, and the credit receiver takes
``credit_rx_reset`` through ``credit_reset_sync``, not straight from the clock
unit. The placer puts the clock unit's synchronizers beside the USB bridge,
next to the ``SOFT_RESET`` register that feeds their reset inputs and the
``RESET_STATUS`` synchronizer that reads their outputs. From there one net
reached 121 back-end flops and twelve output pairs at the lower left in up to
7.28 ns of routing, and the credit pad's I/O logic in up to 6.50 ns. Each copy
is placed among its loads. It asserts with the domain reset, asynchronously,
and releases two edges of its clock (16 ns) after it. The back-end sequencer
then leaves reset at the same edge as the back-end frame path when no core
reset is pending, and port A's lane cells still release with
``tx_left_reset`` itself. Both links train after every release, so the only
change is that training starts 16 ns later.

Every ``async_fifo`` and ``sync_handshake`` also takes the other side's reset
through a ``reset_sync`` of its own (``read_reset_sync`` and
``write_reset_sync``, ``destination_reset_sync`` and ``source_reset_sync``)
and holds its own side in reset while the other side's reset is asserted. A
FIFO therefore empties on the reset of either side, with both pointers
restarting together, and a handshake source reads as busy while its
destination is in reset. The held data of a handshake keeps only its own
side's reset, because the destination's copy is read as a level. In
simulation every FIFO, handshake and stream port asserts that no transfer is
taken while the other side is in reset.

That reset reaches the outputs of a FIFO or handshake at an arbitrary point
of the consumer's clock. Where several consumer flops act on one output, the
wrapper is built with a register in front of it that only the consumer's own
reset clears, so that every flop sees one value:

=========================== ==================================================== ============================================================
Option                      Effect                                               Instances
=========================== ==================================================== ============================================================
``READY_REGISTER``          ``write_ready`` is a flop, cleared only by           ``backend_tx.frame_fifo``, ``link_a_tx.tlp_fifo``,
                            ``write_reset``. It looks one entry ahead.           ``link_b_tx.tlp_fifo``, ``trace.record_fifo``
``OUTPUT_REGISTER``         ``read_valid`` and ``read_data`` come from an        ``trace.record_fifo``, ``backend_tx.frame_fifo``
                            output register cleared only by ``read_reset``.
``CAPTURE_REGISTER``        ``destination_valid`` and ``destination_data``       ``credit.count_sync``
                            follow one registered capture decision, a clock
                            later. ``held`` has no reset.
=========================== ==================================================== ============================================================

A registered ready is set only while two entries are free, because it cannot
see the push of its own clock. A stream of pushes still fills every entry,
but a FIFO that fills after a pause stops one entry short. The frame FIFO
then takes at least 511 beats, still one whole frame of 257 beats and most
of the next, and the frame path starts a frame only when all of it is in the
FIFO. The TLP FIFOs take at least 15 words, more than the 9 beats of the
largest TLP, and their core side writes 16 bytes a clock (800 MB/s) against
a 500 MB/s link, so the link side finds a word whenever the core has one.
The rate runs of ``tests/full.list`` pass with the registered ready, at
433.0 and 433.1 MB/s on one port and 681.7 MB/s on both in release 1.3
(``runs/51-release-1.3``).

Each of these registers keeps a word or a clock that the general reset rule
would not. A word that the registered ready accepts at the first write edge
after the read side's reset asserts is lost, a word in the output register
survives a reset of the write side alone and is delivered, and the registered
capture presents a word that it decided before the source's reset at the
first destination edge after it. The specification's "Resets" section states
the outcome of each instance. ``make unit-host-link-registered-outputs``
(``tb/unit/host_link/registered_outputs_tb.sv``) resets each side at a fixed
point between two edges and checks each outcome exactly, against the same
wrappers built without the options. The registered capture also needs the
source reset to last longer than one destination clock, because ``held`` can
be loaded again as soon as the source leaves reset. Every reset of the credit
receiver is far longer than a core clock (a PLL_LL loss, or a ``SOFT_RESET``
pulse of 267 ns).

The top-level testbench already allows for these words. A beat lost at a
transmitter reset belongs to a TLP that the link loss discards anyway, and
``tb/README.md`` lets a command sent before a link loss end with SC 0x22 or
success while its end-of-run checks still need every tag and credit back
(``reset_tx_left``, ``reset_tx_right``). A frame beat lost there is replayed,
and the flash model checks every frame byte for byte. The trace comparison
in ``tb/tb_trace_usb.svh`` counts a record as handed over when the capture's
ready takes it, so a record taken at an SDRAM reset is among those dropped
from the expectations at the cut. After a core restart it matches the records
before the last start record in order only, and the record that survives in
the output register is an event seen before the restart and lands ahead of
the new start record. The credit probe of ``reset_credit_rx`` checks the
first message after the lock, not the last one before the reset, and the
fields of that late message are cumulative, so the drain's counts stay
right.

The ``SOFT_RESET`` bits are ``usb_clk`` levels that enter each domain through
the asynchronous input of its ``reset_sync``. Bits 1 and 2 do not reset a
receive domain directly. The core side of ``host_link_rx`` synchronizes the
bit and runs the link-loss sequence below, as for a stopped clock, and holds
the link side in reset until the bit has dropped, because resetting the link
side first would clear its published pointer under a running reader.
``domain_in_reset`` returns every domain's reset level in the bit order of
``SOFT_RESET`` for ``RESET_STATUS``. Its bits come from eight domains, and
the USB bridge must synchronize each bit on its own.

A receive domain has no PLL. After a core reset, or when the link-loss
sequence of the specification's "Resets" section asks for it, the receive
logic stays in reset until two edges of the forwarded clock have arrived after
the request drops. The core side of the receive FIFO is released only when the
synchronized ready level returns from the link side and the clock-activity
monitor sees the clock running.

The four CLKDIVF dividers have their own asynchronous reset. The transmit
dividers are held while their PLL is unlocked and the receive dividers while
``core_reset`` is asserted. The ECLKSYNCB stop inputs are tied low, so a
divider leaves reset while its edge clock runs.

Clock crossings
---------------

Only these synchronizers may end a crossing. The check recognizes each by the
flop names of its wrapper, so a synchronizer built any other way fails.

===================== ==================================== ========================================================================== ==============================
Kind                  Flop that ends the crossing          Rule checked                                                               Routed bound
===================== ==================================== ========================================================================== ==============================
level                 ``sync_level`` first stage           driven straight from a flop of the source clock, no logic between          one period of the faster clock
gray pointer          ``sync_level`` first stage           as a level, and the instance is listed as a gray code                      one period of the faster clock
handshake request     ``sync_handshake`` request stage     as a level                                                                 one period of the faster clock
handshake acknowledge ``sync_handshake`` acknowledge stage as a level                                                                 one period of the faster clock
held data             ``sync_handshake`` data register     loaded from its own held register, enabled by its own synchronized request two destination periods
FIFO storage          read register of a FIFO memory       the memory belongs to an ``async_fifo`` or to the receive FIFO             none, see below
reset_sync            ``reset_sync`` stages                the crossing enters through the asynchronous reset only                    none, see below
===================== ==================================== ========================================================================== ==============================

A multi-bit ``sync_level`` is allowed only where its bits may be taken apart,
and each such instance is listed with its reason in ``scripts/cdc_check.py``.
They are the gray pointers of the FIFOs and of the back end's frame count, the
receiver's status levels (independent levels, a one-hot link-loss cause set
two receive clocks before the link-up level falls, and a 4-bit gray overflow
count), the transmitter's control levels, the receiver state, which is sent as
two flags that step through 00, 01, 11 and 10, the clock monitor's three gray
clock counters and its three PLL lock levels. The check does not prove a gray
code. The FIFOs assert in simulation that each pointer handed to a
synchronizer changes by one bit per source clock, and the receivers assert the
same of their published pointer, their state flags and their clock counters.

The bound of a gray pointer keeps at most one increment in flight, because two
bits whose delays differ by less than one period of the faster clock are never
sampled two increments apart. The same bound is used for every level so that
the synchronization latency stays within the two destination clocks that the
design assumes. Held data is launched together with its request and is
captured no earlier than two destination clocks after the request reaches the
first synchronizer stage, so a data delay below two destination periods is
safe whatever the request delay. A FIFO entry is written in the write clock,
which nextpnr times, and read only after its pointer has passed two flops of
the read clock. That ordering is the FIFO's own design and is covered by its
unit tests, not by this check. A reset crossing has no bound, because it asserts
asynchronously and its release is timed inside the destination clock.

The table below lists every crossing of the current RTL. It is generated by
``scripts/cdc_check.py structural`` and ``make cdc`` fails when it differs from
the netlist, so rerun the script with ``--update-doc`` when a crossing is added
or removed. Bits counts the destination flops, and FAIL marks a crossing that
has no allowed synchronizer.

.. crossing table start

========================================================== ===================== ============= ============= ==== ========== =====
Instance                                                   Synchronizer          From          To            Bits Bound (ns) Check
========================================================== ===================== ============= ============= ==== ========== =====
``backend_tx.frame_fifo``                                  FIFO storage          core_clk      tx_left_clk                   pass
``backend_tx.frame_fifo.read_pointer_sync``                gray pointer          tx_left_clk   core_clk      10   8.0        pass
``backend_tx.frame_fifo.read_reset_sync``                  reset_sync            tx_left_clk   core_clk      1               pass
``backend_tx.frame_fifo.write_pointer_sync``               gray pointer          core_clk      tx_left_clk   10   8.0        pass
``backend_tx.frame_fifo.write_reset_sync``                 reset_sync            core_clk      tx_left_clk   1               pass
``backend_tx.frame_reset_core_sync``                       reset_sync            tx_left_clk   core_clk      1               pass
``backend_tx.frame_reset_sync``                            reset_sync            core_clk      tx_left_clk   1               pass
``backend_tx.frames_sync``                                 gray pointer          core_clk      tx_left_clk   10   8.0        pass
``backend_tx.locked_sync``                                 level                 core_clk      tx_left_clk   1    8.0        pass
``clocks.core_sync``                                       reset_sync            PLL lock      core_clk      1               pass
``clocks.core_sync``                                       reset_sync            usb_clk       core_clk      1               pass
``clocks.credit_sync``                                     reset_sync            PLL lock      credit_rx_clk 1               pass
``clocks.credit_sync``                                     reset_sync            usb_clk       credit_rx_clk 1               pass
``clocks.sdram_sync``                                      reset_sync            PLL lock      sdram_clk     1               pass
``clocks.sdram_sync``                                      reset_sync            usb_clk       sdram_clk     1               pass
``clocks.tx_left_sync``                                    reset_sync            PLL lock      tx_left_clk   1               pass
``clocks.tx_left_sync``                                    reset_sync            usb_clk       tx_left_clk   1               pass
``clocks.tx_right_sync``                                   reset_sync            PLL lock      tx_right_clk  1               pass
``clocks.tx_right_sync``                                   reset_sync            usb_clk       tx_right_clk  1               pass
``clocks.usb_power_sync``                                  reset_sync            PLL lock      usb_clk       1               pass
``clocks.usb_sync``                                        reset_sync            PLL lock      usb_clk       1               pass
``credit.count_sync``                                      held data             credit_rx_clk core_clk      40   40.0       pass
``credit.count_sync.acknowledge_sync``                     handshake acknowledge core_clk      credit_rx_clk 1    8.0        pass
``credit.count_sync.destination_reset_sync``               reset_sync            core_clk      credit_rx_clk 1               pass
``credit.count_sync.request_sync``                         handshake request     credit_rx_clk core_clk      1    8.0        pass
``credit.count_sync.source_reset_sync``                    reset_sync            credit_rx_clk core_clk      1               pass
``credit.diag_answer_crossing``                            held data             credit_rx_clk core_clk      36   40.0       pass
``credit.diag_answer_crossing.acknowledge_sync``           handshake acknowledge core_clk      credit_rx_clk 1    8.0        pass
``credit.diag_answer_crossing.destination_reset_sync``     reset_sync            core_clk      credit_rx_clk 1               pass
``credit.diag_answer_crossing.request_sync``               handshake request     credit_rx_clk core_clk      1    8.0        pass
``credit.diag_answer_crossing.source_reset_sync``          reset_sync            credit_rx_clk core_clk      1               pass
``credit.diag_request_crossing``                           held data             core_clk      credit_rx_clk 8    16.0       pass
``credit.diag_request_crossing.acknowledge_sync``          handshake acknowledge credit_rx_clk core_clk      1    8.0        pass
``credit.diag_request_crossing.destination_reset_sync``    reset_sync            credit_rx_clk core_clk      1               pass
``credit.diag_request_crossing.request_sync``              handshake request     core_clk      credit_rx_clk 1    8.0        pass
``credit.diag_request_crossing.source_reset_sync``         reset_sync            core_clk      credit_rx_clk 1               pass
``credit.diag_reset_sync``                                 reset_sync            core_clk      credit_rx_clk 1               pass
``credit.locked_sync``                                     level                 credit_rx_clk core_clk      1    8.0        pass
``credit.soft_reset_sync``                                 level                 usb_clk       core_clk      1    16.7       pass
``link_a_rx.diag_answer_crossing``                         held data             port_a_rx_clk core_clk      36   40.0       pass
``link_a_rx.diag_answer_crossing.acknowledge_sync``        handshake acknowledge core_clk      port_a_rx_clk 1    8.0        pass
``link_a_rx.diag_answer_crossing.destination_reset_sync``  reset_sync            core_clk      port_a_rx_clk 1               pass
``link_a_rx.diag_answer_crossing.request_sync``            handshake request     port_a_rx_clk core_clk      1    8.0        pass
``link_a_rx.diag_answer_crossing.source_reset_sync``       reset_sync            port_a_rx_clk core_clk      1               pass
``link_a_rx.diag_request_crossing``                        held data             core_clk      port_a_rx_clk 8    16.0       pass
``link_a_rx.diag_request_crossing.acknowledge_sync``       handshake acknowledge port_a_rx_clk core_clk      1    8.0        pass
``link_a_rx.diag_request_crossing.destination_reset_sync`` reset_sync            port_a_rx_clk core_clk      1               pass
``link_a_rx.diag_request_crossing.request_sync``           handshake request     core_clk      port_a_rx_clk 1    8.0        pass
``link_a_rx.diag_request_crossing.source_reset_sync``      reset_sync            core_clk      port_a_rx_clk 1               pass
``link_a_rx.domain_reset_sync``                            reset_sync            core_clk      port_a_rx_clk 1               pass
``link_a_rx.fc_crossing``                                  held data             port_a_rx_clk core_clk      32   40.0       pass
``link_a_rx.fc_crossing.acknowledge_sync``                 handshake acknowledge core_clk      port_a_rx_clk 1    8.0        pass
``link_a_rx.fc_crossing.destination_reset_sync``           reset_sync            core_clk      port_a_rx_clk 1               pass
``link_a_rx.fc_crossing.request_sync``                     handshake request     port_a_rx_clk core_clk      1    8.0        pass
``link_a_rx.fc_crossing.source_reset_sync``                reset_sync            port_a_rx_clk core_clk      1               pass
``link_a_rx.fetch_pointer_sync``                           gray pointer          core_clk      port_a_rx_clk 10   8.0        pass
``link_a_rx.fifo_ram``                                     FIFO storage          port_a_rx_clk core_clk                      pass
``link_a_rx.link_reset_sync``                              reset_sync            core_clk      port_a_rx_clk 1               pass
``link_a_rx.publish_sync``                                 gray pointer          port_a_rx_clk core_clk      10   8.0        pass
``link_a_rx.soft_reset_sync``                              level                 usb_clk       core_clk      1    16.7       pass
``link_a_rx.status_sync``                                  level                 port_a_rx_clk core_clk      11   8.0        pass
``link_a_rx.stop_sync``                                    level                 core_clk      port_a_rx_clk 1    8.0        pass
``link_a_tx.control_sync``                                 level                 core_clk      tx_left_clk   2    8.0        pass
``link_a_tx.counts_crossing``                              held data             core_clk      tx_left_clk   32   16.0       pass
``link_a_tx.counts_crossing.acknowledge_sync``             handshake acknowledge tx_left_clk   core_clk      1    8.0        pass
``link_a_tx.counts_crossing.destination_reset_sync``       reset_sync            tx_left_clk   core_clk      1               pass
``link_a_tx.counts_crossing.request_sync``                 handshake request     core_clk      tx_left_clk   1    8.0        pass
``link_a_tx.counts_crossing.source_reset_sync``            reset_sync            core_clk      tx_left_clk   1               pass
``link_a_tx.flush_done_sync``                              level                 tx_left_clk   core_clk      1    8.0        pass
``link_a_tx.link_reset_sync``                              reset_sync            core_clk      tx_left_clk   1               pass
``link_a_tx.restart_reset_sync``                           reset_sync            core_clk      tx_left_clk   1               pass
``link_a_tx.state_sync``                                   level                 port_a_rx_clk tx_left_clk   2    8.0        pass
``link_a_tx.tlp_fifo``                                     FIFO storage          core_clk      tx_left_clk                   pass
``link_a_tx.tlp_fifo.read_pointer_sync``                   gray pointer          tx_left_clk   core_clk      5    8.0        pass
``link_a_tx.tlp_fifo.read_reset_sync``                     reset_sync            tx_left_clk   core_clk      1               pass
``link_a_tx.tlp_fifo.write_pointer_sync``                  gray pointer          core_clk      tx_left_clk   5    8.0        pass
``link_a_tx.tlp_fifo.write_reset_sync``                    reset_sync            core_clk      tx_left_clk   1               pass
``link_b_rx.diag_answer_crossing``                         held data             port_b_rx_clk core_clk      36   40.0       pass
``link_b_rx.diag_answer_crossing.acknowledge_sync``        handshake acknowledge core_clk      port_b_rx_clk 1    8.0        pass
``link_b_rx.diag_answer_crossing.destination_reset_sync``  reset_sync            core_clk      port_b_rx_clk 1               pass
``link_b_rx.diag_answer_crossing.request_sync``            handshake request     port_b_rx_clk core_clk      1    8.0        pass
``link_b_rx.diag_answer_crossing.source_reset_sync``       reset_sync            port_b_rx_clk core_clk      1               pass
``link_b_rx.diag_request_crossing``                        held data             core_clk      port_b_rx_clk 8    16.0       pass
``link_b_rx.diag_request_crossing.acknowledge_sync``       handshake acknowledge port_b_rx_clk core_clk      1    8.0        pass
``link_b_rx.diag_request_crossing.destination_reset_sync`` reset_sync            port_b_rx_clk core_clk      1               pass
``link_b_rx.diag_request_crossing.request_sync``           handshake request     core_clk      port_b_rx_clk 1    8.0        pass
``link_b_rx.diag_request_crossing.source_reset_sync``      reset_sync            core_clk      port_b_rx_clk 1               pass
``link_b_rx.domain_reset_sync``                            reset_sync            core_clk      port_b_rx_clk 1               pass
``link_b_rx.fc_crossing``                                  held data             port_b_rx_clk core_clk      32   40.0       pass
``link_b_rx.fc_crossing.acknowledge_sync``                 handshake acknowledge core_clk      port_b_rx_clk 1    8.0        pass
``link_b_rx.fc_crossing.destination_reset_sync``           reset_sync            core_clk      port_b_rx_clk 1               pass
``link_b_rx.fc_crossing.request_sync``                     handshake request     port_b_rx_clk core_clk      1    8.0        pass
``link_b_rx.fc_crossing.source_reset_sync``                reset_sync            port_b_rx_clk core_clk      1               pass
``link_b_rx.fetch_pointer_sync``                           gray pointer          core_clk      port_b_rx_clk 10   8.0        pass
``link_b_rx.fifo_ram``                                     FIFO storage          port_b_rx_clk core_clk                      pass
``link_b_rx.link_reset_sync``                              reset_sync            core_clk      port_b_rx_clk 1               pass
``link_b_rx.publish_sync``                                 gray pointer          port_b_rx_clk core_clk      10   8.0        pass
``link_b_rx.soft_reset_sync``                              level                 usb_clk       core_clk      1    16.7       pass
``link_b_rx.status_sync``                                  level                 port_b_rx_clk core_clk      11   8.0        pass
``link_b_rx.stop_sync``                                    level                 core_clk      port_b_rx_clk 1    8.0        pass
``link_b_tx.control_sync``                                 level                 core_clk      tx_right_clk  2    8.0        pass
``link_b_tx.counts_crossing``                              held data             core_clk      tx_right_clk  32   16.0       pass
``link_b_tx.counts_crossing.acknowledge_sync``             handshake acknowledge tx_right_clk  core_clk      1    8.0        pass
``link_b_tx.counts_crossing.destination_reset_sync``       reset_sync            tx_right_clk  core_clk      1               pass
``link_b_tx.counts_crossing.request_sync``                 handshake request     core_clk      tx_right_clk  1    8.0        pass
``link_b_tx.counts_crossing.source_reset_sync``            reset_sync            core_clk      tx_right_clk  1               pass
``link_b_tx.flush_done_sync``                              level                 tx_right_clk  core_clk      1    8.0        pass
``link_b_tx.link_reset_sync``                              reset_sync            core_clk      tx_right_clk  1               pass
``link_b_tx.restart_reset_sync``                           reset_sync            core_clk      tx_right_clk  1               pass
``link_b_tx.state_sync``                                   level                 port_b_rx_clk tx_right_clk  2    8.0        pass
``link_b_tx.tlp_fifo``                                     FIFO storage          core_clk      tx_right_clk                  pass
``link_b_tx.tlp_fifo.read_pointer_sync``                   gray pointer          tx_right_clk  core_clk      5    8.0        pass
``link_b_tx.tlp_fifo.read_reset_sync``                     reset_sync            tx_right_clk  core_clk      1               pass
``link_b_tx.tlp_fifo.write_pointer_sync``                  gray pointer          core_clk      tx_right_clk  5    8.0        pass
``link_b_tx.tlp_fifo.write_reset_sync``                    reset_sync            core_clk      tx_right_clk  1               pass
``monitor.credit_count_sync``                              level                 credit_rx_clk core_clk      16   8.0        pass
``monitor.lock_sync``                                      level                 PLL lock      core_clk      3               pass
``monitor.port_a_count_sync``                              level                 port_a_rx_clk core_clk      16   8.0        pass
``monitor.port_b_count_sync``                              level                 port_b_rx_clk core_clk      16   8.0        pass
``trace.initialised_in_usb``                               level                 sdram_clk     usb_clk       1    10.0       pass
``trace.readout_fifo``                                     FIFO storage          sdram_clk     usb_clk                       pass
``trace.readout_fifo.read_pointer_sync``                   gray pointer          usb_clk       sdram_clk     10   10.0       pass
``trace.readout_fifo.read_reset_sync``                     reset_sync            usb_clk       sdram_clk     1               pass
``trace.readout_fifo.write_pointer_sync``                  gray pointer          sdram_clk     usb_clk       10   10.0       pass
``trace.readout_fifo.write_reset_sync``                    reset_sync            sdram_clk     usb_clk       1               pass
``trace.record_fifo``                                      FIFO storage          core_clk      sdram_clk                     pass
``trace.record_fifo.read_pointer_sync``                    gray pointer          sdram_clk     core_clk      5    10.0       pass
``trace.record_fifo.read_reset_sync``                      reset_sync            sdram_clk     core_clk      1               pass
``trace.record_fifo.write_pointer_sync``                   gray pointer          core_clk      sdram_clk     5    10.0       pass
``trace.record_fifo.write_reset_sync``                     reset_sync            core_clk      sdram_clk     1               pass
``trace.request_sync``                                     held data             usb_clk       sdram_clk     38   20.0       pass
``trace.request_sync.acknowledge_sync``                    handshake acknowledge sdram_clk     usb_clk       1    10.0       pass
``trace.request_sync.destination_reset_sync``              reset_sync            sdram_clk     usb_clk       1               pass
``trace.request_sync.request_sync``                        handshake request     usb_clk       sdram_clk     1    10.0       pass
``trace.request_sync.source_reset_sync``                   reset_sync            usb_clk       sdram_clk     1               pass
``trace.sdram_in_core``                                    reset_sync            sdram_clk     core_clk      1               pass
``trace.sdram_in_usb``                                     reset_sync            sdram_clk     usb_clk       1               pass
``trace.status_sync``                                      held data             sdram_clk     core_clk      103  40.0       pass
``trace.status_sync.acknowledge_sync``                     handshake acknowledge core_clk      sdram_clk     1    10.0       pass
``trace.status_sync.destination_reset_sync``               reset_sync            core_clk      sdram_clk     1               pass
``trace.status_sync.request_sync``                         handshake request     sdram_clk     core_clk      1    10.0       pass
``trace.status_sync.source_reset_sync``                    reset_sync            sdram_clk     core_clk      1               pass
``trace.usb_in_sdram``                                     reset_sync            usb_clk       sdram_clk     1               pass
``usb.cancel_sync``                                        reset_sync            usb_clk       core_clk      1               pass
``usb.request_crossing``                                   held data             usb_clk       core_clk      49   40.0       pass
``usb.request_crossing.acknowledge_sync``                  handshake acknowledge core_clk      usb_clk       1    16.7       pass
``usb.request_crossing.destination_reset_sync``            reset_sync            core_clk      usb_clk       1               pass
``usb.request_crossing.request_sync``                      handshake request     usb_clk       core_clk      1    16.7       pass
``usb.request_crossing.source_reset_sync``                 reset_sync            usb_clk       core_clk      1               pass
``usb.reset_status_sync``                                  level                 core_clk      usb_clk       1    16.7       pass
``usb.reset_status_sync``                                  level                 credit_rx_clk usb_clk       1    8.0        pass
``usb.reset_status_sync``                                  level                 port_a_rx_clk usb_clk       1    8.0        pass
``usb.reset_status_sync``                                  level                 port_b_rx_clk usb_clk       1    8.0        pass
``usb.reset_status_sync``                                  level                 sdram_clk     usb_clk       1    10.0       pass
``usb.reset_status_sync``                                  level                 tx_left_clk   usb_clk       1    8.0        pass
``usb.reset_status_sync``                                  level                 tx_right_clk  usb_clk       1    8.0        pass
``usb.response_crossing``                                  held data             core_clk      usb_clk       35   33.3       pass
``usb.response_crossing.acknowledge_sync``                 handshake acknowledge usb_clk       core_clk      1    16.7       pass
``usb.response_crossing.destination_reset_sync``           reset_sync            usb_clk       core_clk      1               pass
``usb.response_crossing.request_sync``                     handshake request     core_clk      usb_clk       1    16.7       pass
``usb.response_crossing.source_reset_sync``                reset_sync            core_clk      usb_clk       1               pass
========================================================== ===================== ============= ============= ==== ========== =====

.. crossing table end

Reset domain crossings
----------------------

A reset synchronizer asserts its output as soon as its input rises, so a flop
that another domain's reset clears through a synchronizer in your own clock
changes at an arbitrary point of your clock period. Every flop of that clock
that samples it and is not cleared by the same reset can then be caught in
its setup or hold window. Several such flops can take different values of one
input, so a load can be seen by one register and missed by the next. This is a
reset-domain crossing. It needs no second clock, and the clock-crossing check
above does not see it.

``make cdc`` finds these crossings in the same netlist. For every flop or
memory write port, it follows the fan-in back to the flops of its own clock
that have an asynchronous reset. A source is reported when its reset contains
a term that is not part of the consumer's reset and is asserted
asynchronously to the consumer's clock, which is the case for every
``reset_sync`` output, a pad, a PLL lock and a flop of another clock. A reset
is split into the terms of its OR tree, and a ``reset_sync`` term counts as
part of the consumer's reset when everything that asserts it also asserts the
consumer's reset. A flop or memory without a reset takes the terms common to
every reset-bearing flop in its fan-in, because it belongs to the logic that
loads it. A reset term that is a flop of the consumer's own clock and no
synchronizer asserts on a clock edge, so it is not reported. A flop that a
reset sets asynchronously and that is used as a reset itself
(``usb.request_hold``) is taken to assert with that reset.

The flop pairs are grouped by boundary, that is by the reset terms that the
consumer lacks, the FIFO, handshake or unit of the source flops, and the
FIFO, handshake or unit of the consumers. The table below lists every
boundary. ``scripts/cdc_check.py structural --update-doc`` writes its first
five columns from the netlist and keeps the last two, which are written by
hand from the RTL of the consumer. A new boundary gets empty cells and fails
the check until they are filled in. Each row is a known crossing that the
check lets pass, not one shown to be safe. "Tolerated" says "Yes" with the
reason where the consumer reads the change safely, "No" where the RTL shows a
failing sequence, and "Not shown" where the sequence was not followed to its
end.

Some rows are tolerated only because of where the resets come from. The
core, SDRAM and USB resets are asserted either by PLL_UL losing lock or by a
``SOFT_RESET`` bit, and the USB bridge starts a ``SOFT_RESET`` pulse only after the response
to the write that asked for it has left, while no access or readout is in
flight. A PLL_UL loss resets the core, SDRAM and USB domains together. So an
SDRAM reset never meets a readout stream, and a core or USB reset never meets
a register access. These rows say "Yes, by the reset sources only", and they
become hazards if a reset is ever asserted another way, for example from a
pin or from the engine itself.

The RTL read for this table was ``usb_bridge``, ``trace_unit``,
``trace_ring``, ``register_bus``, ``port_tx_mux``, the library wrappers, the
queue, flush and emit logic of ``trace_capture``, the skid buffer, credit and
replay logic of ``drain_arbiter``, the crossing of ``credit_rx``, the core
side, queue, sequencer and gearbox of ``backend_link_tx``, the resets, state
flags, training states and recovery sequence of ``host_link_rx``, the core
side, restart flag, state decode and sender of ``host_link_tx``, the
flow-control lines of ``command_context`` and
the reset lines of ``port_dispatch``. ``read_issuer``, the rest of
``command_context``, ``completion_reorder``, ``prp_sgl_walker`` and
``sdram_controller`` were not read for it.

.. reset crossing table start

.. list-table::
   :header-rows: 1

   * - Reset
     - Source
     - Signals
     - Consumer
     - Consumer reset
     - Effect of a mis-sampled change
     - Tolerated
   * - ``backend_tx.frame_fifo.read_reset_sync``
     - ``backend_tx.frame_fifo`` (core_clk)
     - ``read_pointer_sync.second``, ``write_active``, ``write_binary``, ``write_gray``
     - ``backend_tx.frame_fifo``
     - clocks.core_sync; none
     - The RAM can write one word at a wrong address. The registered ``write_ready`` (``ready_register.ready_held``, cleared only by the core reset) samples ``write_active`` and the pointers while the transmit or core reset of the read side clears them.
     - Yes. Both pointers restart together, so no word written around the reset is read. ``discarding``, ``writing_frame``, the frame count and the drain's skid buffer see the FIFO only through the ready flop, so they all take one value. A beat that the flop still accepts at the reset edge is lost with the FIFO's contents.
   * - ``backend_tx.frame_reset_sync``
     - ``backend_tx`` (tx_left_clk)
     - ``first_load``, ``frame_pending``, ``gear_load``, ``gear_take``, ``queue_count``, ``staged_count``, ``staged_shift``, ``staged_valid``
     - ``backend_tx``
     - backend_tx.link_reset_sync; none
     - Sequencer flops (``send_state``, ``symbol``, ``frames_started`` and others) and the non-reset gear registers sample frame path flops that the frame path reset clears.
     - Yes. The sequencer takes its frame-reset branch on the next clock, because ``frame_reset`` stays asserted for at least two ``tx_left_clk`` edges. The gear buffer is cleared in ``SEND_IDLE``, which the sequencer enters at the reset, and the head registers are loaded again before ``frame_start``, which needs ``head_valid``. The frame on the wire is cut, as the reset requires.
   * - ``backend_tx.frame_reset_sync``
     - ``backend_tx.frame_fifo`` (tx_left_clk)
     - ``read_valid``
     - ``backend_tx``
     - none
     - ``queue_head`` and ``queue_next`` load from the FIFO's output register while its ``read_valid`` falls.
     - Yes, they are data, and ``queue_count``, which says whether they hold a beat, is cleared by ``frame_reset``, the same reset that clears the output register.
   * - ``backend_tx.frame_reset_sync``
     - ``backend_tx.frame_reset_core_sync`` (core_clk)
     - ``stages``
     - ``backend_tx.frame_reset_level_sync``
     - clocks.core_sync
     - ``frame_reset_level_sync.first`` samples the frame path reset seen in ``core_clk``.
     - Yes, this is the two-flop level synchronizer meant for it. ``discarding`` and ``writing_frame`` read only its second stage, and no beat enters the FIFO while it is high, so both flags see every accepted beat on the same side of the reset.
   * - ``clocks.core_sync``
     - ``backend_tx.frame_reset_sync`` (tx_left_clk)
     - ``stages``
     - ``backend_tx``
     - backend_tx.link_reset_sync; none
     - Sequencer flops in the ``link_reset`` process read ``frame_reset`` (the core reset seen in ``tx_left_clk``) as data.
     - Yes. Every flop takes the frame-reset branch on the next clock, because ``frame_reset`` stays asserted for at least two edges. The frame on the wire is cut, as the reset requires.
   * - ``clocks.core_sync``
     - ``credit.count_sync`` (credit_rx_clk)
     - ``destination_reset_sync.stages``
     - ``credit.count_sync``
     - none
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``clocks.core_sync``
     - ``trace.status_sync`` (sdram_clk)
     - ``destination_reset_sync.stages``
     - ``trace.status_sync``
     - clocks.sdram_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``clocks.core_sync``
     - ``usb.request_crossing`` (usb_clk)
     - ``destination_reset_sync.stages``
     - ``usb``
     - clocks.usb_sync
     - ``usb.launched`` reads the handshake's busy level, which the core reset raises at once.
     - Yes, one flop samples it and either value is legal, because a core reset makes the bridge answer with the core reset status.
   * - ``clocks.core_sync``
     - ``usb.request_crossing`` (usb_clk)
     - ``destination_reset_sync.stages``
     - ``usb.request_crossing``
     - usb.request_hold
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``credit_reset_sync``
     - ``credit`` (credit_rx_clk)
     - ``attempt_started``, ``result_failure``, ``result_first``, ``result_found``, ``result_last``, ``result_publish``, ``result_set``, ``result_step``, ``transition_seen``
     - ``credit``
     - credit.diag_reset_sync
     - The lane result, failed step and attempt count (cleared only by the diagnostics reset) load from the training registers while ``result_publish`` or ``attempt_started`` is high, and the credit domain's reset clears both pulses and the registers behind them.
     - Yes, with one residue. Each pulse is high for one clock per attempt, and at any other clock a reset changes only data that no flop takes. A ``SOFT_RESET`` of the credit domain, or a PLL_LL loss whose clock still runs, that asserts in the very clock of a pulse can leave that attempt's result torn or its count one short. The next attempt publishes and counts normally.
   * - ``clocks.credit_sync``
     - ``credit_reset_sync`` (credit_rx_clk)
     - ``stages``
     - ``credit.count_sync``
     - none
     - ``held`` samples its load enable through ``source_busy``, which includes the credit receiver's reset, so it can load part of a word.
     - Yes. The reset clears ``request`` at once, so a cut word is never requested. The next request is set in the clock in which a whole word is loaded.
   * - ``clocks.sdram_sync``
     - ``trace.request_sync`` (usb_clk)
     - ``destination_reset_sync.stages``
     - ``usb``
     - clocks.usb_sync
     - ``usb.readout_request_valid`` reads ``readout_request_ready``, which an SDRAM reset drops at once.
     - Yes, one flop samples it, and it is cleared on the next clock either way because ``readout_sdram_ready`` stays low.
   * - ``clocks.sdram_sync``
     - ``trace.sdram_in_core`` (core_clk)
     - ``stages``
     - ``trace.sdram_up_level``
     - clocks.core_sync
     - ``sdram_up_level.first`` samples the SDRAM reset seen in ``core_clk``.
     - Yes, this is the two-flop level synchronizer meant for it, and only its second stage is read.
   * - ``clocks.sdram_sync``
     - ``trace.sdram_in_usb`` (usb_clk)
     - ``stages``
     - ``usb``
     - clocks.usb_sync
     - ``readout_sdram_ready`` is ``trace.sdram_in_usb`` read directly. ``response``, ``stream``, ``words_left``, ``readout_request_valid``, ``readout_first`` and ``readout_count`` all sample it in one clock, so a readout could be answered as done with no stream, or the reverse, and the byte count that the host expects would be lost.
     - Yes, by the reset sources only. The reset asserts either with a PLL_UL loss, which resets both sides, or through a ``SOFT_RESET`` bit, which the bridge starts only after the response of its own write has left, while it waits for a new request and no readout or access is in flight.
   * - ``clocks.usb_sync``
     - ``trace.usb_in_sdram`` (sdram_clk)
     - ``stages``
     - ``trace.usb_up_level``
     - clocks.sdram_sync
     - ``usb_up_level.first`` samples the USB reset seen in ``sdram_clk``.
     - Yes, this is the two-flop level synchronizer meant for it, and only its second stage is read.
   * - ``clocks.usb_sync``
     - ``usb`` (usb_clk)
     - ``soft_start``, ``soft_start_mask``
     - ``usb``
     - clocks.usb_power_sync
     - ``soft_start`` and ``soft_start_mask`` (reset by ``usb_reset``) feed ``soft_count`` and ``soft_mask``, which only the power-on reset clears.
     - Yes. Without a PLL loss ``usb_reset`` asserts only through ``soft_mask`` bit 7, just after the edge at which the one-clock ``soft_start`` falls, so ``soft_start_mask`` changes only behind an unselected branch.
   * - ``clocks.usb_sync``
     - ``usb.cancel_sync`` (core_clk)
     - ``stages``
     - ``registers``
     - clocks.core_sync
     - ``cancel`` samples the USB reset seen in ``core_clk``, which asserts asynchronously, so it can rise a clock late.
     - Yes. A diagnostic read that the late cancel leaves waiting for one more clock can only end in that clock, and its response then meets a USB side in reset like the response of any access in flight at a USB reset. The bridge drops it, because it has launched nothing when the response arrives.
   * - ``clocks.usb_sync``
     - ``usb.response_crossing`` (core_clk)
     - ``destination_reset_sync.stages``
     - ``usb``
     - clocks.core_sync
     - ``usb.response_pending`` (core side of the bridge) reads the response handshake's busy level, which the USB reset raises at once.
     - Yes. One flop samples it, and a response that it drops is one that a USB reset loses anyway.
   * - ``clocks.usb_sync``
     - ``usb.response_crossing`` (core_clk)
     - ``destination_reset_sync.stages``
     - ``usb.response_crossing``
     - clocks.core_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``credit.count_sync.destination_reset_sync``, ``credit_reset_sync``
     - ``credit.count_sync`` (credit_rx_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``credit.count_sync``
     - none
     - ``held`` samples its load enable through ``source_busy``, which either reset changes at once, so it can load part of a word.
     - Yes. Both resets clear ``request`` at once, so a cut word is never requested. The next request is set in the clock in which a whole word is loaded.
   * - ``credit.count_sync.source_reset_sync``
     - ``credit.count_sync`` (core_clk)
     - ``acknowledge``, ``request_sync.second``
     - ``credit.count_sync``
     - clocks.core_sync
     - ``capture_registered.capture_held`` (cleared only by the core reset) samples the capture decision, which the credit receiver's reset clears at once.
     - Yes. One flop samples it, and ``destination_valid`` and ``destination_data`` follow that flop a clock later, so the drain's registers all see one decision. ``held`` has no reset and is not loaded again within a core clock of a credit reset, so the counts are always a whole word that was sent, and ``credit_held`` never uses credit that was not sent.
   * - ``credit.diag_reset_sync``
     - ``credit`` (credit_rx_clk)
     - ``diag_running``
     - ``credit``
     - credit_reset_sync
     - ``TRAIN_LOAD`` reads ``diag_running``, which a core reset clears asynchronously, so an attempt can start a clock earlier or later than the reset.
     - Yes. The attempt starts whole either way. One that starts in the clock of the reset is not counted, like any attempt under way at a core reset (the specification's *Credit message*).
   * - ``credit_reset_sync``
     - ``credit`` (credit_rx_clk)
     - ``count_valid``, ``message_fields``
     - ``credit.count_sync``
     - none
     - ``held`` has no reset when the capture is registered, and it loads the credit message fields, which the credit receiver's reset clears, so a load that the reset cuts leaves part of a word.
     - Yes. The same reset clears ``request`` at once, so a cut word is never requested. The next request is set in the clock in which a whole word is loaded.
   * - ``link_a_rx.fc_crossing.source_reset_sync``
     - ``link_a_rx.fc_crossing`` (core_clk)
     - ``destination_valid``
     - ``core``
     - none
     - ``commands.resend_wait``, ``rewind`` and ``status_acked`` sample ``rx_fc_valid``, which a link reset clears at once.
     - Yes. They take it only with ``rx_link_up``, which the recovery sequence clears several clocks before it asks for the link reset, and a core reset resets the command logic too.
   * - ``link_a_rx.fc_crossing.source_reset_sync``
     - ``link_a_rx.fc_crossing`` (core_clk)
     - ``acknowledge``, ``request_sync.second``
     - ``link_a_rx.fc_crossing``
     - clocks.core_sync
     - ``destination_data`` (the flow-control counts) can take part of ``held`` when a link reset cuts a capture.
     - Yes. ``rx_status_received`` is used only with ``rx_fc_valid``, which is loaded in the same clock and held clear by the same reset, and ``rx_commands_sent`` is not used.
   * - ``link_a_rx.link_reset_sync``
     - ``link_a_rx`` (port_a_rx_clk)
     - ``aligned``, ``attempt_started``, ``lane_late``, ``link_up``, ``nibble_conflict``, ``nibble_found``, ``nibble_offset``, ``rejected_width``, ``result_failure``, ``result_lanes``, ``result_publish``, ``result_step``, ``state_aligned``, ``transition_seen``, ``window_centre``, ``window_end``, ``window_found``, ``window_start``
     - ``link_a_rx``
     - link_a_rx.domain_reset_sync
     - ``state_up`` (reset only by the domain reset) samples ``aligned``, ``link_up`` and ``state_aligned``, which the link reset clears. If the reset meets the clock in which ``state_up`` would rise, the flags can step 01, 11, 10, 00 or 01, 00, 10, 00, and ``host_link_tx`` can take 01 to 10 through 11 or 00. The training results, failed step and attempt count (also reset only by the domain reset) load from the training registers while ``result_publish`` or ``attempt_started`` is high, and the link reset clears both pulses and the registers behind them.
     - Yes. A link reset with the receive clock running follows a loss in which ``LOST`` cleared ``aligned`` and the flags long before, so the race needs a stopped clock that returns in the few core clocks before the reset. A core reset clears ``state_up`` too. ``state_up`` clears on the next clock, because ``state_aligned`` is held clear, and ``host_link_tx`` decodes each code on its own, 10 and 00 as training. A passing 11 can put 0xF in one status word, as a receiver that came up a clock before the reset does, but the sender stays in training, because ``UP_BLOCKS`` also needs the core's ``link_up``, which the recovery holds low. The outcome is the link loss of the specification's reset table. ``host_link_tx_tb`` sweeps the three sequences over every phase of a training block. Both result pulses are low in ``LOST``, and in a stopped clock no flop takes them, so the results load nothing at that reset. In the same returning-clock race, an attempt that ended in the last clock before the stop can be published torn or not at all.
   * - ``link_a_tx.counts_crossing.destination_reset_sync``
     - ``link_a_tx.counts_crossing`` (core_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``link_a_tx.counts_crossing``
     - clocks.core_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``link_a_tx.link_reset_sync``
     - ``link_a_tx`` (tx_left_clk)
     - ``send_state``
     - ``link_a_tx``
     - link_a_tx.restart_reset_sync
     - ``restart_pending`` (reset only by the core reset) samples ``send_state``, which the transmitter's link reset clears, so it stays set if that reset arrives in the first clock of ``UP_BLOCKS`` after a core restart.
     - Yes. No status word with 0xF has left in that clock, so the bridge's link is not up and it has sent no command since it last saw 0x5. The relink is then announced with 0x5 again, which fails no command and restarts counts that are already zero, and otherwise it is the link loss of the specification's reset table. A later reset finds the flag clear, and a mis-sampled flag takes one of these two outcomes. A core reset resets the transmitter too. ``host_link_tx_tb`` resets the transmitter in that clock and after a 0xF, and checks that 0x5 never follows 0xF without a core reset.
   * - ``link_a_tx.link_reset_sync``
     - ``link_a_tx.counts_crossing`` (core_clk)
     - ``destination_reset_sync.stages``
     - ``link_a_tx.counts_crossing``
     - clocks.core_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``link_a_tx.tlp_fifo.read_reset_sync``
     - ``link_a_tx.tlp_fifo`` (core_clk)
     - ``read_pointer_sync.second``, ``write_active``, ``write_binary``, ``write_gray``
     - ``link_a_tx.tlp_fifo``
     - clocks.core_sync; none
     - The RAM can write one word at a wrong address. The registered ``write_ready`` (``ready_register.ready_held``, cleared only by the core reset) samples ``write_active`` and the pointers while the transmit reset of the read side clears them.
     - Yes. Both pointers restart together, so no word written around the reset is read. The command, issuer and multiplexer flops that act on ``tx_ready`` see the FIFO only through the ready flop, so they all take one value. A beat that the flop still accepts at the reset edge is lost with the FIFO's contents.
   * - ``link_b_rx.fc_crossing.source_reset_sync``
     - ``link_b_rx.fc_crossing`` (core_clk)
     - ``destination_valid``
     - ``core``
     - none
     - ``commands.resend_wait``, ``rewind`` and ``status_acked`` sample ``rx_fc_valid``, which a link reset clears at once.
     - Yes. They take it only with ``rx_link_up``, which the recovery sequence clears several clocks before it asks for the link reset, and a core reset resets the command logic too.
   * - ``link_b_rx.fc_crossing.source_reset_sync``
     - ``link_b_rx.fc_crossing`` (core_clk)
     - ``acknowledge``, ``request_sync.second``
     - ``link_b_rx.fc_crossing``
     - clocks.core_sync
     - ``destination_data`` (the flow-control counts) can take part of ``held`` when a link reset cuts a capture.
     - Yes. ``rx_status_received`` is used only with ``rx_fc_valid``, which is loaded in the same clock and held clear by the same reset, and ``rx_commands_sent`` is not used.
   * - ``link_b_rx.link_reset_sync``
     - ``link_b_rx`` (port_b_rx_clk)
     - ``aligned``, ``attempt_started``, ``lane_late``, ``link_up``, ``nibble_conflict``, ``nibble_found``, ``nibble_offset``, ``rejected_width``, ``result_failure``, ``result_lanes``, ``result_publish``, ``result_step``, ``state_aligned``, ``transition_seen``, ``window_centre``, ``window_end``, ``window_found``, ``window_start``
     - ``link_b_rx``
     - link_b_rx.domain_reset_sync
     - ``state_up`` (reset only by the domain reset) samples ``aligned``, ``link_up`` and ``state_aligned``, which the link reset clears. If the reset meets the clock in which ``state_up`` would rise, the flags can step 01, 11, 10, 00 or 01, 00, 10, 00, and ``host_link_tx`` can take 01 to 10 through 11 or 00. The training results, failed step and attempt count (also reset only by the domain reset) load from the training registers while ``result_publish`` or ``attempt_started`` is high, and the link reset clears both pulses and the registers behind them.
     - Yes. A link reset with the receive clock running follows a loss in which ``LOST`` cleared ``aligned`` and the flags long before, so the race needs a stopped clock that returns in the few core clocks before the reset. A core reset clears ``state_up`` too. ``state_up`` clears on the next clock, because ``state_aligned`` is held clear, and ``host_link_tx`` decodes each code on its own, 10 and 00 as training. A passing 11 can put 0xF in one status word, as a receiver that came up a clock before the reset does, but the sender stays in training, because ``UP_BLOCKS`` also needs the core's ``link_up``, which the recovery holds low. The outcome is the link loss of the specification's reset table. ``host_link_tx_tb`` sweeps the three sequences over every phase of a training block. Both result pulses are low in ``LOST``, and in a stopped clock no flop takes them, so the results load nothing at that reset. In the same returning-clock race, an attempt that ended in the last clock before the stop can be published torn or not at all.
   * - ``link_b_tx.counts_crossing.destination_reset_sync``
     - ``link_b_tx.counts_crossing`` (core_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``link_b_tx.counts_crossing``
     - clocks.core_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``link_b_tx.link_reset_sync``
     - ``link_b_tx`` (tx_right_clk)
     - ``send_state``
     - ``link_b_tx``
     - link_b_tx.restart_reset_sync
     - ``restart_pending`` (reset only by the core reset) samples ``send_state``, which the transmitter's link reset clears, so it stays set if that reset arrives in the first clock of ``UP_BLOCKS`` after a core restart.
     - Yes. No status word with 0xF has left in that clock, so the bridge's link is not up and it has sent no command since it last saw 0x5. The relink is then announced with 0x5 again, which fails no command and restarts counts that are already zero, and otherwise it is the link loss of the specification's reset table. A later reset finds the flag clear, and a mis-sampled flag takes one of these two outcomes. A core reset resets the transmitter too. ``host_link_tx_tb`` resets the transmitter in that clock and after a 0xF, and checks that 0x5 never follows 0xF without a core reset.
   * - ``link_b_tx.link_reset_sync``
     - ``link_b_tx.counts_crossing`` (core_clk)
     - ``destination_reset_sync.stages``
     - ``link_b_tx.counts_crossing``
     - clocks.core_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``link_b_tx.tlp_fifo.read_reset_sync``
     - ``link_b_tx.tlp_fifo`` (core_clk)
     - ``read_pointer_sync.second``, ``write_active``, ``write_binary``, ``write_gray``
     - ``link_b_tx.tlp_fifo``
     - clocks.core_sync; none
     - The RAM can write one word at a wrong address. The registered ``write_ready`` (``ready_register.ready_held``, cleared only by the core reset) samples ``write_active`` and the pointers while the transmit reset of the read side clears them.
     - Yes. Both pointers restart together, so no word written around the reset is read. The command, issuer and multiplexer flops that act on ``tx_ready`` see the FIFO only through the ready flop, so they all take one value. A beat that the flop still accepts at the reset edge is lost with the FIFO's contents.
   * - ``trace.readout_fifo.read_reset_sync``, ``trace.usb_in_sdram``
     - ``trace.readout_fifo`` (sdram_clk)
     - ``read_pointer_sync.second``, ``write_active``, ``write_gray``
     - ``trace``
     - clocks.sdram_sync
     - The ring's readout staging (``reserved``, ``staging_count``, ``staging_read``) samples ``word_ready``, which a USB reset drops at once.
     - Yes. ``readout_abort`` follows within three SDRAM clocks and clears the staging pointers, ``reserved`` and the keep masks together, and no word is popped meanwhile because the FIFO's write side stays in reset.
   * - ``trace.readout_fifo.read_reset_sync``, ``trace.usb_in_sdram``
     - ``trace.readout_fifo`` (sdram_clk)
     - ``read_pointer_sync.second``, ``write_active``, ``write_binary``, ``write_gray``
     - ``trace.readout_fifo``
     - none
     - The RAM can write one word at a wrong address.
     - Yes, both pointers restart together, so no word written around the reset is read.
   * - ``trace.readout_fifo.write_reset_sync``, ``trace.sdram_in_usb``
     - ``trace.readout_fifo`` (usb_clk)
     - ``held_count``, ``skid_head``
     - ``usb``
     - clocks.usb_sync
     - ``readout_valid`` is built from ``held_count``, and ``word``, ``word_byte``, ``word_valid`` and ``words_left`` all sample it through ``word_load``. The word register could load a word that the counter does not count, so the USB stream would gain or lose a word.
     - Yes, by the reset sources only. The reset asserts either with a PLL_UL loss, which resets both sides, or through a ``SOFT_RESET`` bit, which the bridge starts only after the response of its own write has left, while it waits for a new request and no readout or access is in flight.
   * - ``trace.record_fifo.read_reset_sync``
     - ``trace.record_fifo`` (core_clk)
     - ``read_pointer_sync.second``, ``write_active``, ``write_binary``, ``write_gray``
     - ``trace.record_fifo``
     - clocks.core_sync; none
     - The RAM can write one word at a wrong address. The registered ``write_ready`` (``ready_register.ready_held``, cleared only by the core reset) samples ``write_active`` and the pointers while an SDRAM reset clears them.
     - Yes. Both pointers restart together, so no word written around the reset is read. The capture reads only the ready flop, so all its flops see one value. A record that the flop still accepts at the reset edge is lost with the FIFO's contents and counted as written, like the records already in the FIFO.
   * - ``trace.record_fifo.write_reset_sync``
     - ``trace.record_fifo`` (sdram_clk)
     - ``held_count``, ``in_flight``
     - ``trace.record_fifo``
     - clocks.sdram_sync; none
     - The output register's ``output_valid`` samples ``held_count``, and ``skid_head``, ``skid_tail`` and the skid entry at the tail sample ``held_count`` and ``in_flight``, which a core reset clears at once.
     - Yes. ``output_data`` loads the entry at ``skid_head`` in every clock in which the register is free, whatever the count says, and the core reset does not move ``skid_head``, so only ``output_valid`` samples the change and the ring takes a record whole or not at all. The skid pointers can take any value in that clock, and ``skid_head`` is set to ``skid_tail`` in every clock with an empty skid, which lasts while the read side is held in reset, so they agree before the next word arrives.
   * - ``trace.request_sync.destination_reset_sync``, ``trace.sdram_in_usb``
     - ``trace.request_sync`` (usb_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``usb``
     - clocks.usb_sync
     - ``usb.readout_request_valid`` reads the request handshake's busy level, which an SDRAM reset raises at once.
     - Yes, one flop samples it, and it is cleared on the next clock either way because ``readout_sdram_ready`` stays low.
   * - ``trace.request_sync.source_reset_sync``
     - ``trace.request_sync`` (sdram_clk)
     - ``destination_valid``
     - ``trace``
     - clocks.sdram_sync
     - Ring flops (``read_left``, ``read_record``, ``reading``) sample the request's ``destination_valid``, which a USB reset clears at once.
     - Yes. ``readout_abort`` follows within three SDRAM clocks and stops the readout and its bursts in flight.
   * - ``trace.request_sync.source_reset_sync``
     - ``trace.request_sync`` (sdram_clk)
     - ``acknowledge``, ``request_sync.second``
     - ``trace.request_sync``
     - clocks.sdram_sync
     - ``destination_data`` (first record and count) can take part of ``held`` when a USB reset cuts a capture.
     - Yes. The ring reads it only with ``destination_valid``, which is loaded in the same clock and held clear by the same reset.
   * - ``trace.sdram_in_core``
     - ``trace_unit at the top level`` (core_clk)
     - ``sdram_initialised``, ``sdram_refreshes``, ``trace_records``, ``trace_wraps``, ``trace_write_pointer``
     - ``registers``
     - none
     - ``registers.access_read_data`` samples the ring status registers, which the SDRAM reset seen in ``core_clk`` clears.
     - Yes. A read that meets the reset returns a mix of the old and the cleared status, and no state changes.
   * - ``trace.sdram_in_usb``
     - ``trace`` (usb_clk)
     - ``words_left``
     - ``usb``
     - clocks.usb_sync
     - ``readout_request_ready`` includes ``words_left``, which the SDRAM reset clears, and ``usb.readout_request_valid`` samples it.
     - Yes, one flop samples it, and it is cleared on the next clock either way because ``readout_sdram_ready`` stays low.
   * - ``trace.sdram_in_usb``
     - ``trace.initialised_in_usb`` (usb_clk)
     - ``second``
     - ``usb``
     - clocks.usb_sync
     - ``trace.initialised_in_usb`` is reset by the SDRAM reset, and the bridge's readout decision samples it in seven flops (``response``, ``stream``, ``words_left`` and the request).
     - Yes, by the reset sources only. The reset asserts either with a PLL_UL loss, which resets both sides, or through a ``SOFT_RESET`` bit, which the bridge starts only after the response of its own write has left, while it waits for a new request and no readout or access is in flight.
   * - ``trace.status_sync.destination_reset_sync``
     - ``trace.status_sync`` (sdram_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``trace.status_sync``
     - clocks.sdram_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``usb.request_crossing.destination_reset_sync``
     - ``usb.request_crossing`` (usb_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``usb``
     - clocks.usb_sync
     - ``usb.launched`` reads the handshake's busy level, which the core reset raises at once.
     - Yes, one flop samples it and either value is legal, because a core reset makes the bridge answer with the core reset status.
   * - ``usb.request_crossing.destination_reset_sync``
     - ``usb.request_crossing`` (usb_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``usb.request_crossing``
     - usb.request_hold
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``usb.request_crossing.source_reset_sync``
     - ``usb.request_crossing`` (core_clk)
     - ``destination_valid``
     - ``credit.diag_request_crossing``
     - clocks.core_sync; clocks.core_sync, credit.diag_request_crossing.destination_reset_sync
     - The diagnostic request (``request`` and ``held``) loads while ``access_valid`` is low, and a USB reset clears ``access_valid`` at once, so in the one clock of an access the request can be launched, missed or loaded with part of its word.
     - Yes. The same USB reset cancels the waiting access within three clocks. The answer to such a request returns before the request side is free again, because the acknowledge's return through both clocks is longer than the answer's path, so no later access has launched when it arrives, and it is discarded and counted.
   * - ``usb.request_crossing.source_reset_sync``
     - ``usb.request_crossing`` (core_clk)
     - ``destination_valid``
     - ``link_a_rx.diag_request_crossing``
     - clocks.core_sync; clocks.core_sync, link_a_rx.diag_request_crossing.destination_reset_sync
     - The diagnostic request (``request`` and ``held``) loads while ``access_valid`` is low, and a USB reset clears ``access_valid`` at once, so in the one clock of an access the request can be launched, missed or loaded with part of its word.
     - Yes. The same USB reset cancels the waiting access within three clocks. The answer to such a request returns before the request side is free again, because the acknowledge's return through both clocks is longer than the answer's path, so no later access has launched when it arrives, and it is discarded and counted.
   * - ``usb.request_crossing.source_reset_sync``
     - ``usb.request_crossing`` (core_clk)
     - ``destination_valid``
     - ``link_b_rx.diag_request_crossing``
     - clocks.core_sync; clocks.core_sync, link_b_rx.diag_request_crossing.destination_reset_sync
     - The diagnostic request (``request`` and ``held``) loads while ``access_valid`` is low, and a USB reset clears ``access_valid`` at once, so in the one clock of an access the request can be launched, missed or loaded with part of its word.
     - Yes. The same USB reset cancels the waiting access within three clocks. The answer to such a request returns before the request side is free again, because the acknowledge's return through both clocks is longer than the answer's path, so no later access has launched when it arrives, and it is discarded and counted.
   * - ``usb.request_crossing.source_reset_sync``
     - ``usb.request_crossing`` (core_clk)
     - ``destination_valid``
     - ``registers``
     - none
     - Register flops (``access_done``, ``access_read_data`` and the configuration registers) sample ``access_valid``, which a USB reset clears at once. A write could update some bits of a register and not others.
     - Yes, by the reset sources only. The reset asserts either with a PLL_UL loss, which resets both sides, or through a ``SOFT_RESET`` bit, which the bridge starts only after the response of its own write has left, while it waits for a new request and no readout or access is in flight. ``request_hold`` also follows ``core_in_reset``, but only while the register bus is itself in reset.
   * - ``usb.request_crossing.source_reset_sync``
     - ``usb.request_crossing`` (core_clk)
     - ``acknowledge``, ``request_sync.second``
     - ``usb.request_crossing``
     - clocks.core_sync
     - ``destination_data`` (the register request) can take part of ``held`` when a USB reset cuts a capture.
     - Yes. The register bus uses it only with ``access_valid``, which is loaded in the same clock and held clear by the same reset.
   * - ``usb.response_crossing.destination_reset_sync``
     - ``usb.response_crossing`` (core_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``usb``
     - clocks.core_sync
     - ``usb`` reads the response handshake's busy level, which the USB reset raises at once.
     - Yes, one flop samples it, and the USB reset clears every flop of the bridge that the response reaches.
   * - ``usb.response_crossing.destination_reset_sync``
     - ``usb.response_crossing`` (core_clk)
     - ``acknowledge_sync.second``, ``request``
     - ``usb.response_crossing``
     - clocks.core_sync
     - ``held`` can load part of a word, or miss a load, when the other side's reset cuts a load.
     - Yes, ``held`` is captured only after a request, which the same reset clears, and the next load rewrites it.
   * - ``usb.response_crossing.source_reset_sync``
     - ``usb.response_crossing`` (usb_clk)
     - ``destination_valid``
     - ``usb``
     - clocks.usb_sync
     - ``phase`` and ``response`` sample ``response_valid``, which a core reset clears at once, so the bridge could leave ``EXECUTE`` with a response that it did not load.
     - Yes, by the reset sources only. The reset asserts either with a PLL_UL loss, which resets both sides, or through a ``SOFT_RESET`` bit, which the bridge starts only after the response of its own write has left, while it waits for a new request and no readout or access is in flight.
   * - ``usb.response_crossing.source_reset_sync``
     - ``usb.response_crossing`` (usb_clk)
     - ``acknowledge``, ``request_sync.second``
     - ``usb.response_crossing``
     - clocks.usb_sync
     - ``destination_data`` (the register response) can take part of ``held`` when a core reset cuts a capture.
     - Yes. The bridge uses it only with ``response_valid``, which is loaded in the same clock and held clear by the same reset.

.. reset crossing table end

Running the checks
------------------

``make cdc`` elaborates the RTL with Yosys (``flow/cdc_netlist.sh``, which
stops before technology mapping so that every register keeps its name), finds
the clock of every flop and memory port by tracing its clock net back through
DCCA and ECLKSYNCB cells to a PLL output, a CLKDIVF or a pad, and follows every
flop and memory input back through logic to the flops that feed it. Every
source in another domain must end in one of the synchronizers above. A clock
that is not one of the planned domains, a cell type that the check does not
know, a latch and a combinational loop each fail the check. The same step
then traces the reset-domain crossings described above and compares them with
their table. The check itself takes under a minute, and the whole target with
its planted faults about three minutes (3 min 2 s against 2 min 10 s before
the reset-domain step), so it is meant for CI.

``make cdc`` then plants eight faults, each in a copy, and fails unless every
one is caught.

============================= ====================================================== =========================================
Fault                         Change                                                 Reported as
============================= ====================================================== =========================================
unsynchronized level          ``credit_locked`` taken from the credit clock directly data crossing with no synchronized enable
logic ahead of a synchronizer retrain request ORed into the receiver's stop level    logic ahead of the synchronizer
unqualified held data         handshake data register loaded every clock             data crossing with no synchronized enable
tapped first stage            ``sync_level`` output taken from both stages           first stage drives 2 inputs
reset without a synchronizer  ``core_reset`` ORed into the back end's link reset     no synchronizer (ARST input)
missing table row             one row removed from a copy of this document           crossing table differs
new reset-domain crossing     USB-up level in the trace unit also reset by the USB   reset crossing not in the document
                              reset seen in ``sdram_clk``
missing reset crossing row    one row removed from a copy of the reset crossing      reset crossing not in the document
                              table
============================= ====================================================== =========================================

``make cdc-routed`` needs ``routed.json`` and ``report.json`` of a routed run
(seed 1 unless ``SEED`` is set) and fails when either is missing. It loads the
routed design into nextpnr without placing or routing it again
(``scripts/cdc_delays.py``) and lists every flop input that is fed from a flop
on another clock net, directly or through up to four LUTs, with nextpnr's own
route delay. The path delay is the route delay plus the largest flop
clock-to-output, LUT and setup figures found in the report's own critical
paths (0.395, 0.355 and 0.287 ns in seed 1).

Reset synchronizers are matched by their cells, because synthesis merges
identical ones and then names their nets after any one of them, or after a
neighbouring cell. A routed reset synchronizer is two flops from
``reset_sync.sv`` with an asynchronous set, one clock net and one reset net,
the first loading a constant 0 and driving only the second. The netlist names
that its cells and output nets carry tell which instances it holds, and it
stands for the whole group of those instances. It fails when the names belong
to instances whose clocks or resets differ, when its clock is not theirs, or
when its routed resets come from other domains than the netlist gives. An
asynchronous reset from another clock into any other flop fails as well. Every
other path is matched to a listed crossing by the names of its destination
flop or, failing that, by the single crossing of its source flop into the
same clock.

The target fails when a crossing with a bound exceeds it, when a listed
crossing is not found in the routed design, when a routed crossing matches no
listed crossing, or when a cross-clock path in nextpnr's report ends anywhere
else. It then plants four faults, in copies of the measured paths or of the
listed crossings, and fails unless each is reported by a failure line of its
own, so that a design which fails already does not hide a missed fault.

========================================== ================================================================= ===================================================
Fault                                      Change                                                            Reported as
========================================== ================================================================= ===================================================
slow gray pointer                          one gray pointer path given a route delay of 20 ns                the pointer's row exceeds its bound
stray crossing                             a path into a flop of no listed crossing                          routed crossing in no listed crossing
reset into a flop that is no synchronizer  a gray pointer path moved to the first stage's LSR input          asynchronous reset into a flop that is no reset synchronizer
merged synchronizer across clocks          one of two instances named on a routed synchronizer moved to      names of instances whose clocks or resets differ
                                           another clock in the netlist
========================================== ================================================================= ===================================================

Routed delays
-------------

The tables below are the run record of seed 1, routed from the RTL of commit
``d8d5bab`` without placement regions (``runs/25-release``), and are written
by ``scripts/cdc_check.py routed --update-doc``. Every bounded crossing passes
with a margin above 5.0 ns. The worst level (``usb.reset_status_sync`` from a
125 MHz domain) takes 2.93 ns against 8 ns, the worst gray pointer 1.72 ns
against 10 ns, and the worst held data 1.79 ns against 33.3 ns.
Paths counts the routed flop inputs. It is below the listed bits where
synthesis removed flops without a load, such as the unused upper half of each
receiver's flow-control word, and it counts a reset crossing once for each
flop input that it reaches. A merged reset synchronizer has one row for each
source domain, under the alphabetically first instance name that it carries.

.. routed table start

==================================================== ===================== ============= ===== ========== ========== =======================
Instance                                             Synchronizer          From          Paths Worst (ns) Bound (ns) Result
==================================================== ===================== ============= ===== ========== ========== =======================
``backend_tx.frame_fifo``                            FIFO storage          core_clk      0                           read behind its pointer
``backend_tx.frame_fifo.read_pointer_sync``          gray pointer          tx_left_clk   10    1.456      8.000      PASS
``backend_tx.frame_fifo.read_reset_sync``            reset_sync            tx_left_clk   2     1.833                 merged, no bound
``backend_tx.frame_fifo.write_pointer_sync``         gray pointer          core_clk      10    1.623      8.000      PASS
``backend_tx.frame_fifo.write_reset_sync``           reset_sync            core_clk      2     3.604                 merged, no bound
``backend_tx.frame_reset_sync``                      reset_sync            core_clk      2     4.855                 merged, no bound
``backend_tx.frames_sync``                           gray pointer          core_clk      10    1.477      8.000      PASS
``backend_tx.locked_sync``                           level                 core_clk      1     2.198      8.000      PASS
``clocks.core_sync``                                 reset_sync            PLL lock      2     5.856                 no bound
``clocks.core_sync``                                 reset_sync            usb_clk       2     1.819                 no bound
``clocks.credit_sync``                               reset_sync            PLL lock      2     8.509                 no bound
``clocks.credit_sync``                               reset_sync            usb_clk       2     1.826                 no bound
``clocks.sdram_sync``                                reset_sync            PLL lock      2     6.122                 no bound
``clocks.sdram_sync``                                reset_sync            usb_clk       2     1.836                 no bound
``clocks.tx_left_sync``                              reset_sync            PLL lock      2     6.141                 no bound
``clocks.tx_left_sync``                              reset_sync            usb_clk       2     2.226                 no bound
``clocks.tx_right_sync``                             reset_sync            PLL lock      2     3.515                 no bound
``clocks.tx_right_sync``                             reset_sync            usb_clk       2     1.928                 no bound
``clocks.usb_power_sync``                            reset_sync            PLL lock      2     6.097                 no bound
``clocks.usb_sync``                                  reset_sync            PLL lock      2     5.531                 no bound
``credit.count_sync``                                held data             credit_rx_clk 40    1.638      40.000     PASS
``credit.count_sync.acknowledge_sync``               handshake acknowledge core_clk      1     1.399      8.000      PASS
``credit.count_sync.destination_reset_sync``         reset_sync            core_clk      2     2.274                 no bound
``credit.count_sync.request_sync``                   handshake request     credit_rx_clk 1     1.341      8.000      PASS
``credit.count_sync.source_reset_sync``              reset_sync            credit_rx_clk 2     2.139                 no bound
``credit.locked_sync``                               level                 credit_rx_clk 1     1.696      8.000      PASS
``link_a_rx.domain_reset_sync``                      reset_sync            core_clk      2     4.327                 merged, no bound
``link_a_rx.fc_crossing``                            held data             port_a_rx_clk 16    1.410      40.000     PASS
``link_a_rx.fc_crossing.acknowledge_sync``           handshake acknowledge core_clk      1     1.261      8.000      PASS
``link_a_rx.fc_crossing.request_sync``               handshake request     port_a_rx_clk 1     1.260      8.000      PASS
``link_a_rx.fc_crossing.source_reset_sync``          reset_sync            port_a_rx_clk 2     1.161                 no bound
``link_a_rx.fetch_pointer_sync``                     gray pointer          core_clk      10    1.390      8.000      PASS
``link_a_rx.fifo_ram``                               FIFO storage          port_a_rx_clk 0                           read behind its pointer
``link_a_rx.link_reset_sync``                        reset_sync            core_clk      4     5.500                 no bound
``link_a_rx.publish_sync``                           gray pointer          port_a_rx_clk 10    1.414      8.000      PASS
``link_a_rx.soft_reset_sync``                        level                 usb_clk       1     1.250      16.667     PASS
``link_a_rx.status_sync``                            level                 port_a_rx_clk 4     1.258      8.000      PASS
``link_a_rx.stop_sync``                              level                 core_clk      1     1.662      8.000      PASS
``link_a_tx.control_sync``                           level                 core_clk      2     2.051      8.000      PASS
``link_a_tx.counts_crossing``                        held data             core_clk      32    1.661      16.000     PASS
``link_a_tx.counts_crossing.acknowledge_sync``       handshake acknowledge tx_left_clk   1     1.058      8.000      PASS
``link_a_tx.counts_crossing.request_sync``           handshake request     core_clk      1     1.271      8.000      PASS
``link_a_tx.flush_done_sync``                        level                 tx_left_clk   1     1.198      8.000      PASS
``link_a_tx.state_sync``                             level                 port_a_rx_clk 2     1.423      8.000      PASS
``link_a_tx.tlp_fifo``                               FIFO storage          core_clk      0                           read behind its pointer
``link_a_tx.tlp_fifo.read_pointer_sync``             gray pointer          tx_left_clk   5     1.418      8.000      PASS
``link_a_tx.tlp_fifo.write_pointer_sync``            gray pointer          core_clk      5     1.606      8.000      PASS
``link_b_rx.domain_reset_sync``                      reset_sync            core_clk      2     2.783                 merged, no bound
``link_b_rx.fc_crossing``                            held data             port_b_rx_clk 16    1.410      40.000     PASS
``link_b_rx.fc_crossing.acknowledge_sync``           handshake acknowledge core_clk      1     1.226      8.000      PASS
``link_b_rx.fc_crossing.request_sync``               handshake request     port_b_rx_clk 1     1.207      8.000      PASS
``link_b_rx.fc_crossing.source_reset_sync``          reset_sync            port_b_rx_clk 2     0.972                 no bound
``link_b_rx.fetch_pointer_sync``                     gray pointer          core_clk      10    1.623      8.000      PASS
``link_b_rx.fifo_ram``                               FIFO storage          port_b_rx_clk 0                           read behind its pointer
``link_b_rx.link_reset_sync``                        reset_sync            core_clk      4     3.186                 no bound
``link_b_rx.publish_sync``                           gray pointer          port_b_rx_clk 10    1.396      8.000      PASS
``link_b_rx.soft_reset_sync``                        level                 usb_clk       1     1.411      16.667     PASS
``link_b_rx.status_sync``                            level                 port_b_rx_clk 4     1.340      8.000      PASS
``link_b_rx.stop_sync``                              level                 core_clk      1     1.685      8.000      PASS
``link_b_tx.control_sync``                           level                 core_clk      2     2.036      8.000      PASS
``link_b_tx.counts_crossing``                        held data             core_clk      32    1.696      16.000     PASS
``link_b_tx.counts_crossing.acknowledge_sync``       handshake acknowledge tx_right_clk  1     1.198      8.000      PASS
``link_b_tx.counts_crossing.destination_reset_sync`` reset_sync            tx_right_clk  2     1.303                 merged, no bound
``link_b_tx.counts_crossing.request_sync``           handshake request     core_clk      1     1.411      8.000      PASS
``link_b_tx.counts_crossing.source_reset_sync``      reset_sync            core_clk      2     2.262                 merged, no bound
``link_b_tx.flush_done_sync``                        level                 tx_right_clk  1     1.391      8.000      PASS
``link_b_tx.link_reset_sync``                        reset_sync            core_clk      2     2.489                 no bound
``link_b_tx.state_sync``                             level                 port_b_rx_clk 2     1.205      8.000      PASS
``link_b_tx.tlp_fifo``                               FIFO storage          core_clk      0                           read behind its pointer
``link_b_tx.tlp_fifo.read_pointer_sync``             gray pointer          tx_right_clk  5     1.261      8.000      PASS
``link_b_tx.tlp_fifo.write_pointer_sync``            gray pointer          core_clk      5     1.347      8.000      PASS
``trace.initialised_in_usb``                         level                 sdram_clk     1     1.700      10.000     PASS
``trace.readout_fifo``                               FIFO storage          sdram_clk     0                           read behind its pointer
``trace.readout_fifo.read_pointer_sync``             gray pointer          usb_clk       10    1.509      10.000     PASS
``trace.readout_fifo.read_reset_sync``               reset_sync            usb_clk       4     2.173                 merged, no bound
``trace.readout_fifo.write_pointer_sync``            gray pointer          sdram_clk     10    1.716      10.000     PASS
``trace.readout_fifo.write_reset_sync``              reset_sync            sdram_clk     4     2.071                 no bound
``trace.record_fifo``                                FIFO storage          core_clk      0                           read behind its pointer
``trace.record_fifo.read_pointer_sync``              gray pointer          sdram_clk     5     1.476      10.000     PASS
``trace.record_fifo.write_pointer_sync``             gray pointer          core_clk      5     1.416      10.000     PASS
``trace.record_fifo.write_reset_sync``               reset_sync            core_clk      2     1.842                 no bound
``trace.request_sync``                               held data             usb_clk       38    1.743      20.000     PASS
``trace.request_sync.acknowledge_sync``              handshake acknowledge sdram_clk     1     1.425      10.000     PASS
``trace.request_sync.request_sync``                  handshake request     usb_clk       1     1.230      10.000     PASS
``trace.sdram_in_core``                              reset_sync            sdram_clk     2     1.637                 merged, no bound
``trace.sdram_in_usb``                               reset_sync            sdram_clk     2     1.636                 merged, no bound
``trace.status_sync``                                held data             sdram_clk     103   1.732      40.000     PASS
``trace.status_sync.acknowledge_sync``               handshake acknowledge core_clk      1     1.224      10.000     PASS
``trace.status_sync.destination_reset_sync``         reset_sync            core_clk      4     3.004                 no bound
``trace.status_sync.request_sync``                   handshake request     sdram_clk     1     1.195      10.000     PASS
``trace.usb_in_sdram``                               reset_sync            usb_clk       2     1.150                 no bound
``usb.request_crossing``                             held data             usb_clk       49    1.699      40.000     PASS
``usb.request_crossing.acknowledge_sync``            handshake acknowledge core_clk      1     1.398      16.667     PASS
``usb.request_crossing.destination_reset_sync``      reset_sync            core_clk      2     1.168                 merged, no bound
``usb.request_crossing.request_sync``                handshake request     usb_clk       1     1.713      16.667     PASS
``usb.request_crossing.source_reset_sync``           reset_sync            usb_clk       2     1.195                 no bound
``usb.reset_status_sync``                            level                 core_clk      1     1.451      16.667     PASS
``usb.reset_status_sync``                            level                 credit_rx_clk 1     1.197      8.000      PASS
``usb.reset_status_sync``                            level                 port_a_rx_clk 1     2.930      8.000      PASS
``usb.reset_status_sync``                            level                 port_b_rx_clk 1     2.199      8.000      PASS
``usb.reset_status_sync``                            level                 sdram_clk     1     1.661      10.000     PASS
``usb.reset_status_sync``                            level                 tx_left_clk   1     1.261      8.000      PASS
``usb.reset_status_sync``                            level                 tx_right_clk  1     1.072      8.000      PASS
``usb.response_crossing``                            held data             core_clk      34    1.793      33.333     PASS
``usb.response_crossing.acknowledge_sync``           handshake acknowledge usb_clk       1     1.254      16.667     PASS
``usb.response_crossing.destination_reset_sync``     reset_sync            usb_clk       2     1.355                 no bound
``usb.response_crossing.request_sync``               handshake request     core_clk      1     1.257      16.667     PASS
==================================================== ===================== ============= ===== ========== ========== =======================

.. routed table end

The merged reset synchronizers, each with the first stage as placed and every
instance that it stands for, are these.

.. merged table start

==================================================================== ============= =====================================================
Routed first stage                                                   Clock         Instances
==================================================================== ============= =====================================================
``backend_tx.frame_fifo.read_reset_sync.stages_TRELLIS_FF_Q``        core_clk      ``backend_tx.frame_fifo.read_reset_sync``,
                                                                                   ``backend_tx.frame_reset_core_sync``,
                                                                                   ``link_a_tx.counts_crossing.destination_reset_sync``,
                                                                                   ``link_a_tx.tlp_fifo.read_reset_sync``
``backend_tx.frame_fifo.write_reset_sync.stages_TRELLIS_FF_Q``       tx_left_clk   ``backend_tx.frame_fifo.write_reset_sync``,
                                                                                   ``link_a_tx.counts_crossing.source_reset_sync``,
                                                                                   ``link_a_tx.restart_reset_sync``,
                                                                                   ``link_a_tx.tlp_fifo.write_reset_sync``
``backend_tx.frame_reset_sync.stages_TRELLIS_FF_Q``                  tx_left_clk   ``backend_tx.frame_reset_sync``,
                                                                                   ``link_a_tx.link_reset_sync``
``link_a_rx.fc_crossing.destination_reset_sync.stages_TRELLIS_FF_Q`` port_a_rx_clk ``link_a_rx.domain_reset_sync``,
                                                                                   ``link_a_rx.fc_crossing.destination_reset_sync``
``link_b_rx.fc_crossing.destination_reset_sync.stages_TRELLIS_FF_Q`` port_b_rx_clk ``link_b_rx.domain_reset_sync``,
                                                                                   ``link_b_rx.fc_crossing.destination_reset_sync``
``link_b_tx.tlp_fifo.read_reset_sync.stages_TRELLIS_FF_Q``           core_clk      ``link_b_tx.counts_crossing.destination_reset_sync``,
                                                                                   ``link_b_tx.tlp_fifo.read_reset_sync``
``link_b_tx.tlp_fifo.write_reset_sync.stages_TRELLIS_FF_Q``          tx_right_clk  ``link_b_tx.counts_crossing.source_reset_sync``,
                                                                                   ``link_b_tx.restart_reset_sync``,
                                                                                   ``link_b_tx.tlp_fifo.write_reset_sync``
``trace.request_sync.source_reset_sync.stages_TRELLIS_FF_Q``         sdram_clk     ``trace.readout_fifo.read_reset_sync``,
                                                                                   ``trace.request_sync.source_reset_sync``
``trace.sdram_in_core.stages_TRELLIS_FF_Q``                          core_clk      ``trace.record_fifo.read_reset_sync``,
                                                                                   ``trace.sdram_in_core``,
                                                                                   ``trace.status_sync.source_reset_sync``
``trace.sdram_in_usb.stages_TRELLIS_FF_Q``                           usb_clk       ``trace.request_sync.destination_reset_sync``,
                                                                                   ``trace.sdram_in_usb``
``usb.response_crossing.source_reset_sync.stages_TRELLIS_FF_Q``      usb_clk       ``usb.request_crossing.destination_reset_sync``,
                                                                                   ``usb.response_crossing.source_reset_sync``
==================================================================== ============= =====================================================

.. merged table end

Synchronizer MTBF
-----------------

A first synchronizer flop that samples a change inside its setup and hold
window can go metastable, and it fails when it has not resolved by the time
the logic behind it samples it. The mean time between such failures of one
flop is

.. math::

   \mathrm{MTBF} = \frac{e^{t_r / \tau}}{T_0 \, f_{clk} \, f_{data}}

where ``t_r`` is the resolution time, that is the period less the slowest
timed path that starts at the flop, ``f_clk`` the flop's clock and ``f_data``
the rate at which its input changes. For a two-flop synchronizer the path is
the route to the second stage, and for a registered output that samples
another domain's reset change it is the slowest path through the consumer's
logic.

The paths are timed as nextpnr's own timer times them. ``scripts/sync_slack.py``
runs inside nextpnr on the routed design. It takes the routed delay of every
connection from nextpnr, and the clock-to-output, cell arc and setup figures
of speed grade 8 from the Trellis database, split into single LUTs and carry
halves as nextpnr's chip database splits them. From each first flop it follows
every path through LUTs, carries, wide multiplexers and LUT RAM write ports to
every clocked input of the flop's own clock and edge, and keeps the slowest.
Inputs of other clocks end a crossing, which the routed crossing check bounds.
Like the timer, the model gives the global clock network no delay and takes
no derating.

The check fails unless the model gives the timer's figures for the same run,
within 1 ps:

======================================================= ======================================================
Compared with the run's report                          Rule
======================================================= ======================================================
Every step of every reported path                       equal (clock-to-output, route, cell arc and setup)
Slowest path of each clock from the report's start flop equal
Slowest path of each clock from any flop                equal when the report's path starts at a flop, never
                                                        longer otherwise
Slowest path from each synchronizer flop                never longer than the report's path of its clock
Frequency of each clock in the report                   from a reported path of that clock
======================================================= ======================================================

A cell type that the model does not know, a combinational loop, a missing
report section or a clock without a reported path fails the check as well.

No ``tau`` or ``T0`` for the ECP5 is given in the documents available to
this project, so the table uses the assumed figures ``tau`` = 50 ps and
``T0`` = 1 ns. The MTBF is inversely proportional to ``T0``, so a ``T0`` ten
times larger divides every figure by ten. ``tau`` sits in the exponent, so an
error there matters far more. At twice the assumed ``tau`` a resolution time
of 6 ns gives e^60 instead of e^120, about 10^26 times less. The last column
gives the ``tau`` at which the class as a whole falls to 100 years.

The rates of change come from the specification and are the largest that
the traffic can reach:

=================================== ==================================================================================
Input                               Rate of change
=================================== ==================================================================================
Receiver status levels              31.25 M/s, the clock-activity bit toggling every fourth receive clock. Every bit
                                    of the level is counted at this rate.
Receive FIFO pointers               31.25 M/s, one step per 16-byte beat at the port's 500 MB/s
Frame FIFO pointers                 42.97 M/s, one step per 16-byte beat at the back end's 687.5 MB/s
Frame count                         0.17 M/s, one step per 748-symbol frame
TLP FIFO pointers                   7.81 M/s, one step per 16-byte beat at the outbound 125 MB/s
Record FIFO pointers                10 M/s, one 16-byte record per step at the 160 MB/s trace peak
Readout FIFO pointers               15 M/s, one 4-byte word per step at 60 MB/s
Handshake request and acknowledge   one change per two clocks of each side, a bound that no transfer reaches
Other levels, resets                1 M/s, an assumed bound far above the rate of link events, locks and resets
=================================== ==================================================================================

Each bit of a gray pointer is counted at the pointer's full rate, although
only one bit changes per step. A class's MTBF combines the failure rates of
all its first flops. Because the database gives the flop's data and enable
inputs no setup time, the resolution time of a two-flop synchronizer is the
period less the clock-to-output (0.395 ns) and the route to the second stage.

The output register of the frame FIFO (``output_valid`` in ``tx_left_clk``)
is not counted. It samples the core reset that clears the FIFO's read side,
but the frame path reset that clears the register itself asserts with every
core reset, so it never acts on what it sampled. Its resolution time is
2.03 ns on seed 1, the shortest of all the first flops.

``make mtbf`` needs a routed seed (``SEED``, default 1), like ``make
cdc-routed``, and ``make mtbf-seeds`` runs it on each of the four seeds. It
fails when a class falls below 100 years at the assumed figures or when the
model and the timer disagree. It then routes a small design out of context
(``tests/mtbf/mtbf_plant.sv``, ``scripts/mtbf_plant.py``), in which the first
stage of a ``sync_level`` instance drives 13 LUTs in series into a register
at 125 MHz. The timer passes that design, but its first stage leaves 1.14 ns,
and the check must find the class below 100 years. The same design timed with
every route 10% short must fail the comparison with the timer.
``scripts/mtbf.py ... --doc doc/clocking.rst --update-doc`` writes the table
below, which is generated and must not be edited by hand.

.. mtbf table start

The figures below come from seed 1 of the routed design of ``d8d5bab``, with the cell and route delays of nextpnr's timer.

=============================================== ===== ========================================== =========== ============= ======== ===================== ==============
Class                                           Flops Worst instance                             Clock (MHz) Changes (M/s) t_r (ns) MTBF of class (years) Tau limit (ps)
=============================================== ===== ========================================== =========== ============= ======== ===================== ==============
Two-flop level                                  32    ``backend_tx.locked_sync``                 125         1.00          4.71     1.9e+28               127
Gray pointer                                    120   ``link_a_rx.fetch_pointer_sync``           125         31.25         6.67     6.6e+43               159
Handshake request and acknowledge               18    ``link_a_tx.counts_crossing.request_sync`` 125         17.86         7.00     5.4e+46               178
One flop sampling another domain's reset change 9     ``ready_held``                             50          1.00          2.26     2.9e+07               65
Reset synchronizer release                      31    ``link_b_rx.link_reset_sync``              125         1.00          6.60     3.3e+44               178
All classes                                     210                                                                                 2.9e+07
=============================================== ===== ========================================== =========== ============= ======== ===================== ==============

.. mtbf table end

Every class stays above 10^7 years at the assumed figures. The weakest is
the TLP FIFO's registered ready of port B (``ready_held`` in ``core_clk``),
whose slowest path runs through 16 cells into the reset input of a command
slot flop and leaves 2.26 ns. Its class keeps 100 years for any ``tau`` up to
65 ps, 1.3 times the assumed figure, and the two-flop classes keep it up to
between 127 and 178 ps. The weakest two-flop synchronizer is the back end's
lock level, whose second stage was placed 2.9 ns of routing away, because no
constraint kept the two stages together on that run. Both are now fixed in one
slice beside the back-end sequencer (``constraints/credit_lock_site.py``,
``runs/42-credit-lock-placement``), and this table has not been written again
since. On seeds 2 to 4 the registered
outputs leave between 4.11 and 4.98 ns. The rates of the resets and event
levels are bounds, so the true figures are higher still.

Timing exceptions
-----------------

The constraints declare no multicycle path, no false path and no maximum
delay, so every path inside one clock is timed at its full period and needs no
further proof. nextpnr ignores a false path anyway.

nextpnr reports a path between two clock nets as a cross-domain path with its
largest delay and checks it against no period, so none of these paths can fail
timing, and none needs an exception. In seed 1 it listed the pairs below, a
table that ``scripts/cdc_check.py routed --update-doc`` writes with the
routed tables. ``make cdc-routed`` checks that the worst path of every pair
ends in a listed crossing. Their delays matter only through the bounds above.

.. clock pair table start

============= ============= ======== =================================================================
From          To            Max (ns) Ends in
============= ============= ======== =================================================================
core_clk      credit_rx_clk 2.27     ``credit.count_sync.destination_reset_sync`` (reset_sync)
core_clk      port_a_rx_clk 5.32     ``link_a_rx.link_reset_sync`` (reset_sync)
core_clk      port_b_rx_clk 3.01     ``link_b_rx.link_reset_sync`` (reset_sync)
core_clk      sdram_clk     2.83     ``trace.status_sync.destination_reset_sync`` (reset_sync)
core_clk      tx_left_clk   4.68     ``backend_tx.frame_reset_sync`` (reset_sync)
core_clk      tx_right_clk  2.31     ``link_b_tx.link_reset_sync`` (reset_sync)
core_clk      unclocked     5.29     ``link_a_rx.divider.divider``, outside this check
core_clk      usb_clk       1.51     ``usb.response_crossing`` (held data)
credit_rx_clk core_clk      2.14     ``credit.count_sync.source_reset_sync`` (reset_sync)
credit_rx_clk usb_clk       0.91     ``usb.reset_status_sync`` (level)
port_a_rx_clk core_clk      1.16     ``link_a_rx.fc_crossing.source_reset_sync`` (reset_sync)
port_a_rx_clk tx_left_clk   1.14     ``link_a_tx.state_sync`` (level)
port_a_rx_clk usb_clk       2.64     ``usb.reset_status_sync`` (level)
port_b_rx_clk core_clk      1.12     ``link_b_rx.fc_crossing`` (held data)
port_b_rx_clk tx_right_clk  0.92     ``link_b_tx.state_sync`` (level)
port_b_rx_clk usb_clk       1.91     ``usb.reset_status_sync`` (level)
sdram_clk     core_clk      1.64     ``trace.sdram_in_core`` (reset_sync)
sdram_clk     usb_clk       1.90     ``trace.readout_fifo.write_reset_sync`` (reset_sync)
tx_left_clk   core_clk      1.83     ``backend_tx.frame_fifo.read_reset_sync`` (reset_sync)
tx_left_clk   usb_clk       0.97     ``usb.reset_status_sync`` (level)
tx_right_clk  core_clk      1.30     ``link_b_tx.counts_crossing.destination_reset_sync`` (reset_sync)
tx_right_clk  usb_clk       0.78     ``usb.reset_status_sync`` (level)
usb_clk       core_clk      1.64     ``clocks.core_sync`` (reset_sync)
usb_clk       credit_rx_clk 1.65     ``clocks.credit_sync`` (reset_sync)
usb_clk       sdram_clk     2.00     ``trace.readout_fifo.read_reset_sync`` (reset_sync)
usb_clk       tx_left_clk   2.05     ``clocks.tx_left_sync`` (reset_sync)
usb_clk       tx_right_clk  1.75     ``clocks.tx_right_sync`` (reset_sync)
usb_clk       unclocked     2.68     ``usb_data[0]$tr_io``, outside this check
============= ============= ======== =================================================================

.. clock pair table end

Should a later nextpnr relate the outputs of one PLL and time
``core_clk`` to ``tx_left_clk`` as an ordinary path, the slack it reports on
these crossings will not matter, because each ends in a synchronizer. Only a
path that ends in a flop other than a synchronizer stage would matter, and the
routed check fails on such a path.

Known gaps
----------

* Gray coding is taken from the list of allowed multi-bit levels, not proved.
  The back end's frame count (``frames_written_gray``), the receiver's fetch
  pointer (``fetch_gray``) and its overflow count (``overflow_gray``) step by
  one by construction but have no one-bit-step assertion.
* The FIFO storage crossings and the reset crossings have no routed bound.
* The CLKDIVF resets are released asynchronously to their edge clocks. No
  simulation covers the phase that a divider takes after its reset.
* Delays use nextpnr's speed grade 8 model without derating, and the skew
  between two asynchronous clocks is not part of any bound.
* No reset-domain row is marked "No" or "Not shown". The readout FIFO,
  ``readout_sdram_ready`` and the two register handshakes into the USB bridge
  and the register bus are safe only because of the reset sources. The MTBF
  of the flops that sample a reset change rests on assumed flop figures.
* The race that a reset-domain row describes cannot be shown in simulation,
  because the simulated reset synchronizers assert between clock edges. The
  ``drain_arbiter`` skid buffer asserts that its count agrees with its
  pointers, and ``credit_rx`` asserts that no count lands after two clocks of
  credit receiver reset. For the receiver flags and the restart flag,
  ``host_link_tx_tb`` drives the transmitter with every sequence that the race
  can leave, not the race itself.
* The reset-domain check follows the assertion of a reset through
  ``reset_sync`` and through a flop that a reset sets asynchronously
  (``usb.request_hold``). It does not follow a reset through other logic, so
  a reset that is asserted by a combination of two others is taken as one
  term of its own.
* A flop or memory without a reset takes the reset terms common to its
  fan-in. If its fan-in has a single reset, a change that the flop samples
  wrongly is not reported even when the flop feeds logic on another reset.
* The reset-domain check does not cover a source in another clock. Held data
  that the source's reset clears while the destination captures it
  (``sync_handshake``) is a reset-domain crossing across clocks and is only
  described in the table, through the rows of each handshake's
  ``destination_data``.
* Reset inputs are grouped by their structure. Two reset synchronizers whose
  resets are equal but built from different logic are not grouped, and if
  synthesis still merged them, the routed check reports the one whose name it
  cannot find as missing.
