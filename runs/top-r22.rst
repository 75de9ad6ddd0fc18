Run top-r22: the top with the mended register port, and the route ECO's layers in the flow
==========================================================================================

top-r22 is ``make signoff SIGNOFF_ARGS=--record`` over tile-r13's steps, at the pinned 12 threads
for the top (8 for sign-off). It lays out the top again from synthesis with the mended register
port (commit b156a19: a CLEAR write is held pending until a transfer carries it, and PRED_EN,
DECAY and CLEAR of one transfer act at one edge) and with ``scan_en`` timed in the shift mode
(commit fde0aa1; in the flow the scan controls also get a 0 ps minimum from ``clk_cfg``).

The run started at 04:39 at commit 5bba081 and was stopped at 07:25, after the top's first route
ECO had routed its changes: +3.11 ps repaired, -66.15 ps routed. Of the 76 changed nets over
40 um that the ECO routed again, 18 left M5 and above for lower layers, and
``u_tile6/ev_sta_index[7]`` came to 358.6 ps of slew. That is the failure of top-r19's route ECO
trial A, which the top's layers in the ECO's global routes (``flow/lib/top_eco_layers.tcl``) had
taken from -80.23 to -17.09 ps (trial B). Commit 62116de puts that hook into the flow
(``TOP_ROUTE_ECO_LAYERS`` in ``mk/top_route_eco.mk``), and ``make signoff`` ran again at 07:25:
the keys kept the tile's steps and the top's steps through its threshold-voltage ECO and its
extraction, ran the tile's sign-off again (the bench had changed) and ran the top's route ECO and
everything after it. With the layers the route ECO ended at +2.12 ps.

.. image:: img/top_r22.png
   :width: 480
   :alt: routed top of top-r22 with its eight tiles, metals M2 to M7

The final top (variant ``veco``), M2 to M7, rendered by ``scripts/layout_image.py`` with
``--layers 20/0,30/0,40/0,50/0,60/0,70/0 --width 480``.

Durations
---------

From the step keys' times (``build/keys``):

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - synthesis and floorplan (started 04:39)
     - 04:41
     - 2 min
   * - placement, tree
     - 04:59
     - 18 min
   * - global route with its repair
     - 05:38
     - 39 min
   * - detailed route, 20 iterations
     - 06:48
     - 70 min
   * - GDS, sign-off's extraction, threshold-voltage ECO, its extraction
     - 07:00
     - 12 min
   * - first route ECO (stopped at 07:25, during its GDS)
     -
     - 25 min
   * - route ECO with the layers (started 07:26)
     - 08:06
     - 40 min
   * - port repeater ECO, its extraction, last threshold-voltage ECO
     - 08:27
     - 21 min
   * - ``signoff run --record`` on the top
     - 09:00
     - 33 min

