Protocol models
===============

The tag and completion protocol of each port is checked in two Murphi models
before the ``read_issuer`` and ``completion_reorder`` RTL is written. The
messages model (``model/tag_messages.m``) follows reads and their completions
as messages between the engine and the bridge. The pipeline model
(``model/tag_pipeline.m``) follows the tag loop clock by clock, with the tag
table, free pool, credit counter, slot counter and quarantine counter, and
only the stalls the specification states. A third model
(``model/backend_messages.m``) follows the back-end frames, their
acknowledgement and replay, the credit messages and the core restart between
the drain arbiter and the flash side. A fourth model (``model/usb_write.m``)
follows the write side of the USB bridge clock by clock against a chip that
may raise ``usb_txe_n`` at any edge. A fifth (``model/read_blocks.m``)
follows the block record and the bytes remaining of one read while its
completer's pieces, an extra overlapping piece and an exact repeat arrive in
any order. A sixth (``model/slot_pipeline.m``) follows the write-buffer
slots of one port clock by clock, with the fill writer, the write pipeline,
the command abort and the hand-off to the drain arbiter. All six are checked
with Rumur.

Running the models
------------------

You run the models with ``make model`` and the planted bugs with ``make
model-check-bugs``. ``model/run_models.py --only <text>`` runs the models or
bugs whose name contains the text. A variant, such as
``slot_pipeline_two_stages``, is a model checked again with a constant
edited, and its edited copy is written to ``build/model``. The targets live in ``model/model.mk``, which the top
Makefile includes, and ``make -f model/model.mk model`` works alone from the
repository root. Generated verifiers and logs go to ``build/model``. The
verifier C code is compiled with ``cc -O2 -mcx16`` and runs two threads.

A model passes only when the verifier exits with status 0, reports ``No error
found`` and prints its state count within 300 s. A Rumur or compiler error, a
missing result, an assertion, an invariant, a deadlock and a liveness failure
all fail the target.

Messages model
--------------

The model has one port with three tags and two write-buffer contexts, each of
which wants one read at a time. A read is one or two 64-byte pieces. At issue
the bridge answers a two-piece read with one completion of 128 bytes or with
two of 64 bytes (byte counts 2 and 1 in pieces), and the completions sit in an
unordered channel until the engine takes them in any order. The host may lose
any completion (which leads to a timeout) or poison it. The link may be lost
at any time. The completions already in the receive FIFO still arrive, and
those still on the link are lost. When the link trains again every completion
still outstanding is discarded, which is the link budget's assumption that
the bridge returns nothing, after training, for a read issued before it.

The generation is 1 bit wide, so an index wraps on its second reuse. The
credit is 4 pieces and the quarantine limit 2, so two quarantined two-piece
reads hold all the credit, as eight quarantined 512-byte reads hold 336 of
the 352 beats in the design. Every completion that arrives is classified as
accepted, poisoned, counted off for a failed command, or a late completion of
a quarantined tag, which is dropped. A completion that finds its tag free or
of another generation is an error in the model, because with quarantine and
the relink assumption none can arrive.

A ghost read identity travels with each completion and tag, so the model
sees which read a completion really belongs to. The checks are:

=========================================== ===================================================
Check                                       Meaning
=========================================== ===================================================
completion placed in another read's buffer  a live tag accepts only its own read's data
byte placed twice                           every piece lands once
read completed with bytes missing           a freed read has every piece
well-formed completion judged malformed     the malformed rule accepts every legal order
credit conserved                            free credit plus every tag's reservation is 4
completions fit in reserved credit          pieces in flight never exceed reserved credit
every issued read holds a live tag          no read waits without a tag
tags and credit return when traffic stops   from every state all tags, credit and contexts can return (liveness)
=========================================== ===================================================

To check return and deadlock, a ``traffic stops`` step turns off new reads,
link loss, lost and poisoned completions. Timeouts, the quarantine timeout,
forced retrains and training stay on. Rumur's liveness check then shows that
from every reachable state all tags and credit return, and its deadlock check
(stuttering) shows that no state is stuck.

Pipeline model
--------------

One rule firing is one core clock, and every stage reads the registers as
they stood at the start of the clock. A completion header is looked up in the
tag table (``lookup_entry``, which the RTL registers one clock ahead with
every change of that clock applied, so it equals a read in the header's own
clock). Its update (``tag_update_*``) is
registered and written into the table in the next clock. When the remaining
bytes reach zero, the tag is freed, its credit and buffer slot are returned
and its index goes back to the free pool one clock after the update. A grant
needs a free index, the read's worst-case credit and a buffer slot, and it
writes the table at the end of its clock. There is no bypass from a pending
update to the lookup, and none from a pending release to the grant. A
completion takes at least two beats (header and one payload beat), so
headers are at least two clocks apart.

The issuer checks a header's byte count and lower address against the read's
length and host address in the clock before the header clock and registers
the result (``lookup_range_fault``). This adds no stage to the model. The
check reads only fields that a grant writes, and it is made against both the
table and that clock's grant and chosen as ``lookup_entry`` is, so every
header clock sees the result that a check of ``lookup_entry`` would give. No
update, release or training changes those fields, and the model has neither
lengths nor addresses. The model was therefore not changed or run again for
it. The split test is made in the same clock from the header, the arrival
gap and the read's length, and reaches the header clock inside
``lookup_range_fault`` and as one registered flag of the header beat, so it
adds no stage either, and the pipeline model was not changed for it.

