Top floorplan and power grid
============================

The top level ``miq`` places the eight row tiles ``u_tile0`` to ``u_tile7`` as hard macros in two
columns of four and fills three bands between and around them with its own logic. Dispatch enters
at the north edge, issue leaves at the south edge, and the events come in from the sides into the
center band. Each tile turns its pin edge toward the band that feeds it, so every wire between a
band and a tile is short except the buses that run over the tiles on M7.

.. code-block:: text

                        disp_* (north edge)
    +-----------------------------------------------------+ 336
    | north band: capture, allocation, predictor, cfg     | viol_* (E), cfg_* (W)
    +-------------------------+-+-------------------------+ 306
    | T0  MX, pins up         | | T1  MX, pins up         |
    +-------------------------+ +-------------------------+ 247.95
    |          4 um channel, no pins                      |
    +-------------------------+ +-------------------------+ 243.95
    | T2  R0, pins down       | | T3  R0, pins down       |
    +-------------------------+ +-------------------------+ 185.90
    | center band: events, pick crossing, [keep-out]      | wake_*, sta_* (E), flush_* (W)
    +-------------------------+ +-------------------------+ 142.10
    | T4  MX, pins up         | | T5  MX, pins up         |
    +-------------------------+ +-------------------------+ 84.05
    |          4 um channel, no pins                      |
    +-------------------------+ +-------------------------+ 80.05
    | T6  R0, pins down       | | T7  R0, pins down       |
    +-------------------------+-+-------------------------+ 22
    | south band: grant merge, issue registers            |
    +-----------------------------------------------------+ 0
                        iss_* (south edge)

Die and tile slots
------------------

The die is 288 x 336 um, six by seven bump pitches of 48 um with a 24 um margin from the outer
bumps to every edge. The tile outline comes from the tile's own flow and is 116.10 x 58.05 um.
``flow/miq/setup.tcl`` derives every slot from the die and the tile outline, and
``flow/miq/floorplan.tcl`` finds the tiles by their master and places them:

* The columns stand 12 um apart, centered on the die. ``place_macro`` puts the tile pins on the
  top's M3 and M5 tracks, whose common pitch is 0.144 um, so the west column starts at
  x = 21.888 um and the east one at 149.904 um, which leaves an 11.916 um channel between them
  and margins of about 22 um at the east and west edges.
* The outer and inner tiles of a column are 4 um apart. Nothing enters a tile on those facing
  edges, and the 2.3 um row halo above and below a tile leaves that channel empty. The grid's
  own halo around a tile is 2 um, and the rows end 0.3 um beyond it so that the outer rail of
  the last row is drawn. With rows at 2 um that rail fell inside the grid's halo and was left
  out, and in run top-r5 the cells of those rows saw up to 11.7% of static drop.
* The north band is 30 um high and the south band 22 um. Every bus that changes column does so
  in a band, and the north band carries most of them, since the row writes and the grants of T0
  and T1 cross there. In run top-r4, with 18 um bands, the global router's overflow lay at that
  crossing.
* Rows stop 3.3 um beside a tile. The channel between the columns keeps 5.24 um of rows for the
  repeaters of the buses that run north and south; without them the pick crossing lost another
  400 ps at placement.
* The center band takes what is left: 336 - 30 - 22 - 4 x 58.05 - 2 x 4 = 43.80 um, from
  y = 142.10 to 185.90 um, close to the 40 um that the design review asked for around the
  keep-out.

.. list-table:: Tile slots (lower left corner in um)
   :header-rows: 1

   * - tile
     - x
     - y
     - orientation
     - pin edge faces
   * - T0, T1
     - 21.888, 149.904
     - 247.95
     - MX
     - north band
   * - T2, T3
     - 21.888, 149.904
     - 185.90
     - R0
     - center band
   * - T4, T5
     - 21.888, 149.904
     - 84.05
     - MX
     - center band
   * - T6, T7
     - 21.888, 149.904
     - 22.0
     - R0
     - south band

At 112 entries the routed tile was 133.92 x 66.96 um, which left 18 um bands, a 24.16 um center
band and margins of about 4 um. The smaller tile at 96 entries gives the bands that height back.
Tile-r7 at 96 entries, in a 120.96 x 60.48 um outline, routed at 47.9% of its core; the outline
is now sized for 52% of tile-r7's routed cell area.

