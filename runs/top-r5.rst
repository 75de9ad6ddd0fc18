Run top-r5: the first routed top
================================

top-r5 is the first top at 96 entries. It took the early views of tile-r7 (timing from the tile's
clock-tree database, the floorplan's abstract) and the new band heights (north 30 um, south 22 um,
center 34.08 um), and ran from synthesis to GDS at 6 threads. Global routing raised M7 by 75%
ahead of the router's transition-layer rule (``flow/miq/global_route_pre.tcl``). Sign-off was
then run on it with the final views of tile-r7 after its ECO, leaving out DRC and the
function checks (``--only``), so it is no sign-off run.

.. image:: img/top_r5.png
   :width: 480

The routed top of top-r5, M2 to M7 (M7 violet). The buses between the bands cover the tiles on M7;
the white square is the thermal keep-out.

Global route
------------

The router halves the capacity of M7 over any M6 obstruction, since a VIA67 landing (54 nm) nearly
fills M7's 64 nm pitch. Over a tile no via can land, yet that left the buses 3 tracks of the 8 in
a 0.57 um gcell, which was the vertical overflow of top-r4 over the north tiles. A study on
top-r4's clock-tree database (routing resources and the first pass only, the first row from
top-r3's placed database) gave:

=========================== ================= ========================= =====================
M7 adjustment               M7 resources      overflow after 1st pass   vertical overflow
=========================== ================= ========================= =====================
+0.05, placed top-r3        1,131,125         293,084                   not split
-0.5                        2,056,038         41,424                    7,103
-0.75                       2,387,473         36,119                    2,620
-1.0                        2,787,506         36,285                    2,165
=========================== ================= ========================= =====================

With -0.75 and the taller north band, top-r5's global route had no overflow after 8 iterations
(top-r4: 22,000 to 30,000 after 30). M7 carried 25.4% of its counted capacity, and the wire
length was 939,379 um.

.. code-block:: text

   Total          7970811       1543569           19.37%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 939379 um

Figures
-------

============================== ============================== ====================================
stage                          setup SS / hold FF             note
============================== ============================== ====================================
4_cts, after repair (flow)     -14.8 ps, TNS -56 ps / +10.0   early tile views
5_1_grt, after repair (flow)   -18.3 ps, 6 endpoints / +10.1  ``u_tile1/scan_en``, held at 0 by
                                                              sign-off's functional mode
5_2_route                      .                              16,281 violations after the first
                                                              pass, 0 after the 7th; 88.5 minutes
                                                              at 6 threads, 21.7 GB
signoff, final tile views      -45.0 ps / -4.8 ps             setup: 59 endpoints, TNS -1.0 ns
============================== ============================== ====================================

What sign-off found
-------------------

=================== ============================================ ================================
check               figure                                       cause and fix
=================== ============================================ ================================
slack, setup SS     -45.0 ps, ``u_tile7/row_valid[0]`` to        the final view's row_valid comes
                    ``u_alloc.ready_q``                          later than the early one; the
                                                                 tree had been built to the early
                                                                 views
slack, hold FF      -4.8 ps, 15 endpoints (scan shift paths in   hold margin of the flow raised
                    the south band)                              from 10 to 20 ps
clocks, port skew   120 ps at SS, 165 of 603 port registers      stock register leaves; smaller
                    over 55.6 ps                                 leaves in top-r7
electrical          110 pins over 320 ps of slew (worst 432 ps)  design repair after global route
                    and one over its capacitance, all on repair  now keeps 30% in hand
                    buffers of the buses between the bands
ir                  11.66% on VDD and 10.14% on VSS against 1.8  rows beside the tiles without
                                                                 their outer rail, see below
structure           16 constant ``cfg_rdata`` and 16 unread      bits 31:16 are outside the
                    ``cfg_wdata`` bits                           register map; listed under
                                                                 ``[[allow]]`` with that reason
crossings           the shift-mode reset entry matches nothing   sign-off does not search the
                                                                 shift mode; entry removed
lvs, macros         the tile's GDS and LEF are the pre-ECO and   the top now takes the final
                    early ones                                   views and the ECO's GDS
=================== ============================================ ================================

The drop sat in one row on each band edge that faces a tile (971 of 144,140 supply pins below
97% of the supply, the worst at (186.3, 179.01) um, 90 mV). The rows stopped 2 um from a tile, the
grid's halo around the tiles is also 2 um, and the outer rail of the last row fell inside that
halo and was not drawn. Those cells were fed along the M1 pins of their neighbours from the end
of the band. The rows now stop 2.3 um from a tile.

Not run: DRC, the function checks (bench, coverage, mutants, RTL) and the record.
