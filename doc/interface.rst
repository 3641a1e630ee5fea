Interface behaviour
===================

This document describes what you see at the engine's pins and registers, in
enough detail to verify the engine from outside. Formats are given once, in
the Host-write fetch engine specification, and are not repeated here. A
section of the specification is named in italics by its title, with its
parent's title in front where two sections share a title (*Back-end link /
Physical layer*). ``make doc-check`` checks that every section named here
exists, that the port table below agrees with the top level and the pin
plan, and that the register table agrees with the specification's.

Ports
-----

Every LVDS pair appears as one port, its true ball. The balls and banks are
in the Pin and bank plan, and the clocks and resets behind each port in the
Clock and reset plan.

=================== =================================================== ===== ==================== ====================================================================================
Group               Ports                                               Dir   Standard             Clock
=================== =================================================== ===== ==================== ====================================================================================
Oscillators         ``osc_left``, ``osc_right``                         in    LVCMOS33             25 MHz, the inputs of PLL_UL and PLL_UR
Port A inbound      ``port_a_rx_clock``, ``port_a_rx_data[7:0]``        in    LVDS, 100 ohm on die ``port_a_rx_clock``, 250 MHz, edge aligned, data on both edges
Port A outbound     ``port_a_tx_clock``, ``port_a_tx_data[1:0]``        out   LVDS                 ``port_a_tx_clock``, 250 MHz from ``tx_left_clk``, edge aligned, data on both edges
Port B inbound      ``port_b_rx_clock``, ``port_b_rx_data[7:0]``        in    LVDS, 100 ohm on die ``port_b_rx_clock``, 250 MHz, edge aligned, data on both edges
Port B outbound     ``port_b_tx_clock``, ``port_b_tx_data[1:0]``        out   LVDS                 ``port_b_tx_clock``, 250 MHz from ``tx_right_clk``, edge aligned, data on both edges
Back-end lanes      ``backend_tx_clock``, ``backend_tx_data[10:0]``     out   LVDS                 ``backend_tx_clock``, 250 MHz from ``tx_left_clk``, edge aligned, data on both edges
Credit lane         ``backend_credit_clock``, ``backend_credit_data``   in    LVDS, 100 ohm on die ``backend_credit_clock``, 250 MHz into PLL_LL, any fixed phase, data on both edges
SDRAM control       ``sdram_clock``, ``sdram_cs_n``, ``sdram_ras_n``,   out   LVCMOS33, 8 mA, fast ``sdram_clock``, 100 MHz, forwarded at 180 degrees from ``sdram_clk``
                    ``sdram_cas_n``, ``sdram_we_n``, ``sdram_ba[1:0]``,
                    ``sdram_address[12:0]``, ``sdram_dqm[3:0]``
SDRAM data          ``sdram_dq[31:0]``                                  inout LVCMOS33, 8 mA, fast ``sdram_clock``
USB clock and flags ``usb_clock``, ``usb_rxf_n``, ``usb_txe_n``         in    LVCMOS33             ``usb_clock``, 60 MHz from the USB FIFO bridge chip, rising edge
USB strobes         ``usb_rd_n``, ``usb_wr_n``, ``usb_oe_n``            out   LVCMOS33, 8 mA, fast ``usb_clock``
USB data            ``usb_data[7:0]``                                   inout LVCMOS33, 8 mA, fast ``usb_clock``
=================== =================================================== ===== ==================== ====================================================================================

The inputs of a domain in reset are ignored. The outputs in reset, and the
rules that each group follows, are these.

=================== ============================================================== ============================================================
Group               Outputs in reset                                               Rules
=================== ============================================================== ============================================================
Oscillators         no reset                                                       *Clocks*
Port A inbound      none                                                           *Host link / Physical layer*, *Link words*, *CRC-16*,
                                                                                   *Training*, *Link loss*, *Header fields*, *TLPs / Commands*,
                                                                                   *PRP and SGL rules*, and Power-up and Host port below
Port A outbound     clock and lanes held low while ``tx_left_clk`` is in reset. A  *Host link / Physical layer*, *Link words*, *Training*,
                    link reset of the port alone, or a core reset, leaves the      *Flow control and resend*, *Header fields*,
                    clock running and sends training blocks                        *Status entries*, *Sizing*, *Tags*, *Completion credit*,
                                                                                   *Timeout and quarantine*, *Core restart*