The inputs of each clock are chosen freely: a completion header for any tag
with pieces outstanding, a lost piece, a timeout, a read request of one or
two pieces and the index it would take, link loss and the quarantine timeout.
The model has three tags, two buffer slots, 4 credit pieces and a quarantine
limit of 2.

=========================================== ===================================================
Check                                       Meaning
=========================================== ===================================================
tag granted while live or quarantined       the free pool holds only free tags
tag granted with an update in flight        no update reaches a newly granted tag
update lost a completion                    every update sees the table written by the one before
tag freed twice                             a tag's credit returns once
free pool matches the tag table             pool bit set exactly when the tag is free
free tag, quarantine and slot counts        each counter equals the count it stands for
credit conserved                            as in the messages model
live tag at link training                   link loss retires every live tag
tags and credit return when traffic stops   liveness, as in the messages model
=========================================== ===================================================

Slot pipeline model
-------------------

The slot model is a file of its own because it shares only the slot count
with the tag loop, which the tag pipeline model already keeps as a counter.
Put into one model, the two state spaces would multiply (41,486 tag loop
states against 107,600 slot states).

One rule firing is one core clock, and every stage reads the registers as
they stood at the start of the clock. A slot is free, filling, complete,
queued or aborted, and is owned by the slot pool, the completion reorder or
the drain arbiter. The issuer allocates the lowest free slot for a command's
next unit, at most one a clock, and the unit's fill piece enters the fill
queue in the same clock. The reorder sees both from the next clock on. A
completion row of a filling slot may be placed in any clock, and the fill
writer writes the next row of the oldest fill piece only in a clock without a
completion row. A placed row spends ``WRITE_STAGES`` clocks in the write
pipeline, and in its last clock it is written into the buffer and counted,
if its slot is still filling. A slot whose rows are all counted is complete.
The oldest slot in allocation order is handed to the drain arbiter when it
is complete and the arbiter is ready, and the arbiter frees it at any later
time.

A command abort may come in any clock for any command that holds a slot or
will allocate one. In its clock no fill row and no completion row of the
command is placed and no slot is allocated for it, and at its end the
command's filling and complete slots become aborted and its queued fill
pieces are dropped. A unit that the drain arbiter takes in the abort clock
is handed off, and the arbiter's withdrawal drops it. An aborted slot counts
no more rows. It leaves the allocation order and returns to the pool only at
the head, in a clock that starts with no row for it in any stage. The command
slot may take a new command at once. There is no bypass from a free, by the
drain arbiter or at the head, to an allocation in the same clock.

The model has two commands of one or two units, two slots and units of two
rows. A unit's fill rows are one run of zero to two rows, and its other rows
come from completions, so a unit can be all fill, all completion, or a fill
piece before or after a completion row. It is checked at three write stages,
and again at two (``slot_pipeline_two_stages``), the timing of the review's
fault B1, in which a row issued in clock 9 is written and counted in clock
11. Ghost fields give each slot an allocation epoch, carried by every row in
flight, the rows written since allocation, and a flag set when the slot's
command is aborted before its unit was handed off.

=============================================== ===================================================
Check                                           Meaning
=============================================== ===================================================
one owner per slot                              a slot is in the allocation order exactly when the
                                                reorder owns it (filling, complete or aborted), and
                                                nowhere else when it is free or queued
slot handed off after its command's abort       no unit of a failed command reaches the drain
                                                arbiter after its abort clock
row written into a slot after it was freed      every row lands in the allocation it was placed
                                                for, never in a free or reallocated slot
row written into a complete unit                no row lands in a complete or queued unit
row written twice                               each row of a unit is written once
unit handed off with a row not written          a handed-off unit has every row written
bytes counted equal rows written                a filling or complete slot has counted exactly the
                                                rows written into it, and is complete exactly when
                                                all are counted
fill row and completion row in one clock        the write port takes one row a clock
fill piece for a slot that is not filling       the fill queue holds only live pieces
slots return when traffic stops                 liveness: with aborts and new commands stopped,
                                                every slot returns to the pool from every state
=============================================== ===================================================

Read block model
----------------

The model follows one read of one to six 64-byte blocks, numbered back from
the block that holds the read's last byte as in ``completion_reorder``. The
first and last blocks may be partial, so each of them weighs one to four
16-byte units and every other block four. At issue the completer splits the
read at block boundaries into pieces of at most 128 bytes, which is up to
three blocks when both end blocks are partial. An extra piece of up to 128
bytes that is not one of the completer's pieces, and so overlaps at least
one of them, may be added, and so may an exact repeat of one of the
completer's pieces. All pieces then arrive in any order.

Each arriving piece is judged as the specification states. Its counted bytes
are its bytes in blocks not yet recorded, and it overlaps when it carries a
recorded block. It fits when the counted bytes do not exceed the bytes
remaining, and it then subtracts them and records its blocks. An overlap
fails the command. The tag is freed when the bytes remaining reach zero, and
a piece that arrives after that is dropped. When every piece has arrived the
model issues the next read, so that no state is stuck.

