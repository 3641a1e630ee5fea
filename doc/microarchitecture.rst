Microarchitecture
=================

The design is split into device-neutral units in SystemVerilog and a thin
layer of wrappers that alone name ECP5 primitives. This document gives the
units, their internal interfaces and the rules that hold between them. Formats
seen outside the device are in the specification.

Source tree
-----------

=================== ==========================================================
Folder              Contents
=================== ==========================================================
``rtl/pkg``         ``engine_pkg``, shared constants and types
``rtl/lib``         device-neutral wrappers: memories, synchronizers, FIFOs, clock enable
``rtl/ecp5``        ECP5 wrappers: I/O cells, PLL, edge clock and divider, clock buffer
``rtl/link``        ``host_link_rx``, ``host_link_tx``, ``backend_link_tx``, ``credit_rx``
``rtl/core``        per-port units, ``port_engine``, ``drain_arbiter``
``rtl/control``     ``usb_bridge``, ``register_bus`` and ``clock_monitor``
``rtl/top``         ``fetch_engine_top`` (device top level), ``clock_reset``
``constraints``     LPF, arranged by clock and interface
``tb``              testbench, ECP5 cell models, bridge, host memory and flash models
=================== ==========================================================

Units
-----

Each port's core units sit in ``port_engine``, which runs on ``core_clk``.

=========================== ====================================================================
Unit                        Job
=========================== ====================================================================
``port_dispatch``           splits the receive stream into command entries and completions
``command_context``         32 command slots, status queue, flow-control counts, command failure
``prp_sgl_walker``          turns a command into extents, fetches PRP lists and SGL segments through descriptor reads
``read_issuer``             read sizing, tag table, credit budget, timeout, quarantine, MRd headers
``completion_reorder``      completion checks, placement, write buffer, unit hand-off
``port_tx_mux``             merges MRd and status TLPs into the transmit stream
=========================== ====================================================================

Internal interfaces
-------------------

All of these are in ``core_clk``. A ``valid``/``ready`` pair transfers on a
clock edge where both are high, and ``valid`` never waits for ``ready``.

Command intake (``port_dispatch`` to ``command_context``)

=================== ===== ===============================================
Signal              Bits  Meaning
=================== ===== ===============================================
``cmd_valid``       1
``cmd_ready``       1
``cmd_entry``       512   submission entry, DW *n* in bits ``32n+31:32n``
=================== ===== ===============================================

Completions (``port_dispatch`` to ``completion_reorder``): ``cpl_valid``,
``cpl_ready``, ``cpl_data[127:0]``, ``cpl_sop``, ``cpl_eop``,
``cpl_last_dwords[1:0]`` and ``cpl_payload_dwords[5:0]``, in the
receive-stream beat format. The reorder unit takes a completion's payload from
``cpl_payload_dwords``, which the receiver fills from the TLP token, and never
from the Length field. A completion whose Length field differs is malformed in
its header clock, and it still counts the bytes that it carries. The reorder
unit lowers ``cpl_ready`` for one clock after a completion that ends in its
header beat, and at no other time except reset.

Walk start (``command_context`` to ``prp_sgl_walker``)

=================== ===== ===============================================
Signal              Bits  Meaning
=================== ===== ===============================================
``walk_valid``      1
``walk_ready``      1
``walk_command``    5     command slot
``walk_cid``        16    command identifier
``walk_sgl``        1     PSDT is SGL
``walk_pointer1``   64    PRP1, or SGL descriptor bytes 0 to 7
``walk_pointer2``   64    PRP2, or SGL descriptor bytes 8 to 15
``walk_units``      11    units in the command, 1 to 1024
=================== ===== ===============================================

Extents (``prp_sgl_walker`` to ``read_issuer``). An extent is a run of host
memory that lies within one PRP entry or data block and one unit, or a fill
extent, the part of an SGL Bit Bucket that lies within one unit. Extents of a
command arrive in data order and cover every unit exactly.

======================= ===== ===============================================
Signal                  Bits  Meaning
======================= ===== ===============================================
``extent_valid``        1
``extent_ready``        1
``extent_command``      5     command slot
``extent_cid``          16    command identifier
``extent_address``      64    host address, DW aligned
``extent_bytes``        13    4 to 4096, DW multiple
``extent_unit``         10    unit index within the command
``extent_unit_offset``  12    byte offset of the extent within its unit
``extent_unit_last``    1     the unit is the command's last
``extent_fill``         1     fill extent, ``extent_address`` is then don't-care
======================= ===== ===============================================