Port B inbound      none                                                           as port A inbound
Port B outbound     clock and lanes held low while ``tx_right_clk`` is in reset,   as port A outbound
                    otherwise as port A outbound
Back-end lanes      clock and lanes held low while ``tx_left_clk`` is in reset.    *Back-end link / Physical layer*, *Symbols*, *Data frame*,
                    Training blocks while the credit receiver is not locked, which *Abort frame*, *Restart frame*,
                    includes a core reset, because the lock is kept in the core    *Acknowledgement and replay*, *Core restart*
                    domain
Credit lane         none                                                           *Credit message*
SDRAM control       ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n``,              *SDRAM*, *SDRAM / Commands*
                    ``sdram_we_n`` and ``sdram_dqm`` high, ``sdram_ba`` and
                    ``sdram_address`` low. ``sdram_clock`` runs whenever PLL_UL is
                    locked, also through a ``SOFT_RESET`` of ``sdram_clk``
SDRAM data          released                                                       *SDRAM / Commands*
USB clock and flags none                                                           Registers and the USB bridge, below
USB strobes         high                                                           Registers and the USB bridge, below
USB data            released                                                       Registers and the USB bridge, below
=================== ============================================================== ============================================================

Power-up
--------

The engine has no reset pin. After ``osc_left`` and ``osc_right`` start, each
domain leaves reset when its PLL has locked, and a receive domain when its
forwarded clock runs. Power-up is a core restart (*Core restart*), so you
then see:

1. training blocks with state ``0x5`` on both host links' outbound lanes, and
   training blocks on the back-end lanes,
2. on a host link, once the port's receiver is aligned and it has received a
   status word with state ``0x3`` or ``0xF``, two training blocks with state
   ``0xF``, the port's flow-control word with both counts at zero, and then
   idle words (``0xBCCC_CFFF``) and traffic,
3. on the back end, once the credit lane has carried four good credit
   messages, idle symbols, and after the lock has held for 512 core clocks a
   restart frame. It is sent again every ``ACK_TIMEOUT`` until the restart
   count of the credit message changes, and data frames follow.

After a link loss the port's training blocks carry its receiver state instead
of ``0x5``: ``0x0`` while it trains and ``0x3`` once it is aligned. Training on
one link never waits for another link.

The registers answer once ``usb_clock`` runs and PLL_UL has locked. The SDRAM
is initialised 200 us after PLL_UL locks (``SDRAM_STATUS`` bit 0). Until
then a trace readout returns status ``0x02``, and the first events wait in
the trace queue as *Rate limit and drops* describes.

Bringing up a link
------------------

Each of the three LVDS receivers (port A, port B and the credit receiver)
tells you over the registers whether its clock arrives, how each lane trained
and why its link went down (*Registers / Link diagnostics*). Read them in the
order below, and go on to the next step only when the one before looks right.

1. Read ``PLL_LOCK`` and the receiver's frequency register
   (``RX_CLOCK_A_KHZ``, ``RX_CLOCK_B_KHZ`` or ``CREDIT_CLOCK_KHZ``). A
   forwarded clock that runs reads about 250,000. A missing clock reads 0,
   and for the credit receiver ``PLL_LOCK`` bit 2 is then clear too. With the
   clock missing, a read of ``LANE_RESULT`` or ``TRAINING_STATUS`` of that
   receiver ends with status ``0x03``, and the clock-stopped count of
   ``LOSS_CAUSES_A`` or ``_B`` moves at every loss that it causes.
2. Write ``DIAG_SELECT`` with the receiver and read ``TRAINING_STATUS``. Read
   it again after a while. Attempts that keep rising mean that the receiver
   keeps failing, and the failed step and lane mask say where.
3. Select each lane in turn and read its ``LANE_RESULT``.

The results then tell these faults apart.

=================================== ================================================================================
Fault                               What you read
=================================== ================================================================================
missing or stopped clock            frequency 0, status ``0x03`` on lane reads, clock-stopped count rising
dead or stuck pair                  the lane's window 0 to 127 with set tap 63 and transition bit 27 clear, and
                                    failed step 2 with that lane in the mask