The variant ``read_blocks_split`` adds pieces split inside a block. The
completer may end one piece inside a block, at any 16-byte unit, and start
the next piece there, and the extra piece may start or end inside a block.
A piece split inside a block fails the command and counts its bytes in
blocks not yet recorded, but records no block. The variant has one to three
blocks, because four took about 300 s.

=============================================== ===================================================
Check                                           Meaning
=============================================== ===================================================
command fails only for an extra piece, a        the completer's own pieces, split only at block
repeat or a split piece                         boundaries, never fail the command
split piece fails the command                   no piece split inside a block is accepted
bytes remaining equal the blocks not yet        while the tag is live, the bytes remaining are the
recorded                                        weights of the unrecorded blocks less the bytes
                                                that split pieces counted, so the tag is freed
                                                exactly when every byte is counted once
tag waits only for the completer's own pieces   once the completer's own pieces have all arrived
                                                the tag is free, so it never times out for them
=============================================== ===================================================

The last two checks hold unless both a piece split inside a block and an
extra piece or a repeat have arrived, and the variant states them so. Checked
without that exception, the variant fails the last check, and its two
shortest counterexamples give the directed scenarios ``extra_split_piece``
and ``split_piece_repeated`` below. A split piece records nothing, so the
block record cannot show that its bytes were counted, and a later piece that
carries the same bytes counts them again. The command has already failed
with SC 0x04 at the split piece, and the tag then waits and times out.

Back-end messages model
-----------------------

The engine side holds a table of retained frames in sequence order, sends
new data frames against its credit and abort frames without credit, replays
every retained frame from the oldest, and runs the restart handshake after a
core reset. The flash side holds its expected number, the pair of expected
number and replay field of the last rejection it counted, its unit buffers
(free, partial or complete) and its freed count. Between them the link is an
ordered channel of two frames on which a frame can be corrupted or lose its
start symbol, which covers a corrupted data, abort or restart frame.

A command has one or two units and may fail after at least one unit has
left, which sends an abort frame. The flash side frees the buffers of a
complete command at any time, discards a partial command on its abort frame,
and on a restart frame discards every partial command and restarts its freed
count from the buffers then free. A core reset loses every engine table while
the frames already on the wire still arrive.

The sizes are the smallest at which frames collide across a wrap and a
replay: sequence numbers modulo 6 with a window of 3, two retained frames,
two engine slots, two flash buffers, and a replay field modulo 2. The
rejection and restart counts are compared only for a change, so the model
keeps each as a flag that is set while the flash side's count differs from
the engine's copy, which is the count modulo 2. The credit difference (freed
count less data frames sent) is kept modulo 6.

Credit messages are cumulative and arrive in order, so a message is modelled
as a read of the flash side's counts at any moment. A late message is a read
taken before later frames arrive, and a lost one is a read never taken. The
credit lane can lose lock, which stops sending, reading and the timer.

The acknowledgement timer is not counted. An expiry is allowed only when no
replay is queued or running, the lock is held, and every frame sent has landed
with its counts seen by the engine. That is what the timer rules give, because
the timeout is at least five frame times, restarts when a replay starts, and
a held lock shows every count within 2 us. A separate fault, an early
timeout while the engine's counts lag, stands for an ``ACK_TIMEOUT`` below
five frame times or a long burst of credit-lane errors. It is the only
source of duplicate frames in the model. The engine sends a further restart
frame only when no restart frame is on the wire and none has been accepted
since it noted the count, which the timer gives in the same way.

Faults (corruption, a lost start symbol, lost lock, a core reset and an early
timeout) are limited to two in each busy period, which ends when traffic
stops and every frame is acknowledged. Ghost state gives every frame its
place in the engine's stream (modulo 12), marks the frames sent before the
latest core reset, and counts restart frames since it.

=============================================== ===================================================
Check                                           Meaning
=============================================== ===================================================
frame accepted out of order                     the flash side accepts exactly the engine's stream, in order, with no loss or duplicate
data frame accepted with no free buffer         no data frame finds the flash buffers full
credit within the free buffers                  engine credit plus its data frames not yet accepted never exceeds the free buffers
data frame sent without a free buffer           the same check, made when a new data frame leaves
frame acknowledged before the flash side        a retired frame, and so a posted status, was accepted by the flash side
accepted it
good frame already accepted counted as a        a duplicate is never counted as a rejection
rejection
acknowledgement timeout replays a frame that    a timeout replays only frames that were lost, never one on its way or accepted
was not lost
restart handshake ends after one frame per      each restart frame that is neither lost nor corrupted is accepted
fault
no more frames held than the window             the retained frames fit the sequence window
engine slots hold every unacknowledged data     a data frame keeps its slot until acknowledged
frame
every frame acknowledged when traffic stops     liveness: from every state the engine can return to running with nothing outstanding
=============================================== ===================================================

The status of a command is posted when its last data frame or its abort frame
is retired, so the retirement check covers the rule that a status follows the
acknowledgement of every frame of its command.

Results
-------

