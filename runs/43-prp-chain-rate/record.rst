Rate of prp_chain_4mb in releases 1.1 and 1.2
=============================================

``prp_chain_4mb`` gave 682.0 MB/s in release 1.1 (``5168fbe``,
``runs/33-release-1.1``) and 559.3 MB/s in release 1.2 (``d090e30``,
``runs/40-release-1.2``). The drop is not in the RTL. The testbench drew
other commands in release 1.2, and on the same command stream both releases
give 682.0 and 681.9 MB/s.

The case
--------

The case sends one 1024-unit command on each port. PRP1 starts at a random
doubleword offset, so a command has 1,025 entries and its list spans three
pages with two chain pointers. Each command is made bad with a share of 0.5,
and a bad command has one of its two chain pointers misaligned, so the
walker fails it with SC 0x13 at that pointer. A bad first pointer ends the
command after about 505 units and a bad second pointer after about 1,016.

The throughput line divides the payload that the flash side accepted by
the time from the first command to the last frame. While both ports run,
the back end's 687 MB/s shares out at about 340 MB/s a port. When one
command stops at its first chain pointer, the other port runs alone for
about half of the span, held to one host link, so the total falls with no
change in the engine. The case checks that its commands end
and that at least three list fetches hold a chain pointer, but sets no rate.

Runs
----

Every run is ``prp_chain_4mb`` with its seed of 42, built with Verilator 5.046
and run one core each. Runs 1 and 2 ran side by side with the runner, runs 4
and 5 side by side on the instrumented testbench below. Run 3 is the release
run of ``runs/40-release-1.2``. Release 1.2's tree was ``f60312c``, whose RTL
and testbench equal those of ``d090e30``, and with ``lane_skew fixed`` its
skews are release 1.1's (180 ps a lane plus 90 ps on port B).

=== ================= ============ ================== ================== ========== ========== ========= ===========
Run Tree              Skews        Port A command     Port B command     Port A     Port B     Total     Span
=== ================= ============ ================== ================== ========== ========== ========= ===========
1   ``5168fbe``       fixed        bad pointer 1,     good, 1,024        339.7 MB/s 342.3 MB/s 682.0     12,252.0 us
                                   1,016 frames       frames
2   ``d090e30`` RTL   fixed        bad pointer 0,     good, 1,024        184.9 MB/s 375.0 MB/s 559.9     11,185.5 us
                                   505 frames         frames
3   ``d090e30``       from seed    bad pointer 1,     bad pointer 0,     374.1 MB/s 185.2 MB/s 559.3     11,168.9 us
                                   1,020 frames       505 frames
4   ``5168fbe``       fixed,       bad pointer 1,     good, 1,024        339.7 MB/s 342.3 MB/s 682.0     12,252.0 us
                      reseeded 46  1,016 frames       frames
5   ``d090e30`` RTL   fixed,       bad pointer 1,     good, 1,024        339.6 MB/s 342.3 MB/s 681.9     12,253.2 us
                      reseeded 46  1,016 frames       frames
=== ================= ============ ================== ================== ========== ========== ========= ===========

Every run passed. Runs 1 and 2 took 1,914 s and 1,894 s, runs 4 and 5
1,896 s and 2,187 s. With the same skews, runs 1 and 2 still differ by
122 MB/s, because port A's command failed at its first chain pointer in
run 2 and at its second in run 1::

  run 1  port 0: 1 commands, 0 succeeded, 1 failed, 1016 frames, 1 aborts, 9214 reads (16 descriptor), ...
  run 2  port 0: 1 commands, 0 succeeded, 1 failed, 505 frames, 1 aborts, 4607 reads (8 descriptor), ...

Runs 4 and 5 draw the same commands on both trees and give the same rate
within 0.1 MB/s. They differ in the completions (54,266 and 54,457 on port A),
whose delays are drawn as the reads go out, but not in any count that
follows from the commands.

Command streams
---------------

To see the commands, a copy of each testbench was built with three edits
that are not committed: a count of the ``$urandom`` draws that the IDDRX2F
model of ``tb/cells`` makes for an edge inside its 60 ps window, a line for
each command as the host model builds it, and a plusarg that seeds
``$urandom`` again with a given value as the traffic starts. Short runs of the
case to 150 us (each failing at that limit, as it must) printed:

