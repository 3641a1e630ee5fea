Host-write fetch engine specification
=====================================

The engine fetches the data of NVMe write commands from host memory over two
host ports (A and B) and hands it to the flash back end in whole 4 KB units.
Each port receives write commands from its speed bridge, walks the command's
PRP list or SGL segments, and issues memory reads (MRd) through the bridge.
The completions (CplD) return out of order and split, and each one is placed
directly at its final offset in a 4 KB write-buffer slot. A drain arbiter sends
complete units, in unit order within a command, over the back-end link while
the flash side holds credit. The target is an LFE5U-85F, speed grade 8,
CABGA554.

This document fixes every format and rule that the RTL and the testbench
share. Where a field is marked reserved, the sender drives zero and the
receiver ignores it.

Numbering and byte order
------------------------

Every multi-bit value in this document is written with its most significant
bit on the left. A doubleword (DW) is 32 bits. TLP header doublewords use the
bit positions of the transaction-layer header layout (Fmt in DW0 bits 31:29).
Payload doublewords are little endian, so the byte at the lowest host address
of a doubleword is in bits 7:0.

On a 128-bit beat, doubleword *n* occupies bits ``32n+31:32n``.

Host link
---------

Physical layer
~~~~~~~~~~~~~~

Each port has one source-synchronous LVDS link to its bridge.

============== ===== ================================================
Direction      Pairs Use
============== ===== ================================================
Inbound        8     data lanes 0 to 7, 500 Mb/s each
Inbound        1     forwarded clock, 250 MHz, edge aligned with data
Outbound       2     data lanes 0 and 1, 500 Mb/s each
Outbound       1     forwarded clock, 250 MHz, edge aligned with data
============== ===== ================================================

Both directions carry a stream of doublewords. Inbound, one doubleword crosses
per 125 MHz receive clock. Lane *L* carries bits ``4L+3:4L`` of each
doubleword, most significant bit first. Outbound, one byte crosses per 125 MHz
transmit clock and a doubleword takes four clocks, byte 31:24 first. Lane 0
carries bits 3:0 of each byte and lane 1 bits 7:4, most significant bit first.

The receiver samples each lane through its own input delay and centres the
sampling point in the eye during training. The bridge's lane-to-lane skew is
assumed to be below 1 UI (2 ns).

Link words
~~~~~~~~~~

Outside a TLP every doubleword is one of the words below. Any other value
outside a TLP is a token error.

=================== ================================ ==========================================
Word                Value                            Meaning
=================== ================================ ==========================================
Training pattern    ``0x1111_1111``                  eye search and nibble alignment
Lane marker         ``0x7777_7777``                  lane-to-lane alignment
Status              ``0xBCCC_C000 | {3{state}}``     training state, also the idle word
TLP token           ``{0xFB, length, crc16}``        a TLP of ``length`` DW follows
Flow-control token  ``{0xFC, 0x01, crc16}``          one flow-control DW follows
=================== ================================ ==========================================

The status word repeats its 4-bit ``state`` in its three low nibbles so that
every lane sees a value that is not a rotation of the training nibble
(``0001``).

======= ==========================================================
State   Meaning
======= ==========================================================
``0x0`` receiver training
``0x3`` receiver aligned
``0x5`` receiver training after a core restart
``0xF`` link up, which also makes ``0xBCCC_CFFF`` the idle word
======= ==========================================================

The TLP token's ``length`` is the TLP length in doublewords, header included
(3 to 36 on this link). A length of 0, or above 36, is a token error. The
``crc16`` field is the CRC-16 of the doublewords that follow the token.

The flow-control doubleword carries two cumulative 16-bit counts, which wrap
modulo 65536.

============== ======================= =====================================
Direction      Bits 31:16              Bits 15:0
============== ======================= =====================================
Bridge to port commands sent           status entries received
Port to bridge commands committed      command slots freed
============== ======================= =====================================

CRC-16
~~~~~~

The CRC-16 uses the polynomial ``x^16 + x^12 + x^5 + 1`` (``0x1021``), an
initial value of ``0xFFFF``, no reflection and no final XOR. It covers the
doublewords that follow the token, each taken most significant bit first. A
single doubleword ``0x0000_0000`` gives ``0x84C0``, and the ASCII bytes
``123456789`` give ``0x29B1``.

Training
~~~~~~~~

Each side transmits a repeating training block of eight doublewords until its
own link is up:

1. six training patterns,
2. one lane marker,
3. one status word with the sender's receiver state.

A receiver trains in four steps:

1. Eye search. For each lane, the delay is stepped from the minimum to the
   maximum tap, and each tap is judged over a dwell of 32 clocks (*Eye
   search*). The lane's delay is set to the centre of the first window of
   passing taps that has a failing tap on both sides, or that ends at the
   last tap, and that is not narrower than the minimum width.
2. Nibble alignment. The 4-bit samples of two consecutive clocks form an 8-bit
   history, and the lane picks the rotation that turns the training pattern
   into ``0001``.
3. Lane alignment. Every lane finds the lane marker. A lane that sees it one
   clock earlier than the latest lane is delayed by one clock. A difference of
   more than one clock fails the step.
4. Check. Two whole training blocks are decoded without error across all
   eight lanes. The receiver is then aligned and reports state ``0x3``.

A side's link is up when its own receiver is aligned and it has received a
status word with state ``0x3`` or ``0xF``. The side sends state ``0xF`` in its
training blocks from then on and, once its core has taken the link up, two
more blocks, at most four in all, followed by its flow-control word and then
normal traffic. Any failed step restarts training from step 1. The sweep
stops once every lane has found its window, and a training attempt takes
below 50 us (*Training time*).

A receiver accepts training words after its link is up until the first
flow-control or TLP token, so the peer's last blocks do no harm. After
that token, any training word is a link loss. Errors before the link is up
restart training without counting a link loss. Token lengths 1 and 2 are
token errors, because every TLP has a header of at least 3 DW.

Eye search
^^^^^^^^^^

Each tap takes 13 settle clocks, in which the delay moves and the sample
history fills with samples of the new tap, and then 32 dwell clocks. The dwell
clocks are numbered from 0, and each one takes the position of its number
modulo 8, so the 32 clocks visit each of the eight positions of the training
block four times. A lane fails the tap when the clocks at which its sample
differs from the sample eight clocks earlier fall in more than two different
positions. A lane that differs at one or two positions only, however often,
passes the tap. The tap is judged on the last dwell clock, or on the clock
after every lane that is still searching has failed it, which ends the dwell
early.

The rule tolerates a change of the peer's status word during the dwell.
Lanes 0 to 2 carry the peer's receiver state, and that state changes, for
example from ``0x0`` to ``0x3`` when the peer's receiver aligns or from
``0x3`` back to ``0x0`` when its check fails. Before nibble alignment the
status nibble of a lane lies across at most two consecutive 4-bit samples,
so any number of status changes makes the samples differ at those two
positions only. A tap at the edge of the eye, on the other hand, differs at
nearly every position, because the training nibble (``0001``) and the lane
marker nibble (``0111``) have a transition in every sample, and an edge that
reaches the sampling point can show at each of them. Note that a tap at which
the edge reaches the sampling point in only one or two positions of the 32
clocks passes, so a window can reach further into the jitter of its edges
than under a rule that fails a tap on any difference. Lanes 3 to 7, whose
status nibbles never change, take the same rule.

A window is the run of passing taps between two failing taps, or from a tap
after a failing tap to the last tap, and its width is its number of taps. A
window narrower than 11 taps is rejected, and the search goes on to the next
window. A run that starts at tap 0 and ends before the last tap is not a
window, whatever its width, because the search cannot see where it starts. A
run from tap 0 to the last tap is a window, which is what a stuck lane shows.
The minimum width is derived in the link budget (*Minimum window width*). A
lane that reaches the last tap without a window of the minimum width fails
step 1, with that lane in the mask, and training restarts.

The credit receiver keeps its own rule and has no minimum width. Its lane
carries the flash side's training pattern or credit messages and no status
nibble, a tap also passes on four consecutive good messages (*Credit
message*), and a failing tap is tested a second time before it counts, so a
single change from training pattern to messages cannot cut its window.

Training time
^^^^^^^^^^^^^

The longest training attempt sweeps all 128 taps and then centres, aligns
and checks. It takes at most the receive clocks below.

================================================= =======
Part of the attempt                               Clocks
================================================= =======
Start of the attempt, delays to tap 0             1
Sweep, 128 taps of 13 settle and 32 dwell clocks  5,760
End of the sweep and centring plan                2
Centring, 63 moves at most, one every two clocks  129
Nibble alignment                                  32
Lane alignment, marker within 8 clocks            17
Check, marker and two blocks                      28
Total                                             5,969
================================================= =======

At 125 MHz that is 47.8 us, below the specification's 50 us. An attempt that
fails step 1 ends after the sweep, at 5,762 clocks (46.1 us). The position
rule adds no clock to a tap, so the figures are those of a rule that fails a
tap on any difference.

Training results
~~~~~~~~~~~~~~~~

Each receiver keeps the result of its last training attempt for you to read
through ``LANE_RESULT`` and ``TRAINING_STATUS`` (*Registers / Link
diagnostics*). An attempt starts at step 1 and ends when the receiver is
aligned or when a step fails. The attempt builds its results in a working
copy, and in the clock in which it ends every lane's result is published at
once, with the failed step and lane mask when it failed. A read while the
receiver trains therefore returns the old or the new result of a lane, never
a mix of the two. An attempt cut by a link loss or a link reset publishes
nothing, and the next attempt is counted.

======= ===================================================================================
Bits    Lane result field
======= ===================================================================================
6:0     first passing tap of the window used, or of the widest rejected window when bit 29 is set
14:8    last passing tap of the window used, 127 for a window that ends at the last tap, or of
        the widest rejected window when bit 29 is set
22:16   set tap, the centre of the window, 0 when bit 28 is set
25:24   nibble rotation chosen in step 2, 0 when the attempt failed before step 2 ended or the
        lane found no rotation or two
26      lane delayed one clock in step 3, 0 when the attempt failed before step 3 ended
27      transition seen
28      no window taken. Bits 22:0 read 0 unless bit 29 is set.
29      window too narrow. No window was taken, and at least one window was rejected because it
        was narrower than the minimum width.
