=================
Integration notes
=================

The scheduler is handed to chip integration as one hard block, ``miq``, placed once in
each core. It contains the eight ``miq_tile`` instances, which are hardened on their own
and placed by the top's floorplan, so the tile's views are delivered too. The ports,
registers and cycle behaviour are in the interface document, and the floorplan and the
timing budgets in documents of their own.

Views
=====

Each level delivers the views below. ``make handoff`` gathers them into ``build/handoff`` from
the routed databases, and they are not committed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 50

   * - view
     - levels
     - notes
   * - GDS
     - ``miq``, ``miq_tile``
     - routed and filled, the top with the tiles in place
   * - LEF abstract
     - ``miq``, ``miq_tile``
     - pins, blockages to the level's top routing layer, supply pins
   * - Liberty
     - ``miq``, ``miq_tile``
     - one file per corner (SS, FF, TT), each written in a run of its own
   * - netlist
     - ``miq``, ``miq_tile``
     - Verilog after scan stitching and the last ECO
   * - SPEF
     - ``miq``, ``miq_tile``
     - one file per corner (SS, FF, TT), from sign-off's extraction
   * - SDC
     - ``miq``, ``miq_tile``
     - the top's in one file per mode (``func``, ``shift``), the tile's in one file whose
       mode ``SIGNOFF_MODE`` selects, arranged by clock and interface

Liberty is written from an SDC without a driving cell on the clock, so that the clock
arrival in the model is the block's own insertion delay, and one corner a session. The tile's
views are written with an ideal edge at the clock pin and have no table over its slew: they hold
for a parent that brings the clock to the pin with at most 30 ps of slew, where the tile's own
tree is about 3 ps slower than the views say (flat timing checks this limit). At 85 ps the first
clock buffer inside the tile was 9 ps slower at FF, and at about 150 ps the tile up to 16 ps at SS.

``write_timing_model`` gives each arc one table and leaves the block's own derates out of it.
``flow/lib/write_views.tcl`` corrects both after the model is written, in the same session:

* Every setup and hold arc of an input gets the slack that the tile's 5% OCV takes from its
  worst path inside the tile, with the input launched at the clock's source. On tile-r8 this
  added 8.7 to 40.1 ps to the setup arcs at SS and 1.8 to 25.9 ps to the hold arcs.
* The fast view carries each output's earliest departure in place of its latest, since the
  top reads hold at FF. On tile-r8 the outputs moved 5.7 to 254 ps earlier (the grant payload
  has the widest spread between its paths). The slow and typical views keep the latest.

The top therefore reads setup at FF across a tile's outputs from the early arc, which is
optimistic by the same spread. The project's flat timing reads the tile's netlist and SPEF at
both corners and is the reference for every path that crosses a tile's pins.

Building
========

Every level is built from a clean checkout with make. The top's targets read the tile's views,
so the tile must be built first, and ``make signoff`` builds the levels in that order.

.. list-table::
   :header-rows: 1
   :widths: 20 60

   * - target
     - builds
   * - ``make tile-synth``, ``make top-synth``
     - netlists of each level, with the clock gates and reset synchronizers in place
   * - ``make tile-place``, ``make top-place``
     - floorplan, pins, power grid and placement, with the scan flops swapped in and stitched
       (the tile's target stops after global placement, and its resizing and detailed
       placement run with its clock tree)
   * - ``make tile-cts``, ``make top-cts``
     - clock trees with the budgets read again against them, and timing repair; at the
       top, leaves whose registers on port paths switch far from the mean move to another
       net of the tree first (``flow/miq/clock_balance.tcl``)
   * - ``make tile-route``, ``make top-route``
     - global and detailed routing
   * - ``make tile-gds tile-views``, ``make top-gds``
     - GDS of each level, and the tile's LEF and a Liberty view per corner
   * - ``make tile-eco``, ``make top-eco``
     - a threshold-voltage ECO for setup and slew on the routed level against sign-off's
       parasitics, finished to GDS as its own variant (``eco``)
   * - ``make tile-route-eco``, ``make top-route-eco``
     - cells added or resized on the variant ``eco`` against sign-off's parasitics, and only the
       changed nets and those in the router's last violations routed again (``reco``), which
       sign-off judges at the tile; at the top, the port registers' clock buffers are first
       moved by threshold voltage towards the mean arrival (``flow/lib/clock_vt_balance.tcl``)
   * - ``make top-port-eco``
     - at the top, a repeater on each output port net over 288 ps (90% of the limit) and each
       net to a tile input over 310 ps, slews at SS, and those nets routed again (``peco``)
   * - ``make top-final-eco``
     - at the top, a last threshold-voltage ECO against sign-off's extraction of ``peco``
       (``veco``), which sign-off judges
   * - ``make handoff``
     - every view in the table above
   * - ``make signoff``
     - every level from a clean checkout to GDS, then ``signoff`` and the project's
       own checks
   * - ``make model``
     - the two Murphi models of the ordering protocol (outside CI)

