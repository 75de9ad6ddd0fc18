Run top-r23: the top's ECOs again, with the three misses of top-r22 mended where they arise
===========================================================================================

top-r23 is ``make signoff SIGNOFF_ARGS=--record`` over the databases of top-r22 and tile-r13, at the
pinned 12 threads for the top (8 for sign-off). Three commits mend the three checks that top-r22
failed, each in the ECO step where its cause acts:

- 6f0e085, the halo shorts: the route ECOs' global routes block M2 to M6 in the gcells of the
  tiles' east and west halos (``flow/lib/top_eco_layers.tcl``).
- 9a9afec, the slew: the port repeater ECO also repeats nets to tile inputs over 288 ps at SS
  (``flow/lib/port_repeaters.tcl``).
- f716262, the port-register skew: the route ECO starts with a clock balance by threshold voltage
  against sign-off's extraction (``flow/lib/clock_vt_balance.tcl``).

The run started at 15:30 at commit f716262. The tile's steps and the top's steps through its GDS
were kept. The extraction of the routed top ran again (the sign-off configuration had changed
since top-r22), then every ECO step of the top. Its ``signoff run`` passed electrical, clocks and
routing except for the three pending rows of these checks themselves ("nothing fails under the
pending row ...: remove the row"), so it was stopped at 16:55, the rows were taken out (commit
a55b504), and ``make signoff`` ran again at 16:56, every layout step kept: ``SIGNOFF PASS`` on
both levels, but flat timing came out worse than top-r22's (tile clock slew 153.3 ps against
133.9 ps, functional SS -13.6 ps against -13.5 ps). The port repeater ECO had repeated three
nets to ``u_tile4`` at 288.5 to 297.0 ps as well, and one of them, routed again, ran beside
``u_tile0``'s clock net (see below). Tile inputs now need 310 ps (commit 9b7fad3), and
``make signoff`` ran a third time at 18:16 from the port repeater ECO on.

.. image:: img/top_r23.png
   :width: 480
   :alt: routed top of top-r23 with its eight tiles, metals M2 to M7

The final top (variant ``veco``), M2 to M7, rendered by ``scripts/layout_image.py`` with
``--layers 20/0,30/0,40/0,50/0,60/0,70/0 --width 480``.

Causes and mends
----------------