31      valid, set once an attempt has published its results since the diagnostics reset
======= ===================================================================================

Bits 23, 30 and every other bit not listed read 0. When bit 29 is set, bit 28
is set too, bits 14:0 hold the first and last tap of the widest window that
the sweep rejected (the first one of that width when two are equally wide),
and the set tap reads 0, so you can read the eye width of a lane whose eye is
too narrow to take. A lane that took a window reads bit 29 clear, even when
the sweep rejected a narrower window before it. The credit receiver never sets
bit 29. The transition bit is set when any sample of the lane during the eye
search (the settle and dwell clocks of every tap) held both a 0 and a 1 bit,
or differed from the sample of the clock before it. A stuck or flat lane
passes every tap of the eye search, because each sample equals the one eight
clocks earlier, so its window reads 0 to 127 with the set tap at 63. Only its
clear transition bit tells it from a wide eye, and it fails at step 2.

A failed attempt records its step and a mask of the lanes that failed it.

==== ==================== ==================================================================
Step Failed at            Lane mask
==== ==================== ==================================================================
0    no failed attempt    0, until an attempt fails after the diagnostics reset
1    eye search           lanes that took no window (bit 28 of their lane result set)
2    nibble alignment     lanes that found no rotation, or two different ones
3    lane alignment       lanes that had not seen the lane marker by the clock after the first
                          lane saw it, so a spread of more than one clock marks the late lanes.
                          All eight when no lane saw the marker in time.
4    check                at a training pattern or a lane marker, the lanes whose nibble
                          differs from the expected one. At a status word, lanes 7 to 3
                          whose nibble differs from ``B``, ``C``, ``C``, ``C``, ``C``, lanes 2 to
                          0 that carry no valid state (``0x0``, ``0x3`` or ``0xF``), and all
                          three of them when they carry valid states that differ. All eight
                          when no lane marker starts the check, and for a word error after
                          the receiver is aligned but before its link is up.
==== ==================== ==================================================================

The last row's word error restarts training without a link loss (*Training*),
and it is recorded as a failure of the check step because the link never
came up. The lane results are published again with it, unchanged since the
alignment. The attempt count moves by one at the start of every eye search
(step 1) and wraps at 65536.

The results, the failed step, the mask and the attempt count are kept in the
receive domain under its diagnostics reset, which the core reset alone drives
(``link_domain_reset``). A link loss, a relink, a ``SOFT_RESET`` of the receive
domain and the loss of a PLL never clear them.


Link loss
~~~~~~~~~

A port's link is lost when any of the following occurs:

* its receive clock stops for more than 64 core clocks,
* a word outside a TLP is not one of the link words, or a TLP token has an
  illegal length,
* a TLP or flow-control word fails its CRC-16,
* a training pattern, lane marker or status word with a state other than
  ``0xF`` arrives after the link is up,
* the port itself asks for a retrain (tag quarantine, see below).

The port then retires its outstanding tags, recovers its FIFOs as described in
the section on resets, and trains again. Each retired tag fails its command
with SC ``0x22``. A command of the port with no read outstanding at the loss
is not affected, and its reads issue again once the link is up. The bridge is assumed to return no
completion, after a link trains, for a read issued before it. The link budget
marks that figure as assumed.

Each link loss is counted once in ``LINK_LOSS_A`` or ``LINK_LOSS_B`` at the
fall of the port's link-up level in the core, and at the same fall exactly
one cause is counted, in ``LOSS_CAUSES_A``, ``LOSS_CAUSES_B`` and
``LOSS_RETRAINS``. When several causes meet at one fall, the first of this
list is counted:

1. receive clock stopped, the core's stop detection of more than 64 core
   clocks,
2. receive-domain reset, the port's ``SOFT_RESET`` bit,
3. the cause latched by the link side: a token error (a word outside a TLP
   that is not a link word, or an illegal token length), a CRC error (a TLP
   or a flow-control word), or a training word after link up (a training
   pattern, a lane marker or a status word of state ``0x0`` or ``0x3`` after
   the first token, or a status word of state ``0x0`` before it). A status
   word of any other state is not a link word, so it is a token error,
4. forced retrain, by ``CONTROL`` or by quarantined tags.

The link side latches the first of its three causes as a level in the clock
before it drops its link-up level, and holds it until its link reset, so the
core reads a settled cause. A reset of the port's transmit domain stops its
outbound lanes, and the bridge answers the loss of its inbound link with
training blocks, so that loss is counted as a training word after link up.
The cause counts are 8 bits wide and wrap, so ``LINK_LOSS_x mod 256`` always
equals the sum of the port's six cause counts modulo 256. A core reset clears
every count.

Seen from the bridge, a read belongs to the link on which its MRd arrived. The
bridge forgets every read whose MRd it received before it saw the link go
down, which is when it finds an error itself or receives a training word from
the port. It answers every MRd that it receives after its link is up again,
and it drops a TLP cut by the loss, whose CRC fails.

The port sends no TLP between its loss and the relink, and it never sends
after the relink a TLP that it had queued before the loss. In every clock with
the link down, the read issuer empties its MRd queue, the transmit merge drops
the beat it holds, the status sender abandons an entry in progress, and the
transmitter flushes its FIFO. A read granted in the last clock before the loss
is therefore discarded with its retired tag, and a status entry is sent again
from the bridge's count. Every MRd that the bridge answers therefore carries
a tag that the port granted after the last relink.

Flow control and resend
~~~~~~~~~~~~~~~~~~~~~~~

The bridge may send a command only while ``commands sent - command slots
freed`` is below 32. The engine counts a command as committed when the
command context has accepted all 64 bytes of its entry, and frees its command
slot when the command's status has been posted.

Each side sends its flow-control word right after its link comes up, whenever
one of its counts changes, and at least once every 1024 transmit clocks.

When a link trains again, the bridge resends every command numbered above the
engine's committed count, in order. The engine resends every status entry
numbered above the bridge's received count, in order. A status entry stays
queued in the engine until the bridge's count covers it.

TLPs
----

Header fields
~~~~~~~~~~~~~

The engine sends MRd and MWr TLPs and receives MWr and CplD TLPs. No TLP has a
digest (TD = 0) or a prefix. The fields are those of the transaction-layer
header layout.

========= ===================== ==================================================
DW, bits  Field                 Value sent or check made
========= ===================== ==================================================
0 31:29   Fmt                   ``000``/``001`` MRd 3 or 4 DW, ``010``/``011`` MWr 3 or 4 DW, ``010`` CplD
0 28:24   Type                  ``00000`` memory request, ``01010`` completion
0 22:20   TC                    0 sent, ignored
0 15      TD                    0 sent, must be 0
0 14      EP                    0 sent, a poisoned CplD fails its command
0 13:12   Attr                  0 sent, ignored
0 9:0     Length                payload DW, 0 means 1024
1 31:16   Requester ID          requests: the port's requester ID
1 15:8    Tag                   requests: ``{generation[2:0], index[4:0]}``
1 7:4     Last DW BE            ``0xF``, or ``0x0`` for a 1 DW request
1 3:0     First DW BE           ``0xF``
2 (3 DW)  Address 31:2          bits 1:0 are 0
2, 3 (4)  Address 63:32, 31:2   4 DW form only when address bits 63:32 are not 0
========= ===================== ==================================================

Completion headers use DW1 and DW2 as follows.

========= ===================== ==================================================
DW, bits  Field                 Check
========= ===================== ==================================================
1 31:16   Completer ID          ignored
1 15:13   Status                ``000`` successful, any other fails the command
1 12      BCM                   must be 0
1 11:0    Byte count            bytes left in the request, including this one
2 31:16   Requester ID          must equal the port's requester ID
2 15:8    Tag                   index must be live, generation must match
2 6:0     Lower address         low 7 bits of the first byte's address
========= ===================== ==================================================

A TLP from the bridge that is not an MWr (Commands) and whose Type is not
``01010`` is no completion and is dropped uncounted. A completion is
malformed when its Fmt, TD or BCM is wrong, when its Length field does not
match its payload, when its payload exceeds 128 bytes (the maximum payload
size), when its byte count exceeds the read's length, when its payload
exceeds its byte count, when the bytes that it counts (below) exceed the
bytes still expected for its tag, when its lower address differs from
``(host address + request length - byte count) mod 128``, when it is split
inside a 64-byte host block (below), or when it carries a byte of a 64-byte
host block that its tag has already recorded (below). A completion
whose tag is not live, or whose generation differs, is dropped and counted,
whatever its requester ID. A completion that fails a check other than the tag
fails the command of its tag. An unsuccessful completion, with or without
data, fails its command with SC ``0x04`` and frees its tag at once. A
completion without data and with a successful status is malformed.

Completions may be split at any 64-byte host address boundary and carry at
most 128 bytes of payload (the maximum payload size). They arrive in any
order, both between tags and between the pieces of one tag. Because the
pieces of one read may arrive in any order, the byte count is compared with
the read's length and never with the bytes still expected. A 128-byte read
answered by byte counts 64 and then 128 is legal.

A piece must start at the first byte of its read or at a 64-byte host
address boundary, and end at the last byte of its read or at a 64-byte
boundary. The piece is taken at the place that its byte count gives (its
first byte is ``BC`` bytes before the end of the read), so with ``A`` the
host address of that first byte and ``P`` the payload bytes:

========== ================================================================
Edge       Legal when
========== ================================================================
Start      ``BC`` equals the read's length, or ``A mod 64`` is 0
End        ``P`` equals ``BC``, or ``(A + P) mod 64`` is 0
========== ================================================================

A piece that fails either test is split inside a block. It is malformed,
fails its command with SC ``0x04`` and records no block. It still counts the
bytes that it carries in blocks not yet recorded, so the read's other pieces
complete it and its tag returns without a timeout, unless an extra piece or
a repeat carries some of the same bytes (below). For example, a 128-byte
read at ``0x1000`` answered by ``[0x1000, 0x1020)`` and then
``[0x1020, 0x1080)`` gives two malformed pieces. The first ends inside
block ``0x1000`` and counts 32 bytes, the second starts inside it and counts
96, and the read completes. The split test is judged with the piece's other
checks, before the piece could record a block, so the block record never
holds a block of a piece split inside it. The test does not change the
outcome of an unsuccessful completion, which frees its tag at once.