Thermal keep-out
----------------

The keep-out for the thermal diode and the ring-oscillator monitor is 14 x 14 um, centered at
(72, 168) um, from x = 65 to 79 um and y = 161 to 175 um. It lies in the center band, 18.9 um
above its lower edge and 10.9 um below its upper edge. The floorplan hook marks it three ways: a hard placement
blockage, routing obstructions on M1 to M7, and cut rows, so that no cell, tap or rail enters it.
Only the M8 and M9 straps cross it. Its site at (72, 168) um is a VDD bump site, and that bump is
left out.

Pins
----

``flow/miq/pins.tcl`` constrains every interface to its edge, and to the band that takes it where
the edge runs past more than one band. The pins sit on M5 on the north and south edges and on M4
on the east and west edges.

.. list-table:: Pin sides
   :header-rows: 1

   * - ports
     - edge
     - span (um)
   * - ``disp_*``
     - north
     - whole edge
   * - ``iss_*``
     - south
     - whole edge
   * - ``viol_*``
     - east
     - north band, y 306 to 336
   * - ``wake_*``, ``sta_*``
     - east
     - center band, y 142.10 to 185.90
   * - ``cfg_*``, ``clk_cfg``, ``rst_cfg_n``
     - west
     - north band, y 306 to 336
   * - ``flush_*``, ``clk_core``, ``rst_core_n``
     - west
     - center band, y 142.10 to 185.90
   * - ``scan_*``
     - west
     - between the south and center bands, y 22 to 142.10

Signals are routed on M2 to M7. The tiles use M1 to M6 and block them, so every bus that crosses a
tile runs vertically on M7 and turns only in a band or a channel. M8 and M9 carry power only.

The global router sees M7 over a tile as a lone layer, obstructed below and, while M7 ends the
signal range, with nothing above, and it then gives M7 no capacity there at all: in run top-r3 the
buses between the bands went onto M3 and M5 over the tiles and overflowed by 767,000. The top's
global route therefore runs with the range M2 to M8 and an obstruction on M8 over the whole die,
so that M8 takes nothing; its post hook fails the stage if a guide lies on M8, then removes the
obstruction and sets M7 back as the top layer, which is the one that detailed routing uses
(``flow/miq/global_route_pre.tcl`` and ``global_route_post.tcl``).

The router also counts M7 as a transition layer, because a VIA67 landing (54 nm) nearly fills the
64 nm pitch, and halves M7 wherever M6 is obstructed below it, to leave room for wide vias. Over
a tile no via can land, yet that rule left 3 of the 8 tracks of a 0.57 um gcell, about 700 over
a tile's width against the roughly 900 bus wires that cross each north tile (run top-r4). The
hook therefore raises M7 by 75% ahead of the halving. A tile then offers 7 tracks a gcell. In
the bands the router sees 15 on M7 where there are 9, but M3 and M5 keep a quarter of their
tracks in hand there, so the total vertical capacity that it counts in a band (34 a gcell)
stays below the physical 35.

Each tile has a routing halo on M1 to M6 for the top, from 0.2 um inside its edge to 0.5 um
beyond it, on its sides and its far edge. The tile's abstract stops its obstruction 49 to 67 nm
short of the east and west edges, and top-r10's router ended M6 wires in that sliver (4 shorts
after 64 passes). Beside the pin edge the halo leaves M3 and M5 open for 0.4 um, so the corner
pins are reached from outside the tile. The halo ends inside a gcell of the 0.57 um grid, and the
detailed router's last violations lie at its outer edge, where a guide stepped down from M7 in
that gcell and every M7 track above it lies over the halo. The route ECOs route those nets again,
and their global routes block M2 to M6 from the tile's side to just past the next gcell line, so
that a net leaves M7 outside the halo.

Repeaters on the crossings
--------------------------

Over a tile a bus has M7 and no site, so each crossing between two bands is 120 to 160 um of wire
(about 280 um from the north band to the south one) with no place for a repeater. Left to design
repair, these wires got whatever buffer the placement estimate asked for, wherever repair found a
row: in top-r11 a BUFx2 drove 60.7 fF of M7 into ``u_tile6`` and a BUFx3 37.7 fF into the south
merge, at 343 and 451 ps of slew, and the grant paths missed setup by 98 ps at sign-off. The
flow therefore plans the driver of every crossing before design repair
(``flow/miq/bus_repeaters.tcl``, the ``PRE_RESIZE_TCL`` hook on the globally placed top):

