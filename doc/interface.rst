Interface behaviour
===================

This document describes what you see at the engine's pins and registers, in
enough detail to verify the engine from outside. Formats are given once, in
the Host-write fetch engine specification, and are not repeated here.

Power-up
--------

The engine has no reset pin. After ``osc_left`` and ``osc_right`` start, each
domain leaves reset when its PLL has locked. You then see:

1. training blocks with state ``0x0`` on both host links' outbound lanes and
   training blocks on the back-end lanes,
2. once a bridge's inbound lanes carry training blocks, the port's state
   changes to ``0x3`` and, after the bridge reports ``0x3`` or ``0xF``, to
   ``0xF``, followed by the port's flow-control word with both counts at zero,
3. idle words (``0xBCCC_CFFF``) and traffic.

The back end leaves training when the credit lane has carried four good
credit messages. Training on one link never waits for another link.

Host port, normal operation
---------------------------

For each command that you send (an MWr of 16 DW to the command window), the
engine does the following, in this order:

* counts it as committed in its next flow-control word,
* sends MRd requests for the command's data, in data order within the
  command, each sized by the specification's read sizing rules. Descriptor
  fetches for PRP lists are MRd requests of at most 512 bytes within one host
  page, and precede the data reads that depend on them,
* accepts completions in any order,
* sends the command's units to the back end in unit order,
* posts one status entry after the flash side has acknowledged the last
  frame of the command, and counts the command slot as freed.

At most 32 tags are live or quarantined on a port. The completion credit of
352 receive-FIFO beats limits the reads in flight, to eight when they are
512-byte reads.
Outstanding reads of different commands on one port interleave in issue
order, never in data order across commands.

The engine never sends two MRd requests with the same tag while either is
live or quarantined.

Back end, normal operation
--------------------------

Data frames leave in unit order within a command. Units of different commands
and different ports interleave. The engine starts a data frame only while its
credit (freed count less frames sent) is above zero. Abort frames need no
credit. Between two frames the back end sends at least one idle symbol.

Errors
------

A command that fails sends no further MRd requests. Its status entry is
posted after every tag it held has completed or been quarantined, and after
the drain arbiter has withdrawn its queued units. If any unit of the command
had already been sent, an abort frame for the command is sent before the
status entry is posted.

================================== ========== =======================================================
Event                              SC         What else you see
================================== ========== =======================================================
Opcode, PSDT or NLB invalid        01 or 02   no MRd for the command
PRP1 not DW aligned                13         no MRd for the command
Later PRP entry or list pointer    13         MRd for units before the bad entry may already be out
not 4 KB aligned
SGL descriptor past the length     0F         every unit may have been sent and acknowledged, and the abort frame then counts all of them
Poisoned or unsuccessful CplD      04         abort frame if a unit had been sent
Malformed CplD                     04         as above
Completion timeout                 22         the tag stays out of use until its bytes arrive or the link retrains
Link loss with the command active  22 or 00   00 only if every unit was sent before the loss
================================== ========== =======================================================

Requests that meet
------------------

=============================================================== =================================================================
Case                                                            Outcome
=============================================================== =================================================================
Two completions for one write-buffer slot                       Processed in arrival order, one per clock. Their byte ranges are disjoint, so the result does not depend on the order.
Two completions covering the same bytes of one read             The second to arrive carries a byte of a 64-byte host block that the first brought, so it is malformed and the command fails with SC 04, also while other pieces of the read are missing. If it brings no new block it is not counted, so the read's missing pieces still complete it and its tag returns without a timeout. A first completion that was itself malformed has already failed the command and records no block.
A completion and the timeout of its tag in the same clock       The timeout wins. The completion is dropped and counted, and its bytes count toward the quarantined tag's release.
A completion for a quarantined tag                              Dropped and counted. When the tag's last bytes have arrived it leaves quarantine and its credit returns.
A completion after the link has trained again                   The tag was released at relink. It is dropped if its generation differs, otherwise it would be accepted, which is why the specification assumes that the bridge returns no completion for a read issued before the relink.
A status entry and a new command for one command slot            The slot is freed when the status entry is posted. The bridge learns it only from the next flow-control word, so a new command cannot meet the old status. The order is free.
Two commands finishing in the same clock                        Status entries are posted lowest command slot first.
Both ports with a unit ready to drain in one clock              Round robin between the ports, changing after every frame.
A withdrawal and a data frame ready in one clock                The withdrawal is served first. A frame already started finishes and counts as sent.
Credit returned in the clock a frame could start                The frame starts one clock later at the earliest.
A link loss while whole TLPs wait in the receive FIFO           They are all processed. Completions of retired tags are dropped.
A link loss while a TLP is partly published                     The partial TLP is discarded. If it was a command, it was not committed, and the bridge resends it.
A link loss while a status entry is being sent                  The entry is not covered by the bridge's count, so it is sent again after the link trains.
An MRd granted in the last clock before a link loss             It is discarded before it reaches the pins, and its tag is retired with the others. No TLP queued before a loss leaves after the relink.
Two reads of one host address by different commands             Independent. The order is free.
A register access while the core domain is in reset              The access completes with status ``0x01``, a read returns 0 and a write is dropped. ``SOFT_RESET`` and ``RESET_STATUS`` answer normally.
A core reset with commands active on a port                     The port's transmitter sends training blocks with state ``0x5`` until its link is up. The bridge fails every command that it sent without a status, and both sides count commands, slots and status entries from zero.
A reset of a port's receive or transmit domain alone            A link loss of that port alone. Its transmitter sends state ``0x0``, never ``0x5``, and the other port keeps running.
A transfer offered while the other side is in reset             It waits at a FIFO or handshake, because that side reads as full or busy. Words already in the FIFO are lost, and the first transfer after both sides leave reset is taken normally.
=============================================================== =================================================================