The tile's sign-off ran again beside the top's route ECO (07:26 to 07:35 by its key, PASS).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-r20
     - top-r22
   * - after the tree: worst setup (flow's estimate)
     - -11.44 ps
     - -4.81 ps
   * - global route: wire, hold buffers
     - 975,180 um, 352
     - 970,334 um, 356
   * - detailed route: violations after 20 iterations
     - 16
     - 33
   * - threshold-voltage ECO: setup SS before and after, hold FF
     - -26.1 to +0.1 ps, -5.8 ps
     - -67.3 to +1.3 ps (134 swaps), -23.6 ps
   * - route ECO: repaired, then routed (nets)
     - +3.13 ps, +1.79 ps (247)
     - +3.11 ps, -66.15 ps (880) without the layers; +3.11 ps, +2.12 ps (880) with them
   * - port repeater ECO: repeaters, nets routed, setup SS after
     - 4, 18, +1.79 ps
     - 2, 30, +2.10 ps (4 router violations left)
   * - last threshold-voltage ECO
     - none
     - none (setup +2.1 ps, hold +3.0 ps)
   * - sign-off: setup SS, hold FF
     - +1.79 ps, +4.22 ps
     - +2.10 ps, +3.61 ps

The route ECO's hold repair added 308 hold buffers (hold FF -23.62 ps before it, with the flow's
SDC, which also times the scan controls' new 0 ps minimum from ``clk_cfg``). Where the hold misses
before the ECO lay was not read.

.. code-block:: text

   eco before: setup SS -67.3 ps, hold FF -23.6 ps, SLVT 10.10%
   eco after: setup SS 1.3 ps, hold FF -23.6 ps, SLVT 10.54%
   route eco timing repair: setup SS 3.11 ps, hold FF 3.04 ps
   route eco: 24 nets from the router's violations in .../base/5_route_drc.rpt
   route eco guides: 18 of 76 changed nets over 40 um left M5 and above for lower layers   (first pass)
   route eco after: setup SS -66.15 ps, hold FF 2.38 ps, 19.9 min                        (first pass)
   route eco guides: 14 of 76 changed nets over 40 um left M5 and above for lower layers   (with the layers)
   route eco: detailed route of 880 nets in 31.9 min, 5 violations
   route eco after: setup SS 2.12 ps, hold FF 2.17 ps, 36.6 min
   port repeaters: 2 repeaters, 10 nets to route again
   route eco: detailed route of 30 nets in 8.9 min, 4 violations
   route eco after: setup SS 2.10 ps, hold FF 3.01 ps, 10.9 min

Sign-off
--------

``signoff run --record`` on the final top (variant ``veco``) with tile-r13:

.. code-block:: text

   PASS  slack        33 of 33 items passed      (setup +2.104 ps at SS, hold +3.61 ps at FF)
   FAIL  crossings    7 of 8 items passed
         fail unlisted/shift: 20 crossings with no [[crossing]] entry: u_cfg_core.xfer_ack (clk_core)
         to u_cfg_port.u_ack_sync.u_first (clk_cfg), u_cfg_port.xfer_clear (clk_cfg) to
         u_cfg_core.taken_clear (clk_core), ...
   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_tile6/ev_sta_index[7] 0.3586 ns (at most 0.32)
   FAIL  clocks       15 of 16 items passed
         fail port_skew/func/SS/clk_core: 0.062732 ns (at most 0.05555), u_alloc.in_payload[149]$_DFF_P_/CLK
         at 0.4683, mean 0.4055; 40 of 601 port registers over
   FAIL  routing      5 of 6 items passed
         fail rules/Short/M6: 2 ...: net30210 and obstruction: ... at 138.423 228.304 um, ... and
         u_merge.column_payload[45] at 138.423 104.016 um
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL miq (not signed off): 25 passed; failed: crossings, routing, clocks, electrical;
         not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=4771.35 wire_length_um=947221 power_mw=96.2423 setup_slack_ns=0.002104
            hold_slack_ns=0.00361 timed_endpoints=23455 synth_cells=19119

The failed run wrote the top's rows of ``runs/signoff.csv``; they were put back to top-r20's, and
the tile's rows are tile-r13's.

What failed, and what followed:

- crossings. With ``scan_en`` free in shift, sign-off searches that mode's capture cycles and finds
  the register port's handshake there, whose entries named ``func`` alone. The entries now name
  both modes (commit a1c9673); ``signoff run --only crossings`` on these databases passes
  (8 of 8).
- electrical. ``u_tile6/ev_sta_index[7]`` is over the slew limit already in sign-off's extraction
  of the routed top, before any ECO, and the top's route ECO, which runs without design repair,
  split two other pins over the limit but not this one. Open (``signoff/pending``).
- clocks. The skew at the port registers rose from top-r20's 48.9 ps to 62.7 ps. Its cause was not
  found in this run. Open.
- routing. Two M6 shorts against the tiles' routing halo at x = 138.423 um, of two nets that were
  in the base route's violations and that the route ECO routed again, as in top-r21. Open.


Own checks
----------

``make own-checks`` on the final databases (tile-r13 and top-r22): the four-state run, the scan
shift of the tile and of the top (71 chains, 24,257 scan flops), the SLVT share (24.07% of the
tile, 22.19% of 225,770 cells), the drop per tile instance and both floorplan checks pass; flat
timing fails, as before:

.. code-block:: text

   func SS:  setup -13.5 ps (TNS -31.9 ps), hold +19.2 ps, tile clock slew 133.9 ps
   func FF:  setup +325.5 ps, hold +3.3 ps, tile clock slew 131.1 ps
   shift SS: setup +4.99 ns, hold +19.2 ps; shift FF: setup +5.36 ns, hold +3.3 ps
   FLAT TIMING FAIL (func SS, shift SS, func FF, shift FF)

Not run on top-r22: ``make handoff``, ``make power-table``, ``make pin-table``, the drop maps and
``signoff run --release``.
