=============
Design review
=============

The plan was reviewed against the requirements before any design work, by working
concrete cases through it and recomputing its budgets. Each fault that a case could show
is a row below, with its fix and the test or run that covers it. Rows R1 to R11 are from
the first review and S1 to S3 from a second review of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - With 104 entries valid, none ready and a group offered every cycle, the ready flop
       still sees four free entries while a group is being taken, so a third group is
       accepted with no room and is lost or overwrites live rows.
     - serious
     - The next ``disp_ready`` counts the group being accepted at the pins as in flight.
     - ``test=full``
   * - R2
     - Two ready loads of one group on port 0 (entries 5 and 20): entry 5's column clear
       at the write edge erases row 20's age bit, both grant and the OR merge mixes two
       payloads.
     - serious
     - A row written at an edge takes its new value whole, and column clears apply only
       to resident rows.
     - ``test=directed``, assertion of one grant per port per cycle
   * - R3
     - A wakeup sampled one edge before a dispatch is neither in the entries nor in
       rename's ready table, so the load arrives not ready and waits forever.
     - serious
     - The north band keeps the previous cycle's wakeups and matches the group in C1
       against both. Rename reflects wakeups sampled two or more edges before.
     - ``test=directed``
   * - R4
     - When the flush pointer equals the store tail, a flush of no store and a flush of
       all 64 look the same, so live stores lose their bits or stale bits stay and a
       later load waits on a store that never resolves.
     - serious
     - ``flush_sq_index`` and the tail carry a wrap bit, equal pointers mean an empty
       range, and a store killed by the same flush sets nothing.
     - ``test=directed``, message model (``make model``)
   * - R5
     - A tile outline sized to the first synthesis (112 x 56 um) is full at 52%, and
       scan, the tree and repair push the routed tile over 60%.
     - serious
     - Outline is the synthesized area times 1.15 over 0.52 (about 126 x 63 um), derived
       again from the routed tile at RTL freeze.
     - floorplan check on the routed tile (``make tile-final-check``, ``scripts/check_tile_floorplan.py``), run tile-r1 at 49.1%
   * - R6
     - On a 244 x 302 um die the outer bumps are 28 and 38 um from two edges, so T1's
       corner drops about twice as much as T2. The bump lost under the keep-out adds
       60% to T2's drop, and the north band is left under 15 um.
     - serious
     - The die is whole bump pitches with 24 um margins (288 x 336 um), the keep-out is
       at (72, 168) um in a 40 um center band, and the M8 and M9 straps through it are
       widened toward the nearest VDD bumps. The widening was dropped: the deck passes no
       M9 wider than 4 um, which the straps already are, and leaves no room for a parallel
       strap in their 2 um gaps (``doc/floorplan.rst``).
     - grid run with the bump sources of ``signoff/miq_bumps.toml`` in signoff's ``ir`` check, and the drop at each tile instance (``make ir-per-instance``)
   * - R7
     - Entry numbers formed by adding or joining tile and row don't match the
       allocator's (tile 1 row 0 becomes 1 or 16).
     - moderate
     - Each tile drives ``tile_id * ROWS + row`` with its grant, and the merge is an OR.
     - ``test=directed``, ``iss_entry`` checked on every issue
   * - R8
     - With synchronous resets alone, a reset asserted mid-cycle leaves ``disp_ready``
       and ``iss_valid`` high until the next edge, so a group is taken into logic in
       reset and lost.
     - moderate
     - Reset synchronizers of asynchronously reset flops, and the domain's reset gates
       ``disp_ready``, ``iss_valid`` and ``cfg_ack``.
     - ``test=reset_core``, ``test=reset_cfg``
   * - R9
     - An op younger than a flush that is already in the issue flops when the flush is
       sampled reaches the pins in the next cycle.
     - moderate
     - None in that cycle, since the flush is not yet known. The pipes drop the op by
       ROB ID, and the south band drops younger ops from the next cycle on.
     - ``test=directed``
   * - R10
     - A wrong-path op that rename launches at the flush edge is sampled one edge later
       and survives, while killing by age would also kill the new path.
     - moderate
     - The sender presents no wrong-path op after the edge at which it samples the
       flush.
     - testbench driver rule
   * - R11
     - The size check fails only above 1.5 times the cell limits, which are twice the
       estimates, so it is loose.
     - moderate
     - None, because synthesis settings alone move the count by half. ``ENTRIES`` is set
       nearest the estimates at the first synthesis, and the outline is added at RTL
       freeze.
     - first synthesis counts in ``runs/``
   * - S1
     - A load waits with ``disp_ready`` low while the only wakeup of its base arrives.
       When it is accepted only the last two edges are matched, and a sender that holds
       its bundle stable dispatches it not ready, so it never issues.
     - serious
     - A sticky bit per slot collects matching wakeups while the slot waits, from the
       edge before its first presentation on. The sender holds the bundle stable.
     - ``test=directed``
   * - S2
     - With the ROB full (head 5, youngest 516) a flush from the head names ID 4, and a
       comparison by wrap bit and index, or a signed difference, calls 516 older, so it
       survives.
     - serious
     - Younger means ``(id - flush_rob_id) mod 1024`` in 1 to 512, one function in the
       tiles, the bands and the model.
     - ``test=directed``, flush of all 512
   * - S3
     - A reset that falls just before a clock edge drops ``cfg_ack``, ``disp_ready`` or
       ``iss_valid`` through an asynchronous gate inside the setup window of a neighbour
       that is not in reset, which may see the handshake in part.
     - moderate
     - Assertion is registered too. One registered reset per domain drives the port
       gates and the synchronous resets, so the ports close at a clock edge with the
       logic.
     - ``test=reset_core``, ``test=reset_cfg``

These were checked and held: the pick loop (about 680 ps of 1,111), the tile's pin edge
(977 pins against more than 5,000 M3 and M5 tracks), M7 over a column (about 950 wires),
scan (8 chains a tile at 3,416 flops), the latency bounds (5 and 4 cycles), reuse of an
entry after its grant, the resolution bypasses and the 0.6% and 1.8% IR split.

The review was made at the planned 112 entries, and the cases above keep those figures.
At the 96 entries that were chosen later they become smaller: 921 tile pins, about 900
wires over a column, 2,736 flops a tile, and a full queue at 88 valid entries in R1.
