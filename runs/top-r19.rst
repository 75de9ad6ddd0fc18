Run top-r19: repeater chains to the far tiles' clock pins, built before the tiles are balanced
=============================================================================================

top-r19 is the top laid out again from synthesis by ``make signoff SIGNOFF_ARGS=--record`` at
commit 592f047, over the build folder of top-r18 and tile-r12 (the tile's steps were kept, their
inputs unchanged), at the pinned 12 threads (sign-off at 8). Its one change is the fourth attempt
on the flat-timing miss: the far tiles' clock pins get their repeaters while the top's tree is
being balanced (``flow/miq/clock_balance.tcl``, ``far_pins``), not after it.

The cause, as read on top-r18's tree (placement parasitics, SS)
---------------------------------------------------------------

The tree builder clustered the tiles by column (``u_tile1`` with ``u_tile3``, ``u_tile0`` with
``u_tile2``, and so on), so one buffer in the center band drives a near tile and a far one:

.. code-block:: text

   clkbuf_0_clk_core (134.4,163.9) out 97.4 ps
     clkbuf_1_1_0_clk_core (169.5,163.6) out 139.2 ps
       wire25027 BUFx16f (181.9,183.3) out 177.8 ps
         u_tile1/clk  (pin at 198.4, 306.0)  arrival 237.8 ps, slew 181.7 ps
         clkbal_tile_1_u_tile3 -> clkbal_tile_5_u_tile3 -> u_tile3/clk  252.0 ps, slew 15.6 ps

The far pin lies 120 um further on, across two tiles without rows; the repair buffer stands at the
center band's end of that wire. The tile's views are written with an ideal edge at the pin, so
the slew's cost inside the tile (up to 16 ps at SS) is seen by flat timing only.

The step
--------

Before the tiles are balanced, each tile pin more than 40 um from its driver gets a chain of
BUFx12 repeaters: the first beside a net of the tree above the pin's driver, then along the
center band to the channel between the columns, up or down the channel (which has rows) and
along the outer band, the last beside the pin. A first trial fed one stage above the driver with
five repeaters (50 um apart) put those tiles 96 to 105 ps after the mean: each stage costs about
40 ps at SS, as on the tree's own trunk. The step therefore tries each of the three nets above
the driver with two to five repeaters and keeps, per tile, the chain that puts the tile's
registers nearest the mean of the top's registers. From the run's CTS log:

.. code-block:: text

   balance: far pin u_tile1/clk 138.3 um from wire25027, slew 188.5 ps, registers at -10.9 ps, 3 nets above
   balance: far pin u_tile0/clk 139.9 um from wire25026, slew 194.2 ps, registers at +5.3 ps, 3 nets above
   balance: far pin u_tile1/clk keeps 3 repeaters from clknet_0_clk_core (level 2), registers at +2.0 ps
   balance: far pin u_tile0/clk keeps 4 repeaters from net25021 (level 3), registers at -2.1 ps
   balance: far pin u_tile7/clk keeps 4 repeaters from net25021 (level 3), registers at +0.6 ps
   balance: far pin u_tile6/clk keeps 3 repeaters from net25021 (level 3), registers at +5.8 ps
   balance: final, mean 443.6 ps over 2299 registers, port registers 402.6 to 477.6 ps (591)

.. image:: img/top_r19_clock.png
   :width: 480
   :alt: clock tree of top-r19's routed top at SS, coloured by latency, with the chains to the far tiles' pins

The routed top's clock tree at SS as the flow's final report draws it (coloured by latency): the
chains to ``u_tile0`` and ``u_tile1`` run up the channel between the columns to the north band,
those to ``u_tile6`` and ``u_tile7`` down it to the south band.

The near tiles lost the far tiles' load from their drivers and took one more balance buffer each
(``clkbal_tile_*``: ten in all against six). The chains after legalization (``u_tile0``):

