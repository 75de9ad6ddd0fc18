Run top-r18: the clean run's top, its ECO steps mended, and the third attempt on flat timing
==============================================================================================

top-r18 is the top part of the clean ``make signoff SIGNOFF_ARGS=--record`` started at commit
cbfb2dd from an empty build folder, after tile-r12 (``runs/tile-r12.rst``), at the pinned 12
threads (sign-off at 8). Its flow is top-r15's with one setting changed before the top began: the
detailed router stops after 20 iterations (``DETAILED_ROUTE_END_ITERATION``). Three faults found
in its ECO steps were mended while it ran, each in a commit of its own, and the keyed run went on
from the first step that changed: dfbe419, c3cefe4 and d4ca6ee (the port repeater ECO routes the
route ECO's last violations, with a keep-out along the tile's halo) and f77b6bf (the last
threshold-voltage ECO, variant ``veco``). The layout steps before ``top-peco`` are those of the run
started at cbfb2dd; the flow at f77b6bf makes the whole of top-r18.

Verdicts: ``SIGNOFF PASS miq_tile`` (tile-r12) and ``SIGNOFF PASS miq`` (29 checks passed, with
``--record``). The own checks pass except flat timing, which fails in all four sessions.

.. image:: img/top_r18.png
   :width: 480
   :alt: routed top of top-r18 with its eight tiles, metals M2 to M7

The final top (variant ``veco``), M2 to M7 (M7 violet), rendered by ``scripts/layout_image.py``
with ``--layers 20/0,30/0,40/0,50/0,60/0,70/0``.

Durations
---------