The table gives the run of ``make model`` that added the slot model, with
Rumur v2025.02.02 (the Debian package) and two threads. Run times vary with
the machine's load. The tag models took 79 s and 81 s, and the back-end model
187 s, on a busier machine in the run that added the back-end model. The
``read_blocks_split`` row is from the run that added it, in which every
other model gave the state and rule counts of the table.

======================== ========= =========== ======== =========================================
Model                    States    Rules fired Time     Result
======================== ========= =========== ======== =========================================
tag_messages             213,408   1,437,772   36 s     no error, liveness proved
tag_pipeline             41,486    2,167,285   30 s     no error, liveness proved
slot_pipeline            107,600   454,188     72 s     no error, liveness proved
slot_pipeline_two_stages 52,560    248,364     35 s     no error, liveness proved
read_blocks              643,621   2,412,858   10 s     no error
read_blocks_split        1,384,989 4,359,427   28 s     no error
backend_messages         8,396,568 36,135,814  98 s     no error, liveness proved
usb_write                609       2,436       < 1 s    no error, liveness proved
======================== ========= =========== ======== =========================================

Every cover point of the slot model was hit at both depths (three stages
first, two second): a row counted in the abort clock (35,840 and 21,952
times), a row written into an aborted slot (20,608 and 7,552), an aborted
head waiting for its last write (20,288 and 4,928), a unit handed off in its
command's abort clock (4,096 and 3,072) and a fill row with a second piece
queued (2,720 at both).

Every cover point of ``read_blocks_split`` was hit, among them a piece of
the completer split inside a block and counted (1,241,146 times) and a read
completed by an overlapping piece (58,535). A trial of the variant at four
blocks explored 11,144,590 states in 293 s, too close to the limit, so it
has three.

Every cover point of the back-end model was hit, among them a replay during a
credit stall (704,448 times), a restart that discards a partial command
(7,392), a restart with a complete command held (16,800), a sequence number
wrap (273,632), a duplicate discarded (3,329,472) and an acknowledgement
timeout (81,984).

Every cover point was hit in both models, among them a piece placed ahead of
an earlier piece (10,944 times), a late completion dropped (347,424), the
quarantine limit forcing a retrain (51,840), a timeout with the last update in
flight (75,882) and a tag granted in the clock the link is lost (7,272).

``make model-check-bugs`` plants 27 bugs, each one text replacement (two
for ``write_strobe_ignores_txe`` and ``overlap_counted_in_full``, four for
``abort_mark_late``) in a copy of a model made by
``model/run_models.py``, and runs each with one
thread so the counterexample is the same every time. Every bug was caught.

================================ ============= ================================================ ========
Planted bug                      Model         Caught by                                        Time
================================ ============= ================================================ ========
timeout_frees_tag                messages      completions fit in reserved credit               < 1 s
credit_at_timeout                messages      completions fit in reserved credit               < 1 s
no_quarantine_timeout            messages      deadlock                                         < 1 s
byte_count_against_remaining     messages      well-formed completion judged malformed          < 1 s
relink_keeps_completions         messages      completions fit in reserved credit               < 1 s
grant_quarantined_tag            messages      credit conserved                                 < 1 s
late_tag_update                  pipeline      update lost a completion                         26 s
timeout_at_zero_remaining        pipeline      out-of-range write of slots_free                 1 s
retire_on_link_loss_edge         pipeline      live tag at link training                        < 1 s
train_with_update_in_flight      pipeline      update of a free tag                             1 s
credit_counter_priority          pipeline      credit conserved                                 1 s
abort_mark_late                  slot          slot handed off after its command's abort        4 s
abort_skips_complete_slot        slot          slot handed off after its command's abort        6 s
aborted_free_ignores_pipeline    slot          row written into a slot after it was freed       < 1 s
fill_beside_completion_row       slot          fill row and completion row in one clock         < 1 s
overlap_counted_in_full          read blocks   tag waits only for the completer's own pieces    < 1 s
fit_on_whole_payload             read blocks   tag waits only for the completer's own pieces    < 1 s
overlap_subtracts_whole_payload  read blocks   bytes remaining equal the blocks not yet         < 1 s
                                               recorded
record_before_check              read blocks   command fails only for an extra piece or a       < 1 s
                                               repeat
duplicate_counted_as_rejection   back end      good frame already accepted counted as a         < 1 s
                                               rejection
timer_runs_during_replay         back end      acknowledgement timeout replays a frame that     < 1 s
                                               was not lost
freed_count_restarts_full        back end      credit within the free buffers                   < 1 s
restart_frame_needs_sequence     back end      restart handshake ends after one frame per fault < 1 s
decision_registered_txe          USB write     bridge copy of WR# differs from the pin          < 1 s
byte_taken_txe_high              USB write     every byte pushed is queued or at the host       < 1 s
write_strobe_ignores_txe         USB write     WR# low with TXE# high beyond one edge           < 1 s
strobe_ignores_take              USB write     host receives a byte out of order                < 1 s
================================ ============= ================================================ ========