.. code-block:: text

   wire25022 (70.6,176.8) out 52.0 ps
     clkfar_u_tile0_172 (71.1,177.1) 87.4 ps -> clkfar_u_tile0_173 (144.0,196.3) 143.1 ps
       -> clkfar_u_tile0_174 (144.0,288.4) 199.5 ps -> clkfar_u_tile0_175 (69.2,308.3) 253.2 ps
         u_tile0/clk arrival 254.0 ps, slew 16.9 ps

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-r18
     - top-r19
   * - tree, after the post-tree repair: setup at SS (flow)
     - -11.44 ps
     - -6.61 ps
   * - global route: overflow, wire length, M7
     - none, 975,180 um, 23.83%
     - none, 966,642 um, 23.86%
   * - global route repair: setup at SS, hold buffers
     - -11.07 ps, 352
     - -8.77 ps, 388
   * - detailed route: violations after 20 iterations, time
     - 24, 50 min
     - 16, 55 min
   * - sign-off's extraction of the routed top: setup SS, hold FF (the ECO's first line)
     - -24.2 ps, -4.9 ps
     - -62.8 ps, -7.5 ps
   * - flat timing on the routed top before its ECOs, func SS: setup, hold, tile clock slew
     - -37.4 ps, +24.8 ps, 158.9 ps
     - -49.3 ps, +23.8 ps, 22.0 ps
   * - the same, func FF
     - +318.4 ps, -4.9 ps, 155.4 ps
     - +304.6 ps, -10.1 ps, 15.1 ps