Descriptor fetch (``prp_sgl_walker`` to ``read_issuer``): ``fetch_valid``,
``fetch_ready``, ``fetch_command[4:0]``, ``fetch_address[63:0]``,
``fetch_bytes[9:0]`` (4 to 512, DW multiple, within one host page) and
``fetch_buffer`` (which half of the walker's two 512-byte prefetch buffers).

The walker starts a PRP list fetch at the earliest in the clock after
``CHECK`` has passed PRP1, so a command with a bad PRP1 sends no MRd. A
segment fetch starts only from a Segment descriptor that ``SGL_DECODE`` has
passed, or from a peeked one that will pass.

Descriptor data (``completion_reorder`` to ``prp_sgl_walker``):
``descriptor_write_valid``, ``descriptor_write_buffer``,
``descriptor_write_beat[4:0]``, ``descriptor_write_data[127:0]``,
``descriptor_write_enable[3:0]`` (one bit per DW), and
``descriptor_done_valid``, ``descriptor_done_buffer``,
``descriptor_done_error`` when the fetch's tag completes or fails.

Buffer slots (``read_issuer`` and ``completion_reorder``). The issuer takes a
slot when it starts a unit. ``slot_available`` and ``slot_allocate_index[2:0]``
come from the reorder unit, and the issuer pulses ``slot_allocate`` with
``slot_allocate_command``, ``slot_allocate_cid``, ``slot_allocate_unit`` and
``slot_allocate_last``.

Fill pieces (``read_issuer`` to ``completion_reorder``). The issuer passes
each fill extent on whole as one fill piece, after the reads that precede it.

=================== ===== ===============================================
Signal              Bits  Meaning
=================== ===== ===============================================
``fill_valid``      1
``fill_ready``      1
``fill_command``    5     command slot
``fill_slot``       3     write-buffer slot of the piece's unit
``fill_offset``     10    DW offset of the piece's first byte in the slot
``fill_dwords``     11    piece length in DW, 1 to 1024
=================== ===== ===============================================

Tag table (``read_issuer`` owns it)

=========================== ===== ==========================================================
Signal                      Bits  Meaning
=========================== ===== ==========================================================
``lookup_index``            5     from the reorder unit, the tag index of the header (or scan step) of the next clock
``lookup_byte_count``       13    from the reorder unit, that header's byte count (4096 at zero)
``lookup_lower_end``        7     from the reorder unit, that header's lower address plus byte count, mod 128
``lookup_entry``            63    ``tag_entry_t`` of that index one clock later, registered
``lookup_header_state``     2     one clock later, registered: that index's state after the retirement of that clock
``lookup_range_fault``      1     one clock later, registered: the byte count exceeds the read's length, the lower address is wrong, or the piece starts inside a 64-byte block and is not the read's first
``lookup_start_inside``     1     from the reorder unit, the first byte of that header, placed by its byte count, is not at a 64-byte boundary
``tag_update_valid``        1     a completion of that tag was accepted or dropped
``tag_update_index``        5
``tag_update_remaining``    10    bytes still expected after this completion
``tag_update_error``        1     the completion failed its command
=========================== ===== ==========================================================

The issuer registers the lookup one clock ahead, after applying that clock's
grant, update, release, retirement and training, so ``lookup_entry`` shows the
table exactly as a combinational read in the header's own clock would. A
simulation check compares it with the live table every clock.

A timeout or a link-loss retirement in the header's own clock wins over the
completion, so the reorder unit judges a header as live or quarantined from
``lookup_header_state``, which also applies the retirement of the header's
clock. The issuer finds that retirement a clock early. The timeout comes from
the scan flags that the clock before loads for the next tag, and the link loss
from the link state that it loads. A header met by its tag's timeout or by the
first clock of a link loss is therefore dropped and counted, and its bytes
count toward the quarantined tag's release. The timeout is held off only by
an update of its tag in the same clock, which comes from the header of the
clock before. The reorder unit takes no beat in the clock after a completion
that ends in its header beat (an unsuccessful completion or a completion
without data), so no header is judged in the clock of an update and the early
result needs no term for the hold-off. A simulation check in the reorder unit
flags a header in the clock of an update, and one in the issuer compares
``lookup_header_state`` with the table after the clock's retirement whenever
no update of the tag is in that clock.

The two header checks that need the read's length and host address are made
in the issuer in the clock that presents the index. The byte count must not
exceed the length, and the lower address plus the byte count must equal
``(host address + length) mod 128``. Each check is made twice, against the
table row and against the grant of that clock, and both results are
registered. ``lookup_range_fault`` picks one of them with the same
registered grant flag that picks the entry's fields. The table's fields
change only at a grant, so the result equals the check made on
``lookup_entry`` in the header clock, and the header clock is left with one
LUT of it between the grant flag and the reorder's malformed check. A
simulation check compares ``lookup_range_fault`` with the check made on the
entry's fields every clock.

The split test is made in the same clock. A piece must start at its read's
first byte or at a 64-byte host boundary, and end at its read's last byte or
at a boundary. The start half is split between the two units. The reorder
unit raises ``lookup_start_inside`` when the first block's bytes of the
piece, ``(G + BC) mod 64`` below, are not zero, and the issuer adds the
compare of the byte count with the read's length to its range check, row
and grant halves alike, so a piece that starts inside a block and is not
the read's first reaches the header clock inside ``lookup_range_fault``. The
end half needs no tag entry. The reorder unit flags a piece whose last
block's bytes, ``-(G + BC - P) mod 64``, are not zero and whose payload is
not its byte count, and registers it with the header beat as
``beat_end_split``. The header clock therefore adds one flop to its
other-fault term and no step to the tag loop. A split piece is malformed,
fails its command with SC ``0x04`` and records no block, and it counts its
new bytes as any other piece does, so the read's other pieces complete it.

A tag whose remaining bytes reach zero is freed, and its credit returned, in
the clock after the update. A quarantined tag that reaches zero leaves
quarantine in the same way.

``completion_reorder`` keeps the blocks received of each tag itself, in a
LUT RAM of 32 rows, each holding a 3-bit generation and nine block bits. The
blocks of a read are numbered back from its last 64-byte host block. The
issuer keeps a second LUT RAM of 32 rows, written at each grant with the
read's end gap ``G = (-(host address + length)) mod 64`` and read at
``arrival_index`` (the arriving tag index) as ``arrival_gap``, so a byte
``D`` bytes before the read's last byte lies in block ``(G + D) / 64``. A
completion with byte count ``BC`` and payload ``P`` bytes covers blocks
``(G + BC - 1) / 64`` down to ``(G + BC - P) / 64``, placed by its byte
count and not by its lower address, which is only checked. These need none
of the registered tag entry, so the block mask, the row read (addressed by
the arriving tag index), the overlap and repeat flags and the counted bytes
(``beat_new_bytes``) are computed as the header beat arrives and registered
with it. The header clock adds only the registered overlap to its malformed
check, and compares and subtracts the counted bytes where it used the
payload before. A row counts only when its generation equals the
completion's, so a new grant of the index starts with an empty record.

The counted bytes are the payload less its bytes in recorded blocks. A
completion of at most 128 bytes covers at most three blocks, at positions
0 to 2 below its first block, and the difference of bits 7:6 of the two
block sums is the position of its last. The first block holds ``(G + BC - 1) mod 64 + 1`` bytes
of it (or all ``P`` in a single block), a middle block 64 and the last
``64 - (G + BC - P) mod 64``. Each position looks up its bit of the row,
and the bytes of the positions not recorded are added. A longer completion,
or one whose payload exceeds its byte count, counts its whole payload, which
keeps the sum to three small terms. Such a completion is never a repeat,
because the 13-bit distance of its last byte can wrap and match it against
blocks that it does not carry.

Only 6-bit sums follow the ``arrival_gap`` read. Bits 12:6 of ``BC - 1`` and
``BC - P`` are taken from the header alone, and the gap adds at most a carry
out of the low six bits to each. The block bounds and the record bits at the
first position are therefore formed from the header for both values of the
carry and chosen by it. The first block's bytes are ``(G + BC) mod 64`` and
the last block's ``-(G + BC - P) mod 64``, each read as 64 at zero. A
completion over three blocks has at most 63 bytes in its first, so the
middle block's 64 go into bit 6 of that term and one 8-bit adder is left. A
simulation check compares the block mask, the counted bytes and the repeat
flag with the direct sums on every header beat.

The split test is made on every completion. A completion without data is
judged with a payload of 0. When it is successful it is malformed by its Fmt
anyway, and when it is unsuccessful its outcome does not change, because the
unsuccessful status already fails the command, frees the tag at once, marks
nothing and takes precedence in the trace. In the clock that grants a tag,
the gap read for that tag is still the previous read's, for the split test
as for the block mask and the counted bytes. Only a completion that arrives
before its read was issued could see it. A second simulation check
compares ``beat_end_split`` and ``lookup_range_fault`` in every header clock
of a matching tag with the tests made from the entry's host address and
length, and skips a header whose gap does not agree with the entry.

The row is written in the header clock of every completion that fits, is not
unsuccessful and is malformed for no reason but the overlap, with the
generation and the blocks read at arrival plus the new ones. The next header of the same tag arrives at the
earliest in the clock after that write, because every completion that
writes a row has a payload beat, so its read sees the write. In clocks
without a header the row of the scan's tag is cleared when the tag is free,
so a stale row is gone long before eight grants of one index could bring
its generation round again. The header and scan writes never share a clock.

Command errors (to ``command_context``), one port each from the reorder unit,
the issuer and the walker: ``*_error_valid``, ``*_error_command[4:0]``,
``*_error_code[7:0]`` (the status code). ``command_busy[31:0]`` has a bit
set for every command slot with a live tag or a queued extent in the issuer,
and ``port_engine`` also sets the bit of the command that the walker holds
until the walker is idle, because a descriptor past the command's length can
fail it after its last unit was acknowledged.

Unit hand-off (``completion_reorder`` to ``drain_arbiter``)

=================== ===== ===============================================
Signal              Bits  Meaning
=================== ===== ===============================================
``unit_valid``      1
``unit_ready``      1
``unit_slot``       3     write-buffer slot
``unit_command``    5     command slot
``unit_cid``        16
``unit_index``      10    unit within the command, 0 to 1023
``unit_last``       1
=================== ===== ===============================================

Command abort (``command_context`` to the walker, issuer and reorder unit):
``command_abort_valid`` and ``command_abort_slot[4:0]``, a one-clock pulse. The
walker holds its extent and fetch outputs low in that clock, the issuer stops
the command's reads and fill pieces, and the reorder unit stops the command's
fill rows and marks its filling and complete slots aborted (*Fill path*).
Every accepted descriptor fetch gets exactly one ``descriptor_done``. A live
fetch reports it at its last piece or at its first failing piece. A fetch
whose tag a timeout or a link loss has retired reports it, failed, at the
first of two events: the first late piece that arrives for the quarantined
tag, or the reorder unit's scan of the tag table, which reads one tag in
every clock without a header. The late piece must report it, because its
bytes can free the tag before the scan comes round. A per-tag flag with the
generation keeps the second event from reporting again. Training also frees
quarantined tags, but only after the receive side has drained and trained
again, which takes at least the 11 taps of 45 receive clocks of an eye
search, so the scan has passed every tag long before.

Withdrawal (``command_context`` to ``drain_arbiter``, one per port):
``withdraw_valid`` and ``withdraw_command[4:0]`` are held until a one-clock
``withdraw_done``, which carries ``withdraw_sent`` when a unit of the command
had left. One withdrawal is outstanding per port. A unit has left once its
start beat is in the frame stream, and the abort frame carries the number of
units sent in 11 bits. When an abort frame is sent, ``withdraw_done`` waits
until the flash side has acknowledged it, so the error status is posted after
that acknowledgement. A command's count of units sent is kept from its first
unit until the next command of the same slot starts its walk
(``command_start_valid`` and ``command_start_slot[4:0]`` from ``port_engine``,
one clock at the walk start), so a failure after the last unit was
acknowledged still sends an abort frame.

Write-buffer read (``drain_arbiter`` to ``completion_reorder``):
``buffer_read_enable``, ``buffer_read_slot[2:0]``, ``buffer_read_beat[7:0]``,
and ``buffer_read_data[127:0]`` two clocks after the enable. Slot release:
``slot_release_valid``, ``slot_release_index[2:0]``, when the flash side has
acknowledged the unit's frame or a withdrawal drops the unit. Acknowledged
units (to ``command_context``): ``unit_acked_valid``,
``unit_acked_command[4:0]``, one pulse for each data frame acknowledged, so a
command's success status waits for the acknowledgement of its last frame.

Frame stream (``drain_arbiter`` to ``backend_link_tx``): ``frame_valid``,
``frame_ready``, ``frame_data[127:0]``, ``frame_sop``, ``frame_eop``. The
start beat carries the header symbol in bits 43:0, the frame type in bits
47:44 and the start symbol's replay field in bits 51:48, and the 256 payload
beats follow. An abort or restart frame is the start beat alone. A start beat
of type 0 is not a frame: it asks the transmitter for two training blocks at
that point of the stream, and the drain arbiter places one ahead of the
replay that follows four replays without progress.

Credit (``credit_rx`` to ``drain_arbiter``): ``credit_locked``, and the
fields of the last good message as one held word that crosses by
``sync_handshake``: ``credit_freed[15:0]``, ``credit_acknowledgement[11:0]``,
``credit_rejections[7:0]`` and ``credit_restarts[3:0]``. ``credit_update``
pulses for one ``core_clk`` when a new word has arrived.

Back-end acknowledgement (``drain_arbiter``). Data and abort frames are kept
in a table of 64 entries indexed by the low six bits of their sequence
number, so at most 64 frames are outstanding and a new abort frame waits when
the table is full. The table holds the port, slot, command, CID, unit index or
units sent and the last-unit flag, and the header is rebuilt from it for a
replay. Each credit update moves the acknowledgement target, and the oldest
frame below it is retired one per clock: its slot is released and its unit
reported. A data frame is not retired while its slot is being read for a
replay, or while a withdrawal drops a unit of the same port in that clock.
A replay is queued on a change of the rejection count or an expired
acknowledgement timer, starts when no data frame is being read out, and
sends the retained frames from the oldest with their own numbers, skipping
any that are acknowledged meanwhile. New frames wait until it has been sent.

A reset of the transmitter's frame path empties the frame FIFO.
``backend_link_tx`` gives the drain arbiter that reset as
``frame_path_reset``, a ``core_clk`` level taken through the same two flops
that stop beats entering the FIFO. While it is high the drain arbiter starts
no frame, empties its read pipeline and skid buffer, stops the frame being
read out and queues a replay. The flop that holds the frame choice follows
the level a clock late, so a frame chosen in the first clock of the reset
is flushed in the next. Every frame started is retained, so the replay sends
the flushed frames again, and it starts once the level has dropped, ahead of
any new frame. A start beat that was in the pipeline or skid buffer when the
reset asserted therefore never reaches the FIFO before the replay.
The timer counts core clocks while frames are outstanding, the credit
receiver is locked and no replay is queued or running, and it clears when
the acknowledgement moves, when a replay starts and when no frame is
outstanding. ``ack_timeout[31:0]`` is the ``ACK_TIMEOUT`` register.

The replay number is the replay pointer, or the head when the head has
passed the pointer, and the replay continues while frames are left between
it and the replay end. Both values are held in flops (``replay_number`` and
``replay_remaining``). In every clock they are loaded with what the same
arithmetic will give on the pointer, head and end after that clock. Every
candidate value is computed from flops (the head, the head plus one, the
number plus one, the pointer, the end and the tail), and the frame choice
and the retirement only select among them, the retirement last because it
is the latest input. At reset the flops hold 1 and 4095, which the
arithmetic gives on the reset registers. The frame choice, the replay
table's read address and the replayed header therefore start from flops.

The flops equal the direct arithmetic in every clock by induction. They
agree at reset, and when they agree in one clock, each case of the selection
gives what the arithmetic gives on the registers of the next. A simulation
check compares the two in every clock outside reset, and Yosys proved the
module equivalent to its earlier form with the combinational values
(``runs/46-drain-replay-timing``). No output or other register of the drain
arbiter changes in any clock, so the frames are replayed oldest first with
their own numbers, the same acknowledged frames are skipped, new frames wait
for the same clock, and retirement, slot release and the acknowledgement
timer see the same inputs. The frame order and the acknowledgement rules of
the specification's Acknowledgement and replay section are unchanged.

After a core reset the drain arbiter waits until the credit receiver has
been locked for 512 core clocks (``RESTART_SETTLE``), notes the restart count
of the next credit word, and sends restart frames, one per expiry of the
timer, until a word with another restart count arrives. Frames are then
numbered from 1, and credit, acknowledgements and rejections are taken only
from words whose restart count differs from the noted one.

Back-end trace (``drain_arbiter`` to the trace unit):
``backend_trace_events[BACKEND_TRACE_EVENTS-1:0]``, an array of
``trace_event_t``, each entry valid for one clock. Entries that are valid in
the same clock are in the order of the index.

===== ======================================================================
Entry Events
===== ======================================================================
0     credit stall starts (0x06) or ends (0x07)
1     credit receiver lost lock (0x08) or locked (0x09)
2     port A queued units withdrawn (0x0A)
3     port B queued units withdrawn (0x0A)
4     rejection counted (0x18), acknowledgement timeout (0x1A) or restart accepted (0x1C)
5     replay started (0x19)
6     back-end retrain (0x1B)
===== ======================================================================

Link state (``host_link_rx`` to the core): ``rx_link_up``, a level in
``core_clk``. The issuer drives ``retrain_request``, held until
``rx_link_up`` falls. While ``rx_link_up`` is low, the issuer empties its
MRd queue, ``port_tx_mux`` drops the beat it holds and takes no other, and the
status sender in ``command_context`` returns to idle, so nothing queued before
a loss is sent after the relink.

Trace events (``port_engine`` to the trace unit): ``trace_events``, an array
of ``PORT_TRACE_SOURCES`` (5) ``trace_event_t``, each valid for one clock and
never stalled. ``engine_core`` carries both ports on ``port_trace_events``,
port A in sources 4 to 0 and port B in 9 to 5.

====== ====================== =======================================================================
Source From                   Events
====== ====================== =======================================================================
0      ``port_engine``        link up and link down, on each change of ``rx_link_up``
1      ``port_engine``        command started, at the walk hand-off
2      ``completion_reorder`` read done, poisoned, unsuccessful, malformed or dropped, one per header
3      ``read_issuer``        completion timeout, in the clock that the scan retires the tag
4      ``command_context``    command ended, when the status is queued for posting
====== ====================== =======================================================================

Settings and counters (``register_bus`` and ``engine_core``):
``engine_config`` (``engine_config_t``) carries every read-write register
value and the retrain pulses of ``CONTROL``, and ``engine_status``
(``engine_status_t``) carries every counter that the registers show. Both are
``core_clk`` signals from flops. Each ``port_engine`` registers its own
fields once more, so a register write takes effect two clocks after the
access. The read issuer clamps ``MRRS`` to 4 to 512 bytes in whole
doublewords and takes a timestamp tick of a sixteenth of ``CPL_TIMEOUT``
(at least one clock), and the walker saturates ``SGL_SEGMENT_LIMIT`` at 511.
The walker samples its ``bit_bucket_enable`` input, the port's registered copy
of ``SGL_CONTROL`` bit 0, in the clock in which it takes a walk, and the
command-started trace record takes bit 1 of its DW3 from the same copy in the
same clock. ``engine_status_t`` also carries each port's ``fill_bytes``.
A retrain pulse makes the issuer stop granting, wait for its live tags and
raise ``retrain_request``, as a forced retrain does. The back-end fields of
``engine_status_t`` (frames unacknowledged, replays, rejections,
acknowledgement timeouts, restarts) come from the drain arbiter, which also
takes ``ACK_TIMEOUT``.

Fill path
---------

The walker checks a Bit Bucket as it checks a data block and cuts it at unit
ends in the same state, so a fill extent differs from a data extent only in
``extent_fill``. An assertion in the walker checks that no fill extent crosses
its unit.

In the read issuer a fill extent leaves the cursor in one piece and moves
through the sized and request stages behind the reads ahead of it. In the
request stage it is held under a valid of its own, so the grant, the tag pick
and the credit budget never see it. The piece is offered once its unit has a
slot. A piece that starts its unit needs ``slot_available`` and pulses
``slot_allocate`` in the clock of the fill handshake, as a read pulses it at
its grant. A later piece takes the slot that the unit's first piece
allocated. A fill piece takes no tag, no credit and no MRd queue entry.

The reorder unit keeps a queue of two fill pieces ahead of the piece being
written, in the order received, and ``fill_ready`` is low while both entries
are taken. The fill writer produces one row per clock in which no completion
row goes to the write stage (no payload beat and no flush), so completions
never wait for fills. A fill row enters the same write stage as a completion
row and is written through the ``buffer`` write port with zero data, and its
doubleword lane enables come from the piece's first and last doublewords, so a
partly covered row keeps its other doublewords. A fill row counts its bytes
toward the slot's bytes received in the clock in which it is written, and if
a completion finishes in the same slot in that clock both are added in one
sum. ``fill_bytes`` counts the bytes of every fill row written, also in slots
that are aborted later.

In the clock of a command's abort, the fill writer drops the command's piece
without writing a row of it, the queue marks the command's entries dead (they
are skipped when they reach the head) and a piece offered in that clock is not
queued. Every filling or complete slot of the command becomes aborted
(``SLOT_DEAD``), counts no more bytes and is never offered to the drain
arbiter. A row written in the abort clock still lands in the slot, but it can
no longer complete it. An aborted slot returns to the pool when it is at the
head of the allocation order and the write stage holds no row for it. A unit
that was handed off in the abort clock itself has left already and is
withdrawn by the drain arbiter like any other unit of the command.

