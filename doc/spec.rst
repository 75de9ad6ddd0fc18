=========================
Shavano-MIQ specification
=========================

Shavano-MIQ (``miq``) is the memory-operation scheduler of one core of a 96-core server
processor. It sits between dispatch and the core's two load pipes and one store-address
pipe. Each cycle it takes up to four micro-ops from dispatch, holds them in 96 entries,
and issues on each of its three ports the oldest entry that is valid, has its base
address register ready and has no dependence edge. A load that the dependence predictor
marks gets an edge to one older store and waits until that store's address resolves.
The block is built on ASAP7 at 0.9 GHz as eight identical hardened row tiles
(``miq_tile``) and a top, with no macros. The pins, the registers and every cycle that
can be seen at them are given in the interface document.

Sizes
=====

Every size is set in the package ``miq_pkg`` (``rtl/miq_pkg.sv``), and the tile takes no
parameter override. ``ENTRIES`` may be set from 96 to 128 in steps of 8, and it is set
to 96, the low end of that range. At the planned 112 the block placed 277,059 cells
without taps (runs tile-r6 and top-r4), a third over the estimate of about 206,000, and
96 comes nearest that estimate. Each tile holds ``ROWS = ENTRIES / 8`` rows, which is 12,
and the figures in this document are for 96.

.. list-table::
   :header-rows: 1
   :widths: 30 12 40

   * - parameter
     - value
     - use
   * - ``ENTRIES``, ``TILES``, ``ROWS``
     - 96, 8, 12
     - scheduler entries, tiles, rows per tile
   * - ``SLOTS``, ``PORTS``
     - 4, 3
     - dispatch slots, issue ports
   * - ``PAYLOAD_BITS``, ``TAG_BITS``, ``PC_BITS``
     - 48, 10, 11
     - payload, base tag, load PC for the predictor
   * - ``WAKE_BUSES``, ``STA_BUSES``
     - 6, 2
     - wakeup and store-address buses
   * - ``SQ_ENTRIES``, ``SQ_PTR_BITS``
     - 64, 7
     - store-queue entries, pointer with its wrap bit
   * - ``ROB_BITS``
     - 10
     - ROB ID, a 9-bit index with a wrap bit
   * - ``PRED_ENTRIES``, ``DIST_BITS``
     - 128, 6
     - predictor entries, store distance
   * - ``TILE_CHAINS``, ``TOP_CORE_CHAINS``, ``TOP_CFG_CHAINS``
     - 8, 6, 1
     - scan chains

Names and targets
=================

.. list-table::
   :header-rows: 1
   :widths: 26 60

   * - item
     - value
   * - levels
     - ``miq`` (top), ``miq_tile`` (instances ``u_tile0`` to ``u_tile7``)
   * - clocks
     - ``clk_core`` at 0.9 GHz (1.111 ns), ``clk_cfg`` at 100 MHz, asynchronous to it
   * - resets
     - ``rst_core_n``, ``rst_cfg_n``, active low, asserted asynchronously
   * - modes
     - ``func``, and ``shift`` with both clocks at 100 MHz
   * - corners
     - SS at 0.63 V and 100 C for setup, FF for hold, power and IR drop, TT
   * - uncertainty
     - 30 ps setup, 8 ps hold, with 5% OCV
   * - threshold mix
     - SLVT at most 32% of cells, LVT unrestricted
   * - tile
     - 2:1 rectangle at 52% utilization when routed, M1 to M6
   * - top
     - channels at most 12 um, M1 to M7 for signals, M8 and M9 for power only
   * - static IR drop
     - at most 3% per rail at 1.25 times the power virus's power, FF
   * - scan
     - chains of at most 450 flops, one clock domain each
   * - performance
     - 3 issues per cycle sustained, latency bounds below

Pipeline
========