``overlap_counted_in_full`` is the rule of the design before review row C4:
an overlapping piece that fits by its whole payload and brings a new block
subtracts its whole payload and records nothing. ``fit_on_whole_payload``
counts only the new blocks but still tests the fit with the whole payload.
``overlap_subtracts_whole_payload`` records the blocks but subtracts the
whole payload whenever it fits, and ``record_before_check`` writes the
record before the overlap test, as a missing stage between the record read
and its write would.

The slot bugs are planted in the model at three write stages.
``abort_mark_late`` is the review's fault B1: the abort marks the command's
slots one clock late, from a registered copy of the abort, so a row counted
in the abort clock completes its unit, which is handed off in the next
clock. ``abort_skips_complete_slot`` marks only filling slots.
``aborted_free_ignores_pipeline`` returns an aborted head to the pool
without waiting for its writes. At two stages this bug passes (52,304
states, no error), for the reason given below. ``fill_beside_completion_row``
lets the fill writer take a clock that has a completion row.

The four back-end bugs are the review's faults T1 to T4. The duplicate bug
counts a frame behind ``E`` as a rejection (T1), the timer bug lets the
timeout fire whenever the acknowledgement has not moved, also during a
replay and while frames are on the wire (T3), the freed-count bug restarts
the count at the full buffer count (T4), and the restart bug accepts a
restart frame only when its number is the expected one (T2).

What the models found
---------------------

The specification calls a completion malformed when its byte count exceeds
the bytes still expected for its tag. Because the pieces of one read may
arrive in any order, that rule fails a legal read. A 128-byte read split into
byte counts 128 and 64, with the 64 piece first, leaves 64 bytes expected and
then sees a byte count of 128. The models use the rule below instead.

The first pipeline run retired live tags only in the clock in which the link
was lost. A read granted in that same clock was missed, stayed live through
training and was never failed. Retirement now acts in every clock while the
link is down.

Because quarantine keeps every index out of the free pool until no
completion of it can arrive, no completion ever found its tag free or of
another generation. The generation check is therefore only a second check,
as intended. Note that the unfixed plan (a timed-out tag freed with its
credit) is caught by the credit check before the 1-bit generation can wrap,
so the models do not show the wrap itself.

With 512-byte reads, eight quarantined tags hold 336 of the 352 credit beats,
so no further 512-byte read can issue while the count rule (more than eight)
cannot fire. Progress then rests on the quarantine timeout alone, and the
``no_quarantine_timeout`` bug deadlocks. A port can stall for up to one
completion timeout (64 us) in this case.

What the read block model found
-------------------------------

Both rules that the design had before review row C4 leave a tag waiting
after every piece of its completer has arrived. The old rule subtracts an
overlapping piece's whole payload without recording its blocks. The
first fix written into the specification counted only the new blocks but
kept the fit test on the whole payload. Its counterexample is short: a read
of two blocks is answered by one piece of both, and an extra piece of the
second block arrives first. That piece overlaps nothing, so it is recorded
and subtracted like a good one. The completer's piece then overlaps, its
whole payload exceeds the bytes remaining, and it neither fits nor records,
so the tag keeps the first block's bytes until it times out. The
specification now tests the fit with the counted bytes.

What the read block model leaves out
------------------------------------

The model has one read, one tag and no generations, and six blocks where a
512-byte read can touch nine (seven blocks took 136 s on one thread, against
32 s for six). It has at most one extra piece and one repeat. Poisoned,
unsuccessful and otherwise malformed pieces, timeouts, link loss and the
pipeline between the record read and its write are left out. The record is
read as the header arrives and written in the header clock, which
``doc/microarchitecture.rst`` argues is safe because every piece that writes
the record has a payload beat. Pieces start and end at block boundaries. A
piece split inside a block is not modelled, because it records a block that
it only partly brought, and the specification states that such a read times
out. Byte weights of 16 bytes stand for the doubleword offsets of the design.

What the slot pipeline model found
----------------------------------

The write pipeline's depth decides which of the abort rules matter, and the
specification does not give it. The abort stops every placement of the
command in its own clock, so the last row of an aborted slot was placed in
the clock before, and it is written ``WRITE_STAGES - 1`` clocks after the
abort clock. At one stage, the write stage that ``completion_reorder`` has
today, that row lands in the abort clock itself. No row then reaches an
aborted slot, the head never waits, and the rule that an aborted slot counts
no more bytes only means that the mark wins over a unit completed in the
abort clock (at one stage the covers ``row written into an aborted slot``
and ``aborted head waits for its last write`` are not reached, which Rumur
counts as an error, so that size is not among the runs). At two stages the
head does wait, but a free without the wait would fall on the edge that
writes the row, before any allocation can see the slot. Only from three
stages on does a slot freed without the wait take a row after it was freed,
which is why the planted free is caught at three stages and not at two.

The shortest counterexample to the review's fault B1 needs no fill. A unit
of two completion rows whose last row is written and counted in the abort
clock completes, and with the mark one clock late it is handed to the drain
arbiter in the next clock. The fault is in the mark's timing, so the fix
covers completions and fills alike. The same hand-off follows when the mark
spares complete slots, for a unit that completed while the drain arbiter
held ``unit_ready`` low.