================= ========= ================ ========== ========================== ==========================
Tree              Skews     Draws before the First CID  Port A                     Port B
                            first command
================= ========= ================ ========== ========================== ==========================
``5168fbe``       fixed     10,759           ``0x1bc4`` offset 1508, bad pointer 1 offset 2960, good
``d090e30`` RTL   fixed     10,977           ``0xa962`` offset 3876, bad pointer 0 offset 1628, good
``d090e30`` RTL   from seed 11,384           ``0x4198`` offset 560, bad pointer 1  offset 2940, bad pointer 0
both, reseeded 46 fixed     10,759, 10,977   ``0x2d0f`` offset 1596, bad pointer 1 offset 2264, good
================= ========= ================ ========== ========================== ==========================

The commands are drawn from the shared ``$urandom`` stream after the links
are up. Before that, the eye searches of the 17 receive lanes take one draw
for every sample whose data edge falls inside the IDDRX2F model's window, and
how many there are depends on the skews and on the receivers' training. The
lane skew's own generator, added in release 1.2, does not shield the
commands from this. With release 1.2's skews from the seed the stream moved
by 625 draws, and with release 1.1's skews by 218 draws, so in either case
port A drew a misaligned first chain pointer or port B a bad command.

The short run was repeated on the first-parent commits of release 1.2 that
change the RTL, and then inside the diagnostics merge, with release 1.1's
skews:

================ ============================================= ========== =================
Commit           Change                                        Draws      First CID
================ ============================================= ========== =================
``696bf0d``      merge of the port engine timing change        10,759     ``0x1bc4``
``529f7f6``      diagnostic crossings, before the credit start 10,759     ``0x1bc4``
``175e04c``      no credit training attempt in core reset      10,977     ``0xa962``
``4ac388c``      merge of the diagnostics RTL                  10,977     ``0xa962``
================ ============================================= ========== =================

``175e04c`` holds the credit receiver in ``TRAIN_LOAD`` until its
diagnostics reset ends, so its eye search starts later against the credit
clock and meets other edges. The flash side's log shows the same move::

  5168fbe  78472000 flash: back end left training after at least 63 good credit messages
  d090e30  79704000 flash: back end left training after at least 64 good credit messages

The port engine timing change leaves the stream as it was, and no later
commit moves it again (``d090e30`` gives 10,977 too).

Conclusion
----------

The walker, the issuer and the port engine's timing change (``8cd7929``,
``7948d8d``) are not the cause, and the RTL was not changed. Release 1.2
moves the random stream twice over, through its seeded skews and through the
credit receiver's later start in ``175e04c``, and either one alone changes
the commands of this case.

Two statements did not hold and were corrected. ``tb/README.md`` and the
comment of the skew draw in ``tb/tb_diag.svh`` said that the skew's own
generator keeps the other random choices of a case. The met table of the
README gave ``prp_chain_4mb`` at ``d090e30`` as the run in which a 1024-unit
command over three list pages succeeds, but both commands of that run
failed. It now cites runs 2 and 5 of this record, in which port B's
command succeeded with all 1,024 frames and 17 descriptor reads on the RTL
of ``d090e30``, and its trace event carried 1,024 units acknowledged. The
row of the trace's units count cites them too.

What was not done or not run
----------------------------

* No RTL changed, so ``make unit-context``, ``make unit-tagloop``, ``make
  lint`` and the CI list were not run. The one testbench source edit is a
  comment.
* The case still sets no rate and still draws its bad commands at random,
  so the full list can pass with both commands failed, as in release 1.2.
  Seeding ``$urandom`` again as the traffic starts, or giving the IDDRX2F
  model a generator of its own, would keep the commands of every case apart
  from the training. Both move the stream of every case, so neither was
  made here.
* The other rates of ``runs/40-release-1.2`` that moved against release 1.1
  (for example ``full_both_640``) were not compared on a shared stream.
* The instrumented testbench was used only for this record and is not
  committed.
