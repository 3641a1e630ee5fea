Design review
=============

The architecture plan was reviewed before design work by readers who had only
the requirements and the plan, and who worked concrete cases through it. A
second reading of the plan and the requirements added cases S1 to S5, a
review of the back-end acknowledgement and core restart added T1 to T6, a
review of the SGL Bit Bucket change added B1 to B5, and a review of the link
bring-up diagnostics change added D1 to D5. That reading also had the
landed specification, clock plan and RTL of the receivers, the register bus
and the USB bridge. A review of the change that keeps the eye search on the
centre of the eye through a status change of the peer added E1 to E5, and it
also had the landed specification, link budget, testbench notes and receiver
RTL. A review of the completion split check and the core clock headroom
added F1 to F3, with the landed specification, completion reorder and read
issuer RTL, floorplan and release 1.3 run record. Rows
C1 to C4 are faults of the landed design, found by tests, by the
reset-domain check and by working a case through the completion rules, and
not review findings. Each row
gives the failing case on the unfixed plan, its severity, the fix now in the
specification, and the tests or runs that would fail on the unfixed design.
Test names are case files in ``tests/cases`` (top level), make targets (unit
tests) and protocol-model bugs (``make model-check-bugs``). Where a row is
covered only in part, the part that no test checks is named.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 28 30

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A tag times out, its index is reused eight times within about 300 us, and the 3-bit generation wraps. The late 512-byte completion passes every check and lands in another command's unit.
     - high
     - Timed-out and link-retired tags are quarantined outside the free pool until their bytes arrive or the link retrains. More than eight force a retrain.
     - Messages model, bug ``timeout_frees_tag``. ``unit-tagloop`` directed R1. ``error_late_completion``.
   * - R2
     - A timed-out tag never has a last completion, so its credit leaks. Returning it at the timeout lets late completions use space granted to new reads.
     - high
     - The reservation stays with the quarantined tag and returns at its release.
     - Messages model, bug ``credit_at_timeout``. ``unit-tagloop`` directed R2. ``error_timeout`` ends with all 352 beats returned.
   * - R3
     - PRP1 = 0x1_2345_6104. The first completion has lower address 0x04, which a check against slot offset 0 calls malformed.
     - high
     - The tag holds host address bits 6:2, the check uses host address + length - byte count, and placement uses the slot offset.
     - ``r3_prp1_offset``. ``unit-tagloop`` directed R3 and its planted fault (check against the slot offset).
   * - R4
     - A unit of data blocks of 1000 and 3096 bytes. A 512-byte read crosses the first block's end and fetches 24 foreign bytes.
     - high
     - Reads stop at the end of each PRP entry or data block. SGL data blocks must be DW aligned.
     - ``r4_prp_entry_boundaries``, ``sgl``, ``sgl_bad``. ``unit-tagloop`` directed R4. ``unit-context`` SGL extents.
   * - R5
     - A 9-beat completion commits at once and the gray write pointer changes three bits in one clock.
     - high
     - The published pointer advances one beat per receive clock. Every asynchronous FIFO asserts a one-bit change per source clock.
     - ``unit-host-link`` pointer check (a planted whole-TLP jump fires the assertion) and FIFO test (planted binary pointers fire it). ``r5_drifting_clocks`` with assertions on.
   * - R6
     - Credit is withheld, command 7 fails, and its queued slots go to command 9, whose data is then sent as command 7's unit.
     - high
     - One owner per slot. The drain arbiter withdraws a failed command's queued units and sends an abort frame if any unit left.
     - ``error_poison``, ``error_bad_status``, ``error_timeout`` with credit stalls. ``unit-backend`` withdrawal tests. ``unit-context`` status only after withdrawal.
   * - R7
     - A token error while committed commands sit in the receive FIFO. Flushing loses them, and a status entry in the transmit FIFO is lost.
     - high
     - Committed TLPs are drained. Cumulative counts are exchanged at training, and each side resends what the other has not counted.
     - ``error_link_loss``, ``full_mixed`` (an MRd granted in the clock of a loss must not leave after the relink). ``unit-context`` (45 link drops with resend). Bridge-model loopback test.
   * - R8
     - The receive clock stops and its side of a FIFO is reset, so the gray pointer clears several bits at once.
     - high
     - Each port FIFO resets in sequence, core side first, released on a synchronized ready from the link side.
     - ``unit-host-link`` receiver test (clock stopped with a TLP partly published). ``reset_port_a_rx`` (a soft reset and a stopped clock in mid-traffic) and ``reset_port_b_rx``. ``unit-host-link`` FIFO and handshake tests reset each side alone in mid-stream, and the planted one-sided resets fire their assertions.
   * - R9
     - Port A's relink resets the shared ``tx_left_clk`` domain and cuts a port B frame at symbol 300.
     - medium
     - Each host transmitter has its own link reset. The domain reset is used only at power-up and on PLL loss.
     - ``error_link_loss`` (port A loses its link twice while both ports drain). ``unit-host-link`` transmitter relink. ``reset_tx_left`` resets the shared domain itself in mid-traffic, and the frames lost with the frame FIFO are replayed.
   * - R10
     - An SGL Segment descriptor that points to itself never ends.
     - medium
     - A per-command segment limit ends the walk with SC 0x0D.
     - ``r10_sgl_cycle``. ``unit-context`` segment limit.
   * - R11
     - 32 commands need 160 FIFO beats and ten reads at 64-byte splits 400 more, which exceeds 512.
     - medium
     - 160 beats are reserved for commands and 42 per 512-byte read, so eight reads are in flight.
     - ``r11_credit_budget``. ``unit-tagloop`` directed R11 (eight reads hold 336 beats).
   * - R12
     - 64-byte completions on both ports give 231 MB/s of completion records.
     - medium
     - One record per read and a writer limited to 160 MB/s.
     - ``r12_trace_rate`` (full list): both ports at line rate with 64-byte completions, every event counted as a record or in a drop marker, the writer's spacing at least five core clocks and its rate at or below 160 MB/s. ``unit-trace`` flood at the rate limit, with drop markers.
   * - R13
     - 748 symbols less 4 overhead symbols leave 4092 bytes.
     - low
     - 2 header symbols, 745 payload symbols and 1 CRC symbol.
     - ``r13_frame_length`` (the flash model checks every frame's length). ``unit-backend`` symbol-by-symbol check.
   * - R14
     - One PLL cannot feed both sides' edge clocks.
     - low
     - PLL_UR takes a second oscillator copy on A24 for the right transmit edge clock.
     - Place-and-route run, PLL and ECLKSYNCB sites in the run record.
   * - S1
     - Eight misaligned 512-byte reads lose their completions. Their quarantined tags hold 336 of 352 beats, no 512-byte read can issue, and the count rule never fires.
     - high
     - A tag still quarantined one timeout after entering quarantine forces a retrain, after the live reads finish.
     - Messages model, bug ``no_quarantine_timeout`` (deadlock). ``unit-tagloop`` second-timeout retrain. ``error_timeout``.
   * - S2
     - An abort frame waits for credit that the flash side may only return after the abort, and consumes a credit that is never returned.
     - high
     - Abort frames need and consume no credit, and the flash side always accepts one.
     - ``unit-backend`` abort at zero credit. Flash model rejects a data frame beyond credit.
   * - S3
     - A corrupted back-end frame fails its CRC at the flash side, but the engine has freed the slot and reports success.
     - high
     - Every frame is numbered and held, with its slot, until the credit message's acknowledgement passes it, and is replayed on a rejection or an acknowledgement timeout. Success is posted only after every frame of the command is acknowledged.
     - Back-end model, every check. ``unit-backend`` replay after a rejection and after a timeout. ``s3_payload_bit_flip``, ``backend_lost_start``, ``backend_abort_corrupt``, ``backend_replay_failing``, where the testbench also fails a status that arrives before its frames are acknowledged.
   * - S4
     - The receive clock stops while a passed TLP is being published, and the core waits for its missing beats.
     - high
     - The core starts a TLP only when all its beats are published. A partial TLP is discarded at link loss, and a command counts as committed only when the context has accepted it.
     - ``unit-host-link`` receiver test (clock stopped with 7 beats unpublished, and a link loss one clock before, in and one clock after a TLP's CRC verdict, with its planted fault that ignores the verdict).
   * - S5
     - A core reset loses the slots, the status queue and the counts, so the relink cannot restore them, and the back end sees false credit.
     - high
     - The specification defines a core restart signalled on all three links. The host links send state 0x5, the bridge fails every command sent without a status, and the back end sends a restart frame.
     - ``reset_core`` (a core reset in mid-traffic on both ports, every command ends exactly once), ``restart_sequence`` (T2, the flash side expects a number far from 1) and ``restart_flash_buffers`` (T4, the flash side holds complete and partial commands).
   * - T1
     - A duplicate counted as a rejection makes every frame go out twice while the acknowledgement still moves.
     - high
     - A frame behind the expected number is discarded and acknowledged again, never counted.
     - Back-end model, bug ``duplicate_counted_as_rejection``. Flash model loopback test. ``t1_duplicate_frames`` (full list): acknowledgements held past the timeout, 8 duplicates, 112 frames for 104 units.
   * - T2
     - Restart frames numbered 0 are discarded as out of sequence, and no data frame ever leaves.
     - medium
     - A restart frame with a good CRC is accepted whatever the expected number.
     - Back-end model, bug ``restart_frame_needs_sequence``. The flash model expects a random number before the first restart frame in every top-level case. ``restart_sequence`` (a core restart at the top level while the flash side expects a number far from 1).
   * - T3
     - The acknowledgement timeout fires during an ordinary replay and replays frames already accepted.
     - medium
     - The timer restarts when a replay starts and holds while a replay is queued or running or the link trains. The timeout is at least five frame times.
     - Back-end model, bug ``timer_runs_during_replay``. ``unit-backend`` timeout replay, and the replay test's held acknowledgement (a timer planted to run during a replay is caught). ``t3_rejection_full_fifo``, which allows no timeout replay.
   * - T4
     - The freed count restarts at the full buffer count and over-credits the flash side.
     - medium
     - The count restarts from the buffers free after the discard of partial commands.
     - Back-end model, bug ``freed_count_restarts_full``. Flash model loopback test (a planted full restart of the count is caught). ``restart_flash_buffers`` (a core restart at the top level with complete and partial commands in the flash buffers).
   * - T5
     - The abort frame's unit count overflows at 1024 units.
     - low
     - The abort frame carries the units sent in 11 bits.
     - ``unit-backend`` drain test: a 1024-unit command withdrawn after its last acknowledgement sends an abort frame of 1024 units (a count cleared at that acknowledgement is caught). ``t5_abort_1024_units`` (full list): every unit of a 1024-unit SGL command is sent and acknowledged before its late last segment fails it with SC 0x0F, and the abort frame counts 1024 units. The walker no longer holds back a command's last extent, which had kept this case at 1023 units. ``abort_after_last_ack`` (CI): eight commands abort after their last acknowledgement.
   * - T6
     - A core reset was called both a link loss and a restart.
     - low
     - A core reset is a core restart only.
     - Specification text, no test.
   * - C1
     - A 512-byte read split at 64-byte boundaries. Piece 3 arrives twice while piece 6 of the same length is still missing. Byte count, lower address and payload all pass, the copy is counted as piece 6's bytes, and the read completes with 64 bytes missing, so a wrong unit is drained with a success status. The late real piece is then dropped, or fails as too long when the lengths differ.
     - high
     - Each tag records the 64-byte host blocks that its good completions brought. A completion that carries a byte of a recorded block is malformed (SC 0x04), and one that brings no new block is left out of the bytes remaining, so the read still completes and its tag returns.
     - ``error_duplicate_completion`` (fails on the unfixed design with a wrong byte in a drained unit). ``unit-tagloop`` directed, four repeated-piece tests, and its planted faults ``no_block_check`` and ``repeat_counted``.
   * - C2
     - A FIFO or handshake side is cleared by another domain's reset through a reset synchronizer, which asserts at any point of the consumer's clock. At a back-end, transmit, credit or SDRAM reset, flops that sample the same output can take different values of it: the drain's skid buffer can then duplicate or drop a beat of every later frame, a cut frame's tail can enter the frame FIFO without its start, an acknowledgement count can be taken in part, and a trace record can be stored as a mix of two entries.
     - high
     - Every output that a consumer samples across such a reset comes from a register of the consumer's clock that the crossing's reset does not clear (a registered FIFO ready, a FIFO output register, a registered handshake capture), and a reset read as data passes a two-flop synchronizer.
     - ``make cdc`` reset-domain table in the clocking plan: 9 boundaries marked as hazards on the unfixed design, none after the fix, and the planted fault ``frame-ready-unregistered``. ``unit-backend`` skid count assertion. ``unit-host-link-registered-outputs`` shows the one word or one clock that each register keeps, which the specification states, and ``make mtbf`` gives the MTBF of the single flops that sample the reset. No simulation shows the race itself.
   * - C3
     - The SDRAM controller took a request into its request register during the 200 us power-up wait, and the ring counts a record as written when its burst is taken. About 19 us after power-up, with ``SDRAM_STATUS`` at 0, ``TRACE_WRITE_POINTER`` and ``TRACE_RECORDS`` read 1, although the start record still waits.
     - low
     - The controller takes no request until the SDRAM is initialised, so the first records wait in the ring's writer, the crossing FIFO and the queue, as the specification states.
     - ``unit-control-trace-init`` (3 of 4 on the unfixed design, 4 of 4 after).
   * - C4
     - A 512-byte read at doubleword offset 4 touches nine blocks, the first of 60 bytes and the last of 4. The piece of the first block arrives, then an extra piece of the first two blocks (124 bytes). It fails the command with SC 0x04 but is subtracted in full and records nothing, so the completer's remaining pieces leave 4 bytes expected. The tag times out and is quarantined, and since no further piece comes it forces a retrain of the whole port one timeout later. A fit test on the whole payload alone still fails: an extra 64-byte piece of the second block of a 128-byte read, arriving before the completer's single 128-byte piece, leaves that piece unfit. Placing a piece's blocks by its lower address fails as well: the same extra piece with a wrong lower address names blocks that are not recorded, is subtracted in full and leaves the tag to time out.
     - medium
     - A completion counts only its bytes in blocks not yet recorded, fits when those do not exceed the bytes remaining, subtracts them, and records its blocks when the overlap is its only fault. A piece's blocks are placed by its byte count and the read's end gap, kept per tag by the issuer, and never by its lower address, which is only checked. The count is summed as the header beat arrives and registered.
     - Read block model, bugs ``overlap_counted_in_full`` and ``fit_on_whole_payload``. ``unit-tagloop`` overlapping-piece cases, among them blocks 0 and 1 with a wrong lower address. ``error_overlap_completion``.
   * - B1
     - Command X is a 4 KB Bit Bucket then a 4 KB data block. Unit 1's completion is poisoned and the abort comes in the clock after the fill's last row was issued. The row is written and counted in the next clock, unit 0 completes and is handed to the drain arbiter, and the slot, already given up by the abort, returns to the pool a second time, so it has two owners.
     - high
     - In the abort clock each filling or complete slot of the command is marked aborted, and the command's fill rows are no longer placed. An aborted slot counts no more bytes, is never handed off, and returns to the pool at the head of the allocation order once no write for it is left in the one-stage write pipeline. A hand-off that completes in the abort clock itself stays with the drain arbiter, which withdraws the unit.
     - Slot pipeline model, bugs ``abort_mark_late``, ``abort_skips_complete_slot`` and ``aborted_free_ignores_pipeline`` (the last caught only with three write stages). ``unit-tagloop`` fill group, the abort swept around a 4 KB fill's last row, and its planted fault ``fill_counted_after_abort``. ``bit_bucket_abort_fill`` at the top level.
   * - B2
     - Block RAM starts at zero and a fill often follows a fill, so a fill that counts its bytes but never raises its write enable passes the byte comparison. A 20-byte block then a 4076-byte Bit Bucket whose first row enables all four lanes zeroes bytes 16 to 19.
     - medium
     - A fill row enables only the doublewords of its piece. A check on each port's write-buffer port requires every doubleword of each unit handed off to be written exactly once after its slot was allocated.
     - The write-port check of the top-level testbench, in every case, and that of ``unit-tagloop``. ``bit_bucket_behind_fill`` (a first fill row on all lanes is caught as a doubleword written twice). ``unit-tagloop`` fill group, the 20-byte block behind queued fills, and its planted faults ``fill_first_row_all_lanes`` and ``fill_last_row_all_lanes``.
   * - B3
     - The enable is cleared over USB while ten SGL commands with Bit Buckets are committed. Walks that started before the write succeed and later ones fail with SC 0x11, and nothing tells which walk saw which value.
     - medium
     - The walker samples the enable in the clock in which it takes a walk, and the command-started trace record carries the sampled value in DW3 bit 1. The interface document says that a walk starting while the write settles may see either value.
     - ``bit_bucket_control``: each command's outcome predicted from its command-started record while ``SGL_CONTROL`` is cleared and set again. ``unit-context`` walker cases with the enable changed in and after the walk-start clock, and the planted faults that sample it every clock or a clock early.
   * - B4
     - A 4 MB command whose own descriptor is a Bit Bucket, handed over whole, has a length of 4,194,304 bytes, which a 13-bit extent length reads as 0. The unit never completes and no timeout ends a fill.
     - low
     - The walker cuts a Bit Bucket at unit ends as it cuts a data block, and a simulation assertion checks that no fill extent crosses a unit.
     - ``unit-context`` walker case of a 4 MB command that is one Bit Bucket, and its planted faults (no cut at unit ends, handed over whole). ``bit_bucket_4mb`` (full list).
   * - B5
     - Eight 4 KB slots in four 32-bit columns need 2048 entries a column, and the specification said 1024, so an address built from its text folds slots 4 to 7 onto 0 to 3.
     - low
     - The specification gives 2048 entries a column.
     - Specification text. The RTL was already built with 2048 entries.
   * - D1
     - Port A's receive clock stops and a port A lane is read. The register bus answers every access in the next clock and has no timer or error output, and the USB bridge makes an error status only from the core's reset bit, so the read returns success with stale or zero data, or, with a plain wait added, hangs the bridge.
     - medium
     - Reads of ``LANE_RESULT`` and ``TRAINING_STATUS`` wait for the selected receiver, and every other access still completes in the next clock. An access with no matching answer 32 core clocks after it arrived completes with ``access_error`` and data 0 and is counted in ``DIAG_READS``, and the USB bridge returns status ``0x03`` for it, apart from ``0x01`` for a core in reset. A read during a receive-domain reset is answered with the held result, because the diagnostics side is not in that reset. A USB reset while a read waits cancels the wait.
     - ``diag_clock_stop`` (a lane read and a ``TRAINING_STATUS`` read of port A end with ``0x03`` and data 0 within 1 us of an ``ID`` read's time), ``diag_credit_pll_loss`` (a credit lane read with PLL_LL out of lock) and ``diag_slow_clock`` (port A's clock at 10 MHz). ``unit-control-diag``: an access with no answer ends with ``access_error`` and data 0 exactly 32 clocks after it arrives and is counted, and other accesses answer in the next clock. ``unit-control``: status ``0x03`` through the USB bridge, ``0x01`` while the core is in reset, and normal reads after both. ``unit-control-diag`` also drives the cancel input that the USB bridge raises during a USB reset: a cancel after the request launched ends the wait with no response, its late answer is discarded and no timeout is counted, a cancel while the read waits for a busy request side sends no request and counts nothing, and the next read returns its own value. ``unit-control`` resets the USB domain while a ``LANE_RESULT`` read waits for a stand-in receiver that answers after 25 core clocks: no response byte reaches the host, ``DIAG_READS`` counts the late answer as discarded and no timeout, and the next read returns its own lane. Not covered: a USB reset during a wait at the top level.
   * - D2
     - Lane 3 of port A is read while the bridge clock pauses for 2 us, or runs at 5 MHz. The read times out, the request stays pending in the handshake, and when the clock returns its answer arrives while a read of lane 5 waits. The bus returns lane 3's value as lane 5's with a good status.
     - medium
     - Each request carries a 4-bit read number, which moves by one for every request launched, and the receive domain echoes it with the value. The register bus takes an answer only while the access waits, after its own request has launched, from the receiver that it selected and with the number that it sent. Every other answer is discarded and counted in ``DIAG_READS`` bits 15:8. An access that finds the receiver's request side still busy waits for it within its own 32 clocks, and a receive domain holds at most one answer, which a newer request replaces.
     - ``diag_slow_clock``: a lane 3 read at 10 MHz times out, a select of lane 5 and its read are queued and the clock is restored once the select is answered, and the read returns lane 5's own value (which differs from lane 3's) with one timeout, one discarded answer and two read numbers counted. Port A's clock is then held from a lane read's arrival until the next queued read arrives, which returns its own ``TRAINING_STATUS``. ``diag_counter_wrap``: 257 timed-out reads of one lane, each followed by a read that returns a valid result, with 257 late answers counted as discarded. ``unit-control-diag``: a late answer during the next read, another receiver's answer with the waiting number and an answer with an old number are discarded and counted, and a read behind a busy request side gets its own answer. Not covered: the 2 us pause itself, since a pause of more than 64 core clocks is taken as a stopped clock, so the test holds the clock for less than 1.28 us. The slowed clock is 10 MHz and not 5 MHz for the same reason.
   * - D3
     - A write of ``CONTROL`` bit 0 with port A up retrains the link, ``LINK_LOSS_A`` moves and no cause does. Forced retrains by quarantined tags and receive-domain soft resets do the same, a lane marker after link up fits two causes, and nothing detects an alignment loss as such.
     - medium
     - At each fall of the port's link-up level in the core, ``LINK_LOSS_x`` and exactly one cause are counted. The cause is taken from the last clock in which the link was up, first match in this order: receive clock stopped, receive-domain reset, the cause latched by the link side (token error, CRC error of a TLP or flow-control word, training word after link up), and forced retrain, by ``CONTROL`` or by quarantined tags, for every other fall. A lane marker, or a status word of state ``0x0`` or ``0x3``, after the first token is a training word, a status word of any other state is a token error, and an alignment loss shows as one of these. The counts are 8 bits wide in ``LOSS_CAUSES_A``, ``LOSS_CAUSES_B`` and ``LOSS_RETRAINS`` and wrap, so ``LINK_LOSS_x`` modulo 256 equals the sum of the port's six causes.
     - ``diag_loss_causes``: a TLP CRC error, a bad token, a training word, a stopped clock, a ``SOFT_RESET`` of the receive domain and a forced retrain through ``CONTROL``, each on both ports once, give one bridge loss each, 1 in each of the twelve fields and the sum in ``LINK_LOSS_A`` and ``LINK_LOSS_B``. ``diag_reset_reads``: a receive-domain ``SOFT_RESET`` moves its ``LOSS_RETRAINS`` field by one. Every top-level case checks the sum at its end. ``unit-host-link-rx``: a forced retrain with a CRC error, a receive-domain reset with a CRC error, and a stopped clock with a receive-domain reset each meet at one fall (the conditions present in the core's last clock with the link up are taken from the receiver), and each fall counts only the first cause in the order. With 255 deposited in all six counts, a token error, a CRC error, a training word, a stopped clock, a forced retrain and a receive-domain reset each move their own count to 0 and no other, and a flow-control word that fails its CRC, a status word of state ``0x5`` and one of state ``0x0`` after link up count as a CRC error, a token error and a training word. Not covered: a retrain forced by quarantined tags and a transmit-domain reset are checked only through the sum (the unit test drives the receiver's retrain input, which both retrain sources share), causes that are not neighbours in the order never meet in a test, and the counts wrap only after a deposit in the unit test, while the top level checks a wrap only through the sum rule.
   * - D4
     - A tap passes when each sample equals the one eight clocks earlier, which a constant lane always does, so a stuck or flat lane reports the window 0 to 127 with its tap at 63 and training fails later, at nibble alignment. The planned case expected a failure at the eye search.
     - medium
     - Each lane result carries a transition bit, set when any sample of the lane during the eye search held both bit values or differed from the sample of the clock before it. A stuck or flat lane reads the window 0 to 127, set tap 63 and the bit clear, and its attempt fails at step 2 with that lane in the mask of ``TRAINING_STATUS``. The credit lane's result has the same bit.
     - ``diag_stuck_lane``: port A lane 3 held at 0 gives step 2 with mask ``0x08`` and at least two attempts, and the lane reads valid with no transition, window 0 to 127 and set tap 63 or 64, while the other lanes read their predicted windows. ``unit-host-link-rx``: lane 4 held at 0 gives step 2, mask ``0x10``, window 0 to 127, set tap 63 and no transition. Every top-level case checks that each lane of a trained receiver has the bit set. ``diag_training_failures``: port A lane 5 held at 1 gives step 2 with mask ``0x20`` and the lane reads ``0x803F_7F00`` (window 0 to 127, set tap 63, no transition), and the credit lane held at 0 by the flash model while its clock runs gives step 2 with mask ``0x01`` and the same result. The case also fails attempts at step 1 (port A lane 6 driven with noise, mask ``0x40``, the lane reads ``0x9800_0000``), at step 3 (port A lane 2 two receive clocks late, mask ``0x04``) and at step 4 (on port B a status word whose lanes 0 to 2 carry two valid states, mask ``0x07``, a status word with no valid state on lane 1 and ``0xD`` on lane 6, mask ``0x42``, and a training pattern with lane 4 at 0, mask ``0x10``), and checks every other lane against its eye. It catches planted bug P18. Not covered: a credit lane held at 1.
   * - D5
     - The flash board's clock drops, PLL_LL unlocks and the credit domain's only reset clears the lane result and counts, so its clock-stop count never reads above 0. A gray frequency counter in that domain cleared by the reset jumps to 0 and is sampled torn by the core.
     - medium
     - The credit receiver's lane result, failed step, attempt count, diagnostic answer side and clock counter sit under a diagnostics reset, the core reset synchronized into ``credit_rx_clk``, which neither PLL_LL nor ``SOFT_RESET`` bit 5 drives, and no attempt starts while it is asserted. ``CREDIT_LOSSES`` is counted in the core, one cause for each fall of the lock, judged over the next four core clocks: clock stopped (PLL_LL's lock low in the core), credit-domain reset, or missed messages. Each measured clock drives a free-running 16-bit gray counter that only the core reset clears, and the core takes its difference over windows of 2,000 core clocks through two-flop synchronizers.
     - ``diag_credit_pll_loss``: the credit clock stopped for 5 us gives ``PLL_LOCK`` 3 and a credit lane read ``0x03``, the lane result read once ``PLL_LOCK`` is 7 again equals the one before, the attempts grow, and ``CREDIT_LOSSES`` moves by one in its clock-stopped field alone. ``diag_reset_reads``: a ``SOFT_RESET`` of ``credit_rx_clk`` leaves reads answering the held result and moves the reset field by one. ``unit-backend`` (``credit_rx``): the result read during a credit-domain reset, one count for each cause, and every diagnostic cleared by a core reset. ``diag_counter_wrap`` reads the port B and credit frequencies across the wrap of their counters. A simulation check in each receiver fails a counter that does not move by exactly one bit in a clock, and ``make cdc`` lists the three counter crossings as gray-coded levels and the diagnostics resets in its reset crossing table. ``diag_training_failures``: the credit clock is stopped for 5 us, 15 us into a clock window. ``PLL_LOCK`` reads 3 and ``CREDIT_CLOCK_KHZ`` the window before 2 us later, and every reading over the next three windows lies within two counts of the ``credit_rx_clk`` edges that the testbench counted in the window it holds, with the windows placed every 2,000 core clocks from the core reset. Not covered: the clock of a reading. A window that ends one core clock late (planted bug P20) reads within the same two counts and is not caught.
   * - E1
     - Lanes 0 to 2 carry the peer's receiver state, so a change of it during the eye search fails a tap inside the eye and the lane settles on a window cut at that tap. Retesting each failing tap over a full dwell instead breaks the training time. A sweep of 128 taps of 13 settle and 32 dwell clocks takes 46.08 us, lanes still searching fail a first dwell at about 35 taps a sweep (62 with 100 ps of jitter), so the retests give 57 to 64 us, and every tap retested 80.5 us, against the specification's 50 us.
     - high
     - No retest. A lane fails a tap when the clocks at which its samples differ from those eight clocks earlier fall in more than two of the eight positions of the training block, counted from the dwell start. A status change touches at most the two positions that its nibble straddles, and no clock is added, so the longest attempt stays at 5,969 clocks (47.8 us).
     - ``diag_status_in_eye``: the bridge's change from ``0x0`` to ``0x3`` is sent while every lane of port A dwells on tap 80, inside its eye, and every lane must then read its predicted window. On the receiver of release 1.2 lanes 0 to 2 read 47 to 79 against 47 to 113. Every top-level case checks lanes 0 to 2 against the prediction, with no rule that accepts a cut window. Planted row P24, which takes a window only when it starts at tap 0, is caught by ``diag_stuck_lane`` (``runs/44-eye-search-status-change``). Not covered: no test measures an attempt against the 50 us bound.
   * - E2
     - The minimum window width can reject every lane of a good link. The receive budget leaves a sampling window of 910 ps, 36 taps at 25 ps. A minimum of half a UI (40 taps) fails every attempt at step 1 with mask ``0xFF``, and the link never comes up. The testbench eye was 1880 ps, so CI would not show it.
     - high
     - The minimum is 11 taps, half of the 22 taps that a 910 ps window holds at a tap step of 40 ps, the largest step that the link budget assumes. One case narrows the testbench eye to that window.
     - ``diag_budget_eye``: a jitter bound of 485 ps leaves every lane an eye of 910 ps (36 or 37 taps), and every lane of both ports and the credit lane trains on its predicted window. Planted row P25, which rejects every window closed by a failing tap, is caught, because port B does not come up in ``diag_clock_stop``. ``diag_eye_10_taps`` and ``diag_eye_11_taps``: port A lane 5 with an eye of exactly 10 taps fails step 1 and one of exactly 11 taps is taken, and a receiver minimum of 10 or 12 fails one of them (``runs/57-minimum-window-boundary``). Not covered: the DELAYF model has a fixed 25 ps step, so no test runs with a larger step.
   * - E3
     - The bridge shows ``0x3`` at dwell clock 20 and a word error two blocks later sends it back to ``0x0``, seen at clock 4 of a retest. Both dwells fail on lanes 0 to 2 and the window is cut as before. A bridge that keeps failing its own check does this about once an attempt.
     - medium
     - The position rule of E1 passes a tap whatever the number of status changes, because every change falls on the same two positions.
     - ``diag_status_twice``: the bridge model fails its own check two blocks after it aligns, so lanes 0 to 2 see ``0x3`` and then ``0x0`` in the dwell of tap 80, and every lane of port A must read its predicted window. On the receiver of release 1.2 lanes 0 to 2 read 47 to 79.
   * - E4
     - The planned testbench cannot show the edge hazard. A change at a window's last passing tap moves that edge by one tap and the set tap by half a tap, which the one-tap tolerance accepts on the old receiver. A fixed zone around each edge makes every dwell exact, so a lane set one tap inside its window never takes an error.
     - medium
     - The testbench shifts each lane edge at random per transition within a bound, 100 ps by default, so the tap at each edge of the eye passes some dwells and fails others. A directed case puts the change two taps inside the last edge and checks the edges exactly, with skews whose zones lie at least 3 ps from every tap.
     - ``diag_status_at_edge``: without jitter and with zone edges 15 ps from every tap, the change is sent while lanes 0 to 2 dwell on tap 115, two below their last tap of 117, and every window must match exactly. On the receiver of release 1.2 lanes 0 to 2 read 43 to 114 with the set tap at 78. Not covered: the edge case runs without jitter, because a zone of 20 ps and 3 ps on each side do not fit between two taps, and no case shows the bit errors of a lane set on a tap that can go either way.
   * - E5
     - A lane with a 30-tap eye against a 32-tap minimum and a lane with no eye both read ``0x9800_0000``, step 1 with the lane in the mask, and the eye width that bring-up needs is lost.
     - low
     - With no window taken, the lane result gives the first and last taps of the widest rejected window, and bit 29 says that a window was too narrow.
     - ``diag_narrow_lane``: port A lane 5 with a jitter bound of 850 ps has an eye of 180 ps, and after 150 us ``TRAINING_STATUS`` shows step 1 with mask ``0x20`` and lane 5 reads valid, no window, too narrow, transition seen, set tap 0 and its predicted rejected window. Planted row P23, which reports the rejected window from tap 0, is caught by ``diag_narrow_lane``. ``diag_eye_10_taps``: a lane with two rejected windows of 10 taps, 38 to 47 and 118 to the last tap, reads the first.
   * - F1
     - The existing oversize fault now makes a second malformed piece. ``error_oversize_completion`` stretches one piece of a 512-byte read at ``0x1000`` to 132 bytes, and the next piece starts at ``0x1084`` with byte count 380, inside a block and not the read's first byte. The testbench's count (oversized, plus repeated, plus two for each overlapping piece) then fails.
     - medium
     - The expected count of malformed trace events adds one for each stretched piece whose next piece starts inside a block, and two for each split that the host model's split fault makes.
     - ``error_oversize_completion`` and ``error_split_completion`` (CI list) with the new count; the count fails when split pieces' trace events are suppressed (``runs/56-completion-split-tests``). ``unit-tagloop`` ``oversize``: a 132-byte first piece whose next piece starts 4 bytes into a block gives two malformed events, and one that ends on a boundary gives one. The review's "each stretched read that has a next piece" is not exact, because a stretched piece can end on a boundary, and the testbench counts the exact rule. Not covered: a stretched read that also draws a poisoned, bad-status or dropped piece.
   * - F2
     - A split test formed later than the arriving clock reopens the tag loop or comes too late. In the header clock the read's length comes from the granted-entry select, the path of release 1.2 seed 4. A clock after the header the blocks are recorded: a 128-byte read answered by ``[0x1000, 0x1020)`` then ``[0x1020, 0x1080)`` records block 0, counts 32 bytes, the second piece overlaps and counts 64, and the read times out with 32 bytes remaining.
     - medium
     - The whole test is formed in the arriving clock. The reorder's first-block end and last-block start, zero at a boundary, give the two boundary tests. The start test goes to the issuer, whose range check fails it in both its row and grant halves unless the byte count is the read's length, and the end test is registered as ``beat_end_split``, the one flop added to the header clock's other-fault term.
     - ``unit-tagloop`` ``split``: the example, pieces split at the first, a middle and the last piece, and a later legal piece of a split block, each with SC 0x04 within four clocks and no timeout; all fail on the release 1.3 RTL (``runs/56-completion-split-tests``). ``error_split_completion`` fails there on tags left waiting. The read block model's split variant and its bug ``split_records_blocks`` (``make model-check-bugs``). A simulation check of the split test against the host address. ``port_engine`` out of context 68.94, 69.43 and 73.23 MHz against 67 (``runs/55-completion-split-rtl``). Not covered: a split piece met by an extra or repeated piece carrying the same bytes times out after its command fails, as the specification states; only the unit tests of the model's two scenarios check it.
   * - F3
     - The figures did not support the headroom plan's cause or first measure. Release 1.3 seed 2 misses 55 MHz at 52.55 MHz on a path inside port A's reorder, not in port B's spread engine, and two of the three path families cited no longer appear. Only two of seven release runs had every seed at 55 MHz or above, the only regions ever measured moved ``core_clk`` by -1.24 to +1.51 MHz, and two RTL changes raised the slowest seed from 49.24 to 56.79 MHz.
     - medium
     - The 55 MHz figure stays, fixed before the work. The first measure is RTL on the reorder's slot path, and port-engine regions are adopted only after a four-seed round on the same netlist shows their gain. A miss after three measures is listed.
     - ``make margin-check`` asks 55 MHz of ``core_clk`` and fails a planted report at 54.99 MHz. The cause on release 1.3 seed 2 was port A's engine split across the die, its command flags at X108-117 and its slots at X22-32 (``runs/60-core-clock-seed-2-cause``). The reorder's finish owner decided a clock early, with ``make reorder-proof``, left seed 3 at 54.48 MHz (``runs/61-core-clock-slot-path``). The regions on the same netlist raised the four seeds to 59.74 MHz or more (``runs/62-port-engine-regions``), and the merged tree meets the margin on four seeds at 55.28 MHz at worst (``runs/63-merged-core-clock-round``). Not covered: the margin on the merged tree is thin, its deciding path (the trace enable into the trace stores) is not changed, and ``sdram_clk`` clears its bar by 0.13 MHz on one seed. No release ``make full`` has run on the tree.