Control
-------

The register path runs from the USB pins to ``register_bus`` in
``core_clk``. ``usb_io`` (an ECP5 wrapper) holds every USB register in its
I/O cell, ``usb_bridge`` runs the chip's handshake, parses the requests and
builds the responses in ``usb_clk``, and it crosses each register access to
``core_clk`` and back.

``usb_bridge``
~~~~~~~~~~~~~~

The bridge works in three phases: it receives a request, executes it, and
sends the response. It reads and writes one byte per clock. Its I/O
registers sit in ``usb_io``, so the bridge gives the next value of each
strobe (``read_strobe_next``, ``write_strobe_next``, ``output_enable_next``,
active high) and of the data byte. ``drive`` is a fabric flop that enables
the data pads.

The read side sees ``usb_rxf_n`` two clocks after the decision that depends
on it, because the flag is sampled at the edge at which the chip acts on the
strobe launched a clock earlier. The bridge keeps a copy of the read strobe
and of the value that the chip saw at the edge just sampled, and counts a
byte only where that strobe and the flag were both low. No read strobe is
launched while ``usb_rxf_n`` is seen high, so ``usb_rd_n`` rises at most two
edges after it. A strobe already launched counts against the bytes still
wanted, so ``usb_rd_n`` is never low beyond the request. A read strobe that
meets ``usb_rxf_n`` high moves nothing, so the read side launches on every
clock.