- The timing-driven placer's own repeaters on a net that spans more than 40 um are taken out, so
  that the net's real driver is seen; its fanout trees (a tree ending in more than 48 loads, such
  as the scan enable) stay.
- The loads of each net are grouped by band and by column. For each group in another band the
  net gets a BUFx12f at the edge of the driver's band that faces the group, in the first row
  (2.8 um in from the tile), at the group's mean x. A group two bands away gets a second BUFx12f
  at the far edge of the center band, so that a north-to-south bus is driven afresh for each
  tile pair it crosses.
- A net driven from beside the tiles (the column channel, or the strips at the die's west and
  east edges, where rows run the whole height) gets its first buffer beside its driver.
- The nets that the buffers drive are dont_touch, so that repair neither removes the buffers nor
  hangs its own on a crossing, where a new buffer would be legalized up to 33 um off its wire.
  The buffers themselves may still be sized; design repair stops on a dont_touch load
  (ODB-1211).

Each run writes the list of planned buffers to ``bus_repeaters.csv`` in its results folder, with
the crossing, the position, the number of loads and the original net.

From global route on, the crossings are released to repair, since the estimate then follows each
wire's layers (``flow/miq/global_route_pre.tcl``), and M7 is estimated at 0.22 fF/um, a bus wire's
capacitance with one neighbour at minimum spacing in the kit's extraction rules, where the platform
gives a lone wire's 0.147 (``flow/miq/setup.tcl``).

Event registers
---------------

The events are captured at the center band's ends and broadcast up and down both columns, so
that every tile pin is one crossing from its register. Timing-driven placement put half of the
event registers in the north channel and the north band instead, near their loads there, and the
store-address bus then reached ``u_tile7`` through the north band and two crossings, about 200 ps
late at global route (run top-r12). ``flow/miq/event_fence.tcl`` therefore sets, before the first
placement, the wakeup and store-address registers on free sites of the rows at the band's east
end, beside their ports, within 6 um of the die's edge, and the flush registers with the
registered core reset at its west end, and fixes them; the rest is placed around them.

Row-write launch registers
--------------------------

Each bit of the row-write bundle goes to the same pin of all eight tiles, and those pins face all
three bands: the north band (T0, T1), the center band (T2 to T5) and the south band (T6, T7). A
launch register in the center band therefore reaches every tile pin over one crossing at most, and
one at the midpoint of its pins' x span is at most 64 um from either column. Left to the placer,
run top-r13 put the 40 ``wr_tag`` registers at the center band's east end (x = 243 to 254 um),
drawn there by the wakeup compare of the captured tags beside the event registers, and
``wr_tag[7]`` then reached ``u_tile0``'s pin at x = 28 um over 203 um of band and a crossing; the
four ``wr_valid`` registers stood in the north band, two crossings from T6 and T7. The tree's
repair ended at -47.8 ps into ``u_tile6`` and global route at -56.5 ps, while the ``wr_tag``
registers had 786 ps to spare at their D inputs (they copy the captured dispatch tags) and the
``wr_valid`` ones 154 ps.

``flow/miq/write_launch.tcl`` (run from the same hook as the event registers) therefore sets each
``wr_tag`` register on the free site nearest the band's middle row, and each ``wr_valid`` register
on the one nearest its north edge, at the midpoint of the x span of the eight tile pins that it
drives, and fixes them. The other registers of the bundle are left to the placer: their slack at
the tiles was positive, and moving the 192 payload registers out of the north band would add that
many wires over the north tiles. In run top-r14 the tree's repair then ended with the bundle at
+27.1 ps (``wr_tag``) and +29.4 ps (``wr_valid``) at the tile pins, where top-r13 had -47.8 and
-33.6 ps.

Bumps
-----

VDD and VSS bumps stand in a checkerboard at (24 + 48i, 24 + 48j) um, VDD where i + j is even,
six columns by seven rows. The VDD site under the keep-out is left out, which leaves 41 bumps,
20 VDD and 21 VSS. ``scripts/bumps.py`` writes the bump map into ``flow/miq/bumps.tcl`` for the
grid and the feed points into ``signoff/miq_bumps.toml`` for sign-off's drop analysis. A bump
feeds the M9 strap of its own net inside the 10 um square under it, at 33 points 1 um apart
(three columns along the strap, eleven rows), 1,353 points in all.

