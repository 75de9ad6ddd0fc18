Run top-r21: the far pins' clock chains with a route ECO that times its changes by extracted wires
===================================================================================================

top-r21 is ``make signoff SIGNOFF_ARGS=--record`` at commit de9652b, over the build folder of
top-r20 and tile-r12, at the pinned 12 threads for the top (6 for the tile, 8 for sign-off). It is
the fifth attempt on the flat-timing miss: the repeater chains to the far tiles' clock pins of
top-r19 (``CLOCK_FAR_PINS = 1``), with the top's route ECO changed as top-r19's trials D1 and D2
pointed (``runs/top-r19.rst``): the top's layers in its global routes, 13 ps of hold uncertainty at
the tiles' clock pins in its repair, and six rounds that read sign-off's parasitics again after the
repair (``ROUTE_ECO_SPEF_ROUNDS``, ``flow/lib/route_eco.tcl``).

Because ``flow/lib/route_eco.tcl`` changed, the tile's route ECO and views ran again (no rounds on
the tile) and the tile's sign-off ran again: SIGNOFF PASS miq_tile, with the figures of tile-r12's
record (they differ only in rounding). The sign-off record that it wrote was not kept, since the
top's run failed. The top ran from synthesis.

The first start stopped in the top's detailed route: the kernel ended it for memory (29.8 GB at
its peak) while a route ECO trial of about 20 GB ran beside it. The keyed run went on from the
detailed route; the top's detailed route and a route ECO must not run side by side on this
machine's 48 GB.

Stages
------

Through its threshold-voltage ECO the top is top-r19's: the same router report (16 violations, the
file is byte for byte the same) and the same ECO lines.

.. code-block:: text

   eco before: setup SS -62.8 ps, hold FF -7.5 ps, SLVT 10.61%
   eco after: setup SS -33.4 ps, hold FF -7.5 ps, SLVT 11.04%

   route eco timing repair: setup SS 3.62 ps, hold FF 3.29 ps
   route eco extracted parasitics read again, round 1: setup SS -25.87 ps
   ...                                        round 4: setup SS -0.11 ps
   ...                                        round 6: setup SS 2.94 ps
   route eco timing repair, extracted parasitics read again: setup SS 3.11 ps, hold FF 3.29 ps
   route eco: detailed route of 610 nets in 17.6 min, 3 violations
   route eco after: setup SS -17.16 ps, hold FF -10.01 ps

   port eco (route eco) timing repair: setup SS 0.48 ps, hold FF 3.05 ps
   ... extracted parasitics read again, rounds 1 to 6: -9.48, -4.45, -6.85, -4.45, -6.85, -4.45 ps
   ... timing repair, extracted parasitics read again: setup SS -6.85 ps, hold FF 3.05 ps
   route eco: detailed route of 169 nets in 16.9 min, 7 violations
   route eco after: setup SS -29.04 ps, hold FF 2.78 ps

   last threshold-voltage eco: before -29.0 ps, after setup SS -16.8 ps, hold FF 3.2 ps, SLVT 11.27%

The route ECO is top-r19's trial D1 again (the same figures at 12 threads as at 6). Its rounds
take away the repair's error on the nets that keep their wires; what it loses once routed comes
from nets that are routed again whole: net30293 and the other nets of the base route's violations,
and the clock net ``clknet_4_8_0_clk_core_regs`` (its own violation in the halo) with eleven leaf
clock nets whose M1 or M2 wires lay over a new hold buffer. The port ECO's rounds did not settle:
from the second round on the repair went back and forth between two states (-4.45 and -6.85 ps
read on the extracted wires), and routing its 169 nets, four of them leaf clock nets, took it to
-29.04 ps.

.. image:: img/top_r21.png
   :width: 480
   :alt: routed top of top-r21 after its ECOs, metals M2 to M7

The final top (variant ``veco``), M2 to M7, rendered by ``scripts/layout_image.py`` with
``--layers 20/0,30/0,40/0,50/0,60/0,70/0 --width 480``.

Sign-off and flat timing
------------------------

Sign-off of the final top (the keyed run's ``signoff run --record``; its record was not kept):

.. code-block:: text

   FAIL  slack: setup/func/SS -0.016818 ns (at least 0), u_tile1/row_valid[5] to u_alloc.ready_q$_DFF_P_/D;
         1 of 10252 endpoints miss, by 0.01682 ns in all
   FAIL  routing: rules/Short/M6 3: bus_rep_net22652 at (138.327, 285.840) um, net31014 at
         (138.327, 271.504) um, u_merge.column_payload[21] at (138.358, 48.528) um, each against the
         tiles' routing halo
   PASS  hold +3.17 ps at FF; clocks: port skew 45.5 ps at SS, clock slew 26.1 ps at TT;
         electrical; ir 1.56%; drc; lvs; power 95.56 mW; 30,809 placed cells; 945,797 um of wire
   SIGNOFF FAIL miq (not signed off): 27 passed; failed: routing, slack

The three shorts lie 0.34 to 0.37 um east of ``u_tile0``'s and ``u_tile4``'s edge (x = 137.988 um),
inside the top's routing halo (0.5 um), which sign-off reads as an obstruction; no tile shape is
there.

Flat timing of the final top (``make flat-timing CHECKS_DIR=build/checks_r21``, sign-off's
extraction, tile-r12's views and SPEF):

.. code-block:: text

   func SS:  setup -9.7 ps (TNS -9.7 ps, u_tile1 row 5 valid to u_alloc.ready_q), hold +26.8 ps,
             tile clock slew 22.0 ps                                                    FAIL
   func FF:  setup +305.3 ps, hold +3.2 ps, tile clock slew 15.1 ps                     PASS
   shift SS: setup +5.32 ns, hold +27.1 ps                                              PASS
   shift FF: setup +5.59 ns, hold +3.2 ps                                               PASS

Against top-r20 (chains off) flat timing now misses at one endpoint by 9.7 ps instead of five by
up to 15.5 ps, the tiles' clocks reach their first cells within 30 ps, and flat hold at FF passes
with the hold uncertainty at the tiles' pins. The top's own sign-off reads that endpoint 7 ps worse
than flat timing does (the tile's view gives ``row_valid`` one arc, from its latest path).

Result
------

The fifth attempt closes flat timing except one endpoint (-9.7 ps), and the top that it gives
fails its own sign-off by one endpoint (-16.8 ps) and three shorts against the halo, where top-r20
signs off. The chains and the route ECO's new settings are therefore off in the flow again
(``CLOCK_FAR_PINS = 0`` in ``flow/miq/config.mk``; ``TOP_ROUTE_ECO_TRIAL_ARGS`` in
``mk/top_route_eco.mk`` lists them), so that the flow is top-r20's; it has not been run again at
that commit. What would remove the remaining loss, not yet tried: no clock net routed again by an
ECO (hold buffers kept off the clock nets' M1 and M2 wires, and the base route's clock violation
fixed where it arises), and a base route without line ends in the halo (every violation of the
base route lies within 67 nm of the halo's outer edge beside the channel between the columns, or
0.2 to 0.3 um inside it).

Durations
---------

The first start ran 90 min (the tile's route ECO, views and sign-off; the top from synthesis to 32
min into its detailed route). The second ran 150 min: the top's detailed route, the ECOs and
sign-off. ``make flat-timing`` took about 5 min.