P and N of a pair swapped           a good window with bit 27 set, and failed step 2 with that lane in the mask,
                                    because the inverted training nibble has no rotation to ``0001``
two lanes exchanged                 failed step 4 with both lanes in the mask when the exchange reaches lane 7 or
                                    crosses between lanes 2 and 3, which carry different nibbles of the status
                                    word. Two exchanged lanes among 0 to 2 or among 3 to 6 train without a fault,
                                    and the link then goes down again and again on token or CRC errors
skewed lane                         within one clock, bit 26 set on the early lanes and the link up. By more than one
                                    clock, failed step 3 with the late lanes in the mask
lane with no eye                    bit 28 set with bit 29 clear and bits 22:0 reading 0, and failed step 1 with that
                                    lane in the mask
lane with an eye too narrow         bits 28 and 29 set, bits 6:0 and 14:8 giving the first and last tap of the widest
                                    window that was rejected, set tap 0, and failed step 1 with that lane in the mask
framing fault                       every lane trained and the link comes up, but ``LINK_LOSS_A`` or ``_B`` rises
                                    with the token error, CRC error or training-word count of ``LOSS_CAUSES_A`` or
                                    ``_B``. A bad word before the link is up shows as failed step 4 with all eight
                                    lanes in the mask
=================================== ================================================================================

The set taps of the lanes of one receiver differ by the skew between their
pairs within one bit time, so a lane whose set tap is far from the others,
or whose window is much narrower, is the one to look at on the board. The
width of a lane's eye in taps is bits 14:8 less bits 6:0, plus one. At the
nominal 25 ps step a good host lane shows about 36 taps or more, and lanes 0
to 2 read like the others, because the eye search tolerates a change of the
bridge's status (*Eye search*). A host lane whose eye is narrower than the
minimum width is never taken, so the port keeps failing step 1 with that
lane in the mask, and the lane reads bits 28 and 29 with the widest window
that it saw. Compare that width with the other lanes to tell a marginal pair
from one with no eye at all, which reads bit 29 clear. The results survive
link losses, receive-domain resets and PLL loss, and only a core reset
clears them, so you can read them after the fault has passed.

Host port, normal operation
---------------------------

For each command that you send (an MWr of 16 DW to the command window), the
engine does the following, in this order:

* counts it as committed in its next flow-control word,
* sends MRd requests for the command's data, in data order within the
  command, each sized by the rules of *Sizing* with the ``MRRS`` register as
  the read size limit. Fetches of PRP list pages and SGL segments are MRd
  requests of at most 512 bytes within one host page, whatever ``MRRS``
  holds, and precede the data reads that depend on them,
* sends no MRd for the bytes of an SGL Bit Bucket, which reach the back end
  as zeros (*Bit Bucket*),
* accepts completions in any order, each piece of at most 128 bytes and
  split only at a 64-byte host address boundary or at an end of its read
  (*Header fields*),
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

The engine accepts each of these completion shapes for a read:

* one piece, at any doubleword offset and of any length up to 128 bytes,
  a 1 DW read and a read shorter than 64 bytes that crosses a 64-byte
  boundary among them,
* pieces split at 64-byte boundaries, such as a 128-byte piece that starts at
  a 64-byte boundary that is not a 128-byte boundary, with a first piece that
  starts at the read's first byte and a last piece that ends at its last byte
  away from any boundary,
* reads whose length is not a power of two.

A piece that starts or ends inside a 64-byte block away from the ends of its
read is malformed, as the table under Errors below gives.

Back end, normal operation
--------------------------

Data frames leave in unit order within a command. Units of different commands
and different ports interleave. The engine starts a data frame only while its
credit (freed count less frames sent) is above zero. Abort frames need no
credit. A frame can start in the symbol time right after the CRC symbol of
the frame before, so two frames may follow each other with no idle symbol
between them. Outside frames and training the lanes carry idle symbols.

Errors
------

A command that fails sends no further MRd requests. Its status entry is
posted after every tag it held has completed or been quarantined, and after
the drain arbiter has withdrawn its queued units. If any unit of the command
had already been sent, an abort frame for the command is sent before the
status entry is posted.

The status codes are those of *Status entries*.