From the step keys' times (``build/keys``):

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - synthesis (after tile-r12's views at 18:30)
     - 18:31
     - 1 min
   * - floorplan, placement, tree
     - 18:45
     - 14 min
   * - global route with its repair (repair_design 24 min of it)
     - 19:22
     - 37 min
   * - detailed route, 20 iterations
     - 20:12
     - 50 min
   * - GDS, sign-off's extraction, threshold-voltage ECO, its extraction
     - 20:23
     - 11 min
   * - resize-and-reroute ECO
     - 20:40
     - 17 min
   * - port repeater ECO, its extraction, last threshold-voltage ECO (after the mended steps)
     - 21:54
     - 18 min
   * - ``signoff run --record`` on the top
     - 22:24
     - 48 min (drc 30 min of it)
   * - own checks
     - 22:41
     - 17 min

Global and detailed route
-------------------------

.. code-block:: text

   global route:  M7 23.83%, total 18.70%, no overflow, 975,180 um
   repair_timing: setup -11.07 ps at u_tile6/ev_sta_index[3], 352 hold buffers
   detailed route: 15,846 violations after the first pass, 4,505 after the first iteration,
                   26 after the 16th, 24 after the 20th (the last)
   24 violations: 17 on M6, 2 on M2, 1 on M3, 2 on M4, 2 on M5; 18 nets;
                  x = 138.23 to 138.42 um or 149.39 to 149.56 um (the halos beside the column channel)

In top-r14 the router spent 47 iterations after the 17th on the same class of violations and
cleared 4 of 20; here it stopped after 50 minutes in all, where top-r14's detailed route took
3 h 34 min.

ECO steps
---------

.. code-block:: text

   eco before: setup SS -24.2 ps, hold FF -4.9 ps, SLVT 10.70%
   eco after: setup SS 0.3 ps, hold FF -4.9 ps, SLVT 11.06%           (109 swaps in 3 passes)
   route eco before: setup SS 0.27 ps, hold FF -4.91 ps
   route eco timing repair: setup SS 3.73 ps, hold FF 3.13 ps
   route eco: 18 nets from the router's violations in .../base/5_route_drc.rpt
   route eco: detailed route of 255 nets in 9.1 min, 1 violations
   route eco after: setup SS -1.22 ps, hold FF 1.56 ps

The route ECO routed the 24 violations clean but one, a new M2 spacing between the via of
``net29087`` (from the buffer ``wire29088`` in the column channel to ``u_tile1/wr_tag[37]``) and
the top's routing halo around ``u_tile1``:

.. code-block:: text

   violation type: Metal Spacing
     srcs: obstruction: ... net:net29087
     bbox = (149.3870, 283.6440) - (149.4040, 283.6620) on Layer M2
   shape M2 146.16 283.644 149.382 283.662
   shape via VIA23 149.359 283.639 149.387 283.667
   obs M2 149.404 247.95 150.104 306.0                 (the halo beside u_tile1)

The router set the M2-M3 via on the last M3 track before the halo, its M2 enclosure 17 nm from
it. The port repeater ECO, the last step that routes, now also routes the nets of the route ECO's
last violations (``mk/port_eco.mk``). Routed again, the net took the same track, first in the same
spot and then, with a keep-out of 0.6 um around it, 0.74 um further north; sign-off's routing
check failed on it (``fail rules/Metal_Spacing/M2: 1 ... net29087 and obstruction``). With the
keep-out on M2, V2 and M3 along the halo's whole side (``flow/lib/halo_route_eco.tcl``) it
routed clean:

.. code-block:: text

   halo route eco: keep-out on M2 (149.337, 247.950) to (149.404, 306.000) um
   halo route eco: keep-out on V2 (149.337, 247.950) to (149.404, 306.000) um
   halo route eco: keep-out on M3 (149.337, 247.950) to (149.404, 306.000) um
   route eco: detailed route of 25 nets in 2.9 min, 0 violations
   route eco after: setup SS -1.29 ps, hold FF 3.24 ps

Both route ECOs repaired setup and then lost it in routing the nets that they had changed: the
route ECO from +3.73 to -1.22 ps, the port ECO (a pin swap on the path into ``u_alloc.ready_q``)
from +2.73 to -1.29 ps. Sign-off read the same:

.. code-block:: text

   FAIL  slack  32 of 33 items passed
     fail setup/func/SS: -0.001295 ns (at least 0), u_tile0/row_valid[10] to u_alloc.ready_q$_DFF_P_/D;
          1 of 10252 endpoints miss

Swaps between threshold-voltage flavours need no routing, so a last threshold-voltage ECO now
follows the port ECO against sign-off's extraction of its result (variant ``veco``, keyed steps
``top-peco-rc`` and ``top-veco``), and sign-off, the hand-off and the power table read ``veco``.

Third attempt on the flat-timing miss, judged routed
----------------------------------------------------