These shapes are legal and must be accepted: a read that starts at any
doubleword offset and is answered in one piece or in pieces split at 64-byte
boundaries, a 1 DW read, a read shorter than 64 bytes that crosses a 64-byte
boundary (in one piece), a 128-byte piece that starts at a 64-byte boundary
that is not a 128-byte boundary, the last piece of a read that ends away
from a boundary, and reads whose length is not a power of two.

Two legal completions of one read therefore never carry bytes of the same
64-byte host block, and a 512-byte read touches at most nine blocks. Each tag
records the blocks brought by the completions of its read, and the record is
empty when the read issues. A completion that carries a byte of a recorded
block is malformed (an overlapping piece), so an exact duplicate of a piece,
or a piece that overlaps another, fails the command with SC ``0x04`` even
while other pieces of the read are missing.

A completion's blocks are those that its bytes occupy at the place in the
read that its byte count gives: its first byte is the one ``BC`` bytes before
the end of the read. The lower address is checked but does not place the
piece, so a piece with a wrong lower address is malformed and still carries
the blocks of its byte count. A completion counts the bytes that it carries
in blocks not yet recorded. That is its whole payload unless it overlaps,
and nothing for a repeat, whose blocks are all recorded. A completion whose
payload exceeds the maximum payload size or its byte count counts its whole
payload, whatever blocks its byte count gives, and is never taken as a
repeat. A completion fits when its
counted bytes do not exceed the bytes remaining, and then they are
subtracted from the bytes remaining, malformed or not. The fit test uses the
counted bytes and not the whole payload, because the completer's own piece
can arrive after an extra piece that carried one of its blocks. For
example, a 128-byte read at a 64-byte boundary is answered by one 128-byte
completion, and an extra 64-byte completion of the second block arrives
first and leaves 64 bytes remaining. The 128-byte completion overlaps,
counts 64 bytes and completes the read.

A completion records its blocks when it fits, is not unsuccessful and is
malformed for no reason other than the overlap. A poisoned completion
records its blocks like a good one. A completion malformed for any other
reason records no block, so an oversized piece does not make the next legal
piece a repeat.

The bytes remaining therefore stay equal to the bytes of the blocks not yet
recorded while only good and overlapping pieces arrive, and the read
completes and frees its tag when the completer's own pieces have all
arrived, in whatever order an overlapping piece came. The tag neither times
out nor counts toward a retrain, and the port's other commands keep running.
This also holds when a piece is split inside a block, because such a piece
records no block and counts only bytes that are not yet counted. It does not
hold when a piece split inside a block meets an extra piece or a repeat that
carries some of the same bytes. The split piece records nothing, so the later
piece counts those bytes again, the completer's own pieces then leave bytes
that never arrive, and the tag times out and is quarantined. The command has
already failed with SC ``0x04`` at the split piece.

After a poisoned completion, the remaining completions of the same tag are
counted off and not placed. The tag is freed when they have all arrived, or
quarantined when it times out. An unsuccessful completion frees its tag at
once, because the completer sends nothing more for that read.

Commands
~~~~~~~~

The bridge delivers each write command as an MWr of 16 DW (one 64-byte
submission entry) to the port's command window. The address must be the
window base held in a register. An MWr to any other address, or of any other
length, is dropped. The drop is not counted in any register.

========== ========= ===========================================================
Entry DW   Bits      Field
========== ========= ===========================================================
0          7:0       opcode, ``0x01`` write
0          15:14     PSDT, ``00`` PRP, ``01`` SGL, others invalid
0          31:16     command identifier (CID)
1 to 5               ignored (NSID, reserved, metadata pointer)
6, 7                 PRP1, or SGL descriptor bytes 0 to 7 (address)
8, 9                 PRP2, or SGL descriptor bytes 8 to 15
10, 11               starting LBA, ignored by the engine
12         15:0      number of logical blocks less one (NLB)
13 to 15             ignored
========== ========= ===========================================================

The logical block size is 4 KB, so a command moves ``NLB + 1`` units. NLB may
be 0 to 1023, so the maximum data transfer size is 4 MB (1024 units).

Status entries
~~~~~~~~~~~~~~

Each command ends with one 16-byte status entry, posted as an MWr of 4 DW to
the port's status address (a register). Status entries are numbered from 1 per
port, in the order they are posted.

========= ========= ==================================================
Entry DW  Bits      Field
========= ========= ==================================================
0                   0
1                   0
2         15:0      0
2         31:16     port number, 0 for port A, 1 for port B
3         15:0      CID
3         16        0
3         24:17     status code (SC)
3         27:25     status code type (SCT), 0
3         31:28     0
========= ========= ==================================================

===== ============================ ==========================================================
SC    Name                         Cause
===== ============================ ==========================================================
0x00  Success                      every frame of the command was acknowledged by the flash side
0x01  Invalid opcode               opcode other than ``0x01``
0x02  Invalid field                PSDT ``10`` or ``11``, NLB above 1023
0x04  Data transfer error          poisoned, unsuccessful or malformed completion
0x0D  Invalid SGL segment          misaligned segment or data block, a Segment not last in its segment, segment limit exceeded
0x0F  Invalid data SGL length      SGL data blocks shorter or longer than the command
0x11  Invalid SGL descriptor type  unknown SGL descriptor type
0x13  Invalid PRP offset           PRP1 not DW aligned, later entry or list pointer not 4 KB aligned
0x22  Transient transport error    completion timeout, or link loss with a read of the command outstanding
===== ============================ ==========================================================

When a command fails several checks of its own fields, the first in this
order gives the code: opcode, PSDT or NLB, PRP1.

PRP and SGL rules
-----------------

PRP
~~~

PRP1 may start at any doubleword offset ``o`` of its 4 KB page. Data byte
``b`` of the command lies in entry ``(o + b) / 4096`` at page offset
``(o + b) mod 4096``. A command of ``N`` units therefore needs ``N`` entries
when ``o`` is 0 and ``N + 1`` otherwise.

* With one entry, PRP2 is ignored.
* With two entries, PRP2 is the second entry.
* With more, PRP2 points to a PRP list. Each list page holds 512 entries. When
  more entries remain than a page can hold, its last entry points to the next
  list page.

PRP1 with bits 1:0 set, and any later entry or list pointer with bits 11:0 set,
is a bad pointer (SC ``0x13``).

SGL
~~~

The command carries one SGL descriptor. A descriptor is 16 bytes: address in
bytes 0 to 7, length in bytes 8 to 11, and type in bits 7:4 of byte 15.

====== =================== ==================================================
Type   Descriptor          Rule
====== =================== ==================================================
0x0    Data Block          address and length must be DW aligned, length 0 is skipped whatever its address
0x1    Bit Bucket          length must be DW aligned, length 0 is skipped, address ignored,
                           invalid type (SC ``0x11``) while Bit Buckets are disabled
0x2    Segment             points to a segment of ``length / 16`` descriptors
0x3    Last Segment        as Segment, and its segment has no Segment in it
others                     invalid type (SC ``0x11``)
====== =================== ==================================================

A segment address must be 16-byte aligned and its length a non-zero multiple
of 16. A Segment or Last Segment descriptor that is not the last descriptor
of its segment is SC ``0x0D``. The number of segments walked per command may
not exceed the segment limit register (default 16), which ends a chain that
loops back on itself. The
command's own descriptor, when it points to a segment, starts segment 1, so a
Segment that points to itself is fetched 16 times before SC ``0x0D``. The data
blocks must add up to exactly the command's length.

The walker checks a descriptor's type first (SC ``0x11``), then for a data
block its alignment (SC ``0x0D``) and then the running length (SC ``0x0F``).
A Bit Bucket is checked like a data block, except that only its length must
be DW aligned.
It walks the list to its last descriptor even after the data is complete, and
a non-zero block after that is SC ``0x0F``. A Segment whose last descriptor is
a data block ends the list there. A Segment or Last Segment descriptor inside
a Last Segment is SC ``0x0D``. Descriptor bytes 12 to 14 and the subtype are
ignored.

Bit Bucket
^^^^^^^^^^

In a write command a Bit Bucket of length ``L`` stands for ``L`` bytes of the
command's data that are not read from the host. This is the engine's own rule
for host-to-controller transfers. No read is issued for those bytes, and they
reach the flash side as zeros, so every unit is still a whole 4 KB unit.
Bit Buckets and data blocks are counted together toward the command's length,
in list order, so a Bit Bucket that ends past the command's length is SC
``0x0F``. A Bit Bucket may be the command's own descriptor, any descriptor of
a segment, or a segment's last descriptor, which then ends the list as a data
block does.

Bit Buckets are enabled by bit 0 of ``SGL_CONTROL``. The walker samples that
bit once, in the clock in which it takes the command's walk, and uses the
sampled value for the whole walk. The command-started trace record carries
it. With the bit cleared, type ``0x1`` is an invalid type (SC ``0x11``), as in
the first release.

The walker cuts a Bit Bucket at unit ends as it cuts a data block, and hands
each piece to the read issuer as a fill extent, which never crosses a unit.
The issuer passes a fill extent on whole, as one fill piece, in its place
among the command's reads. A fill piece takes no tag and no completion credit,
but it allocates its unit's write-buffer slot like a read when it is the
unit's first piece, so a fill never runs ahead of slot allocation. A unit that
is all Bit Bucket completes without any read.

The command's last unit does not wait for the end of the list. A descriptor
found past the command's length can therefore fail the command after every
unit has left, even after the flash side has acknowledged the last unit, and
the abort frame then counts every unit of the command. The command stays
active until its walk has ended, so it posts no success status before that.

The walker fetches a segment in reads of at most 32 descriptors, each within
one host page, into two buffers that it fills and walks in turn. When the walk
enters the read that holds a segment's last descriptor, the walker reads that
descriptor first. If it is a Segment or Last Segment descriptor that will
pass its checks in its place, the next segment is fetched at once, while the
rest of the current one is walked, and the descriptor is still checked in its
turn. A command that fails on an earlier descriptor of that read may
therefore have fetched the next segment, and that fetch ends like any fetch
of a failed command.