Edge E0 samples a request at the pins. Every input on ``clk_core`` is registered in
capture flops first, and every output except ``iss_valid`` leaves from a flop.
``iss_valid`` also passes the south band's flush compare after its flops (see Grant
merge). The one path from the pins to a flop other than a capture flop is the next value
of ``disp_ready``, which counts the slots being accepted at that edge.

.. list-table::
   :header-rows: 1
   :widths: 8 34 28 30

   * - cycle
     - dispatch
     - events (wakeup, store address, flush)
     - pick and issue
   * - C1
     - allocation in the north band (free entries, predictor read, edge decision, wakeup
       match, row set-up), bundle registered at E1
     - broadcast from the center band, tiles update ready bits, dependence columns and
       valid at E1
     -
   * - C2
     - the bundle crosses to the tiles, the row is written at E2 with that cycle's
       events applied, request flop set at E2
     -
     -
   * - C3
     -
     -
     - request bits leave every tile, cross the array and meet every age row, grant
       flops at E3
   * - C4
     -
     -
     - the tile muxes the payload by its grant, OR merge in the south band, issue flops
       at E4

The pipe samples the issue at E5, so dispatch to issue takes exactly five cycles. A
resolution sampled at E0 clears its column and sets the waiting load's request at E1,
and the pipe samples the load at E4. Wakeups take the same path.

.. list-table:: Latency and throughput
   :header-rows: 1
   :widths: 50 14 14

   * - path, with no older ready entry on the port
     - cycles
     - bound
   * - dispatch pins to issue pins
     - 5
     - 5
   * - store-address resolution to the waiting load's issue
     - 4
     - 5
   * - wakeup to the waiting op's issue
     - 4
     -
   * - sustained issue rate with no pending edges
     - 3 per cycle
     - 3

The throughput holds because each port grants every cycle when it has a requester, and
a granted entry is free for allocation at the next edge. Dispatch brings four ops a
cycle against three issues, so the queue stays full enough to feed all three ports.

Units
=====

Tile
----

``miq_tile`` holds 12 rows and is the hardest unit. Each row has a valid flop, an age row
over all 96 entries, a dependence row over the 64 store-queue entries, the base tag and
its ready bit, the port, the 48-bit payload and three request flops. Each tile also has
one grant flop per row and port. That is 225 flops a row, and 2,736 a tile with the grant
flops. Wakeup tags are compared with every row's base tag on all six buses, and a
store-address event clears its column of the dependence rows. A per-row clock gate
(``miq_clock_gate``) enables the payload and tag registers only when the row is written.

The tile learns its place from the three-bit ``tile_id`` input, tied at the top, and
numbers its rows ``tile_id * ROWS + row``. Entries are numbered 0 to ``ENTRIES - 1`` the
same way in the allocator, the tiles and at the issue pins.

Age-matrix pick
---------------

Row e's age bit j is 1 when entry j is older than e. The pick on port p is

    ``grant[p][e] = req[p][e] & ~|(req_in[p] & age_row[e])``

computed in every tile from the 288 request bits of all tiles, with no register at those
ports. The rules that keep it exact are these.

* A new row's age bits are all ones, except for its own entry and the entries of
  younger valid slots of its group.
* Every write clears its entry's column in every resident row, so no valid vector is
  broadcast. A row written at an edge takes its new value whole, and the column clears
  of that edge apply only to resident rows. Otherwise two ops of one group on one port
  would both see no older request and grant together.
* A grant clears the row's valid and request flops at the same edge.
* The payload is read in the cycle after the grant, and the entry is written again no
  earlier than the third edge after the grant.

At most one tile grants per port, so the south band merges the tiles' grant, entry
number and payload with a plain OR.

Allocation
----------

The north band keeps the entries given to the two groups still in flight (accepted at
the last two edges). The busy vector is the tiles' ``row_valid`` bits OR those entries,
and its complement is the free set F. At each edge the four lowest free entries are
registered as the next group's entries, and the group's valid slots take them in slot
order. A group killed by a flush keeps its entries counted as in flight until they
leave the two-edge window. ``disp_ready`` is a flop whose next value is 1 when the free
count, less the slots being accepted at the pins at that edge, is at least 4, the
domain is out of reset and the core has its configuration. Counting the group being
accepted as in flight is what stops a third group from being taken with no room left.
The interface document states the rule in terms of sets for the reference model.