The far tiles' clocks now reach their first cells within the flat check's 30 ps (22.0 ps at SS,
15.1 ps at FF, against 158.9 and 155.4), and flat timing now reads the same misses as the top's
own sign-off rather than hidden ones: before the ECOs the worst flat path at SS is
``u_tile1``'s row valid into ``u_alloc.ready_q`` (-49.3 ps; the top's own extraction -62.8 ps),
and at FF a row write from ``u_alloc.wr_payload[138]`` into ``u_tile1``, whose registers are
clocked 96 ps after the launching register (-10.1 ps; the top's own -7.5 ps). Both lie on port
paths that the top's ECO steps repair against sign-off's extraction.

ECO steps
---------

.. code-block:: text

   eco before: setup SS -62.8 ps, hold FF -7.5 ps, SLVT 10.61%
   eco after: setup SS -33.4 ps, hold FF -7.5 ps, SLVT 11.04%                  (131 swaps in 3 passes)
   route eco timing repair: setup SS 3.62 ps, hold FF 3.29 ps
   route eco: detailed route of 483 nets in 28.1 min, 1 violations
   route eco after: setup SS -80.23 ps, hold FF -9.71 ps
   port eco (route eco) timing repair: setup SS -1.61 ps, hold FF 3.18 ps
   route eco: detailed route of 269 nets in 16.9 min, 0 violations
   route eco after: setup SS -40.06 ps, hold FF 3.01 ps
   last threshold-voltage eco after: setup SS -29.6 ps, hold FF 3.0 ps, SLVT 11.35%   (18 swaps)

The route ECO left one M6 short, ``bus_rep_net22627`` 3 nm inside the routing halo beside the
column channel (138.485 to 138.488 um), and the port ECO's halo keep-out looked for an
obstruction beside a violation only, found none and stopped the run (``halo route eco: no
obstruction beside the Short``); an edge within 0.1 um of the violation now counts from inside
too (commit f61aebf), and the keyed run went on from the port ECO.

Both route ECOs repaired timing and then lost it routing the nets they had changed, as in
top-r18, but by far more: top-r18's route ECO routed 255 nets and went from +3.73 to -1.22 ps;
here it routed 483, ten of them leaf nets of the clock tree whose wires the new hold buffers
overlapped, and went from +3.62 to -80.23 ps; the port ECO from -1.61 to -40.06 ps. Which paths
the rerouted nets moved was not read. The last threshold-voltage ECO left -29.6 ps at SS, where
top-r18 signs off at +2.73 ps.

.. image:: img/top_r19.png
   :width: 480
   :alt: routed top of top-r19 after its ECOs, metals M2 to M7

The final top (variant ``veco``), M2 to M7, rendered by ``scripts/layout_image.py`` with
``--layers 20/0,30/0,40/0,50/0,60/0,70/0``.

Sign-off of the final top (``signoff run --record`` by the keyed run, with tile-r12; the
record it wrote to ``runs/signoff.csv`` was not kept):

.. code-block:: text

   FAIL  slack: setup/func/SS -0.029599 ns (at least 0), u_tile0/row_valid[1] to u_alloc.ready_q$_DFF_P_/D;
         4 of 10252 endpoints miss, by 0.0491 ns in all
   FAIL  electrical: slew/func/SS 4 pins over; worst _25789_/B 0.3493 ns (at most 0.32)
   PASS  clocks: port skew 45.1 ps at SS (at most 55.6), clock slew 25.97 ps at TT
   PASS  drc, lvs, routing, ir, levels, goals
   SIGNOFF FAIL miq (not signed off): 27 passed; failed: slack, electrical

Flat timing of the final top (``make flat-timing CHECKS_DIR=build/checks_r19``, sign-off's
extraction, tile-r12's views and SPEF):

.. code-block:: text

   func SS:  setup -21.0 ps (TNS -27.4 ps), hold +26.8 ps, tile clock slew 22.0 ps    FAIL
   func FF:  setup +304.8 ps, hold -0.7 ps, tile clock slew 15.1 ps                   FAIL
   shift SS: setup +5.32 ns, hold +27.1 ps                                             PASS
   shift FF: setup +5.59 ns, hold +3.0 ps                                              PASS

Flat timing now misses by less than the top's own sign-off at SS (-21.0 against -29.6 ps), where
top-r18 passed sign-off at +2.73 ps and missed flat by 15.7 ps: what remains is the top's own
closure, not the tiles' clock. At FF flat hold reads 3.7 ps below the top's own (+3.0 ps).

Result
------

The fourth attempt removes the cause of the flat-timing miss that the three before it left (the
clock slew at the far tiles' first cells, 22.0 ps against 30 ps), and flat timing before the ECOs
reads what the top's own sign-off reads. The top that it gives does not close: its ECO steps end at
-29.6 ps of setup at SS. The repeater chains are therefore switched off in the flow
(``CLOCK_FAR_PINS = 0`` in ``flow/miq/config.mk``), so that the top's flow is top-r18's again
(with the halo fix above, which top-r18's violations do not reach); that flow has not been run
again at this commit. Flat timing stays in ``signoff/pending`` as a miss after four attempts. The chains' next
use needs a route ECO that keeps the clock tree's wires where they stand (no hold buffer placed
over a clock wire, or the clock nets kept out of the nets routed again).

Route ECO trials on top-r19's databases
---------------------------------------

After the run, the top's route ECO (``make top-route-eco``) was tried again on top-r19's
databases (variant ``eco`` and sign-off's extraction of it, in a build folder of their own), to
find where the repair's +3.62 ps went. ``route eco after`` is the ECO's own extraction of the
routed result, which gives the same worst slack as sign-off's extraction (-30.52 ps both, trial C).

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - nets routed, time, violations
     - setup SS: repaired, routed
     - changed nets over 40 um that left M5 and above (B, C: in their guides)
   * - A (the run)
     - as the flow, 12 threads
     - 483, 28.1 min, 1
     - +3.62 ps, -80.23 ps
     - 18 of 58 (read from the routed wires)
   * - B
     - the top's layers in the ECO's global routes, 13 ps of hold uncertainty at the tiles' clock
       pins, 4 threads
     - 540, 47.2 min, 3
     - +3.62 ps, -17.09 ps
     - 16 of 85
   * - C
     - B, and the nets routed again inside the guides of the top's own global route, 6 threads
     - 540, 48.6 min, 13
     - +3.62 ps, -30.52 ps
     - 4 of 85

A: the ECO's global route ran on M2 to M7, which the router leaves without capacity over the
tiles, so nets that had crossed the tiles on M7 went round them below it (``bus_rep_net21501``:
131.4 um on M7 before, 135.3 um on M3 after, 106.8 ps of wire and 323 ps of slew at
``_17837_/A``); the worst path after routing, -80.2 ps, runs through it.

B takes the settings of ``flow/miq/global_route_pre.tcl`` into the ECO's global routes
(``flow/lib/top_eco_layers.tcl``: M8 in the router's range under an obstruction, the same layer
adjustments, both taken back before detailed routing). The crossings stayed on M7, but 16 of the
85 long changed nets still went from M5 and above to M2 to M4. Global routes of the changed nets
alone (``make top-route-eco-grt``) gave the same 16 of 85 with ``-resistance_aware`` and with
``-critical_nets_percentage 30``. The worst paths after routing:

.. code-block:: text

   -17.1 ps  u_tile1/gnt_payload[21] -> u_merge.iss_payload[21]: net30293 (137.6 um, 79% on M5
             and above before, routed again on M2 to M4 as a router-violation net), 68.7 ps of wire
   -14.9 ps  u_tile1/row_valid -> u_alloc.ready_q
   -12.0 ps  u_alloc.given[0] -> given[76]: its clock through clknet_4_8_0_clk_core_regs, a clock
             net routed again for a short into the tile's halo, 62.4 ps on the clock wire

C keeps, for each changed net that keeps its pins, the guides that the top's own global route left
on it, adding the ECO's guides within 5 um of a cell that moved or changed footprint. A first
form that kept the guides of nets that had lost a pin to a new buffer stopped the detailed router
(DRT-0218, guide not connected, on 5 such nets), so those nets take the ECO's global route. The
layers held (``bus_rep_net22631``: 132.2 um of M7 before and after), but setup after routing came
out 13 ps worse than B's:

.. code-block:: text

   -30.5 ps  u_tile1/row_valid[0] -> u_alloc.ready_q through bus_rep_net22631: 69.3 ps of wire at
             209.5 ps of slew, against 71.5 ps and 216.8 ps before the ECO
   -12.0 ps  u_alloc.given[0] -> given[76]: clknet_4_8_0_clk_core_regs routed again inside its
             guides, the leaf buffer's input 12.5 ps later than before the ECO

The wire on the worst path of C is as slow as before the ECO, so the repair's +3.62 ps on that
path rested on something other than the route; the repair judges every changed net by a
placement estimate (``est::set_parasitics_src placement``), and a flavour swap at one load of a
168 um crossing makes it a changed net. Repaired and routed delays were not compared net by net;
that is the next reading. C also left a short inside the halo at (138.165, 280.64) um on M6, the
spot where the clock net had its short before the ECO, which the port ECO's halo keep-out does not
handle (it looks for an obstruction edge within 0.1 um), so C ended there.

What the trials show: routing the changed nets on the top's layers is needed (A to B, -80.2 to
-17.1 ps), keeping the old guides does not by itself keep the repair (C), and a clock net routed
again moves its leaves by 12 ps or more, so the ECO should not route clock nets again (the
router's short at the halo wants a fix in the base route instead). The settings of B and C stay
behind ``TOP_ROUTE_ECO_TRIAL_ARGS``, empty in the flow at that point, since no whole run had used
them (B's settings later went into the flow with the rounds below, ``mk/top_route_eco.mk``).

The repair's own view was then read (``make top-route-eco-repair`` with trial B's settings, which
now ends with the three worst paths as the repair sees them). On the path of trial C's worst
endpoint the repair reads the stage from ``bus_rep22631/Y`` through ``_25483_`` (resized, so
``bus_rep_net22631`` is a changed net estimated from placement) at 69.8 ps with 26.2 fF on the net,
where sign-off's extraction of the same wire gives 94.8 ps with 36.1 fF: the repair's +3.6 ps on
``u_alloc.ready_q`` stands on an estimate 25 ps short of the wire that was already there. A repair
that estimates changed nets from the session's global routes instead
(``est::set_parasitics_src global_routing``) stopped with a floating-point exception in the same
session, and was not tried further.

Reading sign-off's parasitics again after the repair (trials D1 and D2)
------------------------------------------------------------------------

``flow/lib/route_eco.tcl`` now takes ``ROUTE_ECO_SPEF_ROUNDS``: after the repair it reads
sign-off's parasitics again, so that every net that keeps its pins is timed by its extracted wire,
and repairs what then shows, for up to that many rounds. The repair-only target with B's settings
and three rounds read:

.. code-block:: text

   route eco timing repair: setup SS 3.62 ps, hold FF 3.29 ps
   route eco extracted parasitics read again, round 1: setup SS -25.87 ps, hold FF 3.29 ps
   route eco timing repair, round 1: setup SS 3.56 ps
   route eco extracted parasitics read again, round 2: setup SS -18.65 ps
   route eco timing repair, round 2: setup SS 3.20 ps
   route eco extracted parasitics read again, round 3: setup SS -2.35 ps
   route eco timing repair, round 3: setup SS 3.77 ps
   route eco timing repair, extracted parasitics read again: setup SS -0.11 ps, hold FF 3.29 ps

The first repair's +3.62 ps reads -25.87 ps on the wires that already stood, which is where trials
A to C lost it. Whole route ECOs with six rounds (``make top-route-eco``, own build folders):

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - nets routed, time, violations
     - setup SS: after the rounds, routed; hold FF routed
   * - D1
     - B and six rounds (the flow's settings from commit de9652b), 6 threads
     - 610, 29.6 min, 3
     - +3.11 ps, -17.16 ps; -10.01 ps
   * - D2
     - D1, and the nets routed again inside their old guides, 4 threads
     - 610, 61.3 min, 13
     - +3.11 ps, -13.46 ps; -7.57 ps

The worst paths once routed (the routed top with the ECO's own extraction, SS and FF):

.. code-block:: text

   D1 -17.16 ps  u_tile1/gnt_payload[21] -> u_merge.iss_payload[21]: net30293, one of the nets in the
                 base route's violations (an M6 line end in the halo at x = 149.404 um), routed again,
                 161.9 ps into _27032_ (OR4x1) at 73.8 ps of slew
   D1 -11.06 ps  u_alloc.given[0] -> given[76]: launched through clknet_4_8_0_clk_core_regs, routed
                 again for its own short in the halo, 85.4 ps of slew at the leaf buffer (120.6 ps)
   D1 hold -10.01 ps at u_alloc.wr_valid[3] (SI), -5.20 ps at u_alloc.in_count[1] (D)
   D2 -13.46 ps  u_alloc.ready_q; -10.04 ps u_alloc.given[76]; hold -7.57 ps at u_alloc.wr_valid[3]

The rounds remove the repair's estimate error: what remains comes from clock nets routed again.
In D2 these were clknet_4_8_0_clk_core_regs (a violation of the base route) and nine leaf nets
whose M1 or M2 wires lay over a new hold buffer; the registers that miss setup as launch and hold
as capture hang on them. D2 also left the clock net's short at (138.165, 280.70) um on M6, the
spot that stopped trial C's port ECO, so the flow takes D1's settings. Not yet done: keeping hold
buffers off clock wires, and a base route without the halo line ends (all of its violations lie
0 to 67 nm inside the halo's outer edge beside the channel between the columns, outside the tiles).
