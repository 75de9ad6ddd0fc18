Run tile-r6: input buffers left to placement, then the threshold-voltage ECO
============================================================================

tile-r6 started from tile-r5's floorplan (same RTL, synthesis and settings) at global placement,
with the input buffers left where timing-driven placement puts them (the committed default), and
ran to GDS at 4 threads to global route and 8 threads from detailed routing on. The ECO stage
(``make tile-eco``, ``flow/miq_tile/eco.tcl``, now ``flow/lib/vt_eco.tcl``) then swapped threshold voltages on the routed
database against sign-off's parasitics, and ``signoff run --record`` judged the result; its
figures are in runs/signoff.csv.

.. image:: img/tile_r6.png
   :width: 480

Figures
-------

============================== ======================= ==========================================
stage                          setup SS / hold FF      note
============================== ======================= ==========================================
4_cts, after repair            +9.8 / +10.0 ps (flow)
5_1_grt, after repair          -32.7 ps, TNS -101 ps   29 overflow iterations, then none left
5_2_route                      .                       27,376 violations after the first pass,
                                                       0 after the 9th
6_final, sign-off parasitics   -86.8 / +3.4 ps         SLVT 38.71% of 31,275 cells (limit 32%)
ECO: SLVT back to LVT          -86.8 / +3.2 ps         2,410 cells, SLVT 31.00%
ECO: 12 passes to SLVT         -73.9 / +3.2 ps         78 cells, SLVT 31.25%
signoff, SS                    -78.6 ps                85 of 6,846 endpoints, TNS -2.42 ns;
                                                       outputs -15.5 ps at one
signoff, slew                  40 pins over 320 ps     worst 613 ps at a ``gnt_payload`` buffer
============================== ======================= ==========================================

The worst path at sign-off (``timing/func/SS/setup.rpt``):

.. code-block:: text

   0.8410 v input external delay                 (611 ps after the mean clock arrival)
   0.8771 v input430/Y (BUFx4f_ASAP7_75t_SL)      47.9 fF
   1.0381 v place7254/Y (BUFx6f_ASAP7_75t_SL)     161 ps, most of it the wire before it
   1.2906 v place4842/Y                           after five levels of the 112-input reduction
   1.3306 v g_row[4].u_row.request[0]$_SDFF_PN0_/D
   -0.0786   slack (VIOLATED)

Diagnosis
---------

Leaving the input buffers to placement made routing easier than in tile-r5 (global route
converged, detailed route clean) and halved the miss at global route, but extraction cost another
54 ps: the pick crossing's input buffer still drives the 66 um from the pin row to the far rows,
and the reduction itself takes 250 ps. The threshold-voltage ECO cannot buy that back, since the
path is all SLVT already; it did bring the SLVT share under the limit without losing slack. The
slew misses are the grant payload's output nets, from the payload OR to the buffers at the pins.

Next
----

The pick crossing needs a structural change rather than repair: a repeater tree for each
``req_in`` bit planned from the pin up the 14 rows, or rows ordered so that the reduction starts
near the pins; the budgets of ``req_in`` (55%) and ``req_out`` (out by 20%) may also be
rebalanced once the top is routed and its crossing wires are measured. The output nets of the
grant payload need buffering in a placement ECO (repair_design on the routed tile with the
affected nets rerouted), which the threshold-voltage ECO does not do.
