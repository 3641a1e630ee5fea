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
Largest DELAYF tap step                     40 ps        minimum window width of the eye search (*assumed*)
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

SGL lists of small data blocks
------------------------------

With small SGL data blocks the headers, not the payload, fill a port's links.
Take a list whose data blocks are all ``B`` bytes long (a multiple of 4, each
block inside one host page and one unit) and whose segments are fetched in
whole 512-byte reads. Each block then costs the port the following.

========= ==================================================================================
Link      Cost of one data block
========= ==================================================================================
Outbound  ``r = ceil(B / 512)`` MRd of ``h`` bytes each, and a 32nd of the MRd that fetches
          its descriptor. ``h`` is 16 bytes (token and 3 DW header) for an address below
          4 GB and 20 bytes (4 DW header) above it.
Inbound   ``B`` bytes in at least ``c = ceil(B / 128)`` completions of 16 bytes of token and
          header each, the 16-byte descriptor, and an eighth of the header of the 128-byte
          completion that carries the descriptor (2 bytes).
========= ==================================================================================

The write payload that one port's links allow is therefore, in MB/s,

::

  P_out(B) = 125 * B / (h * (r + 1/32))
  P_in(B)  = 500 * B / (B + 16 * c + 18)
  P(B)     = min(P_out(B), P_in(B))

============ === ==== ============= ============= ============ ===============================
``B`` bytes  r   c    P_out, 3 DW   P_out, 4 DW   P_in         Bound set by
============ === ==== ============= ============= ============ ===============================
16           1   1    121.2         97.0          160.0        outbound
32           1   1    242.4         193.9         242.4        outbound (both links with 3 DW)
48           1   1    363.6         290.9         292.7        inbound (3 DW), outbound (4 DW)
64           1   1    484.8         387.9         326.5        inbound
96           1   1    727.3         581.8         369.2        inbound
128          1   1    969.7         775.8         395.1        inbound
256          1   2    1939.4        1551.5        418.3        inbound
4096         8   32   3984.4        3187.5        442.7        inbound
============ === ==== ============= ============= ============ ===============================

Every block pays 34 bytes of the inbound link for its completion header and
its descriptor, so no list of blocks of 128 bytes or less reaches 400 MB/s,
whatever the engine does. The bound peaks at 395.1 MB/s with 128-byte blocks
and falls to 362.6 MB/s at 132 bytes, where a second completion is needed.
With two completions a block, ``500 B = 400 (B + 50)`` gives 400 MB/s at
``B = 200`` bytes. At 4 KB the bound approaches the 444 MB/s of the port
inbound rate above, less the descriptor.

The table leaves out what a command costs whatever its blocks: its 80-byte
command MWr inbound, its 32-byte status MWr outbound (36 bytes with a 64-bit
status address) and the flow-control words (two words at least every 1024,
0.2%). The command MWr costs 2% of a one-unit command's payload. The
completer's split is the host's choice, so ``c`` is the least that the
specification allows (*assumed*). A completer that splits at every 64-byte
boundary adds a completion to many blocks and lowers ``P_in`` accordingly.

The testbench's host memory model places each block at a random doubleword
offset, splits every completion at each 128-byte host boundary, puts half of
its pages above 4 GB and spreads a command's blocks over 1 to 15 segments.
A block then takes ``1 + (B - 4) / 128`` completions and an 18-byte MRd on
average, and each segment its own fetch, so its bound lies below the table.
With these shapes the links allow 400 MB/s from a mean block of about
416 bytes (``scripts/sgl_block_bound.py`` draws lists the way the model does),
and the full-list case ``full_a_sgl_416`` runs at that size.

A list also has a bound of its own. Each segment's address is in the segment
before it, so the walker fetches at most one segment a round trip, however
early it reads the pointer. With the testbench's host delays of 0.2 to
1.5 us and the inbound queue, a segment fetch takes about 3.3 to 3.7 us on a
loaded port, which is 400 MB/s only if a segment holds about 1.4 KB of data.
Lists of short segments therefore stay below the links' bound.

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
absorbs about 2,700 rejections a second. The rate runs of release 1.3 hold
every slot until its acknowledgement and reach 433.0 and 433.1 MB/s on one
port and 681.7 MB/s on both (``runs/51-release-1.3``). None of them rejects
a frame, so the figure for rejections is not confirmed by a run.

Minimum window width
--------------------

A host receiver takes a window of its eye search only when it is at least
11 taps wide (specification, *Eye search*). The figure must stay below the
narrowest window that a good link can show, or every attempt fails step 1
with all eight lanes in the mask and the link never comes up.

The narrowest sampling window follows from the receive budget (External
interface timing budgets, *Host link receive*). The 2000 ps unit interval
less the bridge's data jitter (150 ps), the clock's duty-cycle distortion
(100 ps), intersymbol interference and crosstalk (200 ps) and the IDDRX2F
sampling window (640 ps) leaves 910 ps of passing delay. The DELAYF step is a
design figure of 25 ps, and no published minimum or maximum of it was found,
so the largest step is assumed to be 40 ps, 1.6 times the nominal step.

=============================================== ==========
Item                                            Value
=============================================== ==========
Narrowest passing window                        910 ps
Largest tap step                                40 ps (*assumed*)
Passing taps in that window, at least           22
Half of it, the minimum width                   11 taps
Same window at the nominal 25 ps step           36 taps
Minimum width at the nominal step               275 ps
=============================================== ==========

A window of 910 ps holds at least ``floor(910 / 40) = 22`` passing taps
wherever its edges fall between taps, and the minimum is half of that. A
window that ends at the last tap starts within one unit interval of tap 0,
so at 25 ps it holds at least 47 taps and the minimum never rejects it. The
minimum rejects slivers of passing taps that a good eye does not show, such
as a few taps that pass inside the jitter of an edge. A real eye narrower
than 11 taps fails training at step 1 on every attempt, and its lane result
then reports the widest window that was rejected. A step larger than the
assumed 40 ps shrinks the margin, and the minimum rejects an eye of 910 ps
once the step exceeds 910 / 11 = 82 ps.

Trace depth
-----------

Trace records are 16 bytes, and the writer accepts at most one record every
five core clocks, so its peak is 160 MB/s. The 64 MB SDRAM ring therefore
holds 0.42 s at the peak. At the rated 640 MB/s both ports issue about
1.25 million reads a second, and one record per read plus the command and
unit records gives about 1.5 million records a second (24 MB/s), so the ring
holds about 2.8 s of traffic at the rated rate. Capture at the peak and a
USB readout of 40 MB/s together use 200 MB/s of the SDRAM's 280 MB/s usable
bandwidth. The specification gives the depths that the top-level runs
measured at the host rate.