Dependence predictor
--------------------

The predictor has 128 entries in flops, each a 6-bit store distance and a 2-bit counter,
indexed by ``pc[6:0] ^ {3'b000, pc[10:7]}``. A load predicts when ``PRED_EN`` is set and
its counter is 2 or more, and its target is its store-queue index minus the distance,
modulo 64. The edge is set only when that store is unresolved. A violation writes the
distance and raises the counter, saturating at 3. All counters fall by one every
``DECAY`` cycles. Training wins over decay for the same entry, a table clear wins over
both, and a read in the training cycle sees the old value.

The north band also keeps the 64-bit unresolved-store vector and the store tail, a
7-bit pointer with a wrap bit. Store dispatch sets a bit, resolution clears it, and a
flush clears the bits from ``flush_sq_index`` up to, not including, the tail and sets
the tail to ``flush_sq_index``. Because both pointers carry the wrap bit, equal pointers
mean that no store was flushed, and a difference of 64 means that all were.

Two bypasses keep a resolution from being missed while the load is in flight. A
resolution sampled at the load's dispatch edge is seen by the edge decision in C1, and
one sampled an edge later is applied by the tile to the row it writes in C2. A store in
an older slot of the same group, or in the group ahead, counts as unresolved, since its
bit is not yet in the vector.

Base readiness in dispatch
--------------------------

The north band matches each group in C1 against the wakeups sampled at its own edge and
against the previous cycle's six wakeups, which it keeps. While a slot waits with
``disp_ready`` low, the same match result is collected in a sticky bit per slot, so a
wakeup that arrives during a stall is never lost and the sender can hold its bundle
stable. The sticky bit is cleared when the slot is accepted, when it is not valid, or
when a flush is sampled that its op is younger than. Rename only has to reflect the
wakeups sampled two or more edges before the op is first presented.

Event capture
-------------

Wakeup, store address and flush are captured at the center band's east and west ends and
broadcast up and down both tile columns. Violations are captured in the north band. Each
event is applied at the next edge to the resident entries and to the groups in flight.

Grant merge
-----------

The south band ORs the tiles' grant outputs into the three issue ports and registers
them. Each column's three grants that reach the center band (T0, T2 and T4 in the west,
T1, T3 and T5 in the east) are ORed there, and one bundle per column goes on to the
south band, where T6 and T7 join it. A flush sampled at E0 can meet an op on its way to
issue in two places. A row granted at E1 was picked from requests registered before its
kill, so the row drops that grant at E1 itself. A row granted at E0 is read out and
registered for issue at E1 unchecked; in the cycle after E1 the south band compares the
issue register's ROB ID with the flush, held for one more edge, and holds ``iss_valid``
low for a younger op. So only the ops already in the issue flops when a flush arrives
can reach the pipes after it. The compare lies between registers, because after the
eight-tile OR of the read-out it had no time left (run top-r2).

Register port
-------------

``PRED_EN``, the table clear and ``DECAY`` are written through a request and acknowledge
port on ``clk_cfg``. The ``clk_cfg`` side sends their values to the core in a loop of
four-phase transfers through two-flop synchronizers (``miq_sync2``). The data are held
stable while the request is high and are captured on the core side under the synchronized
request. A ``CLEAR`` write sets a pending bit, and the next transfer to be loaded carries
the clear and empties the bit. Several writes before that load give one clear, and a write
at the load edge waits for the following transfer. The bit is 0 after a ``clk_cfg`` reset,
so neither reset makes a transfer carry a clear.