======================================== ========== ==================================================================================
Event                                    SC         What else you see
======================================== ========== ==================================================================================
Opcode other than ``0x01``               01         no MRd for the command
PSDT ``10`` or ``11``, or NLB above 1023 02         no MRd for the command
PRP1 not DW aligned                      13         no MRd for the command
Later PRP entry or list pointer not 4 KB 13         MRd for units before the bad entry may already be out
aligned
SGL descriptor of an unknown type        11         MRd for the data before the descriptor may already be out. A Bit Bucket is of
                                                    an unknown type while the walk's sampled ``SGL_CONTROL`` bit 0 is 0
SGL segment or data block misaligned, a  0D         as above. With ``SGL_SEGMENT_LIMIT`` at 0 every Segment descriptor fails
Segment inside a Last Segment, a
Segment or Last Segment descriptor that
is not the last of its segment, more
segments than ``SGL_SEGMENT_LIMIT``,
or a Bit Bucket whose length is not DW
aligned
SGL data blocks and Bit Buckets shorter  0F         every unit may have been sent and acknowledged, and the abort frame then counts
or longer than the command                          all of them
Poisoned CplD, or unsuccessful           04         abort frame if a unit had been sent
completion with or without data
Malformed CplD                           04         as above. A piece split inside a 64-byte block away from the ends of its read
                                                    is malformed. Its bytes still count, so its tag returns without a timeout,
                                                    unless an extra or repeated piece carries some of the same bytes
Completion timeout                       22         the tag stays out of use until its bytes arrive or the link retrains
Link loss                                22 or 00   22 for every command that holds a live read when the link goes down. The port's
                                                    other commands wait for the relink and go on, and can end with 00
======================================== ========== ==================================================================================

A TLP from the bridge that is neither a completion (Type ``01010``) nor a command MWr (an MWr of
16 DW to the command window) is dropped. The port counts the dropped MWr
requests internally, but no register shows that count.

Requests that meet
------------------

=============================================================== =================================================================
Case                                                            Outcome
=============================================================== =================================================================
Two completions for one write-buffer slot                       Processed in arrival order, one per clock. Their byte ranges are disjoint, so the result does not depend on the order.
A completion row and a fill row for one port in one clock       The completion row is written and the fill row waits a clock. Their doublewords are disjoint, so the unit's data does not depend on the order.
A command abort while a fill piece of the command is written    The fill stops in the abort clock, and the unit is neither completed nor handed off by a row written later. The slot returns to the pool after the last write for it has left the write pipeline.
An ``SGL_CONTROL`` write and a walk start in one clock          Either value may be sampled. The command-started trace record shows which.
Two completions covering the same bytes of one read             The second to arrive carries a byte of a 64-byte host block that the first brought, so it is malformed and the command fails with SC 04, also while other pieces of the read are missing. If it brings no new block it is not counted, so the read's missing pieces still complete it and its tag returns without a timeout. A first completion that was itself malformed has already failed the command and records no block.
A completion and the timeout of its tag in the same clock       The timeout wins. The completion is dropped and counted, and its bytes count toward the quarantined tag's release.
The timeout of a tag in the clock after a completion's header   The timeout waits for the tag's next scan, 32 clocks later, so that the completion's update is written first. A completion that ends in its header beat is followed by a clock without a completion, so the next completion of the tag is judged after that update.
A completion for a quarantined tag                              Dropped and counted. When the tag's last bytes have arrived it leaves quarantine and its credit returns.
A completion after the link has trained again                   The tag was released at relink. It is dropped if its generation differs, otherwise it would be accepted, which is why the specification assumes that the bridge returns no completion for a read issued before the relink.
A status entry and a new command for one command slot            The slot is freed when the status entry is posted. The bridge learns it only from the next flow-control word, so a new command cannot meet the old status. The order is free.
Two commands finishing in the same clock                        Status entries are posted lowest command slot first.
Both ports with a unit ready to drain in one clock              Round robin between the ports, changing after every frame.
A withdrawal and a data frame ready in one clock                The withdrawal is served first. A frame already started finishes and counts as sent.
Credit returned in the clock a frame could start                The frame starts one clock later at the earliest.
An abort frame and a data frame ready in one clock              The abort frame goes first.
Abort frames of both ports ready in one clock                   Port A's goes first.
A replay due while new frames wait                              The replay starts after the frame on the wire ends, and new frames wait until it has been sent (*Acknowledgement and replay*).
A restart frame due while other frames wait                     The restart frame goes first, and no data frame leaves until the restart count has changed (*Core restart*).
A link loss while whole TLPs wait in the receive FIFO           They are all processed. Completions of retired tags are dropped.
A link loss while a TLP is partly published                     The partial TLP is discarded. If it was a command, it was not committed, and the bridge resends it.
A link loss while a status entry is being sent                  The entry is not covered by the bridge's count, so it is sent again after the link trains.
An MRd granted in the last clock before a link loss             It is discarded before it reaches the pins, and its tag is retired with the others. No TLP queued before a loss leaves after the relink.
Two reads of one host address by different commands             Independent. The order is free.
A register access while the core domain is in reset              The access completes with status ``0x01``, a read returns 0 and a write is dropped. ``SOFT_RESET`` and ``RESET_STATUS`` answer normally.
A core reset with commands active on a port                     The port's transmitter sends training blocks with state ``0x5`` until its link is up. The bridge fails every command that it sent without a status, and both sides count commands, slots and status entries from zero.
A reset of a port's receive or transmit domain alone            A link loss of that port alone. Its transmitter sends state ``0x0``, never ``0x5``, and the other port keeps running. A reset of ``tx_left_clk`` also retrains the back end, which then replays every unacknowledged frame.
A transfer offered while the other side is in reset             It waits at a FIFO or handshake, because that side reads as full or busy. Words already in the FIFO are lost, and the first transfer after both sides leave reset is taken normally.
=============================================================== =================================================================