Pins
====

Every signal pin lies on the die's edge, on M5 along the north and south edges and on M4 along
the east and west edges. Positions are the pin centres along the edge in um, from the die's
lower left corner (x along north and south, y along east and west). The pin placer sets them
within each port group's region of its edge (``flow/miq/pins.tcl``), so they can move from one
run to the next; ``make pin-table`` writes the table from the top's final DEF.

.. include:: pin_table.rst

The supplies have no signal pin. The block is fed at its bumps on M9 (see below), and the LEF
abstract of ``make handoff`` gives the 20 VDD and 21 VSS bump sites as its supply pins.


Clocks and resets
=================

``clk_core`` (1.111 ns) enters on the west edge at the center band and ``clk_cfg``
(10 ns) on the west edge at the north band. They are asynchronous to each other, and the
block holds every crossing between them. Each must be driven like a ``BUFx8_ASAP7_75t_R``.
The block balances its own tree, and port budgets count from the mean clock arrival at
its registers. That mean lies behind the clock pin by the insertion delay below (run top-r23,
sign-off's extraction), and the chip's tree should treat the block's pin as a sink with that
latency.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 405 ps
     - 312 ps
     - 260 ps
   * - ``clk_cfg``
     - 59 ps
     - 44 ps
     - 35 ps

The tiles' registers are brought to the same mean by a buffer in front of each tile's clock pin
where the tree reaches it early (``flow/miq/clock_balance.tcl``). After routing, the route ECO
moves clock buffers above port registers that sit more than 40 ps after or 45 ps before the mean
one threshold voltage towards it, against the extracted wires (``flow/lib/clock_vt_balance.tcl``).

``rst_core_n`` and ``rst_cfg_n`` enter on the west edge and may be asserted and released
at any time, with no relation to either clock. The block synchronizes both edges inside.
The clock must run while its reset is low, because the logic takes its reset at clock
edges, and each domain works normally from the fourth edge after its pin rises. After
``rst_core_n`` rises, ``disp_ready`` stays low until the core has fetched its
configuration from the register port, which takes a few cycles of each clock. Either
domain may be reset alone, and the interface document says what each side then sees.

Scan
====

``scan_mode`` high selects test, bypasses the reset synchronizers with the raw pins and
must be low in functional use. ``scan_en`` selects shift. In mode ``shift`` both clocks
run at 100 MHz. Every chain holds at most 450 flops of one clock domain and is stitched
by location.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - ``scan_in`` / ``scan_out`` bits
     - chains
   * - ``[8t+7:8t]``, t from 0 to 7
     - tile ``u_tile<t>``, its eight chains, all on ``clk_core``
   * - ``[69:64]``
     - the top's ``clk_core`` chains (``TOP_CORE_CHAINS`` = 6)
   * - ``[70]``
     - the top's ``clk_cfg`` chain

The two flops of each reset synchronizer are not on any chain.

Power and keep-out
==================

The block is fed only through its bumps, a checkerboard at 48 um pitch with a bump at
(24 + 48i, 24 + 48j) um from the die's lower left corner, i from 0 to 5 and j from 0 to
6, VDD where i + j is even. The VDD site at (72, 168) um is left out, so there are 20 VDD
and 21 VSS bumps. M8 and M9 carry power only, and the block's signals stay on M7 and
below.

The thermal keep-out is 14 x 14 um centered at (72, 168) um. It holds no cells, no
signal wires and no bump of the block, and only the block's M8 and M9 straps cross it.
It is left for the thermal team's diode and ring-oscillator monitor.

The block's static IR drop is computed with the bumps as ideal sources. Its share is
0.6% in the tile and 1.8% in the top at the power virus's power, 3% in all at 1.25 times
that power. The drop above the bumps belongs to the chip.

What the chip must provide
==========================

* Drivers at least as strong as ``BUFx2_ASAP7_75t_R`` on every input, clocks driven like
  ``BUFx8_ASAP7_75t_R``, and at most 5 fF on every output.
* Input arrivals and output requirements within the budgets of the interface document
  (dispatch 400 ps, wakeup 580 ps, store address and violation 500 ps, flush 560 ps,
  issue 450 ps, register port 40% of its period), against the mean clock arrival. These
  are the latest arrivals. The earliest, which the constraints use for hold, is 0 ps from
  the mean clock arrival on every input but the resets.
* A sender that keeps the dispatch rules: fields stable while a slot waits, stores in
  store-queue order, ``disp_port`` never 3, ``disp_base_ready`` reflecting every wakeup
  sampled two or more edges before an op is first presented, and no wrong-path op after
  the edge at which it samples a flush.
* Store-address events only for stores that have issued, and a flush whose
  ``flush_sq_index`` names the oldest store that it kills or that is not yet accepted, as
  the interface document defines it.
* Pipes that drop an op they sample one edge after a flush when it is younger than that
  flush. Such an op was registered for issue before the flush was known.

Power and drop
==============

Power at FF on the final netlists with sign-off's parasitics, from a zero-delay gate-level
simulation of the bench (``make power-table``, run top-r23 with tile-r13):

.. list-table::
   :header-rows: 1
   :widths: 16 22 14 14 14 14

   * - workload
     - part
     - internal (mW)
     - switching (mW)
     - leakage (mW)
     - total (mW)
   * - virus
     - one tile (mean of 8)
     - 5.616
     - 3.144
     - 0.060
     - 8.820
   * - virus
     - the top's own logic
     - 12.885
     - 11.156
     - 0.057
     - 24.097
   * - virus
     - whole block
     - 57.815
     - 36.305
     - 0.537
     - 94.656
   * - workload
     - one tile (mean of 8)
     - 5.400
     - 2.968
     - 0.060
     - 8.428
   * - workload
     - the top's own logic
     - 12.473
     - 10.635
     - 0.057
     - 23.165
   * - workload
     - whole block
     - 55.675
     - 34.381
     - 0.537
     - 90.593

The drops add across the levels: at each tile instance the top's drop at the tile's supply pins
comes on top of the tile's own worst drop, and the sum at 1.25 times the virus's power must stay
within 3% (``make ir-per-instance``). On top-r23 with tile-r13 the worst sums were 1.38% on VDD
(``u_tile2``) and 1.25% on VSS (``u_tile3``), with the top's own drop at 1.26% and 1.52% and the
tile's at 0.53% and 0.46% of the supply at the virus's power. ``make handoff`` draws both rails of
the whole block with each tile's own map in place; it has been run on top-r23 with tile-r13
(``runs/top-r23.rst``).

Open items
==========

Both levels pass ``signoff``, and ``signoff run --release`` on both (runs top-r23 with tile-r13,
release 1.1: ``SIGNOFF PASS miq_tile`` and ``SIGNOFF PASS miq``, setup +3.57 ps at SS and hold
+3.75 ps at FF at the top), but the block is not closed: flat timing, the project's own check that
times the top with its eight tiles in one session, misses functional setup at SS by 13.5 ps (TNS
-31.9 ps), and fails its limit of 30 ps on the clock slew at the tiles' first cells (133.9 ps).
The tile's Liberty views are written with an ideal edge at the clock pin and have no table over
that pin's slew; a parent that integrates the tile must deliver its clock with at most 30 ps of
slew at the pin, which top-r23 does at four of its eight tiles only. Three attempts to buffer the
far tile clock pins after the top's tree was built put those tiles' clocks 54 to 109 ps late
(``signoff/pending``). A fourth, repeater chains to those pins built while the tree is balanced
(run top-r19), brought the slew at their first cells to 22.0 ps, but the top's ECO steps then
ended at -29.6 ps of setup at SS. A fifth (run top-r21), the chains with a route ECO that times
its changes by their extracted wires, missed flat timing at one endpoint by 9.7 ps while the
top's own sign-off failed (-16.8 ps, 3 shorts against the tiles' routing halo), so the chains are
off in the flow. The delivered top and the pin table are top-r23's. The notes on the views name
tile-r8, where their corrections were first measured.

Figures that the runs measure (area, timing, power, drop) are in the README and in
``runs/``, each with the run it comes from.