The core captures a transfer at one edge and applies it at the next, the apply edge. At
that edge ``PRED_EN`` and ``DECAY`` take their new values and a carried clear empties the
table, so a load accepted there sees all three. The predictor registers its decay step one
edge ahead, against the interval that the apply edge loads, so the new ``DECAY`` decides
from the edge after the apply edge. The core has no configuration after its reset until
its first transfer is applied, and ``disp_ready`` stays low until then.

Flush
=====

A flush names by ROB ID the last op to survive. Op X is younger when
``(X.rob_id - flush_rob_id) mod 1024`` is in 1 to 512, and the tiles, north band and
south band use that one function. It is the only comparison that stays right when all
512 ROB entries are live, as the example in the interface document shows.

A flush sampled at E0 kills, at E1, every younger resident entry, every younger op in
the write bundle and every younger op of the group sampled at E0. Dispatches sampled
after E0 are the correct path, so the sender must present no wrong-path op after the
edge at which it samples the flush. Ops already in the issue flops at E0 reach the pins
and are dropped by the pipes by ROB ID, and from the next cycle on no younger op is
issued.

Clocks, resets and test
=======================

``clk_core`` enters at the west end of the center band and drives one balanced trunk to
the eight tile clock pins and the bands' registers. Each tile builds its own tree, and
the top balances against the tiles' insertion delay. The top's register leaves take at most
12 sinks within 30 um, which keeps the registers on port paths nearest the 55.6 ps around
their mean that sign-off allows (run top-r7 compares the settings). ``clk_cfg`` enters on the west edge
beside the register port and clocks only its flops and the ``clk_cfg`` side of the
crossing.

Each domain has a reset synchronizer (``miq_reset_sync``) of two asynchronously reset
non-scan flops (``DFFASRHQNx1``), asserted at once and released through the two stages,
followed by one ordinary register. That registered reset is the only reset the domain's
logic and ports see. It drives every synchronous reset and gates ``disp_ready`` and
``iss_valid`` (core) or ``cfg_ack`` (cfg). Both assertion and release therefore reach the
ports at a clock edge, together with the logic, and a port never changes in the setup
window of a neighbour that is not in reset. ``scan_mode`` replaces the synchronizer's
output with the raw pin.

A reset of ``clk_core`` alone empties the scheduler, clears the predictor, the
unresolved-store vector and the store tail, and holds ``disp_ready`` and ``iss_valid``
low. Events sampled while its registered reset is asserted are ignored. After it the
core takes the current register values from the next transfer, and only then raises
``disp_ready`` and lets violations train the predictor. A reset of ``clk_cfg``
alone returns the registers to their defaults and holds ``cfg_ack`` low. The core keeps
running on the values it holds until the defaults reach it after the reset ends.
The interface document gives the cycles.

Scan uses ``SDFH`` flops with synchronous resets, swapped in by the flow after the
floorplan and stitched by location after global placement. Chains hold at most 450 flops and never mix clock domains. Each tile has
``TILE_CHAINS`` = 8 chains (2,736 flops, 342 a chain), and the top has
``TOP_CORE_CHAINS`` on ``clk_core`` and one on ``clk_cfg``. The scan ports are declared
in the RTL with ``scan_out`` tied to 0 until the flow stitches them. Clock gates are
``ICGx1_ASAP7_75t_R`` behind ``miq_clock_gate``, with their test enable on ``scan_en``.

Floorplan
=========

The tiles sit in two columns of four, and the top's logic is in three bands that follow
the data flow. The north band takes dispatch and holds allocation, the predictor and the
register port. The center band takes the events and holds the pick crossing and the
thermal keep-out. The south band holds the merge and drives issue.

::

                     disp_* (north edge)
    +----------------------------------------------+
    | north band: capture, allocation, predictor   | <- viol_* (E), cfg_* (W)
    | [T0  MX, pins up]       [T1  MX, pins up]    |
    |        channel, no pins          channel     |
    | [T2  R0, pins down]     [T3  R0, pins down]  |
    | center band: events, pick crossing, keep-out | <- wake_*, sta_* (E), flush_* (W)
    | [T4  MX, pins up]       [T5  MX, pins up]    |
    |        channel, no pins          channel     |
    | [T6  R0, pins down]     [T7  R0, pins down]  |
    | south band: grant merge, issue registers     |
    +----------------------------------------------+
                     iss_* (south edge)