Registers and the USB bridge
----------------------------

The register map is in the specification. You reach it, and the trace ring,
through the USB FIFO bridge chip in its synchronous 245 FIFO mode. The chip
drives ``usb_clock`` at 60 MHz and the engine works on its rising edge.

Pins
~~~~

============= ========= ===========================================================
Pin           Direction Behaviour
============= ========= ===========================================================
``usb_rxf_n`` in        low while the chip holds a byte from the host
``usb_txe_n`` in        low while the chip can take a byte for the host
``usb_oe_n``  out       low makes the chip drive ``usb_data``, at least one clock before ``usb_rd_n`` falls
``usb_rd_n``  out       a byte moves from the chip at every rising edge with ``usb_rd_n`` and ``usb_rxf_n`` low
``usb_wr_n``  out       a byte moves to the chip at every rising edge with ``usb_wr_n`` and ``usb_txe_n`` low
``usb_data``  inout     driven by the engine only while ``usb_oe_n`` is high, with one idle clock at each turnaround
============= ========= ===========================================================

Pin timing
~~~~~~~~~~

Every engine output changes only just after a rising edge of ``usb_clock``,
from a register in its I/O cell, and every input is sampled at a rising edge
through a fixed input delay (see the timing budgets). ``usb_txe_n`` also
passes from its input delay through the fabric into the ``usb_wr_n``
register, so the strobe for an edge depends on ``usb_txe_n`` at the edge
before it. The rules below are stated at the rising edges at which the chip
samples the pins, so an edge with ``usb_rd_n`` low means that ``usb_rd_n``
was low in the clock before it.

The engine takes a request as follows.

1. ``usb_oe_n`` falls after the engine has seen ``usb_rxf_n`` low at an edge,
   and only while it waits for a request. It stays low until the last byte of
   the request has moved, also when the host leaves a gap between bytes.
2. ``usb_rd_n`` is low only at edges at which ``usb_oe_n`` is low and was
   already low at the edge before.
3. The engine counts a byte at every edge with ``usb_rd_n`` and ``usb_rxf_n``
   both low, and samples ``usb_data`` at that edge. ``usb_rd_n`` may be low at
   the first two edges of a stretch with ``usb_rxf_n`` high, where no byte
   moves, and is high from the third.
4. The engine never holds ``usb_rd_n`` low at an edge after the one at which
   the last byte of the request moves, so it never takes a byte of the next
   request early. It learns the length of a request from its first byte, so
   ``usb_rd_n`` is high for at least one edge after the first byte.
5. While bytes keep arriving, the engine reads one byte per clock.

The engine sends a response as follows.

1. ``usb_oe_n`` rises just after the edge that follows the edge at which the
   last request byte moved. The engine drives ``usb_data`` no earlier than one
   clock after the first edge with ``usb_oe_n`` high, so the bus is released
   by both sides for at least one clock.