The write side cannot work that way. A refused byte must be offered again
before any later byte, and ``usb_txe_n`` may be high at a single edge. With
a registered flag the strobe for edge n+1 leaves before the outcome at edge n
is known, so a bridge of that kind writes at most every second edge
(``runs/07-usb-write-rate`` and ``runs/11-usb-write-rate``). The write strobe
for edge n+1 is therefore decided from ``usb_txe_n`` of edge n itself
(``txe_level``), which comes from the DELAYF of ``usb_txe_n`` through one LUT
into the ``usb_wr_n`` register::

  write_strobe_next = write_candidate && !txe_level

``write_candidate`` is computed from registers alone. It is set while the
bridge drives the bus and holds a byte for edge n+1, which is the byte after
the one on the pins if a strobe is on the pins, else the byte at the head.
Whenever ``usb_txe_n`` is low at edge n, the byte on the pins is taken, so
the next one goes out. Whenever it is high, no strobe follows, so the byte
sent with the next strobe needs no flag (``data_next`` is the byte after the
one on the pins when a strobe is on them, else the head). ``usb_wr_n``
therefore rises one edge after ``usb_txe_n``.

The rest of the write side follows the registered ``txe_sample`` a clock
later, so the unregistered path ends at the ``usb_wr_n`` register and at the
fabric flop that holds ``txe_sample``. The bridge does not keep a copy of
the write strobe. It keeps ``write_candidate`` and rebuilds the strobe on the
pins as ``write_candidate_seen && !txe_sample``, which is the value that the
``usb_wr_n`` register took because both registers take the same flag at the
same edge. A three-byte queue holds the bytes not yet known to have moved,
with the byte on the pins at its head, and is filled with one byte per clock.
The stream word is reloaded in the clock that hands out its last byte. The
Murphi model ``model/usb_write.m`` checks this rule, with the rebuilt strobe
compared against the pin, against every ``usb_txe_n`` pattern.