Halo shorts. The halo on M1 to M6 ends 0.5 um beyond a tile's side (x = 138.488 um beside the
west column), inside the gcell from 137.94 to 138.51 um of the 0.57 um grid. The global router
still counted M2 to M6 in that gcell, so a net that ran on M7 above the halo stepped down there,
and every M7 track in that gcell lies over the halo: the detailed router put net30210's VIA67 at
x = 138.384 um and its M6 landing in the halo. This is the cause of 16 of the base route's 33
violations as well; the route ECOs route those nets again with the same kind of guide. In the
ECOs' global routes M2 to M6 are now blocked from the tile's side to 0.1 um past the next gcell
line (the corner pins' 1.2 um on M3 and M5 left open). On top-r22's eco database (``make
top-route-eco-grt``) the changed nets' guides then held no M6 in those gcells.

Slew. ``u_tile6/ev_sta_index[7]`` is driven by the planned crossing buffer ``bus_rep21875`` at
(127.9, 144.7) um. Its net ran 12.5 um of M2 and 25 um of M3 to the column channel and down it,
358.6 ps at SS in the flow's extraction and in sign-off's alike. The route ECO's repair leaves
macro pins alone, and the port repeater ECO treated output ports only. It now takes every tile
input over 288 ps as well, and sets the repeater at the point of the routed wire that lies in the
rows and nearest halfway.

Port-register skew. The skew was already 61.7 ps in sign-off's extraction of the routed top
before any ECO, so it arose at the tree: ``clkbuf_4_10_0_clk_core_regs`` sits in the column
channel at (141.4, 227.3) um and drives ``wire25756`` in the north band over 141 um, and the 40
``u_alloc.in_payload`` registers on the 12 leaves below it came out +39 ps from the mean at the
tree step (placement parasitics, within the step's window of 45 ps) and +62.8 ps at sign-off.
The new step before the route ECO moves clock buffers one threshold voltage against sign-off's
extraction, nearest the register first, where every register below the buffer lies on the same
side of the mean.

.. code-block:: text

   clock vt balance: 2316 registers, 590 on port paths
   clock vt balance: before, mean 411.9 ps, worst port register +62.4 ps at u_alloc.in_payload\[149\]$_DFF_P_/CLK, 62 beyond +40/-45 ps
   clock vt balance: round 1, clkbuf_leaf_20_clk_core_regs BUFx12_ASAP7_75t_L to BUFx12_ASAP7_75t_SL (12 registers)
   ...                         (leaves 21 to 23 alike; leaves 0, 1, 28 and 171 from L to R, their registers early)
   clock vt balance: round 1, mean 412.0 ps, worst port register +54.1 ps at u_alloc.in_payload\[149\]$_DFF_P_/CLK, 40 beyond +40/-45 ps
   clock vt balance: round 2, clkbuf_4_10_0_clk_core_regs BUFx8_ASAP7_75t_L to BUFx8_ASAP7_75t_SL (135 registers)
   clock vt balance: round 2, mean 411.6 ps, worst port register +46.6 ps at u_alloc.in_payload\[149\]$_DFF_P_/CLK, 40 beyond +40/-45 ps
   clock vt balance: round 3 finds no buffer to move

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - top-r22
     - top-r23
   * - clock balance by threshold voltage
     - none
     - 9 clock buffers, worst port register +62.4 to +46.6 ps (its own measure, SS)
   * - route ECO: repaired, hold buffers, nets, routed
     - +3.11 ps, 308, 880 nets, +2.12 ps (5 violations, 2 of them halo shorts)
     - +3.77 ps, 270, 790 nets, -11.76 ps (3 violations, none at a halo)
   * - port repeater ECO: repeaters, nets routed, violations, setup SS
     - 2, 30, 4 (all halo shorts), +2.10 ps
     - first pass (tile inputs over 288 ps): 6, 43, 0, +3.57 ps; final (over 310 ps): 3 (2 output
       ports, ``bus_rep_net21874``), 27, 0, +3.57 ps
   * - last threshold-voltage ECO
     - none
     - none (setup +3.6 ps)

After the route ECO, setup at SS was -11.76 ps into ``u_tile6/wr_dep_index[10]``: net30210, one
of the base route's halo violations, was routed again from 99% on M5 and above to its guides'
0%, 112.8 um along the center band's north edge on M2 and M3. The port repeater ECO's repair
swapped ``wire25246`` on that path from RVT to SLVT and routed its two nets again, and setup came
back to +3.57 ps.

.. code-block:: text

   route eco layers: M2 to M6 blocked in the gcells of the tiles' east and west halos (80 blocks)
   route eco layers: 1 guides on M2 to M6 in gcells of the tiles' east and west halos
   route eco layers: guide of net18795 M2 (137.370, 305.520) um in a halo gcell
   route eco: detailed route of 790 nets in 25.0 min, 3 violations
   route eco after: setup SS -11.76 ps, hold FF 2.91 ps, 29.5 min
   port repeaters: scan_out[29] at 350.4 ps, port_rep32727 (BUFx6f_ASAP7_75t_SL) at (71.79, 144.10) um between output759 and the pin
   port repeaters: 1 nets to tile inputs over 310 ps                                    (final pass)
   port repeaters: bus_rep_net21874 at 358.6 ps (1 of its loads), port_rep32729 (BUFx6f_ASAP7_75t_SL) at (141.90, 83.78) um on its wire between bus_rep21875 and the loads
   route eco: detailed route of 27 nets in 4.7 min, 0 violations
   route eco after: setup SS 3.57 ps, hold FF 3.08 ps, 6.9 min

In the first pass, with tile inputs taken over 288 ps like the ports, three nets that feed
``u_tile4`` and ``u_tile2`` (net31099, net31101, net31885, 288.5 to 297.0 ps at ``u_tile4``) got
repeaters too. net31885, routed again, ran beside ``net25761``, the top's clock net into
``u_tile0``: that net's capacitance went from 24.3 to 28.8 fF in sign-off's extraction, 7.0 fF of
it coupling to net31885, and flat timing read 153.3 ps of slew at ``u_tile0``'s first clock
cells. With 310 ps for tile inputs the net keeps its wire, and ``net25761`` is back at 24.3 fF.

The worst tile input left is the crossing into ``u_tile2/req_in[79]`` (net31874, 308.9 ps), under
310 ps; its wire runs over the tiles with no row near its middle, so the first pass had left it
as well.

Durations
---------

From the step keys' times (``build/keys``):

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - sign-off's extraction of the routed top, threshold-voltage ECO, its extraction (started 15:30)
     - 15:40
     - 10 min
   * - clock balance and route ECO
     - 16:15
     - 35 min
   * - port repeater ECO (third run, started 18:16), its extraction, last threshold-voltage ECO
     - 18:35
     - 19 min
   * - ``signoff run --record`` on the top
     - 19:06
     - 31 min
   * - own checks
     - 19:25
     - 19 min

Sign-off
--------

``signoff run --record`` on the final top (variant ``veco``) with tile-r13, and on the tile
(run again at 17:06, its layout unchanged):

.. code-block:: text

   PASS  electrical   13 of 13 items passed   (slew/func/SS: 0 pins over; worst u_tile2/req_in[79] 0.3088 ns)
   PASS  clocks       16 of 16 items passed   (port_skew/func/SS/clk_core: 0.04728 ns (at most 0.05555),
                                               u_alloc.in_payload[149] at 0.4524, mean 0.4051; 0 of 601 over)
   PASS  routing      6 of 6 items passed     (rules: 0 violations)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS miq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS miq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=4768.7 wire_length_um=9.4718e+05 power_mw=96.25 setup_slack_ns=0.003569
            hold_slack_ns=0.003746 timed_endpoints=23455 synth_cells=19119

.. list-table::
   :header-rows: 1

   * - check
     - top-r22
     - top-r23
     - limit
   * - data slew at SS
     - 358.6 ps at ``u_tile6/ev_sta_index[7]``
     - 308.8 ps at ``u_tile2/req_in[79]``
     - 320 ps
   * - port-register skew, SS / TT / FF
     - 62.7 / 54.6 / 50.5 ps
     - 47.3 / 45.1 / 44.9 ps
     - 55.6 ps
   * - router violations in sign-off
     - 2 M6 shorts at the halo
     - 0
     - 0
   * - setup SS, hold FF (both modes)
     - +2.10 ps, +3.61 ps
     - +3.57 ps, +3.75 ps
     -
   * - shift setup at SS
     - +4.99 ns
     - +4.99 ns
     -
   * - top's own drop, VDD / VSS
     - 1.25% / 1.52%
     - 1.26% / 1.52%
     - 1.8%
   * - top cells, wire
     - 31,138, 947,221 um
     - 31,100, 947,182 um
     -

The record check wrote the top's rows of ``runs/signoff.csv`` from this run and the tile's from
its own run of 17:06, with the same figures as tile-r13's.

Own checks
----------

``make own-checks`` on the final databases: the four-state run, the scan shift of the tile and of
the top (71 chains, 24,257 scan flops), the SLVT share (24.07% of the tile, 22.20% of 225,732
cells), the drop per tile instance and both floorplan checks pass; flat timing fails as before,
with top-r22's figures:

.. code-block:: text

   func SS:  setup -13.5 ps (TNS -31.9 ps), hold +19.3 ps, tile clock slew 133.9 ps
   func FF:  setup +323.2 ps, hold +3.3 ps, tile clock slew 131.1 ps
   shift SS: setup +4.99 ns, hold +19.3 ps; shift FF: setup +5.36 ns, hold +3.3 ps
   FLAT TIMING FAIL (func SS, shift SS, func FF, shift FF)

The worst functional SS endpoint is ``u_tile6/g_row[1].u_row.request[1]``, launched from
``u_events.ev_wake_tag[46]``.

Release runs
------------

``signoff run --release`` on both levels, each in its own output folder, on the databases above
(``-D tile_results=build/miq_tile/results/asap7/miq_tile/reco``, and for the top
``-D top_results=build/miq/results/asap7/miq/veco``):

.. code-block:: text

   SIGNOFF PASS miq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS miq: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Hand-off views and drop maps
----------------------------

``make handoff-tile handoff-top handoff-read handoff-ir handoff-judged HANDOFF_RUN="top-r23 with
tile-r13"`` (the steps of ``make handoff``, the top's views written again after the final port
repeater ECO) wrote the views of both levels from the databases that sign-off judged and read each
back:

.. code-block:: text

   handoff read: miq_func.sdc (func) slow max worst slack 3.6 ps
   handoff read: miq_func.sdc (func) fast min worst slack 3.7 ps
   HANDOFF READ PASS: miq netlist              (one line a session: both modes, three corners)
   HANDOFF READ PASS: miq_tile netlist
   HANDOFF READ PASS: miq_tile abstract
   HANDOFF READ PASS: miq abstract
   gds: 8 instances of miq_tile in miq
   gds: miq_tile matches /work/main/build/handoff/miq_tile/miq_tile.gds (406022 shapes, 471765 instances)
   GDS CHECK PASS: /work/main/build/handoff/miq/miq.gds
   IR PER INSTANCE PASS
   ir_map: VDD worst 12.08 mV (1.57% of 0.77 V) at 1.25 x the virus's power, run top-r23 with tile-r13
   ir_map: VSS worst 14.65 mV (1.90% of 0.77 V) at 1.25 x the virus's power, run top-r23 with tile-r13

The drop maps at 1.25 times the virus's power, each tile's own map in place over the top's drop
at its pins (``runs/img/ir_*_top_r23.png``, copies of ``build/handoff/ir_*.png``):

.. image:: img/ir_vdd_top_r23.png
   :width: 500
   :alt: VDD drop map of top-r23 with tile-r13

.. image:: img/ir_vss_top_r23.png
   :width: 500
   :alt: VSS drop map of top-r23 with tile-r13

``make pin-table HANDOFF_RUN=top-r23`` wrote ``doc/pin_table.rst`` from the final DEF: 34 ports,
796 pins.

Power table
-----------

``make power-table POWER_RUN="top-r23 with tile-r13"`` (zero-delay Verilator simulation of the
final netlists, variant ``veco``; FF libraries and sign-off's FF parasitics):

.. code-block:: text

   FIGURE power_virus_tile_mean_mw 8.820
   FIGURE power_virus_top_own_mw 24.097
   FIGURE power_virus_block_mw 94.656
   FIGURE power_workload_tile_mean_mw 8.428
   FIGURE power_workload_top_own_mw 23.165
   FIGURE power_workload_block_mw 90.593
   POWER TABLE PASS: build/power/power_table.rst

Not checked in this run: the flow's -0.20 ps of hold at FF after the first port repeater ECO was
not traced, since that layout was replaced and the final one reads +3.08 ps in the flow.