2. A byte moves at every edge with ``usb_wr_n`` and ``usb_txe_n`` both low.
   ``usb_wr_n`` is low at an edge only if ``usb_txe_n`` was low at the edge
   before, so it may be low at the first edge of a stretch with ``usb_txe_n``
   high and is high from the second. A byte refused at an edge is offered
   again at the next edge with ``usb_wr_n`` low, so no byte is lost,
   reordered or repeated whatever ``usb_txe_n`` does.
3. While ``usb_txe_n`` stays low and bytes are ready, ``usb_wr_n`` is low at
   every edge and the engine sends one byte per clock (60 MB/s). A trace
   readout reaches about 59.6 MB/s from the request to its last byte when
   the host drains the chip faster than that.
4. After the last response byte has moved, the engine releases ``usb_data``
   at most two clocks later and pulls ``usb_oe_n`` low no earlier than one
   clock after it released the bus.

While the USB domain is in reset, ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n``
are high and ``usb_data`` is released. Between requests the pins stay in
that state until the engine sees ``usb_rxf_n`` low. The reset sets these
pins when it is asserted, not at an edge, so it can break the chip's setup
time at the next edge once, and a byte may or may not move at that edge.
The response in progress is lost in either case.

Requests
~~~~~~~~

The host sends requests and the engine answers each one. Fields of several
bytes are sent most significant byte first, and a register address is the
byte offset of the register map (bits 1:0 are ignored).

=============== =================================================== ===============================================
Request         Bytes from the host                                 Response
=============== =================================================== ===============================================
register write  ``0x01``, address (2 bytes), data (4 bytes)         ``0x81``, status
register read   ``0x02``, address (2 bytes)                         ``0x82``, status, data (4 bytes)
trace readout   ``0x03``, first record (3 bytes), count (2 bytes)   ``0x83``, status, then the records when status is 0
other           one byte                                            ``0xEE``
=============== =================================================== ===============================================

====== ============================================================
Status Meaning
====== ============================================================
0x00   done
0x01   the core domain is in reset: a read returns 0 and a write is dropped
0x02   the SDRAM is not initialised: a readout sends no records
====== ============================================================

A readout of count ``N`` sends records ``first`` to ``first + N - 1``, wrapping
at the end of the ring, as ``16 N`` bytes in address order, so the first byte
is bits 7:0 of the first record's DW0. A count of 0 sends no records. The
first record index uses bits 21:0, and bits 23:22 are ignored.

The status of a readout is 0x02 when the SDRAM is not initialised or its
domain is in reset at the time the request's last byte arrives.

``SOFT_RESET`` and ``RESET_STATUS`` are answered by the bridge itself. A write
to ``SOFT_RESET`` starts its resets once the last byte of the response has
moved, and every domain whose bit is 1 is then held in reset for 16
``usb_clock`` cycles. A second write while the resets are held adds its bits
and holds all of them for 16 cycles from then. ``SOFT_RESET`` reads as 0.
``RESET_STATUS`` shows each domain's reset through two synchronizing flops,
so a reset shorter than two ``usb_clock`` cycles may not be seen.

Requests that meet
~~~~~~~~~~~~~~~~~~

====================================================== =======================================================================
Case                                                   Outcome
====================================================== =======================================================================
A request sent while the previous one is answered      The bridge takes the first byte of a request only after the last byte of the previous response has moved to the chip, so requests are answered strictly in order. A register access sent during a readout is answered after the readout's last record.
The host stops reading in the middle of a response     ``usb_txe_n`` stays high, and the bridge holds the next byte. The response continues where it stopped, with no byte lost or repeated, and capture goes on meanwhile.
Capture overwrites records that a readout will send     The readout reads the SDRAM at most 256 records ahead of the byte on the pins. A record already read keeps its old contents, and a later one is sent as the ring holds it when read. You check ``TRACE_WRAPS`` to know whether a range was overwritten.
A register write and a register read of one register   In request order. The read returns the written value.
A register access and a counter update in one clock    The read returns the value before or after the update. The order is free.
A request whose bytes arrive with gaps                 The bridge waits for the rest with no time limit.
The core domain in reset                               Register accesses other than ``SOFT_RESET`` and ``RESET_STATUS`` complete with status ``0x01``. The access in the first core clock after the reset ends is taken normally.
The SDRAM domain reset in the middle of a readout      The rest of the readout is sent as zero bytes, so the host always receives the length that it asked for.
The USB domain reset                                   A partial request is discarded and a response in progress is cut. The bridge then waits for the first byte of a new request.
``SOFT_RESET`` of the USB domain itself                The response ``0x81, 0x00`` is written before the reset starts.
====================================================== =======================================================================