The unregistered path is not timed by nextpnr. The USB timing budget gives
its allowances, and ``make budget-routed`` checks every routed design
against them.

A register access crosses to ``core_clk`` through ``sync_handshake``
(``usb.request_crossing``, 49 bits: a 2-bit tag, write, the doubleword index
and the data) and returns through a second one (``usb.response_crossing``,
34 bits: the tag and the read data). The core side holds the answer until
its crossing is free. The bridge synchronizes the eight ``domain_in_reset``
levels for ``RESET_STATUS``, and bit 0 is also the core-in-reset level. While
it is high, the request side of the crossing is held in reset, so a request
cut by a core reset is dropped and never delivered after the reset. An
access sees the core in reset, before or while it waits, and then completes
with status 0x01. The tag keeps a late answer of a cut access out of the
next one. The scheme assumes that every core reset lasts at least two
``usb_clk`` cycles, which power-up, PLL loss and ``SOFT_RESET`` all do.

A readout asks the trace unit for its records with
``readout_request_valid`` and streams 32-bit words through
``readout_valid``/``readout_ready``, bits 7:0 first. When
``readout_sdram_ready`` is low as the request is decoded, the status is
0x02. When it falls during the readout, the bridge drops a pending request,
stops taking words and sends zero words for the rest. The trace unit must
then discard what remains of that readout. The bridge holds at most one
word and three bytes.