Registers and the USB bridge
----------------------------

You reach the registers and the trace ring through the USB FIFO bridge chip
in its synchronous 245 FIFO mode. The chip drives ``usb_clock`` at 60 MHz and
the engine works on its rising edge.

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
0x03   the receive domain did not answer a read of ``LANE_RESULT`` or
       ``TRAINING_STATUS`` within 32 core clocks: the read returns 0
====== ============================================================

Every register access is answered at once, except a read of
``LANE_RESULT`` or ``TRAINING_STATUS``, which waits for its receive domain
for up to 32 core clocks (640 ns) and then ends with status ``0x00`` or
``0x03``. A write never returns ``0x03``.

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
and holds all of them for 16 cycles from then.

Register map
~~~~~~~~~~~~

The offsets, access types and reset values below are those of the
specification's *Registers* section. Registers are 32 bits at doubleword
offsets. ``SOFT_RESET`` and ``RESET_STATUS`` are kept in the USB domain.
Every other register is in the core domain and returns to its reset value at
every core reset, the settings included. ``TRACE_WRITE_POINTER``,
``TRACE_WRAPS``, ``TRACE_RECORDS`` and ``SDRAM_STATUS`` are copies of
counters in the SDRAM domain. A core reset clears the copies until they are
refreshed, within about 1 us, and a reset of ``sdram_clk`` clears the
counters themselves. A write to a read-only register or to an offset that is
not listed completes with status ``0x00`` and has no effect, and a read of
an offset that is not listed returns 0.

====== ======================== ====== =============== ======================================================================================
Offset Name                     Access Reset           Bits and effect
====== ======================== ====== =============== ======================================================================================
0x000  ``ID``                   RO     ``0x4E56_4D04`` design identifier and revision
0x004  ``CONTROL``              RW     ``0x0000_0000`` Bit 0 retrains port A and bit 1 port B. Each bit is a pulse of one core clock and
                                                       reads back as 0, and bits 31:2 read back as written with no effect. A retrain written
                                                       while the port's link is up stops the port issuing reads, waits until every live tag
                                                       has completed or timed out, and then takes the link down, which counts in
                                                       ``LINK_LOSS_A`` or ``LINK_LOSS_B`` (*Timeout and quarantine*). One written while the
                                                       link is down is ignored, and one written while the port's own forced retrain is
                                                       pending merges with it.
0x008  ``SOFT_RESET``           WO     ``0x0000_0000`` Bits 7:0, one per domain in the order of *Registers*, start the reset of that domain
                                                       once the response has moved (*Resets*). Bits 31:8 are ignored, and a read returns 0.
