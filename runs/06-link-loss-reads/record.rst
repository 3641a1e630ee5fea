Reads queued across a link loss
===============================

``full_mixed`` seed 104 failed at 4549 us on the host model's check that no
MRd reuses a tag index still outstanding at the host (``runs/05-final-rates``).
This run found the cause, fixed the engine, and ran the failing seed, two
further seeds of the same case and the seeded ``error_link_loss`` entries
again.

Cause
-----

The testbench was rebuilt with a print of every grant and MRd of port A
around the third link loss (a bad token at 4500 us). The read issuer granted
tag ``0x81`` in the last core clock with ``rx_link_up`` high. In the next
clock, the clock of the loss, the transmit merge took the MRd into its output
register, where it stayed through the whole loss because the transmitter's
core side refuses beats while the link is down. At the relink the issuer
released every retired tag, and in the same clock the merge wrote the old MRd
into the transmit FIFO. The bridge had forgotten the port's reads when it saw
the loss, so it took ``0x81`` as a new read, and the engine granted index 1
again as ``0xa1`` two clocks later.

::

  [4500136000] port_a.issuer grant tag 81 link_up 1 rx_link_up 1
  [4500156000] port_a.issuer pop tag 81 rx_link_up 0
  [4548116000] port_a.issuer relink
  [4548136000] link_a_tx write sop dw0 00000080 dw1 010081ff
  [4548196000] link_a_tx write sop dw0 00000080 dw1 0100a1ff
  [4549344001 ps] host: ERROR port 0: MRd tag 0xa1 while index 1 is outstanding (tag 0x81)

The host model followed the rule that it states, so the fault was in the
engine. The issuer's two-entry MRd queue and the status sender's entry in
progress could be held across a loss in the same way.

Fix
---

The specification now says, from the bridge's side, that a read belongs to
the link on which its MRd arrived, that the bridge forgets the reads whose
MRd it received before it saw the loss, and that the port never sends after
a relink a TLP that it had queued before the loss. In every clock with
``rx_link_up`` low, the issuer empties its MRd queue, the transmit merge
drops its held beat and takes none, and the status sender abandons its entry,
which the rewind after the relink sends again. The transmit FIFO was already
flushed.

Result
------

Before is the run at ``68ffb66``, whose RTL is that of the final place and
route, for seed 104, and the full-list run of ``runs/05-final-rates`` for the
other entries. After is the working tree of ``141c97c``. The seeds 105 and 106
were not run before the fix.

=================== ============================ ======================
Case and seed       Before                       After
=================== ============================ ======================
full_mixed 104      fail at 4549 us, tag reuse   pass, 651.0 MB/s
full_mixed 105      not run                      pass, 632.0 MB/s
full_mixed 106      not run                      pass, 626.9 MB/s
error_link_loss 204 pass                         pass
error_link_loss 205 pass                         pass
error_link_loss 15  pass (CI list)               pass
=================== ============================ ======================

The runs after the fix took 1305 to 1349 s each, three at a time on a shared
machine. ``full_mixed`` seed 104 and ``error_link_loss`` seeds 204 and 205
passed again on ``b5ff6a0``, which adds the 4 MB commands and the payload-size
check. The other entries of the full list were not run again here.
