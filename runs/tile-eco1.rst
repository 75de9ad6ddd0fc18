Run tile-eco1: ECO on the routed tile-r1
========================================

The ECO stage (``make tile-eco``, ``flow/miq_tile/eco.tcl``, now ``flow/lib/vt_eco.tcl``) was run on the routed database of
tile-r1 against the parasitics that signoff had extracted from it, with the current constraints.
It keeps every standing cell in place, repairs slew and setup, legalizes only the new and resized
cells, and routes the touched nets again.

.. code-block:: text

   worst slack max -15.65          (before repair, signoff's SS parasitics)
   Found 10 slew violations. Found 1 capacitance violations.
   Inserted 11 buffers in 11 nets.
   final |  164 resized | 6 cloned | 14 pin swaps | WNS 10.092 (estimate)
   No hold violations found.
   eco: 465 nets routed again
   [INFO DRT-0179] Init gr pin query.          (no further line in 20 minutes)

The first two attempts stopped on the script: the fill was locked with the standing cells, so the
legalizer found no room for 72 new cells, and ``detailed_route`` no longer takes
``-bottom_routing_layer``. Both are fixed in the committed script. The third attempt repaired the
tile to +10 ps by the resizer's estimate, but detailed routing did not get past its pin-access set-up
in 20 minutes at five cores and 12 GB (the full route of the same tile spends two seconds there),
and it was stopped. So the ECO has no routed result and the tile's figures stay those of tile-r1.

Next: as with routed ECOs elsewhere, destroy the wires of the touched nets' neighbours as well, or
every wire while keeping the guides, and route again.
