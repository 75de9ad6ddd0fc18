Run top-r3: why the top's global route does not converge
========================================================

The top was synthesized from the current RTL (the flush check after the issue register, the
column ORs of the merge) and placed with the abstract of tile-r5's floorplan, whose obstructions
cover M1 to M6 as the routed tile's do, and without tile timing. Global route was then run on the
placed database alone (``make top-congestion``), with the flow's settings and variants of them, to
find why top-r2's global route was still removing overflow after 22 iterations.

Figures (placed top, ``global_route -allow_congestion``)
--------------------------------------------------------

======= ======================================= ========== ================================= ==========
variant signal layers                           iterations overflow by layer                 total
======= ======================================= ========== ================================= ==========
A       M2 to M7 (the flow's setting)           0          M3 394,405, M5 276,549, M7 26     767,146
B       M2 to M8, M8 open                       0          M7 59.5% used                     278,499
D       M2 to M8, M8 open                       10         M8 carries 12.9% (not allowed)    17,051
H       M2 to M8, M8 obstructed, M7 adj. 0.05   0          M7 42,541 to 28,625               293,084
G       as H                                    10         M3 8,280, M6 7,905, M7 5,394      30,817
======= ======================================= ========== ================================= ==========

In variant A, M7 held 8.98% of the demand and no guide over tile T2 lay on M7; the router laid the
buses between the bands on M3 (29,409 um over T2) and M5 (21,338 um over T2), which the tiles
obstruct, and every congestion box over a tile had a capacity of 0. With M8 in the range (B), M7
took the buses (41,201 um over T2) and its resources rose from 425,980 to 997,338:

.. code-block:: text

   A  M7   425980   38262   8.98%   0 /  1 / 26
   B  M7   997338  593406  59.50%   1 /  6 / 42541

Diagnosis
---------

The global router treats a layer as unusable over a macro when the layer below it is obstructed
and there is no routing layer above it. Over the tiles M7 is such a layer while it is the top of
the signal range, so the router saw no way over the tiles at all, and the only layer the top may
use there became a forbidden one. This was the cause of top-r2's failed global route too.

A second, smaller effect shows at the first pattern route: the gcell rows that straddle the tiles'
pin edges (y 317.49 um at T0 and T1, capacity 0; y 179.55 um at T2 and T3, capacity 12) took
39,722 and 25,447 of horizontal overflow, because pins of one net in the same row are first joined
along that row. The overflow iterations moved them out (variant D).

Fix
---

``flow/miq/global_route_pre.tcl`` gives global routing the range M2 to M8 with an obstruction over
the whole die on M8, so M8 has no capacity and M7 is no longer the end of the range, and lowers
M7's adjustment to 0.05 (over the tiles it carries only straight vertical buses).
``global_route_post.tcl`` fails the stage if any guide lies on M8, then removes the obstruction and
sets the range back to M2 to M7 before the database is written, so detailed routing keeps M7 as its
top layer. Run top-r4 takes it.

Not run here: detailed routing, timing (the placement had no tile timing).