Reads
-----

Sizing
~~~~~~

The read issuer cuts the data of a command into reads. Each read ends at the
first of the following points:

* the maximum read request size after its start (``MRRS``, 512 B, rounded
  down to a doubleword, and 512 B for a value below 4 or above 512),
* the next 4 KB host page boundary,
* the end of the current PRP entry or SGL data block,
* the end of the current 4 KB unit.

Every read is therefore DW aligned, 4 to 512 bytes long, and lies within one
unit and one host page. A fill extent is not cut. Its fill piece is 4 to 4096
bytes long and lies within one unit. ``MRRS`` applies to data reads only. PRP list and SGL
segment fetches are up to 512 bytes long whatever its value.

Tags
~~~~

Each port has 32 tags. A tag's 8-bit value is ``{generation, index}``, and the
generation advances by one every time the index is granted. A tag entry holds:

=================== ====== ===================================================
Field               Bits   Use
=================== ====== ===================================================
state               2      free, live, quarantined
generation          3      checked against the completion's tag
kind                1      data read or descriptor fetch
command slot        5      command that owns the read
host address        5      bits 6:2 of the read's host address
length              10     read length in bytes, 4 to 512
buffer slot         3      write-buffer slot, or descriptor buffer half
slot offset         10     DW offset in the slot of the read's first byte
bytes remaining     10     bytes not yet received
blocks received     9      64-byte host blocks recorded (above)
credit              6      reserved receive-FIFO beats
issue time          8      coarse timestamp for the timeout
=================== ====== ===================================================

A completion of ``P`` payload bytes with byte count ``BC`` for a read of
length ``LEN`` is placed at slot offset ``slot offset + (LEN - BC)``. The read
is complete when the bytes remaining reach zero. The index then returns to the
free pool and its credit to the budget in the same cycle.

Completion credit
~~~~~~~~~~~~~~~~~

The receive FIFO holds 512 beats. 160 beats are reserved for the 32 command
TLPs that the command slots allow (5 beats each). A read reserves, when it
issues, one header beat for every 64-byte host block that it touches plus the
payload beats of those pieces, which is 42 beats for a 512-byte read. The
remaining 352 beats allow eight 512-byte reads in flight. The credit returns
when the tag completes or leaves quarantine.

Timeout and quarantine
~~~~~~~~~~~~~~~~~~~~~~

A live tag whose read has not completed within the completion timeout
(register, default 64 us) times out. The timer counts in sixteenths of the
timeout, so a read times out between 1 and 17/16 of the timeout after issue,
plus up to 32 clocks for the scan of the tag table, and 32 clocks more for
each scan of the tag that meets an update of the tag (a completion's header
in the clock before). Its command fails with SC ``0x22``. The
tag is quarantined with its credit. A quarantined tag leaves quarantine, and
returns its credit, when its remaining bytes have arrived and been dropped, or
when the port's link trains again.

The port forces a retrain when more than eight tags are quarantined, or when a
tag is still quarantined one further timeout period after it entered
quarantine. It first stops issuing and waits until every live tag has
completed or timed out, so healthy reads are not failed by the retrain. The
retrain proceeds even if the quarantine empties meanwhile. Eight quarantined
512-byte reads hold 336 of the 352 credit beats, so the second rule is what
ends that case, and the port can stall for up to one completion timeout.

The tag loop obeys these rules, which the protocol models assume:

* A completion's tag update is written into the tag table in the clock after
  its header beat. The reorder unit takes no beat in that clock when the
  completion ends in its header beat, so no header is judged in the clock of
  an update, and the next header of the same tag comes two beats later at the
  earliest and sees it.
* A timeout is held off in the clock of an update of its tag. The tag is
  scanned again 32 clocks later.
* A live tag whose remaining bytes are zero is neither timed out nor retired.
  It is freed in the next clock.
* A header is judged against its tag after the timeout or link-loss
  retirement of the header's own clock, so the completion is dropped and
  counted, and its bytes count toward the quarantined tag's release.
* While the link is down, every live tag with bytes outstanding is retired in
  every clock, so a tag granted in the clock the link is lost is retired
  too. A grant needs the link up at the start of its clock.
* Training releases the quarantined tags only when no completion is between
  its header beat and its tag update.
* The credit, free-tag, quarantine and slot counters add every source of a
  clock in one update.
* ``DROPPED_CPL`` counts late completions of quarantined tags, and
  completions whose tag is free or of another generation, which only a bridge
  that breaks the relink assumption can send.

Write buffer
------------

Each port has eight write-buffer slots of 4 KB, stored as four 32-bit columns
of 2048 entries each, so that every doubleword of a 128-bit beat has its own
write enable. Slot ``s`` occupies entries ``256 s`` to ``256 s + 255`` of
every column.

A slot has exactly one owner at a time.

============== =============================== ==================================
State          Owner                           Left by
============== =============================== ==================================
free           slot pool                       allocation for a unit
filling        completion reorder              all 4096 bytes received, or command failure
queued         drain arbiter                   frame read out, or withdrawal
============== =============================== ==================================

Slots are allocated in unit order, and complete units are handed to the drain
arbiter in allocation order. From hand-off on, only the drain arbiter frees
the slot.

When a command fails, each of its slots that is still filling or complete is
aborted in the clock of the command's abort. An aborted slot counts no more
bytes and is never handed off. It returns to the pool when it reaches the
head of the allocation order and no write for it is left in the write
pipeline, so that a beat already on its way cannot land in the slot's next
unit. A unit whose hand-off completes in the abort clock itself has already
left the reorder, and the drain arbiter withdraws it like any queued unit of
the command. No slot is allocated to a command in its abort clock.

The write pipeline has one stage. A row is placed in one clock and written
into the buffer, and counted, at the end of the next. Rows of an aborted
command are no longer placed from the abort clock on, so the last write for
one of its slots ends in the abort clock, and the wait above costs nothing.
The protocol model of the slots shows that the wait is needed once the
pipeline has three stages or more.

Fill pieces
~~~~~~~~~~~

The completion reorder writes a fill piece as zero rows through the same
write port that places completions, with the same doubleword lane enables, so
a piece that starts or ends inside a row leaves the other doublewords of that
row alone. A completion row always has the write port first, and a fill row
takes a clock in which no completion row is written. The fill's bytes count
toward its unit's bytes received as they are written, and a unit whose bytes
reach 4096 is complete, whatever mix of completions and fills brought them.
Fill pieces are written in the order in which the issuer passed them.

In the clock of a command's abort, the command's fill pieces stop. No row of
them is placed from that clock on, and pieces of the command still queued are
discarded. ``FILL_BYTES_A`` and ``FILL_BYTES_B`` count the bytes of the fill
rows written, including those of commands that fail later. The reorder queues
two fill pieces besides the one that it writes, and the issuer holds the next
one until the queue has room.

Back-end link
-------------

Physical layer
~~~~~~~~~~~~~~

The back end has eleven data lanes and a forwarded clock out at 500 Mb/s per
lane, and one credit lane and a clock in. One 44-bit symbol crosses per 125 MHz
transmit clock. Lane *L* carries bits ``4L+3:4L`` of each symbol, most
significant bit first.

Symbols
~~~~~~~

