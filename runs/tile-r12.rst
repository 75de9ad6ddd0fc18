Run tile-r12: the tile of the clean run at commit cbfb2dd
=========================================================

tile-r12 is the tile part of ``make signoff SIGNOFF_ARGS=--record`` at commit cbfb2dd, from an
empty build folder on a machine without the earlier runs' caches, at the pinned 6 threads
(``TILE_CORES``). Against tile-r11 its inputs differ only in ``flow/lib/route_eco.tcl``, which
gained two switches (``ROUTE_ECO_SLEW_SPLIT``, ``ROUTE_ECO_TIMING_REPAIR``) that the tile's steps
leave at their defaults. The run repeats tile-r11 and tile-r10.

.. image:: img/tile_r10.png
   :width: 480

The picture is tile-r10's, which tile-r11 rendered byte for byte the same; tile-r12's GDS was not
rendered again.

Durations
---------

From the step keys' times (``build/keys``), at 6 threads. The first start at 17:27 was stopped at
17:32 in the tree step to add ``SIGNOFF_ARGS=--record``, and the keyed run went on from the tree.

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - synthesis, floorplan, placement
     - 17:32
     - 5 min
   * - tree (after the restart)
     - 17:34
     - 2 min
   * - global and detailed route
     - 18:18
     - 44 min
   * - GDS, sign-off's extraction, threshold-voltage ECO, its extraction
     - 18:23
     - 5 min
   * - resize-and-reroute ECO with its views
     - 18:30
     - 7 min
   * - ``signoff run --record`` on the tile (beside the top's synthesis to tree)
     - 18:39
     - 9 min

Sign-off
--------

.. code-block:: text

   eco before: setup SS -8.1 ps, hold FF 7.2 ps, SLVT 24.05%
   eco pass 1 (5 swaps): setup SS 0.9 ps, hold FF 7.2 ps, SLVT 24.07%
   PASS  slack        30 of 30 items passed, 62 s
   PASS  drc          3 of 3 items passed, 502 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=6739.6 core_area_um2=6552.7 cell_area_um2=3373.2 wire_length_um=2.7894e+05
            power_mw=8.7769 period_ns=1.111 setup_slack_ns=0.011499 hold_slack_ns=0.007247 timed_endpoints=11416 ...
   SIGNOFF PASS miq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

With ``--record`` the run wrote its figures to ``runs/signoff.csv`` in place of comparing them;
the file came out unchanged, since every figure equals tile-r10's and tile-r11's.