Three points are open in the specification. It does not say whether a unit
that the drain arbiter takes in the abort clock is handed off or aborted.
The model follows ``completion_reorder``, in which the hand-off wins and the
withdrawal drops the unit. *Fill pieces* says that no row of an aborted
command is written after the abort clock, while rows already in the write
pipeline are written into the aborted slot later (not counted), which is
what *Write buffer* allows. And it does not say whether ``FILL_BYTES``
counts those late rows.

What the slot pipeline model leaves out
---------------------------------------

The model has two slots, where the design has eight, and units of two rows
with at most one fill piece each, where a unit has 256 rows and any number
of pieces. Three slots did not finish in 400 s, and units of three rows at
three stages passed 800,000 states in four minutes without finishing. Rows
are whole, so a fill piece and a completion that share a row through their
doubleword lanes are not modelled, nor the rotation that spills a
completion into one more row. Completion rows arrive one at a time in any
order, without header clocks, tags, credit or timeouts, and a command's
failure is the abort alone. The issuer may start units of the two commands
in any interleaving, which is more than the walker gives. The drain
arbiter's frames, acknowledgements and withdrawal are a release at any
time, and ``FILL_BYTES`` is not modelled.

What the back-end model found
-----------------------------

The first runs let the engine send a further restart frame whenever none was
on the wire. Four restart frames were then accepted before the engine read a
count, the restart count (modulo 4 in the model, 16 in the design) came back
to the noted value, and the engine never left the handshake. The design is
safe only because it resends after ``ACK_TIMEOUT``, by which time a held lock
has shown it every accepted restart. The model now allows a further restart
frame only when none has been accepted since the count was noted.

The engine must not note the restart count while a frame sent before the
core reset can still land, because an old restart frame accepted after the
noting looks like the answer to the new one, and the flash side would then
expect number 1 while new frames count from an earlier point. The model
notes the count only when no such frame is on the wire. The specification
now makes the engine wait 512 core clocks (10 us) of lock, more than one
frame time, before it notes the count.

Under the timer rules no duplicate reaches the flash side at all, because a
timeout needs every frame landed and every count seen. Duplicates appear only
with an early timeout (an ``ACK_TIMEOUT`` below five frame times, or counts
held back by credit-lane errors), which the model keeps as a fault. The T1
rule is what keeps such a timeout harmless.

The flash side's last counted pair (``E`` and the replay field) outlives
``E``. After the numbers wrap with no replay in between, a new error at the
same ``E`` and replay field is not counted, and only the timeout recovers it.
The model clears the pair when ``E`` advances, and the specification now
says so.

What the back-end model leaves out
----------------------------------

The back-end model has one port and one command at a time, of one or two
units. It has no payload and no CRC values, only a corrupt flag. Sequence
numbers are modulo 6 with two frames retained, so the design's 12-bit numbers,
64-entry table and 16-data-frame limit are checked only in this scaled form.
The replay field is modulo 2 and the rejection and restart counts modulo 2,
so a wrap of those counts is covered but their design widths are not. At
most two faults occur in each busy period. The training blocks after four
replays without progress are not modelled, because they only delay the
replay. A command that fails after its last unit has left, the abort frame's
unit count, the withdrawal of queued units and the credit stall events are
not modelled. Credit messages are reads of the flash side's counts, so a
message that carries a count older than one already read cannot occur, as on
the real lane. Time is not modelled, and the timer is the abstraction given
above, so the model shows that a timeout during a replay replays frames that
were not lost but not how much rate that costs.

Rules for the specification
---------------------------

The models assume the rules below. The specification does not state them
yet, and the RTL must follow them.

1. A completion is malformed when its byte count exceeds the read's length,
   when its payload exceeds its byte count, or when its payload exceeds the
   bytes still expected for its tag. The byte count is not compared with the
   bytes still expected.
2. A completion's tag update is written into the tag table in the clock after
   its header beat, so that the next header of the same tag (two beats later
   at the earliest) sees it. A completion that ends in its header beat is
   followed by a clock without a beat for this reason. A later write needs a
   bypass from the pending update to the lookup.
3. A live tag whose remaining bytes are zero is neither timed out nor retired
   by link loss. It is freed in the next clock as usual.
4. While the link is down, every live tag with bytes outstanding is retired
   in each clock, so a tag granted in the clock the link is lost is retired
   too. A grant needs the link up at the start of its clock.
5. Training releases the quarantined tags only when no completion is between
   its header beat and its tag release.
6. The credit, free-tag, quarantine and slot counters add every source of a
   clock in one update, so a return and a reservation in one clock both count.
7. After a poisoned completion, the remaining completions of its tag are
   counted off and not placed. The tag is freed when they have all arrived,
   or quarantined when it times out.
8. A requested retrain proceeds even if the quarantine empties while live
   reads finish.
9. ``DROPPED_CPL`` counts late completions of quarantined tags. A completion
   for a free tag or another generation is also dropped and counted, but it
   means the bridge broke the relink assumption.

What the models leave out
-------------------------