Every tile's signal pins lie on one long edge, on M3 and M5, and face the band that
feeds it. T0 and T1 face the north band, T2 to T5 the center band, and T6 and T7 the
south band, so the 4 um channels between T0 and T2 and between T4 and T6 carry no pins.
The tiles use M1 to M6, and the top's buses run vertically over them on M7 and turn only
in the bands. Top pins follow the interfaces: dispatch on the north edge, issue on the
south, wakeup, store address and violation on the east, and flush, the register port,
the clocks and the resets on the west.

.. list-table:: Placement on the 288 x 336 um die (lower left corner at 0, 0)
   :header-rows: 1
   :widths: 30 24 24

   * - object
     - x (um)
     - y (um)
   * - south band
     - 0 to 288
     - 0 to 22
   * - T6 (west), T7 (east)
     - 21.888 to 137.988, 149.904 to 266.004
     - 22 to 80.05
   * - T4, T5
     - same columns
     - 84.05 to 142.10
   * - center band
     - 0 to 288
     - 142.10 to 185.90
   * - keep-out
     - 65 to 79
     - 161 to 175
   * - T2, T3
     - same columns
     - 185.90 to 243.95
   * - T0, T1
     - same columns
     - 247.95 to 306
   * - north band
     - 0 to 288
     - 306 to 336

Tile outline
------------

A tile is a 2:1 rectangle whose core holds the routed tile's cells at 52% of its area. At
``ENTRIES`` = 96 the routed tile holds about 3,411 um2 of cells, so the core needs 6,560 um2.
With 0.54 um from the core to every edge, the outline is 116.10 x 58.05 um.

The tile has 921 pins at ``ENTRIES`` = 96, counted from the port list of ``miq_tile``.

.. list-table::
   :header-rows: 1
   :widths: 40 12

   * - group
     - pins
   * - write bundle, 4 x (1 + 7 + 48 + 10 + 1 + 2 + 1 + 6)
     - 304
   * - events (wakeup 66, store address 14, flush 11)
     - 91
   * - ``req_out`` 3 x 12 and ``req_in`` 3 x 96
     - 324
   * - grants, 3 x (1 + 7 + 48)
     - 168
   * - ``row_valid``
     - 12
   * - scan (``scan_en``, 8 in, 8 out)
     - 17
   * - ``clk``, ``rst_n``, ``tile_id``
     - 5
   * - total
     - 921

The 116.10 um pin edge has 3,225 M3 tracks at 36 nm and 2,418 M5 tracks at 48 nm, so the
pins take about 16% of them. Over each column the top's vertical buses (about 900
wires) share 1,814 M7 tracks at 64 nm with the M7 power straps.

Die and bumps
-------------

VDD and VSS bumps form a checkerboard at 48 um pitch over the whole block and are its
only feed points. The die is a whole number of pitches, with 24 um from the outer
bumps to every edge, so that the edges are fed like the inside. The width, 288 um
(6 pitches), holds two tiles and the 12 um channel between the columns, which leaves about
22 um at each side. The height, 336 um (7 pitches), holds four tiles, two 4 um channels, the
30 um north band and the 22 um south band, and the center band takes the remaining 43.80 um.

The bumps sit at (24 + 48i, 24 + 48j) um, i from 0 to 5 and j from 0 to 6, VDD where
i + j is even. That gives 42 sites, 21 of each net, and the VDD site at (72, 168) lies
under the keep-out and is left out, so there are 20 VDD and 21 VSS bumps. Each bump feeds
its net's M9 straps inside a 10 um square. Every point of every tile is within 57 um of
a bump of each net, against 48 um inside the array. The worst VDD point is on T2's edge
above the keep-out (56.6 um), and the worst VSS points are the outer corners of the corner
tiles (50.0 um).