``SOFT_RESET`` pulses come from ``soft_mask`` and ``soft_count``, which only
``power_reset`` resets. A write sets the pending bits, and the pulse starts
in the clock after the last response byte has moved, so a reset of the USB
domain itself never cuts its own answer.

================================ ======= ========= ================================================
Port                             Bits    Clock     Meaning
================================ ======= ========= ================================================
``usb_reset``                    1       usb_clk   USB domain reset, its own ``SOFT_RESET`` bit included
``power_reset``                  1       usb_clk   USB domain reset without its ``SOFT_RESET`` bit
``data_sample``, ``rxf_sample``, 8, 1, 1 usb_clk   input registers of ``usb_io``
``txe_sample``
``read_strobe_next``,            1 each  usb_clk   next strobe levels, active high
``write_strobe_next``,
``output_enable_next``
``data_next``                    8       usb_clk   next data byte
``drive``                        1       usb_clk   drive ``usb_data``
``access_valid``                 1       core_clk  one-clock access request
``access_write``                 1       core_clk
``access_address``               16      core_clk  byte offset, bits 1:0 zero
``access_write_data``            32      core_clk
``access_done``                  1       core_clk  one-clock answer
``access_error``                 1       core_clk  with ``access_done``, a diagnostic read that timed out (status ``0x03``)
``access_read_data``             32      core_clk  held with ``access_done``
``readout_request_valid``,       1 each  usb_clk   readout request, held until accepted
``readout_request_ready``
``readout_first``                22      usb_clk   first record
``readout_count``                16      usb_clk   records, never 0
``readout_valid``,               1 each  usb_clk   record words
``readout_ready``
``readout_data``                 32      usb_clk   DW0 of the first record first
``readout_sdram_ready``          1       usb_clk   SDRAM initialised and its domain out of reset
``soft_reset``                   8       usb_clk   ``SOFT_RESET`` levels, from flops
``domain_in_reset``              8       async     reset levels, ``SOFT_RESET`` bit order
================================ ======= ========= ================================================

``register_bus``
~~~~~~~~~~~~~~~~

The register file holds every register of the specification's map except
``SOFT_RESET`` and ``RESET_STATUS``, which the bridge answers. It takes one
access per ``access_valid`` and answers with ``access_done`` in the next
clock, with the read data registered. Every read-write register keeps all 32
bits, so a read returns the value written. ``CONTROL`` bits 1:0 and
``TRACE_CONTROL`` bit 1 clear in the clock after their write, so each is a
one-clock pulse and reads back as 0. The counters come from
``engine_status`` and from the trace unit (``trace_write_pointer``,
``trace_wraps``, ``trace_records``, ``trace_dropped``, ``sdram_initialised``,
``sdram_refreshes``), all in ``core_clk``, and ``trace_enable`` and
``trace_clear`` go back to it.