Both models cover one port. They leave out the second port, descriptor
fetches, the lower-address and placement arithmetic, the requester ID,
unsuccessful and malformed completions from a faulty bridge, the drain
arbiter, and time itself (timeouts fire at any moment). A context wants one
read at a time, so a command of several reads and its failure across them are
not modelled. The messages model has no clock, and the pipeline model has no
generations, no data and no splits other than 64-byte pieces. The read block
model has no piece whose payload exceeds 128 bytes or its byte count, which
counts its whole payload and records nothing.
Liveness is shown as reachability from every state, with no fairness, so a
schedule that starves one read forever is not excluded.

Directed scenarios
------------------

The read block counterexamples give two top-level scenarios, which the
``unit-tagloop`` overlapping-piece tests and ``error_overlap_completion``
follow.

overlap_counted_in_full
  Issue a 512-byte read at doubleword offset 4. Deliver the piece of its
  first block (60 bytes), then an extra piece of its first two blocks (124
  bytes), then the rest of the completer's pieces. The command fails with SC
  0x04, the tag is freed when the last real piece arrives, and no timeout or
  quarantine follows.

fit_on_whole_payload
  Issue a 128-byte read at a 64-byte boundary, answered by one 128-byte
  piece. Deliver an extra 64-byte piece of its second block first. The
  128-byte piece fails the command with SC 0x04 and frees the tag.

The split variant gives three more, which the ``unit-tagloop`` split tests
named after them follow. The first comes from its planted bug ``split_records_blocks``, which is the
behaviour before the split test. Its counterexample is a read within one
block answered in two pieces split inside it, given here at the size of the
specification's example. The other two come from the variant checked
without its exception.

split_inside_block
  Issue a 128-byte read at ``0x1000`` and answer it with ``[0x1000,
  0x1020)`` (byte count 128) and then ``[0x1020, 0x1080)`` (byte count 96).
  The first piece fails the command with SC 0x04, both pieces are traced as
  malformed, and the tag and credit return with no timeout.

extra_split_piece
  Issue a 64-byte read at ``0x1000``, answered by one 64-byte piece. Deliver
  first an extra piece ``[0x1000, 0x1020)`` with byte count 64. It fails the
  command with SC 0x04 and counts 32 bytes, the 64-byte piece then does not
  fit, and the tag times out and is quarantined.

split_piece_repeated
  Issue a 48-byte read at ``0x1000`` and answer it with ``[0x1000, 0x1020)``
  (byte count 48) and ``[0x1020, 0x1030)`` (byte count 16). Deliver the
  second piece twice and then the first. The second piece fails the command
  with SC 0x04, its copy counts its 16 bytes again, the first piece does not
  fit, and the tag times out and is quarantined.

Each counterexample is kept as a directed test in ``tests/cases`` under the
name ``model_<bug>.case``. Register names are the specification's, and a
64-byte aligned read reserves 5 credit beats.

timeout_frees_tag
  Issue one 64-byte read on port A and delay its completion past the
  timeout. The command ends with SC 0x22, ``quarantined`` is 1 and neither
  ``TAGS_FREE_A`` nor ``CREDIT_FREE_A`` rises. The late completion is dropped
  and counted, and then the tag and credit return.

credit_at_timeout
  Issue one 64-byte read, hold its completion and lose port A's link. The
  command fails with SC 0x22 and ``CREDIT_FREE_A`` stays 5 beats short until
  the link trains. The completion is never delivered.

no_quarantine_timeout
  Issue one 64-byte read, drop its completion for good and stop traffic. The
  read times out, and one further timeout later port A asks for a retrain.
  After training every tag and all credit have returned.

byte_count_against_remaining
  Issue a 128-byte read at a 128-byte-aligned address, split it into byte
  counts 128 and 64, and deliver the 64 piece first. Both pieces are placed,
  the command succeeds and ``DROPPED_CPL_A`` does not change.

relink_keeps_completions
  Issue one 64-byte read, hold its completion in the bridge model and lose
  the link. After training the tag and credit are released and the bridge
  model discards the held completion.

grant_quarantined_tag
  Let a 64-byte read time out and queue a second read at once. The second
  read takes another index, and the late completion of the first is dropped
  while the second completes.

late_tag_update
  Split a 128-byte read into two 64-byte completions and deliver them back
  to back (header, payload, header, payload). The tag is freed in the clock
  after the second update and the command succeeds with no timeout.

timeout_at_zero_remaining
  Set ``CPL_TIMEOUT`` so that a 64-byte read times out in the clock after its
  completion's update. The command succeeds, ``quarantined`` stays 0 and the
  slot, tag and credit counts return to their reset values.

retire_on_link_loss_edge
  Queue a 64-byte read and stop port A's receive clock so that
  ``rx_link_up`` falls in the clock of the grant. The tag is quarantined,
  the command fails with SC 0x22, and the tag and credit return at training.

train_with_update_in_flight
  Lose the link in the clock a 64-byte read is granted, deliver its
  completion from the receive FIFO right after, and train as fast as the
  bridge model allows. The tag is freed once, and the tag and credit counts
  return to 32 and 352.

credit_counter_priority
  Queue a second 64-byte read behind a first so that the first tag is freed
  in the clock the second is granted. ``CREDIT_FREE_A`` is 5 beats below 352
  while the second read is outstanding and 352 after it.