Power grid
----------

The grid takes the current from the bumps down to the tiles' M6 supply stripes and to the rails
of the top's own cells.

.. list-table:: Grid layers
   :header-rows: 1

   * - layer
     - use
     - width (um)
     - pitch per net (um)
     - share of the layer
   * - M1, M2
     - rails on the cell rows, bands only
     - 0.018
     - 0.54
     -
   * - M5, M6
     - band stripes, as in the tile
     - 0.12, 0.288
     - 5.4
     -
   * - M7
     - VDD and VSS pairs, 0.7 um apart, shared with the buses
     - 0.544
     - 12
     - about 11% of the tracks
   * - M8
     - horizontal mesh, VDD and VSS alternating with 1 um gaps
     - 2.0 (the layer's maximum)
     - 6
     - 67%
   * - M9
     - vertical mesh under the bumps
     - 4.0
     - 12
     - 67%

Each bump column gets one VDD strap 3 um west of it and one VSS strap 3 um east of it, so every
bump's 10 um square holds exactly one strap of its own net, and the pattern repeats every 12 um
between the columns. The VDD strap through the keep-out has no bump of its own at y = 168 um, and
its current comes along the straps from the four nearest VDD bumps at (24, 120), (120, 120),
(24, 216) and (120, 216) um. The straps through the keep-out keep their drawn width: the deck
passes no M9 wider than 4 um (its rule M9.W.5 is what survives two 1 um shrinks), which the 4 um
straps already reach, and the 2 um gaps between the VDD and VSS straps leave no room for a
parallel strap 1 um from both (M9.S.8). M8 is packed the same way, 2 um straps with 1 um gaps.
Run top-r8 widened that strap to 5 um and drew the one marker of M9.W.5 in its DRC; the drop
there was not the worst of the die (1.25% at the channel between the columns).
``flow/miq/pdn_keepout.tcl`` now holds the grid to the requirement that M8 and M9 of both nets
cross the keep-out.

Over each tile the M7 pairs belong to a grid of the tile's own, laid from the tile's origin, and
one pair straddles the middle of the tile. Sign-off's drop analysis feeds a macro's current in at
the middle of each of its supply pin shapes, so without a pair there the current would run up to
6 um along the tile's 0.288 um M6 stripes. In a trial with the pairs laid from the die's origin
instead, the worst tile dropped 15.5 mV rather than 9.0 mV. In the bands and the channels the
top's own grid lays the pairs, with one down the middle of the channel between the columns,
which is the only way up to M8 for the repeaters there.

The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 0.114 um, since the
default arrays break the deck's cut spacing. The kit gives M8 and M9 no resistance, so
``flow/miq/setup.tcl`` sets 8.4 and 8.9 ohm/um for the flow's own analysis; sign-off uses its
own sheet resistance of 0.4 ohm per square for M7 to M9.

Drop budget
-----------

The static drop at 1.25 times the power of the virus must stay within 3% on each rail at every
tile instance. At the virus's own power that is 2.4%, and the levels share it: 0.6% inside the
tile, from its M6 pins to its cells, and 1.8% in the top, from the bumps to the tile pins. At the
fast corner's 0.77 V the top's share is 13.9 mV.

The grid was sized with OpenROAD's drop analysis on the floorplan, fed at the feed points above,
with every tile drawing an assumed 25 mW and the top's own cells none. These are estimates, not
sign-off figures.

.. list-table:: Estimated drop in the top, 25 mW per tile
   :header-rows: 1

   * - rail
     - worst tile
     - drop
   * - VDD
     - T2 and T4, beside the keep-out's column
     - 9.0 mV (1.17%)
   * - VSS
     - T3 and T5
     - 8.3 mV (1.07%)

At this drop the top's share is spent at about 38 mW per tile, before the top's own cells draw
any current.

Sign-off's drop analysis of the routed levels at the virus's power (run top-r23 with tile-r13)
gives the top's own worst drop as 1.26% on VDD and 1.52% on VSS, and the tile's as 0.53% and
0.46%. At each tile instance the sum, scaled to 1.25 times the virus's power, is at most 1.38% on
VDD (``u_tile2``) and 1.25% on VSS (``u_tile3``) (``make ir-per-instance``).
