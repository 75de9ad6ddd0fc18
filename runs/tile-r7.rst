Run tile-r7: 96 entries, signed off
===================================

tile-r7 is the first tile at ``ENTRIES`` = 96 (12 rows), set to bring the placed cell count near
the estimate (runs tile-r6 and top-r4 placed 277,059 cells at 112). Synthesis gave 23,277 cells
and 3,012.9 um2 with 2,736 flops, so the outline shrank to 120.96 x 60.48 um by the rule in
``flow/miq_tile/config.mk``. Two settings changed after tile-r6's misses: clock leaves take at
most 16 sinks within 25 um (tile-r6 had 70.6 ps of clock slew at TT behind one leaf), and design
repair keeps 30% of slew and capacitance in hand (tile-r6 left 40 grant-payload pins over the
limit with 20%). The flow ran at 8 threads from synthesis to GDS, then ``make tile-eco`` on
sign-off's parasitics, and ``signoff run --record`` on the ECO variant.

.. image:: img/tile_r7.png
   :width: 480

Figures
-------

============================== ======================= ==========================================
stage                          setup SS / hold FF      note
============================== ======================= ==========================================
3_3_place_gp                   .                       utilization 47.9% of the core
4_cts, after repair            +25.7 / +10.0 ps (flow)
5_1_grt, after repair          +40.0 / +10.0 ps (flow) 6 overflow iterations, then none left
5_2_route                      .                       0 violations, 60 minutes at 8 threads
6_final, sign-off parasitics   -8.0 / +8.2 ps (ECO)    SLVT 25.03%, none to take back to LVT
ECO: 2 passes to SLVT          +1.3 / +7.5 ps (ECO)    22 cells, SLVT 25.12%
signoff                        +6.0 / +7.5 ps          ``SIGNOFF PASS miq_tile``, 26 checks
============================== ======================= ==========================================

Sign-off's other figures: 24,154 placed cells, 3,385.1 um2 of cells in a core of 7,120.9 um2
(47.9%), clock slew at TT 38.3 ps (limit 60), port-register skew 32.7 ps at SS (limit 55.6),
static drop at virus power 0.35% on VDD and 0.27% on VSS (the tile's share is 0.6%), 8.43 mW at
FF, DRC 0 over the deck, LVS, gate-level simulation, equivalence and mutants passing.

.. code-block:: text

   PASS  slack        31 of 31 items passed
   PASS  clocks       11 of 11 items passed
   PASS  electrical   14 of 14 items passed
   SIGNOFF PASS miq_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels,
   goals, faults, record

Static drop on VDD and VSS at the virus's power (``make ir-maps``):

.. image:: img/tile_r7_ir_vdd.png
   :width: 300

.. image:: img/tile_r7_ir_vss.png
   :width: 300

Diagnosis
---------

The smaller tile fixed the pick crossing that tile-r6 missed by 74 ps. The request bus runs 60 um
instead of 67 from the pin row to the far rows, each row reduces 96 requests instead of 112, and
the flow's repair ended 40 ps clear at global route where tile-r6 ended 33 ps short. Extraction
took 48 ps of that back, and the ECO's 22 swaps to SLVT recovered it. The repair also left far
fewer SLVT cells (25% against 38.7%), so the ECO's first step had nothing to take back to LVT.

The first sign-off run failed only on the pending rows for slack, clocks, electrical and record,
which nothing failed under any more. They were removed and the run repeated, which passed.

Open
----

The utilization is 47.9% against the 52% of the specification. The core was sized for the 15%
growth from synthesis to routing that the earlier runs showed, and this run grew 5.4%. A core of
of 115.02 x 56.97 um (outline 116.10 x 58.05 um) would land at 51.7%, but it needs new runs of both levels, so
it is listed in ``signoff/pending``.