0x00C  ``RESET_STATUS``         RO     none            Bits 7:0 in the order of ``SOFT_RESET``, each set while its domain is in reset, seen
                                                       through two ``usb_clk`` flops, so a reset shorter than two ``usb_clock`` cycles may
                                                       not show. Bit 7 always reads 0, because no request is answered while ``usb_clk`` is in
                                                       reset. Bits 31:8 read 0, and a write is ignored.
0x010  ``REQUESTER_ID_A``       RW     ``0x0000_0100`` Bits 15:0 are the requester ID of port A, sent in its MRd and status MWr requests and
                                                       checked in its completions. Bits 31:16 read back as written with no effect.
0x014  ``REQUESTER_ID_B``       RW     ``0x0000_0200`` as ``REQUESTER_ID_A``, for port B
0x020  ``COMMAND_WINDOW``       RW     ``0xFEE0_0000`` Address of the command MWr of both ports. A 3 DW MWr matches it, and a 4 DW MWr only
                                                       with address bits 63:32 at 0. Bits 1:0 must be 0, or no MWr matches.
0x028  ``STATUS_ADDRESS_LO``    RW     ``0xFEE0_1000`` Bits 31:2 of the status address. Bits 1:0 read back as written and are sent as 0.
0x02C  ``STATUS_ADDRESS_HI``    RW     ``0x0000_0000`` Bits 63:32 of the status address. A value other than 0 makes the status MWr a 4 DW
                                                       request.
0x030  ``MRRS``                 RW     ``0x0000_0200`` Size limit of data reads in bytes (*Sizing*). A value from 4 to 512 is rounded down to
                                                       a multiple of 4, and any other value acts as 512. Fetches of PRP list pages and SGL
                                                       segments do not follow it and stay up to 512 bytes. Every bit reads back as written.
0x034  ``CPL_TIMEOUT``          RW     ``0x0000_0C80`` Completion timeout in core clocks, 64 us at reset (*Timeout and quarantine*). The
                                                       timer's tick is a sixteenth of the value, rounded up to whole clocks and at least one
                                                       clock.
0x038  ``SGL_SEGMENT_LIMIT``    RW     ``0x0000_0010`` Segments walked per command (*PRP and SGL rules / SGL*). A value above 511 acts as
                                                       511, and every bit reads back as written.
0x03C  ``ACK_TIMEOUT``          RW     ``0x0000_0640`` Back-end acknowledgement timeout in core clocks, 32 us at reset. It must be at least
                                                       five frame times, 30 us or 1500 clocks (*Acknowledgement and replay*).
0x040  ``TAGS_FREE_A``          RO     32              Bits 5:0, free tags of port A, 0 to 32. Live and quarantined tags are not free.
0x044  ``TAGS_FREE_B``          RO     32              as ``TAGS_FREE_A``, for port B
0x048  ``CREDIT_FREE_A``        RO     352             Bits 9:0, free completion credit beats of port A, 0 to 352 (*Completion credit*).
0x04C  ``CREDIT_FREE_B``        RO     352             as ``CREDIT_FREE_A``, for port B
0x050  ``SLOTS_FREE``           RO     ``0x0808``      Free write-buffer slots, 0 to 8, port A in bits 3:0 and port B in bits 11:8.
0x054  ``BACKEND_CREDIT``       RO     0               Bits 15:0, the freed count of the credit message less the data frames sent. It reads 0
                                                       while the credit receiver is not locked and until the restart frame has been accepted.
0x058  ``COMMANDS_ACTIVE``      RO     0               Command slots in use, 0 to 32, port A in bits 5:0 and port B in bits 13:8.
0x05C  ``FRAMES_UNACKED``       RO     0               Bits 6:0, data and abort frames held for acknowledgement, 0 to 80.
0x060  ``DROPPED_CPL_A``        RO     0               Bits 15:0, completions of port A dropped by the tag check (*Timeout and quarantine*),
                                                       wrapping at 65536.
0x064  ``DROPPED_CPL_B``        RO     0               as ``DROPPED_CPL_A``, for port B
0x068  ``LINK_LOSS_A``          RO     0               Bits 15:0, link losses of port A, one for every time its link goes down after being
                                                       up, forced retrains included, wrapping at 65536.