A read of ``LANE_RESULT`` or ``TRAINING_STATUS`` is the one access that does
not answer in the next clock. The bus holds it and launches an 8-bit request
(read number, register, lane) on ``diag_request`` with
``diag_request_load`` of the selected receiver once that receiver's
``diag_request_busy`` is low. Each receiver answers on ``diag_answer_valid``
and ``diag_answer`` (read number in bits 35:32, value in 31:0) through its own
pair of ``sync_handshake`` instances, ``diag_request_crossing`` and
``diag_answer_crossing``. The bus takes the answer whose number and receiver
match, or ends the access with ``access_error`` when its 32-clock timer runs
out. The cause counters, clock frequencies and lock bits arrive in
``core_clk`` as ``link_diagnostics``.

``clock_monitor``
~~~~~~~~~~~~~~~~~

Each receiver keeps a free-running 16-bit gray counter of its own clock under
its diagnostics reset (``clock_count_gray``). ``clock_monitor`` brings the
three counters and the three PLL locks into ``core_clk`` through
``sync_level``, converts each count to binary, and every 2,000 clocks loads
the difference since the last window, times 50, into ``clock_khz``.

Wrappers
--------

Every memory, clock crossing primitive, clock buffer and I/O cell is reached
through one of these modules. The ``rtl/lib`` modules are device neutral and
map to block RAM or LUT RAM by inference. The ``rtl/ecp5`` modules instantiate
ECP5 primitives and have simulation models in ``tb/cells``.

=========================== ===========================================================================
Module                      Ports and parameters
=========================== ===========================================================================
``ram_block``               ``#(WIDTH, DEPTH, BYTE_WIDTH)``, ``write_clock``, ``write_enable[WIDTH/BYTE_WIDTH]``, ``write_address``, ``write_data``, ``read_clock``, ``read_enable``, ``read_address``, ``read_data``. Read data two clocks after ``read_enable`` (registered output). Block RAM.
``ram_distributed``         ``#(WIDTH, DEPTH)``, ``clock``, ``write_enable``, ``write_address``, ``write_data``, ``read_address``, ``read_data`` (combinational read). LUT RAM.
``sync_level``              ``#(WIDTH = 1)``, ``clock``, ``reset``, ``data_in``, ``data_out``. Two flops per bit, for levels and gray codes only.
``sync_handshake``          ``#(WIDTH, CAPTURE_REGISTER = 0)``, ``source_clock``, ``source_reset``, ``source_load``, ``source_data``, ``source_busy``, ``destination_clock``, ``destination_reset``, ``destination_valid``, ``destination_data``. Request and acknowledge with held data. ``CAPTURE_REGISTER`` presents the word a clock later from a registered capture decision that only ``destination_reset`` clears.
``async_fifo``              ``#(WIDTH, ADDRESS_BITS, BLOCK_RAM, READY_REGISTER = 0, OUTPUT_REGISTER = 0)``, ``write_clock``, ``write_reset``, ``write_valid``, ``write_ready``, ``write_data``, ``read_clock``, ``read_reset``, ``read_valid``, ``read_ready``, ``read_data``. Gray pointers, asserts one bit change per source clock. ``READY_REGISTER`` makes ``write_ready`` a flop that only ``write_reset`` clears, and ``OUTPUT_REGISTER`` adds an output register that only ``read_reset`` clears.
``reset_sync``              ``clock``, ``reset_in``, ``reset_out``. Asserted asynchronously, released after two clocks.
``lvds_rx_lane``            ``pad``, ``edge_clock``, ``slow_clock``, ``reset``, ``delay_load``, ``delay_move``, ``delay_increase``, ``data[3:0]`` (``data[0]`` the earliest bit). DELAYF and IDDRX2F.
``lvds_tx_lane``            ``edge_clock``, ``slow_clock``, ``reset``, ``data[3:0]`` (``data[0]`` sent first), ``pad``. ODDRX2F.
``edge_clock_divider``      ``clock_in``, ``stop``, ``reset``, ``edge_clock``, ``slow_clock``. ECLKSYNCB and CLKDIVF divide by 2.
``edge_clock_buffer``       ``clock_in``, ``stop``, ``edge_clock``. ECLKSYNCB alone, for an edge clock whose slow clock comes from its PLL.
``pll``                     parameters for the dividers, ``clock_in``, ``reset``, ``clock_out[3:0]``, ``locked``. EHXPLLL.
``global_buffer``           ``clock_in``, ``enable``, ``clock_out``. DCCA, the clock enable of a global clock.
``sdram_io``                ``clock``, ``reset``, ``command[3:0]`` (``{cs_n, ras_n, cas_n, we_n}``), ``bank``, ``address``, ``mask``, ``write_data``, ``write_drive``, ``read_data``, and the SDRAM pins. OFS1P3BX, OFS1P3DX, IFS1P3DX and BB per pin, ODDRX1F for ``sdram_clock``.

``input_delay``             ``#(STEPS = 127)``, ``pad``, ``delayed``. DELAYF held at a fixed tap.
``usb_io``                  ``clock``, ``reset``, the USB pads, the sampled inputs, ``txe_level`` and the next output values of ``usb_bridge``. Input delays and the I/O cell registers of the USB pins, with the ``usb_txe_n`` register in the fabric.
=========================== ===========================================================================

Each flip-flop of ``sdram_io`` drives only its pin or takes only its pin, so
nextpnr packs it into the pin's I/O cell (it packs a flip-flop marked
``syn_useioff``, which the Diamond I/O register cells carry after
``synth_ecp5``). Every data pin has its own release register, because a
shared output-enable flip-flop cannot be packed into 32 cells. The Yosys
black-box library that the flow reads lacks these four cells, so
``rtl/ecp5/io_cells.sv`` declares them as black boxes when ``SYNTHESIS`` is
defined, once for every wrapper that needs them.

Trace subsystem
---------------

``trace_unit`` holds the trace path from the engine's events to the SDRAM and
back to the USB bridge. Events stay in ``core_clk``, the ring and the SDRAM in
``sdram_clk``, and the readout words reach ``usb_clk``.

