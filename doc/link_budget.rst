Link budget and derived sizes
=============================

The engine must sustain 400 MB/s of write payload on each port alone and
640 MB/s on both ports together. This document derives the rate of every link
and the sizes of the tags, credits, slots and FIFOs from those two figures.
Figures marked *assumed* are not set by the engine. They belong to the bridge,
the host or the flash side, and a board bring-up must confirm them.

Assumed figures
---------------

=========================================== ============ ==========================================
Figure                                      Value        Used for
=========================================== ============ ==========================================
Bridge lane-to-lane skew                    below 2 ns   lane alignment within one receive clock (*assumed*)
Bridge and host round trip, MRd to first    2 us         completion credit (*assumed*)
CplD
No completion after a link trains for a     none         tag release at relink (*assumed*)
read issued before it
Bridge and flash-board clock offset         300 ppm      FIFO depths, testbench drift (*assumed*)
Unit buffers on the flash side              16           initial back-end credit (*assumed*)
=========================================== ============ ==========================================

Rates
-----

============================ =========== =============================================== =========== ===========
Path                         Raw         Overhead                                        Usable      Required
============================ =========== =============================================== =========== ===========
Port inbound                 500 MB/s    3 DW header and 1 DW token per 128-byte CplD    444 MB/s    400 MB/s
Port inbound, 64-byte CplD   500 MB/s    4 DW per 64 bytes                               400 MB/s    none
Port outbound                125 MB/s    20 bytes per 512-byte MRd, 36 per status        16 MB/s     used at 400 MB/s
Back end                     687.5 MB/s  3 symbols and 1 idle per 748-symbol frame       683.6 MB/s  640 MB/s
Core path per port           800 MB/s    1 header beat, 1 extra beat when misaligned     640 MB/s    444 MB/s
Drain                        800 MB/s    none, 256 beats per unit                        800 MB/s    640 MB/s
============================ =========== =============================================== =========== ===========

The port inbound rate is 8 lanes at 500 Mb/s. A 128-byte completion takes 36
doublewords on the link, so 128/144 of 500 MB/s is payload. With 64-byte
completions the same sum gives exactly 400 MB/s and no margin. The
specification's rate assumes 128-byte completions, so the testbench measures
the rate with them.

The back end carries 11 lanes at 500 Mb/s, 5.5 bytes per 125 MHz clock. A
frame of 748 symbols and one idle symbol carries 4096 bytes in 5.99 us, which
is 683.6 MB/s. The required 640 MB/s uses 94% of that.

Sizes
-----

================================ ========== ==================================================================
Resource                         Size       Derivation
================================ ========== ==================================================================
Reads in flight per port         4 KB       4096 B / 400 MB/s is 10.2 us, against a 3.2 us round trip (2 us assumed plus 1.2 us to serialize 512 bytes)
Completion credit                352 beats  512 FIFO beats less 160 for 32 commands of 5 beats. Eight 512-byte reads need 8 x 42 = 336.
Worst-case beats of one read     42         a DW-aligned 512-byte read touches at most 9 64-byte blocks, so 9 header beats and at most 33 payload beats
Tags per port                    32         8 data reads, 2 descriptor fetches and up to 8 quarantined tags, with 14 spare
Write-buffer slots per port      8          2 filling (4 KB in flight spans at most two units), about 3 awaiting acknowledgement (below), 3 queued behind the other port and credit stalls
Retained back-end frames         64         16 data frames (8 slots per port) and the abort frames of failed commands, far inside the 2048-frame window
Receive FIFO                     512 x 144  4 block RAMs, 8 KB, the credit above
Back-end frame FIFO              512 x 144  4 block RAMs, two frames
================================ ========== ==================================================================

Slots held for acknowledgement
------------------------------

A slot now stays with the drain arbiter until the flash side acknowledges its
frame, so each unit holds its slot through its readout, its wait in the
frame FIFO, its time on the link and the acknowledgement delay. With both
ports busy the frame FIFO holds two frames ahead of the one being read, so
the slot life from the start of the readout is about

=============================================== ==========
Part                                            Time
=============================================== ==========
Readout at the link rate                        6.0 us
Two frames ahead in the frame FIFO              12.0 us
Frame on the link                               6.0 us
CRC check, credit message and synchronization   about 1 us
Total                                           about 25 us
=============================================== ==========

At 433 MB/s a port hands over 433 / 4.096 = 105,700 units a second, and
Little's law gives 105,700 x 25 us = 2.64 slots held on average. Before
acknowledgement the slot was freed at the end of the readout (6 us), which
held 0.63 slots, so the acknowledgement costs about two more. About three of
the eight slots of each port are therefore held for acknowledgement, two are
filling, and three remain to ride out the other port's frames and short
credit stalls. A single rejected frame holds the slots behind it for about
four more frame times (24 us) until its replay is acknowledged. The back
end's margin over 640 MB/s (683.6 against 640 MB/s, 6.4%) is about 10,600
frame times a second, and a rejection replays about four frames (the one
rejected and those behind it in the FIFO and on the link), so the margin
absorbs about 2,700 rejections a second. The rate runs must confirm the figure, and
they have not been run against the acknowledging design yet.

Trace depth
-----------

Trace records are 16 bytes, and the writer accepts at most one record every
five core clocks, so its peak is 160 MB/s. The 64 MB SDRAM ring therefore
holds 0.42 s at the peak. At the rated 640 MB/s both ports issue about
1.25 million reads a second, and one record per read plus the command and
unit records gives about 1.5 million records a second (24 MB/s), so the ring
holds about 2.8 s of traffic at the rated rate. Capture at the peak and a
USB readout of 40 MB/s together use 200 MB/s of the SDRAM's 280 MB/s usable
bandwidth. The trace unit is not built yet.
