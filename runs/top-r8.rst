Run top-r8: the committed top flow, routed and checked
======================================================

top-r8 is the top as the committed flow builds it, from synthesis with the final views of tile-r7
after its ECO. It carries the fixes that top-r5 and top-r7 called for: rows that stop 2.3 um
from a tile (clear of the grid's 2 um halo), register leaves of at most 12 sinks within 30 um,
design repair with 30% of slew and capacitance in hand after global route, and 20 ps of hold
margin. It ran at 10 threads to global route and at 12 threads in detailed routing. The first
detailed route was stopped after four minutes by mistake and was started again from the same
global-route database.

.. image:: img/top_r8.png
   :width: 480

The routed top of top-r8, M2 to M7 (M7 violet); the white square is the thermal keep-out.

Figures
-------

============================== ============================== ====================================
stage                          setup SS / hold FF             note
============================== ============================== ====================================
3_place                        .                              floorplan check passes; chains
                                                              5 x 383, 1 x 380, 1 x 59
4_cts, after repair (flow)     -45.8 ps, TNS -174 ps / +20.0  3,412 hold buffers
5_1_grt, after repair (flow)   -82.7 ps, TNS -372 ps / +20.0  no overflow; ``u_tile6/wr_tag[4]``
5_2_route                      .                              16,032 violations after the first
                                                              pass, 0 after the 7th; 49.7 minutes
                                                              at 12 threads, 23.8 GB
signoff                        -75.1 ps / +2.3 ps             setup: 17 endpoints, TNS -0.46 ns
============================== ============================== ====================================

Sign-off was run with the checks that take minutes (``--only``, leaving out DRC and the
function checks, which pass in CI on the same RTL), so it is no sign-off run. DRC ran on its
own at 13 threads in 21 minutes, on 198 of the die's 986 windows (the sample that sign-off draws),
and found one marker outside the classes that stock blocks break:

.. code-block:: text

   OPEN  drc          3 of 4 items passed, 1266 s
           fail rule/M9.W.5: 1 of 'Max. width of M9 : 2000nm' at (69.00, 168.00) in miq

That is the VDD strap through the thermal keep-out, which ``flow/miq/pdn_keepout.tcl`` widens
to 5 um because the bump under the keep-out is left out. It needs parallel straps of at most
2 um instead.

=================== ==================================================== =====================
check               top-r8                                               top-r5
=================== ==================================================== =====================
slack, setup SS     -75.1 ps, ``u_alloc.wr_tag[4]`` to ``u_tile0``,       -45.0 ps
                    17 endpoints; output ``iss_valid[2]`` -2.9 ps
slack, hold FF      +2.3 ps                                              -4.8 ps
clocks              port-register skew 94.1 ps at SS (limit 55.6, 42 of   120 ps
                    602 registers); clock-pin slew 147.7 ps at TT at one
                    register (``u_alloc.in_accept[1]``)
electrical          54 pins over 320 ps at SS (worst 385 ps)              110 pins
ir                  1.25% on VDD, 1.29% on VSS (limit 1.8)                11.7%, 10.1%
power               86.2 mW at FF on the virus, whole block
other checks        pass: structure, crossings, lvs, macros, equiv,
                    gatesim, grid, routing, placement, antenna, sdc
=================== ==================================================== =====================

Flat timing (``make flat-timing``, both netlists with their SPEF) fails: at SS in ``func``
setup is -54.2 ps (the ``iss_valid`` outputs, whose budget in a flat session counts from a mean
over the tiles' registers too, and the row writes into the tiles' ready flops at -46.5 ps) and
hold -2.0 ps; at FF setup is +166.8 ps and hold -33.1 ps inside the tiles, which the tile's
Liberty view hides, since the views were written from an SDC with a driving cell on the clock.
In ``shift`` setup passes (+5.29 ns at SS) and hold misses by 1.6 ps at SS and 31.8 ps at FF.

The project's own checks on this run and tile-r7: the scan shift simulation passes (71 chains,
24,242 scan flops), the drop at each tile instance is at most 1.12% on VDD (``u_tile2``) and
0.94% on VSS (``u_tile3``) at 1.25 times the virus power against 3%, the SLVT share of the
whole block is 23.54% of 220,274 cells, and the floorplan check of the routed top passes.

The static drop on VDD and VSS at the virus's power (``make ir-maps`` from signoff's maps; the
tiles are blank, since the top's map holds one point a rail for each):

.. image:: img/top_r8_ir_vdd.png
   :width: 300

.. image:: img/top_r8_ir_vss.png
   :width: 300

Diagnosis
---------

The drop is fixed: with the outer rails of the rows beside the tiles in place, the worst point
is at the channel between the columns (146.1, 181.7) um. Hold passes with the larger margin.

Setup misses on the row-write bundle from the north band to the tiles. Its launch registers
sit on the latest register leaves (up to 503 ps against a mean of 409), and the same registers
set the port-register skew, since the row writes are also port paths from dispatch. The leaves
that gave 61.9 ps of skew on top-r7b's placement gave 94.1 ps on this one, so the setting alone
does not hold the spread. The next steps are a tree that is balanced for the port registers
(their own leaves, built after the rest), a larger share of the period for the row writes on the
top's side of the tile pins, and repeaters for the bundle in the center band.

The one clock pin with 147.7 ps of slew at TT was not diagnosed in this run.

A whole ``signoff run --record`` of top-r8 followed (26 checks, runs/signoff.csv): 25 pass, and
drc, slack, clocks and electrical stay open with the figures above. Its only failure was the
pending row for the record itself, which was then removed.

.. code-block:: text

   SIGNOFF FAIL miq (not signed off): 25 passed; failed: record; open: drc, slack, clocks,
   electrical; not applicable: frozen, antenna, rebuilt, faults

