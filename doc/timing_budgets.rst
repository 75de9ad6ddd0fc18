Tile port budgets
=================

Every signal port of ``miq_tile`` is timed against the mean arrival of ``clk_core`` at the tile's
own registers, so a budget is a time after the clock edge as the tile's registers see it. The top
balances its trunk against the tile's insertion delay, which makes the same mean the reference on
both sides of a tile pin. The budgets below are fractions of the 1,111 ps period. The constraints
file states them in that form, so the shift mode (10 ns) scales them with its period.

An input budget is the time at which the top delivers the signal to the tile pin. An output budget
is the time that the top needs after the tile pin, so the tile must deliver by the period less that
time. Every ``-min`` delay is 0, because the top can't change a tile input before its own launch
edge and holds what it captures from the edge on.

Budgets
-------

============== ========= ========================== ========================= ============
ports          direction partner in the top         the tile delivers or gets SDC delay
============== ========= ========================== ========================= ============
``req_out``    out       every tile, through the    at the pin by 20%         889 ps (80%)
                         pick crossing              (222 ps)
``req_in``     in        every tile's ``req_out``   needed by 55% (611 ps)    611 ps (55%)
``wr_*``       in        north band bundle flops    at 35% (389 ps)           389 ps (35%)
``ev_*``       in        center band capture flops  at 40% (444 ps)           444 ps (40%)
``rst_n``      in        core reset register        at 40% (444 ps)           444 ps (40%)
``tile_id``    in        tied at the top            static                    11 ps (1%)  
``gnt_*``      out       south band issue flops     at the pin by 55%         500 ps (45%)
                                                    (611 ps)
``row_valid``  out       north band allocation      at the pin by 20%         889 ps (80%)
                                                    (222 ps)
``scan_*``     both      top scan ports             at 40% either way         40%
============== ========= ========================== ========================= ============

Pick crossing
-------------

The request and grant ports come straight from the plan's budget of the pick loop, which is a single
cycle from a tile's request flop, across the top, to the grant and request flops of every tile.

=============================================== ====== =====================
part                                            ps     side
=============================================== ====== =====================
clock to Q and route to the tile pin            110    tile, by 222 (20%)
top wire, up to 450 um on M7 with repeaters     220    top, 222 to 611
fan-out to 12 rows inside the tile              60     tile, from 611 (55%)
96-input reduction and grant                    130    tile
next state of valid and request                 60     tile
setup, 30 ps uncertainty, 5% OCV                100    tile
=============================================== ====== =====================

The tile spends 110 of its 222 ps before the pin, which leaves the request flops room to sit away
from the pin edge. The top gets 389 ps for a 220 ps wire. Inside the tile, 500 ps remain after
``req_in`` arrives, against the 350 ps of the table, so the loop holds about 150 ps of margin on
the tile side and 170 ps on the top side.

Row writes, events and reset
----------------------------

The row write bundle leaves its launch registers at E1 and must be written at E2. The plan put
those registers in the north band, where the farthest tile pins are those of T6 and T7, which face
the south band: about 280 um down the die and up to 130 um along the band, so about 410 um in all.
At the plan's rate of 220 ps for 450 um, the clock to Q, the route out of the band and the wire
come to 330 ps, so the top can deliver the bundle at 35% (389 ps) only if it drives the eight tiles
from repeated trunks rather than one net. The first budget was 40%, and the first routed tile, at
112 entries, then missed setup by 45 ps from ``wr_entry`` through the row select (a 7-bit compare
that fans out to all 241 state bits of a row at that size) and by 33 ps from ``wr_tag`` through the
same-cycle wakeup match. Those paths can't move out of the tile, because the row is written at E2
with the events of that cycle, so the share moved to the tile.

On the routed tile (tile-r10) the ``wr_*`` pins' setup arcs at SS reach 471.7 ps behind the tile's
clock pin, so the tile keeps the share it was given, and the top's side had to be fixed. In run
top-r13 the placer put the ``wr_tag`` registers at the center band's east end and the ``wr_valid``
ones in the north band, and the bundle missed by 56.5 ps at global route, into ``u_tile0`` over
203 um of band and a crossing. The registers that missed are now set in the center band at the
midpoint of their pins (``doc/floorplan.rst``, row-write launch registers), from where every tile
is one crossing and at most 64 um of band away: about 190 um, or 93 ps at the plan's rate, after
the clock to Q. The payload and the other fields stay where the placer puts them, in the north
band, with positive slack at every tile (top-r14).