===================== ==================================================================
Symbol                Value
===================== ==================================================================
Training pattern      ``0x111_1111_1111``
Lane marker           ``0x777_7777_7777``
Idle                  ``0xBCC_CCCC_CCCC``
Start                 ``{0xFB, type[3:0], replay[3:0], 28'h0}``, type 1 data, 2 abort, 3 restart
===================== ==================================================================

The ``replay`` field of the start symbol is the engine's count of replays
started, modulo 16 (see Acknowledgement and replay). It is not covered by the
CRC.

Training uses blocks of six training patterns and one lane marker, sent from
reset until the credit receiver has locked, again whenever the credit receiver
loses lock, and after four replays without progress.

Data frame
~~~~~~~~~~

A data frame is exactly 748 symbols.

========== =================================================================
Symbol     Content
========== =================================================================
0          start, type 1
1          header
2 to 746   payload, 4096 bytes and 12 zero bits
747        ``{12'h0, crc32}``
========== =================================================================

============ ===================================
Header bits  Field
============ ===================================
43           port, 0 for A, 1 for B
42:31        sequence number
30:15        CID
14           0
13:4         unit index within the command, 0 to 1023
3            last unit of the command
2:0          0
============ ===================================

The 4096 payload bytes form a 32768-bit vector with byte ``b`` in bits
``8b+7:8b``. Payload symbol ``k`` (frame symbol ``k + 2``) carries bits
``44k+43:44k`` of that vector, with zeros above bit 32767.

The CRC-32 uses the polynomial ``0x04C11DB7``, an initial value of
``0xFFFF_FFFF``, no reflection and no final XOR. It covers the header symbol
and the 745 payload symbols, each taken most significant bit first. The single
symbol ``0x000_0000_0000`` gives ``0x620F_CF1C``, and ``0x123_4567_89AB``
gives ``0x9852_1C77``.

Abort frame
~~~~~~~~~~~

An abort frame is three symbols: start with type 2, a header, and the CRC
symbol over the header. It tells the flash side to discard the command. An
abort frame neither needs nor consumes a credit. It can follow the command's
last data frame (see SGL), and the flash side then discards the whole
command.

============ ===================================
Header bits  Field
============ ===================================
43           port
42:31        sequence number
30:15        CID
14:4         units of the command already sent, 1 to 1024
3:0          0
============ ===================================

Restart frame
~~~~~~~~~~~~~

A restart frame is three symbols like an abort frame: start with type 3, a
header of all zeros (sequence number 0), and the CRC symbol. It is sent only
after a core reset (see Core restart).

Acknowledgement and replay
~~~~~~~~~~~~~~~~~~~~~~~~~~

Data and abort frames are numbered consecutively modulo 4096. The first frame
after a restart frame is number 1. The flash side holds the next number that
it expects (``E``) and treats each frame as follows.

=========================================================== ==========================================
Frame                                                       Flash side
=========================================================== ==========================================
good CRC, restart                                           accepted whatever its number (see Core restart)
good CRC, data or abort, number ``E``                       accepted, ``E`` advances by one
good CRC, number behind ``E`` (``E - 2048`` to ``E - 1``)   duplicate, discarded and not counted
good CRC, number ahead of ``E``                             rejected
bad CRC                                                     rejected
=========================================================== ==========================================

The flash side counts a rejection only when the pair of ``E`` and the start
symbol's ``replay`` field differs from that of the last rejection that it
counted. One error therefore counts once, however many frames behind it are
already on the wire, and again only after a replay has started. The flash
side forgets that pair when ``E`` advances and at a restart, so a pair left
from 4096 frames earlier never hides a new error. A frame whose
start symbol is lost is never seen, and only the acknowledgement timeout
recovers it.

The engine keeps every data and abort frame until it is acknowledged. A data
frame's write-buffer slot stays owned by the drain arbiter, and an abort
frame's header is held. A frame is acknowledged when the acknowledgement field
of a credit message has moved past its number. At most 16 data frames (eight
slots per port) and 64 abort frames (32 command slots per port) are
outstanding, far inside the 2048-frame window.

The engine replays every unacknowledged frame, oldest first and with its own
number, when one of the following occurs:

* the rejection count of a credit message differs from the last one seen,
* frames are outstanding and the acknowledgement has not moved for
  ``ACK_TIMEOUT`` core clocks,
* frames are outstanding and the transmitter's frame path leaves a reset of
  ``tx_left_clk``, which empties the frame FIFO.

A replay starts after the frame on the wire ends, and new frames wait until
it has been sent. A replayed data frame uses the credit that it already holds.
The timer restarts when a replay starts and holds while a replay is queued or
running and while the transmitter trains. A replay after one error behind a
full frame FIFO takes about four frame times (24 us) to be acknowledged, so
``ACK_TIMEOUT`` must be at least five frame times (30 us). Its reset value is
1600 core clocks (32 us). After four replays in a row without the
acknowledgement moving, the transmitter sends two training blocks before the
next replay.

A command's success status is posted only after every frame of the command
has been acknowledged, and an error status only after its abort frame has
been acknowledged. A failed command that sent no unit sends no abort frame.
The count of units sent is kept from the start of the command's walk to its
status, so a command that fails after its last unit was acknowledged still
sends an abort frame.

Credit message
~~~~~~~~~~~~~~

The credit lane repeats a 64-bit message, most significant bit first, four
bits per 125 MHz clock, so a message takes 16 clocks.

======= ========================================================
Bits    Field
======= ========================================================
63:56   sync, ``0xB5``
55:40   cumulative count of freed unit buffers, modulo 65536
39:28   acknowledgement, the next sequence number expected
27:20   cumulative count of rejections, modulo 256
19:16   cumulative count of restart frames accepted, modulo 16
15:8    0
7:0     CRC-8 of bits 55:8, polynomial ``0x07``, initial value 0
======= ========================================================

A message with a freed count of ``0x0010`` and every other field zero has the
check value ``0x32``. Freed count ``0x1234``, acknowledgement ``0x5A3``,
rejections ``0x7F`` and restarts ``0x9`` give ``0x2B``.

The freed count starts, at each restart, at the number of unit buffers that
are free on the flash side. The engine may start a new data frame only while
``freed count - data frames sent`` is above zero, where both count from the
last restart and a replayed frame is not sent again for this purpose. Every
field is cumulative, so a lost message costs nothing. The credit receiver
locks after four consecutive good messages and loses lock after 16 message
times without a good one. Lost lock counts as withheld credit and stops the
acknowledgement timer. Before its receiver is aligned, the flash side sends
the training pattern ``0x1111_1111_1111_1111`` on the credit lane instead of
messages. The credit receiver searches its eye like a host-link receiver, and
a tap also passes when four consecutive good messages decode.

The credit receiver keeps a lane result, a failed step and an attempt count
for its one lane (lane 0) with the fields and publication rules of *Training
results*. Its rotation and one-clock bits read 0. Its failed steps are 1, eye
search (no window, mask bit 0), and 2, message alignment (no lock within 512
clocks of reaching the set tap, mask bit 0). A lock loss is not a failed
attempt. The attempt count moves at the start of every sweep from tap 0.
The receiver starts no attempt while its diagnostics reset is asserted, so an
attempt is never lost from the count or the result, even when PLL_LL locks
before the core leaves reset. An attempt already under way when a core reset
asserts goes on, and its result is published if it ends after the reset,
although its start was counted before the reset cleared the count.

The credit domain's reset is asserted by the loss of PLL_LL or by
``SOFT_RESET`` bit 5, and the loss is exactly the event that its diagnostics
must survive. The results therefore sit under a diagnostics reset of their
own, the core reset synchronized into ``credit_rx_clk``, which neither PLL_LL
nor ``SOFT_RESET`` bit 5 drives. Every fall of the core's view of the lock is
counted in ``CREDIT_LOSSES`` by one cause, decided in the core over the four
core clocks after the fall, in this order:

1. credit clock stopped, PLL_LL's lock seen low in the core,
2. credit-domain reset, ``SOFT_RESET`` bit 5 seen in the core,
3. lock lost by missed messages, every other fall.

When the credit receiver loses lock in the middle of a frame, the frame
finishes and training blocks start at the next frame boundary. Training blocks
are always sent whole.

Trace
-----

The trace unit writes a 16-byte record for each engine event into a ring of
4,194,304 records (64 MB) in the SDRAM. Record ``i`` occupies bytes ``16i``
to ``16i + 15``. The writer accepts at most one record every five core clocks
(160 MB/s), so the trace never needs more SDRAM bandwidth than that and never
stalls the data path.

Record format
~~~~~~~~~~~~~

A record is four doublewords, DW0 at the lowest address.

========= ========= ==========================================================
DW        Bits      Field
========= ========= ==========================================================
0         31:0      timestamp, core clocks since the core's reset, wrapping
1         31:24     event code
1         23:22     0
1         21        port, 0 for A, 1 for B, 0 for back-end events
1         20:16     command slot, or 0
1         15:0      CID, or 0
2         31:0      first event field
3         31:0      second event field
========= ========= ==========================================================

==== ============================ ==================================== ====================================
Code Event                        DW2                                  DW3
==== ============================ ==================================== ====================================
0x01 command started              units (NLB + 1)                      bit 0 set for an SGL command, bit 1 the Bit Bucket enable sampled
0x02 command ended, status posted status code (SC)                     units acknowledged by the flash side
0x03 read done, at its last piece 31:24 tag, 23:16 pieces, 11:0 bytes  0
0x04 link up                      link losses of the port              0
0x05 link down                    link losses of the port              0
0x06 back-end credit stall starts data frames sent                     0
0x07 back-end credit stall ends   data frames sent                     0
0x08 credit receiver lost lock    data frames sent                     0
0x09 credit receiver locked       freed count                          0
0x0A queued units withdrawn       units withdrawn                      units sent before the withdrawal, written for every failed command, with 0 units withdrawn when none was queued
0x10 poisoned completion          tag                                  0
0x11 unsuccessful completion      tag                                  completion status
0x12 malformed completion         tag                                  0
0x13 completion timeout           tag                                  0
0x14 completion dropped           tag                                  0
0x18 back-end rejection counted   rejection count                      acknowledgement
0x19 back-end replay started      first number replayed                frames replayed
0x1A acknowledgement timeout      acknowledgement                      0
0x1B back-end retrain             acknowledgement                      0
0x1C back-end restart accepted    restart count                        freed count
0xFE trace started                0                                    0
0xFF drop marker                  events dropped since the last marker events dropped in total
==== ============================ ==================================== ====================================

A read is recorded once, when its last piece is placed, so 64-byte splits do
not multiply the record rate. A descriptor fetch is recorded like a data read.
The command slot of a read record is the slot of the command that owns the
read. The CID field of the read and completion records is 0.

Rate limit and drops
~~~~~~~~~~~~~~~~~~~~

Events wait in a queue of 16 entries, which includes the event that is next
to be written. When several events occur in one clock they enter the queue in
the order port A, port B, back end, and within a port in the order link,
command started, completion, timeout, command ended. The free entries are
counted at the start of the clock, so when ``n`` entries are free the first
``n`` events of that clock enter and the rest are dropped. A dropped event is
counted, and the next record written after one or more drops is a drop
marker, written ahead of the next event record. After a marker the oldest
queued event is written before another marker, and drops in between are
counted in that later marker. A queue that drops events in every clock
therefore still drains, with markers and event records taking turns. Every
event is either in a record or counted in a marker, and ``TRACE_RECORDS``
counts event records and markers together.

An event record carries the core clock in which the event occurred. A start
record and a drop marker carry the clock in which they are written.

The trace starts with a ``0xFE`` record when the core leaves reset with the
trace enabled, when ``TRACE_CONTROL`` enables it, after a clear and after a
reset of the ``sdram_clk`` domain. While the trace is disabled, events are
neither recorded nor counted, and events still in the queue when it is
disabled are discarded the same way. A clear empties the ring
(``TRACE_WRITE_POINTER``, ``TRACE_WRAPS`` and ``TRACE_RECORDS`` return to 0),
sets ``TRACE_DROPPED`` to 0 and discards the queue, and the ``0xFE`` record is
then record 0. A clear written while the trace is disabled empties the ring at
once, and the ``0xFE`` record follows when the trace is enabled.

While the ``sdram_clk`` domain is in reset, every event is dropped and
counted, and so are the events still queued when the reset begins. Records
already on their way to the ring are lost with it. When the reset ends the
ring is empty, and it begins with the ``0xFE`` record followed by a drop
marker that counts those events. Until the SDRAM is initialised, 200 us after
that reset ends and after power-up, the first records wait in the 16-record
crossing FIFO and the queue, and later events are dropped and counted.

Ring
~~~~

``TRACE_WRITE_POINTER`` holds the index of the next record. It wraps from
4,194,303 to 0, and ``TRACE_WRAPS`` counts the wraps. A record is in the ring
when the write pointer has passed it, so you read the ring up to the write
pointer. The writer never waits for the reader, so records older than one
ring are overwritten.

Record ``n`` of the stream since the last clear is at index ``n`` modulo
4,194,304, and ``TRACE_RECORDS`` equals ``TRACE_WRAPS`` x 4,194,304 +
``TRACE_WRITE_POINTER`` (both modulo 2^32). Once ``TRACE_WRAPS`` is non-zero,
the first ``TRACE_RECORDS`` - 4,194,304 records of the stream have been
overwritten. A readout of the records from stream position ``p`` onwards is
whole if the write position read after it (``TRACE_WRAPS`` x 4,194,304 +
``TRACE_WRITE_POINTER``), plus 16 records for the up to 1 us by which the
registers lag the ring, is at most ``p`` + 4,194,304. Read ``TRACE_WRAPS``
before and after ``TRACE_WRITE_POINTER`` and repeat until both reads agree,
because each register is read in an access of its own and a wrap between
them puts the pointer a whole ring off.

The ring holds 4,194,304 x 16 bytes (67.1 MB), which is 0.42 s at the
160 MB/s peak. Traffic at the full host rate records far less than that,
because a read is recorded once and not per completion. The full-rate run
``full_both_640`` (both ports, 673 MB/s of payload) wrote 17,563 records
(``TRACE_RECORDS``) in 11.1 ms, which is 1.58 million records a second
(25.3 MB/s), so the ring holds 2.65 s at that rate. The case
``r12_trace_rate``, with 64-byte completions at 668 MB/s, gave 1.55 million
records a second (2.7 s).

Records are written in pairs, one burst of eight words holding an even record
and the odd record after it. A record that has waited 64 ``sdram_clk`` cycles
without its partner is written alone, with ``sdram_dqm`` masking the other
four words of the burst, and the write pointer passes it. Its partner is then
written into the same burst with the first four words masked. A record
therefore reaches the ring within about 1 us of its event when the queue is
empty.

SDRAM
-----

The trace ring is in a 512-Mbit SDR SDRAM organised as 16M x 32 bits, with
four banks of 8192 rows and 512 columns, at 100 MHz. The clock enable is tied
high on the board. Word ``w`` (bits 23:0) lies at column ``w[8:0]``, bank
``w[10:9]`` and row ``w[23:11]``, so a sequential stream moves to the next
bank every 2 KB, and record ``i`` is words ``4i`` to ``4i + 3`` with DW0
first.

The controller uses the following figures. Every one of them is assumed: they
are those of a typical part of this size and speed class, to be checked
against the chosen part's data sheet. The SDRAM model of the testbench checks
every one of them.

================ =========================== ========================
Parameter        Assumed value               At 100 MHz
================ =========================== ========================
CAS latency      3                           3 clocks
tRCD             18 ns                       2 clocks
tRP              18 ns                       2 clocks
tRAS             42 ns to 100 us             5 clocks to 10000 clocks
tRC              60 ns                       6 clocks
tRFC             66 ns                       7 clocks
tRRD             12 ns                       2 clocks
tWR              12 ns                       2 clocks
tMRD             2 clocks                    2 clocks
Refresh interval 7.8 us (8192 rows in 64 ms) 781 clocks at most
Power-up wait    200 us                      20000 clocks
================ =========================== ========================

Initialisation waits for the power-up time with the command inputs at NOP (or
inhibit), then issues PRECHARGE ALL, eight AUTO REFRESH commands and LOAD MODE
REGISTER with burst length 8, sequential bursts, CAS latency 3 and burst
writes. Every read and write is a burst of eight words. A refresh has priority
over every access, and no refresh interval may exceed 7.8 us. The refresh
count of ``SDRAM_STATUS`` includes the eight refreshes of initialisation, and
its bit 0 is set once LOAD MODE REGISTER and tMRD have passed.

The controller keeps a row open while the stream stays in it. Capture at the
160 MB/s peak and a USB readout at 40 MB/s need 200 of the 400 MB/s raw, and
the controller's row and refresh overhead must leave at least 280 MB/s usable
for a sequential stream.

Commands
~~~~~~~~

Every command, address, mask and data bit is registered in its I/O cell, and
``sdram_clock`` is forwarded from its own I/O cell at 180 degrees, so the
SDRAM samples each command in the middle of its clock. The chip select stays
high, with ``sdram_dqm`` high, through the power-up wait. After it the
controller sends NOP between commands, and ``sdram_dqm`` is low except on
masked write words.
Besides the table above, it keeps these spacings:

============================== ========= =====================================================
Between                        Clocks    Reason
============================== ========= =====================================================
READ or WRITE and PRECHARGE    10        last write word plus tWR, and the end of a read burst
READ and WRITE                 13        the SDRAM releases the data bus after CL + BL
WRITE and READ, equal commands 8         one burst on the data bus
AUTO REFRESH and the next one  752       740 counted, and up to 12 waiting for the banks
============================== ========= =====================================================

With CAS latency 3 the SDRAM drives read word 0 after its clock edge two
clocks after the READ and holds it until after the next edge. Counting the
timing budget's read edge 2 from that edge, the controller takes word 0 on
the fourth ``sdram_clk`` edge after the edge that launches the READ from its
I/O register, and one word on every edge after that. The fourth edge relies on the delay of the board and pads, so a testbench
must give it too. The testbench's SDRAM model, which changes each word tOH
after its clock edge, lines up with the fourth edge when ``sdram_clock``
reaches it 3.3 ns late (the budget's clock path). Without that delay each
word has already given way to the next one at the fourth edge, and the
controller reads word *n* + 1 as word *n*.

A sequential stream of bursts in one direction runs back to back. When the
stream enters the next bank, the PRECHARGE and ACTIVE of that bank fit in the
eight clocks of the burst before, so a row change costs nothing. Each refresh
stops the data bus for 13 clocks (10 to PRECHARGE ALL, 2 to AUTO REFRESH, 7
to ACTIVE and 2 to the access, less the 8 of the last burst), once every 752
clocks at most. The usable bandwidth is therefore 400 MB/s x (1 - 13/752) =
393 MB/s, above the 280 MB/s required. Each change from reading to writing
costs another 5 clocks, so the readout takes up to four bursts in a row
before waiting capture records are written, and the capture records are
otherwise written first.

Core interfaces
---------------

Receive stream
~~~~~~~~~~~~~~

``host_link_rx`` presents received TLPs to the core on 144-bit beats.

========================= ===== ==========================================
Signal                    Bits  Meaning
========================= ===== ==========================================
``rx_valid``              1     beat present
``rx_ready``              1     core takes the beat
``rx_data``               128   header beat, or payload packed from DW 0
``rx_sop``                1     header beat
``rx_eop``                1     last beat of the TLP
``rx_last_dwords``        2     valid DW in this beat less one
``rx_payload_dwords``     6     with ``rx_sop``, payload DW of the TLP, from its token
========================= ===== ==========================================

Only whole TLPs that passed their CRC are presented. A TLP is published one
beat per receive clock after its CRC check, and the core side starts a TLP
only when all of its beats are published. The flow-control counts cross to the
core separately as held data (``rx_fc_valid``, ``rx_commands_sent``,
``rx_status_received``).

Transmit stream
~~~~~~~~~~~~~~~

``host_link_tx`` takes the core's TLPs on the same beat format (``tx_valid``,
``tx_ready``, ``tx_data``, ``tx_sop``, ``tx_eop``, ``tx_last_dwords``) and the
two counts it sends in its flow-control word as held levels
(``tx_commands_committed``, ``tx_slots_freed``).

Registers
---------

The register bus is reached over the USB bridge (see the interface
description). Registers are 32 bits at doubleword offsets. Reads of an
offset that is not listed return 0 and writes to it are ignored. ``SOFT_RESET``
and ``RESET_STATUS`` are held in the USB domain and answer whatever the state
of the other domains. Every other register is in the core domain, and an
access while the core is in reset completes with an error status, read data 0
and no write. Counters are cumulative and wrap.

======= ======================== ======= ===================== ===============================================
Offset  Name                     Access  Reset                 Meaning
======= ======================== ======= ===================== ===============================================
0x000   ``ID``                   RO      ``0x4E56_4D04``       design identifier and revision
0x004   ``CONTROL``              RW      ``0x0000_0000``       bit 0 port A retrain, bit 1 port B retrain, self-clearing
0x008   ``SOFT_RESET``           WO      ``0x0000_0000``       writing 1 to a bit resets one domain, see Resets
0x00C   ``RESET_STATUS``         RO                            bit set while the domain of the ``SOFT_RESET`` bit is in reset
0x010   ``REQUESTER_ID_A``       RW      ``0x0000_0100``       port A requester ID
0x014   ``REQUESTER_ID_B``       RW      ``0x0000_0200``       port B requester ID
0x020   ``COMMAND_WINDOW``       RW      ``0xFEE0_0000``       command window base, both ports
0x028   ``STATUS_ADDRESS_LO``    RW      ``0xFEE0_1000``       status address bits 31:0
0x02C   ``STATUS_ADDRESS_HI``    RW      ``0x0000_0000``       status address bits 63:32
0x030   ``MRRS``                 RW      ``0x0000_0200``       maximum read request size in bytes
0x034   ``CPL_TIMEOUT``          RW      ``0x0000_0C80``       completion timeout in core clocks
0x038   ``SGL_SEGMENT_LIMIT``    RW      ``0x0000_0010``       segments walked per command
0x03C   ``ACK_TIMEOUT``          RW      ``0x0000_0640``       back-end acknowledgement timeout in core clocks
0x040   ``TAGS_FREE_A``          RO      32                    free tags, port A
0x044   ``TAGS_FREE_B``          RO      32                    free tags, port B
0x048   ``CREDIT_FREE_A``        RO      352                   free credit beats, port A
0x04C   ``CREDIT_FREE_B``        RO      352                   free credit beats, port B
0x050   ``SLOTS_FREE``           RO      ``0x0808``            free write-buffer slots, B in 15:8, A in 7:0
0x054   ``BACKEND_CREDIT``       RO      0                     back-end credit held
0x058   ``COMMANDS_ACTIVE``      RO      0                     command slots in use, B in 15:8, A in 7:0
0x05C   ``FRAMES_UNACKED``       RO      0                     data and abort frames held for acknowledgement
0x060   ``DROPPED_CPL_A``        RO      0                     completions dropped, port A
0x064   ``DROPPED_CPL_B``        RO      0                     completions dropped, port B
0x068   ``LINK_LOSS_A``          RO      0                     link losses, port A
0x06C   ``LINK_LOSS_B``          RO      0                     link losses, port B
0x070   ``BACKEND_REPLAYS``      RO      0                     replays started
0x074   ``BACKEND_REJECTIONS``   RO      0                     rejection count of the last good credit message
0x078   ``BACKEND_ACK_TIMEOUTS`` RO      0                     acknowledgement timeouts
0x07C   ``BACKEND_RESTARTS``     RO      0                     restart count of the last good credit message
0x080   ``TRACE_CONTROL``        RW      ``0x0000_0001``       bit 0 enable, bit 1 clear the ring (self-clearing)
0x084   ``TRACE_WRITE_POINTER``  RO      0                     index of the next record
0x088   ``TRACE_WRAPS``          RO      0                     ring wraps
0x08C   ``TRACE_RECORDS``        RO      0                     records written, markers included
0x090   ``TRACE_DROPPED``        RO      0                     events dropped
0x094   ``SDRAM_STATUS``         RO      0                     bit 0 initialised, bits 31:16 refreshes issued
0x098   ``SGL_CONTROL``          RW      ``0x0000_0000``       bit 0 enables SGL Bit Bucket descriptors
0x0A0   ``FILL_BYTES_A``         RO      0                     Bit Bucket bytes written as zeros, port A
0x0A4   ``FILL_BYTES_B``         RO      0                     Bit Bucket bytes written as zeros, port B
0x0A8   ``DIAG_SELECT``          RW      ``0x0000_0000``       receiver in bits 1:0, lane in bits 6:4
0x0AC   ``LANE_RESULT``          RO      0                     selected lane's last eye search, read with a wait
0x0B0   ``TRAINING_STATUS``      RO      0                     selected receiver's failed step, lane mask and attempts, read with a wait
0x0B4   ``LOSS_CAUSES_A``        RO      0                     port A link losses by cause
0x0B8   ``LOSS_CAUSES_B``        RO      0                     port B link losses by cause
0x0BC   ``LOSS_RETRAINS``        RO      0                     forced retrains and receive-domain resets of both ports
0x0C0   ``CREDIT_LOSSES``        RO      0                     credit receiver lock losses by cause
0x0C4   ``RX_CLOCK_A_KHZ``       RO      0                     frequency of ``port_a_rx_clock`` in kHz
0x0C8   ``RX_CLOCK_B_KHZ``       RO      0                     frequency of ``port_b_rx_clock`` in kHz
0x0CC   ``CREDIT_CLOCK_KHZ``     RO      0                     frequency of ``backend_credit_clock`` in kHz
0x0D0   ``PLL_LOCK``             RO                            lock of PLL_UL, PLL_UR and PLL_LL
0x0D4   ``DIAG_READS``           RO      0                     last read number, late answers, timed-out reads
======= ======================== ======= ===================== ===============================================

``SOFT_RESET`` bits are, from bit 0: ``core_clk``, ``port_a_rx_clk``,
``port_b_rx_clk``, ``tx_left_clk``, ``tx_right_clk``, ``credit_rx_clk``,
``sdram_clk`` and ``usb_clk``. ``RESET_STATUS`` uses the same bits.

The walker counts at most 511 segments per command, so a ``SGL_SEGMENT_LIMIT``
above 511 acts as 511. The register still reads back every bit written.

``TRACE_WRITE_POINTER``, ``TRACE_WRAPS``, ``TRACE_RECORDS`` and
``SDRAM_STATUS`` are kept in the SDRAM domain and read through a synchronized
copy, so a read may lag the ring by up to 1 us. ``TRACE_DROPPED`` is counted
in the core domain, where the events are dropped. When capture has stopped the
registers settle, and ``TRACE_RECORDS`` then equals the records that a
readout finds as long as ``TRACE_WRAPS`` is 0. While the ``sdram_clk`` domain
is in reset the SDRAM-domain copies read 0.

Link diagnostics
~~~~~~~~~~~~~~~~

The registers from ``0x0A8`` to ``0x0D4`` describe the three LVDS receivers
(port A, port B and the credit receiver) for link bring-up. ``DIAG_SELECT``
picks a receiver and a lane, and ``LANE_RESULT`` and ``TRAINING_STATUS`` then
read that receiver's results from its receive domain. Every bit of
``DIAG_SELECT`` reads back as written.

=============== ==========================================================
Bits            ``DIAG_SELECT`` field
=============== ==========================================================
1:0             receiver: 0 port A, 1 port B, 2 credit receiver, 3 none
6:4             lane, 0 to 7
=============== ==========================================================

Bits 3:2 and 31:7 have no effect.

``LANE_RESULT`` holds the fields of *Training results* for the selected
lane. ``TRAINING_STATUS`` holds the selected receiver's failed step in bits
2:0, the lane mask of that failure in bits 15:8 and its training attempts in
bits 31:16, and ignores the lane. A read of ``LANE_RESULT`` for credit lanes 1
to 7, or of either register with receiver 3, returns 0 at once with a good
status and sends no request.

Diagnostic reads
^^^^^^^^^^^^^^^^

``LANE_RESULT`` and ``TRAINING_STATUS`` are the only registers whose read
waits. Every other access, and a write to these two, completes in the core
clock after it arrives. A read of either sends a request of a read number (4
bits), the register and the lane to the selected receiver's domain through a
request and acknowledge handshake with held data. The receive domain answers
with the read number and the 32-bit value through a second handshake. The
read number moves by one for every request launched, and ``DIAG_READS`` bits
3:0 show the number of the last one.

The register bus times the access from the clock in which it arrives. If the
receiver's request handshake is still busy with an earlier request, the
access first waits for it, and the earlier answer is discarded when it
arrives. The bus takes an answer only while the access waits and only when
its read number and receiver are those of the request that this access
launched. Every other answer is discarded and counted in ``DIAG_READS``
bits 15:8. An access without a matching answer 32 core clocks after it
arrived completes with ``access_error``, read data 0, and counts in
``DIAG_READS`` bits 23:16. The USB bridge returns status ``0x03`` for it.
So a read whose receive domain is in reset, whose clock has stopped, or whose
clock is so slow (5 MHz, say) that the round trip exceeds 32 core clocks ends
after a bounded time and never holds the bus. With both clocks at their
nominal rates the round trip takes about seven core clocks.

A receive domain holds at most one answer waiting for its answer handshake.
A request that arrives while an answer waits replaces it, which happens only
after the access of the waiting answer has timed out. A late answer can
therefore be discarded without being counted, but it is never taken for a
later read. The read number wraps at 16, and no more than two answers of one
receiver are ever in flight, so a late answer never matches a later read.

=========== ====================================================================
Bits        ``DIAG_READS`` field
=========== ====================================================================
3:0         read number of the last request launched
15:8        answers discarded, 8 bits, wrapping
23:16       diagnostic reads that timed out, 8 bits, wrapping
=========== ====================================================================

Bits 7:4 and 31:24 read 0.

Link-loss counters
^^^^^^^^^^^^^^^^^^

The causes of *Link loss* and of *Credit message* are counted in the core, 8
bits each, wrapping.

============== ======================= ======================= ============================= =============================
Register       Bits 7:0                Bits 15:8               Bits 23:16                    Bits 31:24
============== ======================= ======================= ============================= =============================
LOSS_CAUSES_A  port A token error      port A CRC error        port A training word          port A receive clock stopped
LOSS_CAUSES_B  port B token error      port B CRC error        port B training word          port B receive clock stopped
LOSS_RETRAINS  port A forced retrain   port A receive-domain   port B forced retrain         port B receive-domain reset
                                       reset
CREDIT_LOSSES  lock lost by missed     credit clock stopped    credit-domain reset by        0
               messages                                        ``SOFT_RESET``
============== ======================= ======================= ============================= =============================

``LINK_LOSS_A mod 256`` equals the sum of the four fields of
``LOSS_CAUSES_A`` and the two port A fields of ``LOSS_RETRAINS``, modulo 256,
at every read, also across a wrap, and likewise for port B.

Clock frequency and lock
^^^^^^^^^^^^^^^^^^^^^^^^

Each measured clock (``port_a_rx_clk``, ``port_b_rx_clk`` and
``credit_rx_clk``) drives a free-running 16-bit gray counter in its own
domain. Only the core reset clears it, through the domain's diagnostics
reset, and no link loss, PLL loss or domain reset does. The core samples every
bit through a two-flop synchronizer and, over a window of 2,000 core clocks
(40 us), takes the difference modulo 65536. The register holds the last whole
window, ``kHz = difference x 50``, because each counted clock is half the
forwarded clock and the window is 40 us. So 5,000 counts read 250,000 kHz
for the nominal 250 MHz. A reading is within one count (50 kHz) of the clock
averaged over the window, and the first window after a core reset can read
up to three counts low, because the counter starts two receive clocks after
the core. A stopped clock reads 0 after at most two windows. The credit
clock is measured on PLL_LL's 125 MHz output, so it reads 0 whenever PLL_LL
has stopped.

``PLL_LOCK`` bit 0 is PLL_UL's lock, bit 1 PLL_UR's and bit 2 PLL_LL's, each
through a two-flop synchronizer into ``core_clk``. Bits 31:3 read 0. Bit 0
reads 1 whenever the register can be read, because PLL_UL drives the core
reset.

Read values at the edges
^^^^^^^^^^^^^^^^^^^^^^^^

======================================================= ==============================================================
Condition                                               A read of ``LANE_RESULT`` or ``TRAINING_STATUS`` returns
======================================================= ==============================================================
the receiver trains                                     the last published result, old or new, never a mix
the port's receive domain is in reset or relinks        the held result with status ``0x00``, because the diagnostics
                                                        side is not in reset, as long as the receive clock runs
the receive clock has stopped                           status ``0x03`` after 32 core clocks
PLL loss has stopped the credit clock                   status ``0x03``
the core is in reset                                    status ``0x01``, as for every core register
the USB domain is reset while the read waits            no response, as for every request cut by a USB reset. The
                                                        register bus drops the wait, so no later request can take
                                                        its answer
the first clock after a core reset ends                 0 with the valid bit clear, or status ``0x03`` while the
                                                        diagnostics side is still in its synchronized reset. The
                                                        request is held back until that reset ends, so it is never
                                                        lost or answered twice
the first clock after a receive-domain reset ends       the held result
a count reaches its width                               0, each count wrapping modulo its width, and the sum rule
                                                        of ``LINK_LOSS_x`` holding modulo 256
======================================================= ==============================================================

Device pins
-----------

Every LVDS pair appears at the top level as one port, its true (P) ball. The
ball of every port is in the pin plan.

============================ ===== ========= ================================
Port                         Bits  Direction Use
============================ ===== ========= ================================
``osc_left``                 1     in        25 MHz oscillator, upper-left PLL input
``osc_right``                1     in        25 MHz oscillator copy, upper-right PLL input
``port_a_rx_clock``          1     in        port A forwarded clock, 250 MHz
``port_a_rx_data``           8     in        port A inbound lanes
``port_a_tx_clock``          1     out       port A outbound clock
``port_a_tx_data``           2     out       port A outbound lanes
``port_b_rx_clock``          1     in        port B forwarded clock
``port_b_rx_data``           8     in        port B inbound lanes
``port_b_tx_clock``          1     out       port B outbound clock
``port_b_tx_data``           2     out       port B outbound lanes
``backend_tx_clock``         1     out       back-end forwarded clock
``backend_tx_data``          11    out       back-end lanes
``backend_credit_clock``     1     in        credit clock, 250 MHz
``backend_credit_data``      1     in        credit lane
``sdram_clock``              1     out       SDRAM clock, 100 MHz
``sdram_cs_n``               1     out
``sdram_ras_n``              1     out
``sdram_cas_n``              1     out
``sdram_we_n``               1     out
``sdram_ba``                 2     out
``sdram_address``            13    out
``sdram_dq``                 32    inout
``sdram_dqm``                4     out
``usb_clock``                1     in        60 MHz from the USB FIFO bridge
``usb_data``                 8     inout
``usb_rxf_n``                1     in
``usb_txe_n``                1     in
``usb_rd_n``                 1     out
``usb_wr_n``                 1     out
``usb_oe_n``                 1     out
============================ ===== ========= ================================

There is no reset pin. Every domain is held in reset until its PLL has locked
or its forwarded clock runs.

The SDRAM clock enable is tied high on the board, because its ball was needed
for the USB bridge, which sits beside the clock-capable input of bank 1.

While its domain is in reset, the SDRAM pins idle with the chip select and
command strobes high, ``sdram_dqm`` high and ``sdram_dq`` released, and the
USB pins idle with ``usb_rd_n``, ``usb_wr_n`` and ``usb_oe_n`` high and
``usb_data`` released.

Clocks
------

=================== ========== ==========================================================
Clock               Frequency  Source
=================== ========== ==========================================================
``core_clk``        50 MHz     PLL_UL from ``osc_left`` (VCO 500 MHz)
``sdram_clk``       100 MHz    PLL_UL, forwarded to ``sdram_clock`` by an ODDRX1F at 180 degrees
``usb_clk``         60 MHz     ``usb_clock``
``port_a_rx_clk``   125 MHz    ``port_a_rx_clock`` through bank 7 ECLKSYNCB and CLKDIVF
``port_b_rx_clk``   125 MHz    ``port_b_rx_clock`` through bank 2 ECLKSYNCB and CLKDIVF
``credit_rx_clk``   125 MHz    PLL_LL from ``backend_credit_clock``, 250 MHz edge clock too
``tx_left_clk``     125 MHz    PLL_UL 250 MHz through the left ECLKSYNCB and CLKDIVF
``tx_right_clk``    125 MHz    PLL_UR from ``osc_right``, 250 MHz through the right ECLKSYNCB and CLKDIVF
=================== ========== ==========================================================

Each 125 MHz receive and transmit clock has a 250 MHz edge clock that drives
its IDDRX2F or ODDRX2F cells. Port A's transmitter and the back-end
transmitter share ``tx_left_clk``, and port B's transmitter uses
``tx_right_clk``.

Closure margin
~~~~~~~~~~~~~~

A release is placed and routed on the committed seed and three others. The
requirements' rule stays as it is: every clock meets its frequency, hold
included, on the committed seed and on at least one other seed. On top of
that, every clock of the whole design must reach the least frequency below on
all four seeds, and each seed must pass its own place-and-route report. The
margin leaves room for the spread between placements and for small changes
made after a release. ``core_clk`` must reach 10% above its frequency and
every other clock 5%, because each later change of the core spends some of
the core clock's headroom.

=================== ========== ======= ==========================
Clock               Frequency  Margin  Least on every seed
=================== ========== ======= ==========================
``core_clk``        50 MHz     10%     55 MHz
``sdram_clk``       100 MHz    5%      105 MHz
``usb_clk``         60 MHz     5%      63 MHz
Each 125 MHz clock  125 MHz    5%      131.25 MHz
=================== ========== ======= ==========================

``make margin-check`` applies this rule to the reports of the four seeds, and
``make full`` runs it after the place and route.

Resets
------

Every clock domain has its own reset, asserted asynchronously and released
synchronously two clocks after its source is stable. The sources of a
domain's reset are the lock of its PLL, for a receive domain the forwarded
clock being seen by the core's clock-activity monitor, and its bit of
``SOFT_RESET``. A write of 1 to a ``SOFT_RESET`` bit holds that domain in
reset for 16 ``usb_clk`` cycles (267 ns), and the pulse is generated in the
USB domain by logic that the ``usb_clk`` bit itself does not reset. The bit of
a receive domain starts the link-loss sequence instead of resetting the domain
at once, so the core side of the port's FIFO is reset first, and the link side
stays in reset until the bit has dropped. No port accepts a transfer while the
logic behind it is in reset: a FIFO or handshake side whose other side is in
reset reads as empty, full or busy, a FIFO empties on the reset of either
side, and the first transfer after the reset ends is taken normally.

Five crossings keep an output in a register that only their own side's reset
clears, so that the other side's reset never changes it between two edges.
They depart from that rule by exactly one word or one clock, as below. The
other FIFOs and handshakes follow the rule.

========================== ===================================================================================================
Crossing                   At a reset of the other side alone
========================== ===================================================================================================
TLP FIFO of a host port    A beat that the core writes at the first ``core_clk`` edge after the transmitter's link reset
                           asserts is taken and lost, with the beats already queued. The link loss discards them all anyway.
Back-end frame FIFO        A beat that the drain writes at the first ``core_clk`` edge after the frame path reset asserts is
                           taken and lost, and its frame is replayed with the other unacknowledged frames. The frame path
                           reset asserts with every core reset, so no word is delivered after a core reset.
Trace record FIFO          A record that the capture hands over at the first ``core_clk`` edge after an ``sdram_clk`` reset
                           asserts is taken and lost uncounted, like the records on their way to the ring. The record
                           waiting at the FIFO's output when a core reset asserts is written to the ring after it, ahead of
                           the restart's ``0xFE`` record.
Credit message crossing    A message whose capture the core decided in the clock before a credit receiver reset asserts is
                           presented in the first ``core_clk`` clock after it. It is a whole message that the credit
                           receiver took before the reset, and its fields are cumulative.
========================== ===================================================================================================

================== ==========================================================================================
Domain reset alone Effect
================== ==========================================================================================
``core_clk``       a core restart, described below
``port_a_rx_clk``  link loss on port A, and the same for ``port_b_rx_clk`` and port B
``tx_left_clk``    link loss on port A, and the back-end transmitter trains again. The frame FIFO empties, and the engine replays every unacknowledged frame when the frame path leaves reset, so no unit is lost.
``tx_right_clk``   link loss on port B
``credit_rx_clk``  the credit receiver loses lock, which counts as withheld credit. Every field of the credit message is cumulative and is read again after lock, so no credit or acknowledgement is lost.
``sdram_clk``      the trace writer stops, and the ring is empty afterwards. Events meanwhile are dropped and counted. A readout burst in progress is completed with zero bytes.
``usb_clk``        the register bus and trace readout stop, and a response in progress is lost. The core keeps running. The bridge then waits for the first byte of a new request.
================== ==========================================================================================

A reset of ``tx_left_clk`` or ``tx_right_clk`` alone is used at power-up, on
loss of PLL lock and by ``SOFT_RESET``. A port's relink uses the transmitter's
own link reset, which never touches the shared domain.

The training results and the free-running clock counters of the three
receivers sit under diagnostics resets that the core reset alone drives
(``link_domain_reset`` in each port, and the core reset synchronized into
``credit_rx_clk`` for the credit receiver). A reset of a receive domain alone,
by ``SOFT_RESET``, relink or PLL loss, leaves them as they were, and a core
reset clears them with every count (*Registers / Link diagnostics*).

Core restart
~~~~~~~~~~~~

A core reset, by power-up, PLL loss or ``SOFT_RESET``, loses the command
slots, the status queue, the write buffers and every count, so it is a restart
of all three links and not a link loss.

On both host links the engine sends training blocks with state ``0x5`` until
the link is up again. A bridge that receives state ``0x5`` fails every command
that it has sent without a status, and both sides count commands, slots and
status entries from zero.

On the back end the engine waits until the credit receiver has held lock for
512 core clocks (10 us), notes the restart count of the next credit message,
and sends a restart frame. The wait is longer than a frame time, so a frame
sent before the reset has landed and cannot move the count once it is noted. It sends another
after each ``ACK_TIMEOUT`` until the restart count changes, and no data frame
leaves before that. The flash side accepts a restart frame with a good CRC
whatever the number it expects, counts it as a restart and never as a
rejection, discards every partial command (one whose last unit or abort frame
has not arrived), and then expects number 1. Its freed count restarts from
the number of unit buffers that are free after the discard, and the buffers
of complete commands are added as they free. The engine counts data frames
sent from zero and takes credit only from messages that carry the new restart
count.

Power-up is a core reset, so the first frame on the back end is always a
restart frame.