Thermal keep-out
----------------

The thermal team's keep-out for the thermal diode and ring-oscillator monitor is
14 x 14 um, centered at (72, 168) um, in the center band under the west column, 10.9 um
below T2 and 18.9 um above T4. It holds no cells, no signal wires and no bump, and only M8 and M9 cross
it. The plan widened the M8 and M9 straps through it toward the four nearest VDD bumps;
the deck's width and spacing rules leave no room for that (``doc/floorplan.rst``), so the
straps keep their drawn width, and the top's drop at each tile instance is taken from a
grid run with the real bump sources.

Power grid and IR budget
------------------------

Each tile's grid is M1 and M2 rails with M5 and M6 stripes, and its supply pins are its
M6 stripes. The top adds M7 straps, shared with the buses, and M8 and M9 straps that
carry power only. The drops of the two levels add at a tile, so the limit is shared out.
At the power virus's power the tile may drop 0.6% and the top 1.8% at any tile pin,
2.4% in all, which becomes 3% at 1.25 times that power since the drop scales with the
current.

Timing budget of the pick loop
------------------------------

The pick loop is one cycle and can't be pipelined, because a grant must clear its
request before the next pick. Ready bits leave every tile, cross the array to every age
row and become grants in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 12

   * - part
     - ps
   * - clock to Q and route to the tile pin
     - 110
   * - top wire, up to about 450 um on M7 with repeaters
     - 220
   * - fan-out to 12 rows inside the tile
     - 60
   * - 96-input reduction and grant
     - 130
   * - next state of valid and request
     - 60
   * - setup, 30 ps uncertainty, 5% OCV
     - 100
   * - total, against 1,111
     - 680

The loop is split at the tile pins, and each part gets about a third of the 431 ps left.
``req_out`` must be at the pin by 20% of the period (222 ps, 112 ps to spare), and
``req_in`` is needed by 55% (611 ps). The top then has 389 ps for its 220 ps of wire, and
the tile keeps 500 ps for 350 ps of fan-out, reduction, next state and setup.

The tile's other ports take their budgets from the same table. Its inputs driven straight
from the top's flops (``wr_*``, ``ev_*``, ``rst_n``) arrive by 30% (333 ps), which is the
clock to Q and the top wire. ``row_valid`` leaves from flops like ``req_out`` and is out
by 20%. ``gnt_*`` are combinational from the grant flops and must leave by 65% (722 ps),
which leaves the top 389 ps for the wire, the OR merge and the issue flop's setup. The
budgets that the constraints finally give differ from these first figures where a layout
run showed the need; the timing budgets document lists them with their reasons.

Verification
============

The testbench is written from this specification and the interface document by someone
other than the RTL's author, and a reference model checks every issue (valid, entry,
payload and order). Its runs are ``test=directed``, ``test=full``, ``test=reset_core``,
``test=reset_cfg``, the register-port runs ``test=cfg``, ``test=cfg_clear`` and
``test=cfg_transfer``, ``test=random`` with seeds 1 to 3, ``test=workload``, which prints ``FIGURE
sustained_issues_per_cycle`` over its steady window, and ``test=virus``, at most 20,000
cycles in which every cycle of its measured window holds three grants, six wakeups of held
tags, two store-address resolutions of which one clears a column that holds an edge, and a
violation that trains the predictor. One store issues a cycle at most, and a store resolves
only after its issue, so one edge-clearing resolution a cycle is the most that can be
sustained. The latency bounds and the single grant per port are assertions.
The edge rules are also checked by two small Murphi models that ``make model`` runs, one of the
messages (store dispatch, load dispatch with prediction, resolution, flush, issue) and
one of the C0 to C2 pipeline with its bypasses, at two store-queue entries, three
scheduler entries and two dispatch slots, including a flush of every store and of none.
