Run tile-r8: the tile at 52% of its core
=========================================

tile-r8 is the tile of tile-r7 (96 entries, the same RTL and settings) in an outline sized for
52% of tile-r7's routed cell area: 3,411 um2 over 0.52 is 6,560 um2 of core, so 116.10 x
58.05 um with a core of 115.02 x 56.97 um (211 rows of 2,130 sites), against 120.96 x 60.48 um
and 47.9% before. It ran at 8 threads from synthesis to GDS beside the top's run top-r9, then
``make signoff-tile-parasitics``, ``make tile-eco`` and ``make tile-eco-views``, and
``signoff run --record`` on the ECO variant.

.. image:: img/tile_r8.png
   :width: 480

Figures
-------

============================== ======================= ==========================================
stage                          setup SS / hold FF      note
============================== ======================= ==========================================
3_3_place_gp                   .                       overflow 2.71% of the placer's tiles
4_cts, after repair            +32.7 / +10.0 ps (flow) 478 hold buffers
5_1_grt, after repair          +17.5 ps (flow)         9 overflow iterations, then none left;
                                                       18 slew pins repaired
5_2_route                      .                       20,913 violations after the first pass,
                                                       0 after the fifth; 52 minutes at 8 threads
6_final, sign-off parasitics   -15.6 / +7.6 ps (ECO)   SLVT 25.28%, none to take back to LVT
ECO: 2 passes to SLVT          +0.7 / +7.6 ps (ECO)    17 cells, SLVT 25.35%
signoff                        +0.34 / +7.6 ps         25 checks pass; electrical fails
============================== ======================= ==========================================

Sign-off's other figures: 24,098 placed cells, 3,380.8 um2 of cells in a core of 6,552.7 um2
(51.6%), clock slew at TT 34.0 ps (limit 60), port-register skew 21.1 ps (limit 55.6), static
drop at virus power 0.28% on VDD and 0.30% on VSS (the tile's share is 0.6%), 8.41 mW at FF, DRC 0 over the deck on 36
of the die's 72 windows, LVS, gate-level simulation, equivalence and mutants passing.

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 1020 s
           fail slew/func/FF: 5 pins over; worst _32605_/B 0.3264 ns (at most 0.32), _32710_/B 0.3261 ns (at most 0.32)
           fail slew/shift/FF: 5 pins over; worst _32605_/B 0.3264 ns (at most 0.32), _32710_/B 0.3261 ns (at most 0.32)
   SIGNOFF FAIL miq_tile (not signed off): 25 passed; failed: electrical; not applicable: frozen,
   macros, antenna, rebuilt, levels, goals, faults, record

With the slew item in ``signoff/pending`` (``miq_tile:electrical``) a second whole run with
``--record``, on the same database, gave the same figures:

.. code-block:: text

   SIGNOFF OPEN miq_tile (not signed off): 25 passed; open: electrical; not applicable: frozen,
   macros, antenna, rebuilt, levels, goals, faults, record

Static drop on VDD and VSS at the virus's power:

.. image:: img/tile_r8_ir_vdd.png
   :width: 300

.. image:: img/tile_r8_ir_vss.png
   :width: 300

Diagnosis
---------

The denser tile routed as readily as tile-r7 (five passes of the detailed router either way) and
kept its setup: the flow's repair ended 17.5 ps clear at global route, and extraction took 33 ps
of that back, which the ECO's 17 swaps to SLVT recovered. The utilization is 51.6%, short of 52%
by what the whole rows and sites of a 2:1 outline and the routed growth allow.

The five slew pins are all loads of one net, ``net3737``: a BUFx10 already in SLVT drives 40 NOR2
inputs across 30 um of the tile's west half, and the far ones see 326 ps at FF (316.6 ps at SS).
The threshold-voltage ECO swaps drivers and has nothing left to swap there. A second driver for
the far loads is the fix (``flow/lib/slew_split.tcl``, ``make tile-split``): it found the one net
and put a BUFx6f at the centre of its 20 far loads,

.. code-block:: text

   slew split: 1 nets with pins over their limit
   slew split: net3737, 40 loads, the far 20 on slew_split_1 at (12.14, 48.96) um

but its detailed route did not keep the tile's wiring: after the incremental global route it
assigned tracks to every wire of the tile again (147,614 vertical and 106,713 horizontal), that
is a whole detailed route, at 3 threads beside the top's routing. Two such runs, of 20 and 9
minutes, were stopped to give the top's detailed route the machine. Keeping the routed wires
(the router's ECO mode, or the guide's recipe of destroying only the touched nets' wires before
``global_route -end_incremental``, which the script follows) needs a closer look.
Two earlier tries stopped at once: the first locked the fillers before removing them, so the
legalizer found no site (DPL-0036), and the second named routing layers the way the router no
longer takes (DRT-0509). The slew item stays open for tile-r8.