======================== ============= ===================================================================
Unit                     Clock         Job
======================== ============= ===================================================================
``trace_capture``        ``core_clk``  event queue, drops and markers, start records, one record every five clocks
``trace_ring``           ``sdram_clk`` record pairs to SDRAM bursts, ring registers, readout reader and its staging buffer
``sdram_controller``     ``sdram_clk`` initialisation, refresh, open rows, BL8 reads and writes
``sdram_io``             ``sdram_clk`` I/O registers and the forwarded clock
======================== ============= ===================================================================

``trace_capture`` keeps one LUT RAM of 16 events per source and a LUT RAM of
16 groups, where a group is the set of sources that had an event in one
clock, with that clock's timestamp. The head group's lowest remaining source
is loaded into a head register, so the queue drains in arrival order and
source order with a single read port per store. The 16-entry limit is an
occupancy count over all stores and the head register. Each record leaves as
a 130-bit word, with a clear flag in bit 129, a store flag in bit 128 and the
record in bits 127:0 (DW0 in bits 31:0). A clear crosses in this word, so it
always reaches the ring ahead of the ``0xFE`` record that follows it.

``trace_ring`` fills a pair buffer from the records, and asks the controller
for a write burst when the odd record is in, or when a lone even record has
waited 64 clocks. The readout reader reads whole bursts, keeps the words of
the requested records, and issues a burst only while its 32-word staging
buffer has room for every word in flight. The staging buffer, the 512-word
readout FIFO and its output stage hold at most 137 records, well below the
256 that a readout may read ahead. The writer is served first whenever it holds or waits for
records, because it must never fall behind the capture. Once the reader has
the controller it keeps it for up to four bursts, so a readout turns the data
bus around at most once every four bursts.

The parameter ``RING_RECORDS`` of ``trace_ring`` sets the size of the ring.
``fetch_engine_top`` passes its ``TRACE_RING_RECORDS`` to it through
``trace_unit``, and the design keeps the default of 4,194,304 records, the
whole SDRAM. A testbench may set a smaller power of two, at least 4, so that
capture wraps the ring within a short run. The write pointer and the
reader's record then wrap at that size, a readout's first record is taken
modulo the ring, and the ring sits at the lowest SDRAM addresses. Any other
value is an elaboration error, which Verilator reports only as a warning
under ``-Wno-fatal``, so the testbench runner refuses it as well.

``sdram_controller`` takes one burst request at a time into a register of
its own, with ``access_ready`` a flop. The request is ``access_valid``,
``access_write``, ``access_burst[20:0]`` (word address bits 23:3),
``access_data[255:0]`` (word *n* in bits ``32n+31:32n``) and
``access_word_enable[7:0]``. Read words return on ``read_valid`` and
``read_data``, eight clocks in a row per burst. The controller decides one
command per clock from per-bank timers and drives ``sdram_io`` one clock
ahead of the pins. ``POWER_UP_CLOCKS`` (20000), ``REFRESH_CLOCKS`` (740) and
``READ_CAPTURE_EDGE`` (4) are parameters, so that a unit test can shorten the
power-up wait. ``trace_unit`` passes ``POWER_UP_CLOCKS`` through.

Every crossing of the subsystem follows the clocking rules:

============================= ======================== ===========================================
Crossing                      Kind                     Reset of either side
============================= ======================== ===========================================
records, core to SDRAM        ``async_fifo``, 16 x 130 both sides held in reset
ring registers, SDRAM to core ``sync_handshake``       core copies read 0 while SDRAM is in reset
readout request, USB to SDRAM ``sync_handshake``       USB side held in reset while SDRAM is
readout words, SDRAM to USB   ``async_fifo``, 512 x 32 both sides held in reset, reader aborted
SDRAM initialised, to USB     ``sync_level``           ``readout_sdram_ready`` low
domain resets                 ``reset_sync``           asserted at once, released two clocks later
other side up, to logic       ``sync_level``           reads as down in its own reset
============================= ======================== ===========================================

Each FIFO side is held in reset while the other side's domain is, through a
``reset_sync`` of that domain's reset, because a FIFO whose write pointer
returns to zero alone would show its read side stale words. The capture and
the readout reader see the other side's reset through a ``sync_level`` of
the ``reset_sync`` output, because that output asserts asynchronously. The USB side
takes a readout request only when the previous readout's words have all
left, so the reader is always idle when a request arrives.

Instance names
--------------

The testbench reads a few counters by hierarchical name, so these instance
names are fixed.

====================================================================================== ===========================================================================================================================================
Path below ``fetch_engine_top``                                                        Contents
====================================================================================== ===========================================================================================================================================
``core.port_a``, ``core.port_b``                                                       ``port_engine``
``core.port_a.issuer``                                                                 ``read_issuer``, ``tags_free[5:0]``, ``credit_free[9:0]``, ``quarantined[5:0]``
``core.port_a.reorder``                                                                ``completion_reorder``, ``slots_free[3:0]``
``core.port_a.commands``                                                               ``command_context``, ``commands_active[5:0]``
``core.port_a.walker``                                                                 ``prp_sgl_walker``
``core.drain``                                                                         ``drain_arbiter``, ``credit_held[15:0]``, ``frames_sent[15:0]``, ``frames_unacked[6:0]``, ``replays_started[31:0]``, ``ack_timeouts[31:0]``
``link_a_rx``, ``link_a_tx``, ``link_b_rx``, ``link_b_tx``, ``backend_tx``, ``credit`` link units
``registers``, ``usb``, ``usb_pins``                                                   ``register_bus``, ``usb_bridge``, ``usb_io``
``monitor``                                                                            ``clock_monitor``
====================================================================================== ===========================================================================================================================================