0x06C  ``LINK_LOSS_B``          RO     0               as ``LINK_LOSS_A``, for port B
0x070  ``BACKEND_REPLAYS``      RO     0               Replays started, 32 bits. Bits 3:0 are the ``replay`` field of the start symbol
                                                       (*Symbols*).
0x074  ``BACKEND_REJECTIONS``   RO     0               Bits 7:0, the rejection count of the last good credit message. A core reset sets it to
                                                       0 until the next message arrives, which carries the flash side's count again.
0x078  ``BACKEND_ACK_TIMEOUTS`` RO     0               Acknowledgement timeouts, 32 bits.
0x07C  ``BACKEND_RESTARTS``     RO     0               Bits 3:0, the restart count of the last good credit message, like
                                                       ``BACKEND_REJECTIONS``.
0x080  ``TRACE_CONTROL``        RW     ``0x0000_0001`` Bit 0 enables the trace. Bit 1 clears the ring, is a pulse of one core clock and reads
                                                       back as 0. Bits 31:2 read back as written with no effect. A write sets bit 0 too, so
                                                       write ``0x3`` to clear the ring with the trace running (*Rate limit and drops*,
                                                       *Ring*).
0x084  ``TRACE_WRITE_POINTER``  RO     0               Bits 21:0, the index of the next record (*Ring*).
0x088  ``TRACE_WRAPS``          RO     0               Ring wraps, 32 bits.
0x08C  ``TRACE_RECORDS``        RO     0               Records written, markers included, 32 bits.
0x090  ``TRACE_DROPPED``        RO     0               Events dropped, 32 bits, set to 0 by a clear (*Rate limit and drops*).
0x094  ``SDRAM_STATUS``         RO     0               Bit 0 is set once the SDRAM is initialised, and bits 31:16 count the refreshes issued,
                                                       wrapping at 65536 (*SDRAM*). Bits 15:1 read 0.
0x098  ``SGL_CONTROL``          RW     ``0x0000_0000`` Bit 0 enables SGL Bit Bucket descriptors in the walks that start from then on
                                                       (*Bit Bucket*). Bits 31:1 read back as written with no effect.
0x0A0  ``FILL_BYTES_A``         RO     0               Bytes that port A wrote as zeros for Bit Buckets, 32 bits, wrapping (*Fill pieces*).
0x0A4  ``FILL_BYTES_B``         RO     0               as ``FILL_BYTES_A``, for port B
0x0A8  ``DIAG_SELECT``          RW     ``0x0000_0000`` Bits 1:0 select the receiver (0 port A, 1 port B, 2 credit receiver, 3 none) and bits 6:4
                                                       the lane of the next ``LANE_RESULT`` and ``TRAINING_STATUS`` reads. Every bit reads
                                                       back as written (*Registers / Link diagnostics*).
0x0AC  ``LANE_RESULT``          RO     0               The selected lane's result of the receiver's last training attempt, read from the
                                                       receive domain with a wait of up to 32 core clocks (*Training results*, *Diagnostic
                                                       reads*). Credit lanes 1 to 7 and receiver 3 read 0 at once.
0x0B0  ``TRAINING_STATUS``      RO     0               The selected receiver's failed step in bits 2:0, the lane mask of that failure in bits
                                                       15:8 and its training attempts in bits 31:16, wrapping, read like ``LANE_RESULT``.
0x0B4  ``LOSS_CAUSES_A``        RO     0               Port A link losses by cause, 8 bits each: token error in 7:0, CRC error in 15:8,
                                                       training word after link up in 23:16, receive clock stopped in 31:24 (*Link loss*).
0x0B8  ``LOSS_CAUSES_B``        RO     0               as ``LOSS_CAUSES_A``, for port B
0x0BC  ``LOSS_RETRAINS``        RO     0               Forced retrains of port A in bits 7:0 and its receive-domain resets in 15:8, the same
                                                       for port B in 23:16 and 31:24. ``LINK_LOSS_A mod 256`` equals the sum of port A's six
                                                       cause counts modulo 256, and likewise for port B.
0x0C0  ``CREDIT_LOSSES``        RO     0               Credit receiver lock losses, 8 bits each: missed messages in 7:0, credit clock
                                                       stopped (PLL_LL lock fell) in 15:8, ``SOFT_RESET`` of the credit domain in 23:16
                                                       (*Credit message*). Bits 31:24 read 0.