``make top-clock-eco CLOCK_PIN_MODE=wide`` on the routed top before its ECOs
(``CLOCK_ECO_SOURCE`` the base variant, ``CLOCK_ECO_SPEF`` sign-off's extraction of it,
``CLOCK_ECO_REPAIR=0``, so that the route ECO changes nothing else), then ``make top-clock-eco-rc``
(sign-off's extraction) and ``make flat-timing`` against it and against the same top without the
step. It set a BUFx12f at each far tile clock pin and gave the driver's net the 0.16 um M7 rule:

.. code-block:: text

   u_tile0 clock pin 139.9 um from wire25026, arrival 225.3 ps, slew 139.3 ps; clkpin_u_tile032044 at (70.35, 307.00) um, net25025 on the 0.16 um M7 rule
   u_tile1 clock pin 138.3 um from wire25027, arrival 211.5 ps, slew 154.4 ps
   u_tile6 clock pin 139.6 um from wire25028, arrival 203.7 ps, slew 88.0 ps
   u_tile7 clock pin 139.1 um from wire25029, arrival 208.6 ps, slew 154.5 ps
   u_tile2..u_tile5 clock pins 3.2 to 4.4 um from their balance buffers, arrival 219.8 to 237.3 ps, slew 15.7 to 16.3 ps

Routed, the far branches did not take M7: each ran 200 to 235 um on M4 and M5, so the rule was
never used. With the clock nets' global routes held to M6 and M7 (``flow/lib/clock_route_eco.tcl``)
only ``net25027`` (``u_tile6``) ran 119 um on M7; the others kept 84 to 119 um on M5 and 90 to
109 um on M6. Clock arrival at the tile pins (SS, the ECO's own extraction):

.. list-table::
   :header-rows: 1

   * - pin
     - before the step
     - M4 and M5 (first routing)
     - M6 and M7 held
   * - ``u_tile0/clk``
     - 225.3 ps, slew 139.3 ps
     - 329.6 ps, 27.8 ps
     - 318.6 ps, 26.3 ps
   * - ``u_tile1/clk``
     - 211.5 ps, 154.4 ps
     - 309.7 ps, 27.4 ps
     - 291.9 ps, 25.1 ps
   * - ``u_tile6/clk``
     - 203.7 ps, 88.0 ps
     - 324.4 ps, 27.7 ps
     - 265.9 ps, 20.1 ps
   * - ``u_tile7/clk``
     - 208.6 ps, 154.5 ps
     - 278.4 ps, 23.8 ps
     - 277.0 ps, 23.6 ps
   * - ``u_tile2`` to ``u_tile5``
     - 219.8 to 240.0 ps
     - 221.2 to 241.1 ps
     - 222.0 to 230.4 ps

Flat timing (``make flat-timing``, sign-off's extraction, tile-r12's views and SPEF):

.. list-table::
   :header-rows: 1

   * - session
     - before the step
     - M4 and M5
     - M6 and M7 held
   * - func SS: setup, hold, tile clock slew
     - -37.4 ps, +24.8 ps, 158.9 ps
     - -120.2 ps, -17.1 ps, 30.3 ps
     - -108.7 ps, -5.5 ps, 28.7 ps
   * - func FF: setup, hold, tile clock slew
     - +318.4 ps, -4.9 ps, 155.4 ps
     - +304.6 ps, -68.8 ps, 25.1 ps
     - +316.7 ps, -57.3 ps, 23.6 ps

The buffer at the pin brings the edge at the tiles' first cells under the flat check's 30 ps,
but the far tiles' clocks come 57 to 107 ps later than the tree balanced them, and setup at SS
and hold at FF fail by far more than before. This is the third attempt on the miss, after a
buffer at the pin behind the thin wire (top-r16, 54 ps later) and a repeater halfway (top-r17,
no row between the tiles of a pair). All three add the far tiles' buffers after the tree is built,
so the tree never balances them. The miss stands in ``signoff/pending`` with its best figure.
The step stays a trial target and out of ``make signoff``; the top without it (before its ECOs:
-37.4 ps, +24.8 ps and 158.9 ps at func SS) is the one that goes on.

Last threshold-voltage ECO and sign-off
---------------------------------------

.. code-block:: text

   eco before: setup SS -1.3 ps, hold FF 3.2 ps, SLVT 11.05%
   eco pass 1 (3 swaps): setup SS 2.7 ps, hold FF 3.2 ps, SLVT 11.06%
   eco after: setup SS 2.7 ps, hold FF 3.2 ps, SLVT 11.06%
   PASS  slack        33 of 33 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed, 1808 s
   SIGNOFF PASS miq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - top-r15
     - top-r18
   * - setup at SS (func)
     - +1.80 ps
     - +2.73 ps
   * - hold at FF (func)
     - +4.22 ps
     - +3.24 ps
   * - placed cells, cell area
     - 30,857, 4,768.8 um2
     - 30,864, 4,769.4 um2
   * - wire length (M7)
     - 952,128 um
     - 952,224 um (362,717 um)
   * - worst data slew at SS
     - 311.1 ps
     - 304.8 ps (``u_tile5/req_in[193]``)
   * - clock slew at TT, port-register skew
     - 25.8 ps, 48.9 ps
     - 25.8 ps, 49.4 ps
   * - drop, VDD and VSS, at virus power
     - 1.15%, 1.60%
     - 1.15%, 1.63%
   * - power on the virus at FF, with the tiles
     - 95.6 mW
     - 95.6 mW
   * - router violations, DRC deck, LVS
     - 0, pass, pass
     - 0, pass, pass

Own checks
----------

.. code-block:: text

   FOURSTATE PASS; SCAN PASS (tile 8 chains, top 71 chains, 24,242 of 24,242 scan flops)
   VT SHARE PASS: SLVT 24.07% of 24329 cells (tile); 22.29% of 225496 cells (block), limit 32.0%
   IR PER INSTANCE PASS: worst VDD u_tile2 1.37%, VSS u_tile3 1.24% at 1.25 x virus power
   tile and top floorplan checks: PASS: 0 failed (channels 11.916 um between columns, 4 um between rows)
   flat timing:
     func SS   setup -15.7 ps (TNS -32.5 ps), hold +24.8 ps, tile clock slew 158.9 ps   FAIL
     func FF   setup +318.3 ps, hold +2.6 ps, tile clock slew 155.4 ps                 FAIL
     shift SS  setup +5.35 ns, hold +27.1 ps, tile clock slew 158.9 ps                 FAIL
     shift FF  setup +5.61 ns, hold +3.2 ps, tile clock slew 155.4 ps                  FAIL
   u_alloc.ready_q -15.67, u_merge.iss_payload[123] -9.45, [113] -4.40, [26] -3.02, iss_entry[3] 0.00 ps

Flat timing fails as in top-r15, at the same endpoints behind ``u_tile0`` and ``u_tile1`` and for
the same cause (the far tiles' clock slew, which the tile's views do not carry).

Power table
-----------

``make power-table POWER_RUN="top-r18 with tile-r12"`` (zero-delay Verilator simulation of the
final netlists, variant ``veco``; FF libraries and sign-off's FF parasitics):

.. code-block:: text

   FIGURE power_virus_tile_mean_mw 8.810
   FIGURE power_virus_top_own_mw 23.848
   FIGURE power_virus_block_mw 94.326
   FIGURE power_workload_tile_mean_mw 8.419
   FIGURE power_workload_top_own_mw 22.731
   FIGURE power_workload_block_mw 90.082
   POWER TABLE PASS: build/power/power_table.rst

Hand-off views and drop maps
----------------------------

``make handoff HANDOFF_RUN="top-r18 with tile-r12"`` wrote the views of both levels from the
databases that sign-off judged (variant ``veco`` and the tile's ``reco``) and read each back:

.. code-block:: text

   handoff read: miq_func.sdc (func) slow max worst slack 2.7 ps
   handoff read: miq_func.sdc (func) fast min worst slack 3.2 ps
   HANDOFF READ PASS: miq netlist              (6 sessions a level, both modes, three corners)
   HANDOFF READ PASS: miq abstract
   gds: /work/main/build/handoff/miq/miq.gds is build/miq/results/asap7/miq/veco/6_final.gds, as build/signoff/miq/report.json judged it
   gds: /work/main/build/handoff/miq/miq.gds: top ['miq'], 257 cells, 51 layers, dbu 0.00025 um
   GDS CHECK PASS: /work/main/build/handoff/miq/miq.gds

The drop maps at 1.25 times the virus's power, each tile's own map in place over the top's drop
at its pins (``runs/img/ir_*_top_r18.png``, copies of ``build/handoff/ir_*.png``):

.. image:: img/ir_vdd_top_r18.png
   :width: 500
   :alt: VDD drop map of top-r18 with tile-r12

.. image:: img/ir_vss_top_r18.png
   :width: 500
   :alt: VSS drop map of top-r18 with tile-r12

``make pin-table HANDOFF_RUN=top-r18`` wrote ``doc/pin_table.rst`` from the final DEF: 34 ports,
796 pins, the same as top-r15's.
