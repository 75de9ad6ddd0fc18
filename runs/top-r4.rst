Run top-r4: the top to global route with M7 over the tiles
==========================================================

top-r4 took the current RTL and the global-route hooks of run top-r3 (M7 usable over the tiles,
M8 obstructed), and ran from synthesis with the early views of tile-r5 (timing from its clock-tree
database, the floorplan's abstract), at 6 threads. Variant g2 started global route again from the
same clock-tree database, with M4 and M6 adjusted by 0.15 in place of 0.25 (the horizontal layers
where the buses cross between the tile columns) and ``-allow_congestion``.

Figures
-------

============================== ============================== ==================================
stage                          setup SS / hold FF (flow)      note
============================== ============================== ==================================
3_place (ideal clocks)         -37.8 ps, TNS -108 ps          ``u_alloc.ready_q`` from a tile's
                                                              ``row_valid``; top-r2 was -441
4_cts, after repair            -19.8 ps, one endpoint; +10.0  tree: 2,339 registers, mean 430 ps
                                                              at SS (181 to 481 ps)
5_1_grt, base                  30 iterations, then 30 more    overflow at the 5th, 10th, 15th,
                               after the router dropped a     20th, 25th iteration: 28,395,
                               clock net's rule; stopped      26,805, 25,786, 29,994, 25,659
5_1_grt, g2                    30 iterations                  26,092, 23,304, 22,167, 25,086,
                                                              24,469
============================== ============================== ==================================

The overflow figures are sums over the congestion reports, which list at most 20,000 boxes, so
they are lower bounds. The worst path after the tree, from the flow's report:

.. code-block:: text

   281.7 ^ u_tile6/clk (miq_tile)
   657.7 ^ u_tile6/row_valid[10] (miq_tile)
   1484.1 v u_alloc.ready_q$_DFF_P_/D
   -19.8   slack (VIOLATED)

Diagnosis
---------

Neither variant converged: the overflow stayed between 22,000 and 30,000 from the 5th iteration
on. It lies in two places (g2, 25th iteration, summed over 24 um squares):

- Vertically over the north tiles T0 to T3, most at their west ends (over 500 a square at x 0 to
  24 um, y 264 to 312 um), where the pins of the row-write bundle sit. Every bus that joins the
  north band to the center band crosses T0 and T2 on M7 alone: the row writes (about 400 bits),
  the pick crossing (378), ``row_valid`` of the lower tiles, the events for T0 and T1, T0's grants.
  That is about 1,000 trunks a column, 7.5 a um, as dense as the tile's own pin row. The router
  counts 4.7 M7 tracks in a 0.57 um gcell (1,393,753 over the die with no adjustment, against 8.9
  physical tracks at the 64 nm pitch; removing the top's M7 straps raised it by 6.5% only), so it
  sees M7 over the tiles as over-full wherever the pins are dense.
- Horizontally at the crossing between the columns (x 96 to 192 um), in the north band and the
  center band, where every broadcast bus changes column.

The first figure is a modelling limit of the router rather than of the layout; the second is real
demand against 60 um of band height. Detailed routing was not started, since the rule is to start
it only with the overflow gone.

Scan
----

``make scan-sim-top`` on the clock-tree database of top-r4, with tile-r6's netlist after its ECO
in all eight slots, traced 71 chains holding all 29,714 scan flops and shifted a pattern through
each intact (``SCAN PASS``).

Next
----

Lower the trunk density over the north tiles and the crossing demand before the next run, from
the data flow: give the tiles' pin rows gaps between the bus groups, so that each group's trunks
spread over the width that M7 needs; let the center band drive the row writes of T2 to T5 and
the south band those of T6 and T7 from registers of their own, fed once through the column
channel; and, if the router still counts half of M7, route over the tiles by M7 guides written
from the pin positions. None of these was tried in this run.