The events (wakeup, store address and flush) are captured at the center band's east and west ends
and broadcast up and down both columns. The farthest pins are those of T0 and T1, which face the
north band, about 150 um above the center band and up to 270 um across the die, which gives the
same 330 ps, and they keep 40%. The registered core reset is broadcast in the same way and shares the
budget.

Inside the tile these inputs have 667 ps, less 100 ps of setup, uncertainty and OCV. The longest of
them is a store-address resolution: decode of the store index, the clear of that column in every
row, the OR over the 64 dependence bits, and the request flop.

``tile_id`` is tied to the instance number at the top and never switches, so it is given a
nominal 1% (11 ps). Its only path, into the entry number that the tile drives with a grant, is still
timed from the clock edge. The first layout, at 112 entries, gave it 10% (111 ps), and that path
then missed the grant budget by 48 ps, although the pin never changes.

Grants
------

The grant ports are combinational from the grant flops (E3) and the payload registers, and the
south band captures their OR in the issue flops at E4. The farthest tiles are T0 and T1, whose pins
face the north band: up to 450 um to the merge, 220 ps. The OR of eight tiles takes two gate levels
(about 40 ps) and the issue flop's setup, uncertainty and OCV take 100 ps, so the top needs 360 ps.
It gets 500 ps (45%), and the tile must drive its pins by 611 ps, which covers the grant flop,
the 12-way payload select and the route to the pin with about 300 ps to spare.

Occupancy
---------

``row_valid`` is the row's valid flop, driven straight to the pin. The north band combines the
valid bits of all tiles with the entries in flight and chooses the four lowest free entries before
the next edge, so it needs most of the cycle after a wire of up to 220 ps. The tile therefore
delivers by 20% (222 ps), as for the requests.

Scan
----

In the shift mode the clock runs at 10 ns. ``scan_in``, ``scan_out`` and ``scan_en`` get 40% of
the period each way, with a 0 ps minimum, which leaves the top ample time for its own scan routing.
``scan_en`` is timed there because the tester switches it between the last shift edge and the
capture edge, and at the top it is timed from both clocks, since the register port's chain runs
on ``clk_cfg``. ``scan_mode`` is held high in shift and low in the functional mode, where
``scan_en`` is held low too. The flow itself leaves ``scan_en`` free at the functional period, so
that the shift paths through the chains and the scan enable trees get hold repair.

Measured in the flat run
------------------------

``make flat-timing`` writes, in the functional mode, a table of each group of tile ports as the
flat run meets it (``scripts/port_budgets.tcl``): for an input, the latest arrival at the first
cell inside any of the eight tiles, after the clock's arrival at the top's reference register; for
an output, the latest arrival at the tile's driver of the pin; both over the 400 worst paths
through each tile's pins of the group, with the worst setup slack through them. Run top-r15 with
tile-r10 at SS, from ``make flat-timing`` with the SPEFs joined at the tiles' pins (flat setup
-15.5 ps, hold +24.8 ps):

============== ========= ========== ========== ========= ====================================
ports          direction budget ps  measured   margin    worst slack through the pins
============== ========= ========== ========== ========= ====================================
``req_in``     in        611.1      645.1      -34.0     +0.4 ps (``u_tile6``)
``wr_*``       in        388.8      490.0      -101.1    +26.1 ps (``u_tile6``)
``ev_*``       in        444.4      464.6      -20.2     +2.3 ps (``u_tile6``)
``rst_n``      in        444.4      564.7      -120.3    +144.9 ps (``u_tile1``)
``req_out``    out       222.2      200.9      +21.3     +0.4 ps (``u_tile1``)
``gnt_*``      out       611.1      567.9      +43.2     -14.8 ps (``u_tile1``)
``row_valid``  out       222.2      204.8      +17.4     -15.5 ps (``u_tile0``)
============== ========= ========== ========== ========= ====================================

The tiles deliver every output before its budget. Every input group arrives after its budget by
this measure, which counts to the first cell inside the tile, so the top's wire into the pin and
the tile's own input wire and hold buffers are both in it (the table of top-r14, made with the
tiles' part of each such net lost, gave the inputs 33 to 175 ps less). The worst slacks through
the pins are the figures that count: the two misses are launched in ``u_tile0`` and ``u_tile1``,
whose clock pins get up to 158.9 ps of slew that the tile's views do not model
(``runs/top-r15.rst``), and every input path meets setup. At FF every group meets its budget, by
+36.4 ps (``wr_*``) at the least. The budgets are not changed, since the tile was signed off
against them; the reference register and the tile's own mean clock arrival have not been
compared.