The slot counterexamples give the directed tests below, for the
``completion_reorder`` unit bench, which can drive ``command_abort_valid``
and ``unit_ready`` in a chosen clock, and for the top level where noted.
Each also runs the write-port check, so a row written after its slot was
freed, or a doubleword written twice, fails it. The first is covered by the
abort sweep of the ``unit-tagloop`` fill group and by
``bit_bucket_abort_fill`` at the top level. The other three are not written
as directed tests.

abort_mark_late
  Allocate two units of one command, place both rows of unit 0's
  completions, and raise ``command_abort_valid`` in the clock in which the
  last row is written. Unit 0 is not offered on ``unit_valid``, and both
  slots return to the pool once. The fill form is the review's case at the
  top level: a 4 KB Bit Bucket then a 4 KB data block, whose read is
  answered by a one-doubleword unsuccessful completion so that the abort
  falls after the fill's last row is placed and before it is written (a
  poisoned 128-byte completion holds the write port for 8 clocks and never
  lets it). The command fails with SC 0x04, no data frame leaves,
  and the next command reuses the slot with correct data.

abort_skips_complete_slot
  Hold ``unit_ready`` low, complete both units of a two-unit command, abort
  the command and then raise ``unit_ready``. No unit is handed off and
  ``slots_free`` returns to 8.

aborted_free_ignores_pipeline
  Abort a command in the clock after a completion row of its oldest slot is
  placed. The slot is not allocated again before that row has been written,
  and a second command that waits for a slot gets it after that clock.

fill_beside_completion_row
  Queue a fill piece of one unit while completions of another unit arrive
  back to back. Fill rows are written only in clocks without a completion
  row, the fill finishes in the gaps, and every doubleword of both units is
  written once.

The back-end counterexamples give the directed tests below. Their case files
are not written yet, and each needs the flash model's fault controls.

duplicate_counted_as_rejection
  Set ``ACK_TIMEOUT`` below one frame time (200 core clocks), send one
  single-unit command and let the flash side accept its frame. The timeout replays the frame, the
  flash side discards the copy as a duplicate, ``BACKEND_REJECTIONS`` stays
  0, no second replay starts and the command succeeds.

timer_runs_during_replay
  Send one single-unit command with ``ACK_TIMEOUT`` at its reset value and no
  fault. ``BACKEND_ACK_TIMEOUTS`` and ``BACKEND_REPLAYS`` stay 0. Then
  corrupt one frame with two frames behind it, and check that the replay
  that follows is the only one and that no acknowledgement timeout occurs.

freed_count_restarts_full
  With two flash buffers, complete a single-unit command whose buffer the
  flash side keeps, then reset the core. After the restart the freed count
  is 1, one frame leaves, and the second waits until the flash side frees
  the held buffer.

restart_frame_needs_sequence
  Send frames until the flash side expects a number other than 0 or 1, then
  reset the core. The first restart frame is accepted, ``BACKEND_RESTARTS``
  advances by one, exactly one restart frame is sent, and frames start again
  from number 1.

USB write model
---------------

One rule firing is one ``usb_clk`` edge. At the edge the chip takes the byte
on the pins when ``usb_wr_n`` and ``usb_txe_n`` are both low. The bridge then
decides the strobe for the next edge from ``usb_txe_n`` of this edge, and
updates its three-byte queue, ``write_candidate`` and the registered
``usb_txe_n`` from the values before the edge, as ``usb_bridge`` does. The
inputs of each edge are chosen freely: ``usb_txe_n`` for the next edge and
whether the byte source has a byte. Bytes carry their place in the response
modulo 4, which shows a byte lost, repeated or reordered, because at most
three are queued.

=============================================== ===================================================
Check                                           Meaning
=============================================== ===================================================
host receives a byte out of order               every byte the chip takes is the next one of the
                                                response
WR# low with TXE# high beyond one edge          ``usb_wr_n`` is high from the second edge of a
                                                stretch with ``usb_txe_n`` high
bridge copy of WR# differs from the pin         the strobe that the bridge rebuilds from its
                                                registers equals the one on the pins
queue head is the oldest byte not taken         the head is the next byte for the host, or the one
                                                just taken if the bridge has not yet seen it
queue holds consecutive bytes                   the queued bytes are in order
every byte pushed is queued or at the host      no byte is dropped between the source and the host
a byte can always move (liveness)               from every state a byte can still be taken
=============================================== ===================================================

The covers ``byte taken with the queue full`` (8 times), ``byte refused``
(104 times) and ``strobes at two edges running after a take`` (40 times) were
all hit. Any ``usb_txe_n`` pattern is allowed, so the model also covers a
refusal at one edge followed by a free edge, the case that broke both
earlier attempts at a launch on every clock. A planted bug that decides the
strobe from the registered ``usb_txe_n`` is caught at once, because the pin
and the bridge's copy part. A byte chosen without the flag was also tried as
a fault (the byte after the one on the pins whenever a strobe is on them),
and the model found it equivalent, because no strobe follows a refusal. The
bridge sends that byte, so its data path does not depend on ``usb_txe_n``.

The model leaves out the read side, ``usb_oe_n``, the data bus turnaround,
the response header and the stream word ahead of the queue, which only
decide when a byte is offered. It checks one response without an end, so
the last byte and the return to receiving are not modelled.