0x0C4  ``RX_CLOCK_A_KHZ``       RO     0               Frequency of ``port_a_rx_clock`` in kHz over the last 40 us window, 250,000 nominal,
                                                       0 within 80 us of the clock stopping (*Clock frequency and lock*).
0x0C8  ``RX_CLOCK_B_KHZ``       RO     0               as ``RX_CLOCK_A_KHZ``, for ``port_b_rx_clock``
0x0CC  ``CREDIT_CLOCK_KHZ``     RO     0               as ``RX_CLOCK_A_KHZ``, for ``backend_credit_clock``, measured after PLL_LL
0x0D0  ``PLL_LOCK``             RO     none            Bit 0 PLL_UL, bit 1 PLL_UR, bit 2 PLL_LL, each set while that PLL is locked. Bits
                                                       31:3 read 0.
0x0D4  ``DIAG_READS``           RO     0               Bits 3:0 the read number of the last diagnostic request, bits 15:8 late answers
                                                       discarded and bits 23:16 diagnostic reads that timed out, 8 bits each, wrapping.
====== ======================== ====== =============== ======================================================================================

A setting takes effect in the port one core clock after the write has reached
the register file. Each setting then acts on every TLP, check and timer from
that clock on, as below.

================================== ==============================================================================
Setting written while traffic runs Outcome
================================== ==============================================================================
``REQUESTER_ID_A`` or ``_B``       Completions of reads sent with the old ID fail the commands of their tags with
                                   SC 04. The status entries sent from then on carry the new ID.
``COMMAND_WINDOW``                 A command MWr to the old address is dropped and never committed, so the
                                   committed count stays short of the bridge's count until the bridge resends the
                                   command after a relink.
``STATUS_ADDRESS_LO`` or ``_HI``   Every status entry sent from then on, a resent one included, goes to the new
                                   address.
``MRRS``                           Reads sized from then on use the new limit. Reads already issued keep their
                                   length.
``CPL_TIMEOUT``                    The tick changes at once, so the timeout of a read already live moves too.
``SGL_SEGMENT_LIMIT``              The bound applies at once, also to a walk in progress.
``SGL_CONTROL``                    A walk that starts from then on uses the new bit 0, and a walk in progress keeps
                                   the value that it sampled. A walk that starts in the clocks in which the write
                                   reaches the port may see either value, and its command-started trace record
                                   (code ``0x01``, DW3 bit 1) shows which.
``ACK_TIMEOUT``                    The running timer is compared with the new value at once.
================================== ==============================================================================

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
Trace events of several sources in one clock           They enter the queue in the order of *Rate limit and drops*, and the events beyond the free entries are dropped and counted.
A trace clear and events in one clock                  The events of that clock are neither recorded nor counted.
Capture records and a readout on the SDRAM             Waiting capture records are written first, and a readout takes up to four bursts in a row before them (*SDRAM / Commands*). A refresh goes before both.
A request whose bytes arrive with gaps                 The bridge waits for the rest with no time limit.
The core domain in reset                               Register accesses other than ``SOFT_RESET`` and ``RESET_STATUS`` complete with status ``0x01``. The access in the first core clock after the reset ends is taken normally.
The SDRAM domain reset in the middle of a readout      The rest of the readout is sent as zero bytes, so the host always receives the length that it asked for.
The USB domain reset                                   A partial request is discarded and a response in progress is cut. The bridge then waits for the first byte of a new request.
``SOFT_RESET`` of the USB domain itself                The response ``0x81, 0x00`` is written before the reset starts.
A diagnostic read answered after it timed out           The late answer is discarded and counted in ``DIAG_READS`` bits 15:8, and the next diagnostic read of that receiver waits until the earlier request has been taken. Its own answer is matched by read number, so it never returns the earlier lane's value.
A diagnostic read while the receiver trains             The last published result, old or new, never a mix of the two.
A diagnostic read and a link loss of its port           Answered normally from the held results, as long as the receive clock runs.
A USB domain reset while a diagnostic read waits        The read gets no response, and the register bus drops its wait, so its answer is discarded when it arrives.
====================================================== =======================================================================
