Run top-r14: the row-write bundle launched from the center band
================================================================

top-r14 is the top part of the keyed ``make signoff SIGNOFF_ARGS=--record`` started at commit
d2b92ee, at 12 threads for the top's flow, with tile-r10's final views. The tile's steps were kept
by their keys (tile-r10's databases), and its sign-off ran again beside the top's synthesis and
placement: ``SIGNOFF PASS miq_tile``, 27 checks passed, setup +11.50 ps, hold +7.25 ps, which
``--record`` wrote to ``runs/signoff.csv``.

Diagnosis from top-r13
----------------------

top-r13 ended global route at -56.5 ps on the row-write bundle. Its tree-stage database, read with
the final tile views and placement parasitics, gave the worst ``wr_*`` path into each tile:

.. code-block:: text

   u_tile0 -29.7 ps  u_tile1 +20.3  u_tile2 +24.1  u_tile3 +117.2
   u_tile4 +21.5     u_tile5 +104.3 u_tile6 -47.8  u_tile7 -24.5 (wr_valid[0])

   u_alloc.wr_tag[7]$_DFF_P_/CLK   429.5   launch clock (regs tree)
   u_alloc.wr_tag[7]$_DFF_P_/QN    518.3   flop at (249.5, 177.5) um, center band, east end
   place21300 (231.4, 177.7) -> _24546_ (155.9, 177.7) -> place16394 (48.8, 181.2)
   bus_rep24666/Y (28.0, 183.3)    763.3
   u_tile0/wr_tag[7]               869.9   pin at (28.0, 305.8) um, 106.6 ps of M7, 322.8 ps slew
   required                        840.2   slack -29.7 ps

Every ``wr_tag`` register stood at x = 243 to 254 um in the center band, beside the wakeup and
store-address registers at its east end, while the eight pins of ``wr_tag[7]`` lie at x = 28 and
154 um. The registers copy the captured dispatch tags and had 786 ps to spare at their D inputs;
the captured tags meet the wakeup tags in the same-cycle match beside the event registers, and
the placer drew the copies there with them. The ``wr_valid`` registers stood in the north band, two
crossings from T6 and T7, with 154 ps to spare at D.

.. list-table:: Launch registers of the bundle in top-r13 (tree stage, placement parasitics)
   :header-rows: 1

   * - registers
     - where
     - worst slack at D
     - worst slack at the tile pins
   * - ``wr_tag`` (40)
     - center band, x 243 to 254 um
     - +786 ps
     - -47.8 ps
   * - ``wr_valid`` (4)
     - north band
     - +154 ps
     - -33.6 ps
   * - ``wr_payload`` (192)
     - north band
     - +760 ps
     - +5.8 ps
   * - ``wr_entry`` (28)
     - center band, x 136 to 148 um
     - +96 ps
     - +21.3 ps
   * - ``wr_dep_index`` (24), ``wr_dep_valid`` (4), ``wr_port`` (8), ``wr_tag_ready`` (4)
     - north band
     - +21.9 ps at least
     - +36.7 ps at least

Fix
---

``flow/miq/write_launch.tcl``, run with the event registers before the first placement, sets each
``wr_tag`` register on the free site nearest the center band's middle row and each ``wr_valid``
register nearest its north edge, at the midpoint of the x span of its eight tile pins, and fixes
them (``doc/floorplan.rst``, row-write launch registers). From the center band every tile is one
crossing away at most.

.. code-block:: text

   row-write launch registers: 40 of u_alloc.wr_tag... set in the center band, at most 0.9 um from their spot
   row-write launch registers: 4 of u_alloc.wr_valid... set in the center band, at most 1.5 um from their spot

Stages
------

.. code-block:: text

   bus repeaters: 3493 BUFx12f_ASAP7_75t_L on 1939 nets that cross a tile
   balance: final, mean 440.8 ps over 2299 registers, port registers 399.7 to 474.8 ps (591)
   4_cts repair, setup:  final ... -11.444 ps ... 7 endpoints ... u_tile6/ev_sta_index[9]
   4_cts repair, hold:   Inserted 3742 hold buffers (+20.0 ps)
   global route:         M7 23.83%, total 18.70%, no overflow, 975,180 um
   5_1_grt repair_design: 2637 buffers in 1670 nets
   5_1_grt repair_timing: final ... -10.994 ps ... -11.0 ps end TNS, 5 endpoints ... u_tile6/ev_sta_index[3]
   5_1_grt hold:          Inserted 352 hold buffers (+20.0 ps)

.. list-table:: The bundle at the tree stage (placement parasitics, final tile views)
   :header-rows: 1

   * - tile pins
     - top-r13
     - top-r14
   * - ``wr_tag``
     - -47.8 ps (u_tile6)
     - +27.1 ps (u_tile1)
   * - ``wr_valid``
     - -33.6 ps
     - +29.4 ps (u_tile6)
   * - ``wr_payload``
     - +5.8 ps
     - +15.7 ps (u_tile7)
   * - ``ev_sta``
     - not the worst
     - -14.1 ps (u_tile6)

The bundle left the worst paths. What remains at global route is the store-address bus into
``u_tile6``: its register at the center band's east end (x = 281 um) reaches the south band over
a crossing at x = 254 um, and a BUFx16f there drives 122 um of the south band west to the pin at
x = 129 um unrepeated.

Detailed routing
----------------

Detailed routing started at 20:31 from the global route above, at 12 threads. Its first pass left
15,842 violations, the first optimization iteration 4,858, and from the 17th iteration on about 20
remained, at 2 to 3 minutes an iteration; it ran all 64 iterations and ended at 00:05, 3 h 34 min
in all, with 16 violations.

.. code-block:: text

   violation type: Short
     srcs: obstruction: ... net:bus_rep_net21126
     bbox = (149.4040, 214.8480) - (149.5470, 214.8800) on Layer M6
   16 shorts on M6, all at x = 138.36 to 138.49 um or 149.40 to 149.61 um

All 16 lie on the outer edge of the routing halo beside the channel between the columns (the west
column's tiles end at x = 137.99 um and the east column's begin at 149.90 um, and the halo reaches
0.5 um beyond each), as in top-r11, where the resize-and-reroute ECO routed those nets again and
cleared them. The 47 iterations spent on them cost about 1 h 40 min of the stage.

.. image:: img/top_r14.png
   :width: 400
   :alt: routed top of top-r14 with its eight tiles, metals M2 to M7

The routed top after both ECOs (M2 to M7; M7 violet, M6 red).

Threshold-voltage ECO against sign-off's parasitics
---------------------------------------------------

.. code-block:: text

   eco before: setup SS -26.1 ps, hold FF -5.8 ps, SLVT 10.70%
   eco pass 1 (63 swaps): setup SS -11.9 ps, hold FF -5.8 ps, SLVT 10.91%
   eco pass 2 (16 swaps): setup SS -8.5 ps, hold FF -5.8 ps, SLVT 10.96%
   eco pass 3 (5 swaps): setup SS 0.1 ps, hold FF -5.8 ps, SLVT 10.98%
   eco after: setup SS 0.1 ps, hold FF -5.8 ps, SLVT 10.98%

With sign-off's extraction the routed top read 26.1 ps short of setup, where global route ended at
-11.0 ps; 84 swaps to SLVT closed it. Hold at FF reads -5.8 ps, which the resize-and-reroute ECO
is there to repair. The first attempt of this step stopped after the swaps: under the -j2 of
``make signoff`` its report and GDS merge ran side by side and the merge found no DEF. The ECO
steps now run their sub-makes serially (``mk/signoff.mk``), and the step ran again.

Resize-and-reroute ECO
----------------------

.. code-block:: text

   route eco before: setup SS 0.08 ps, hold FF -5.82 ps
   route eco: 2 buffers (BUFx6f) for the far loads of net31177 and net30840 (slew split)
   [INFO RSZ-0032] Inserted 59 hold buffers.            (60 endpoints with hold misses)
   route eco timing repair: setup SS 3.13 ps, hold FF 3.00 ps
   route eco: 15 nets from the router's violations in .../base/5_route_drc.rpt
   route eco: 244 nets to route, 32891 stand in as special nets
   route eco: detailed route of 244 nets in 15.8 min, 0 violations
   route eco after: setup SS 1.80 ps, hold FF 4.22 ps, 19.8 min

The 16 shorts at the halo's edge routed clean with the nets that the ECO changed, as in top-r11.

Sign-off
--------

``signoff run signoff/miq.toml --record`` on the databases of the route ECO (variant ``reco``) with
tile-r10's, at 8 threads, started at 01:00. At the time of this record these checks had ended:

.. code-block:: text

   PASS  lock, placement, size, structure, design, equiv, grid, crossings, corners, bench,
         coverage, gatesim, clocks, constrained, exceptions, sdc, power, routing, lvs, ir, rtl,
         mutants
   FAIL  macros       7 of 8 items passed
         fail pending/*: nothing fails under the pending row miq:macros: remove the row

and its timing reports (``timing/func/CORNER/setup.rpt`` and ``hold.rpt``) read:

.. list-table::
   :header-rows: 1

   * - corner
     - setup (func)
     - hold (func)
   * - SS
     - +1.8 ps
     - +33.8 ps
   * - TT
     - +216.0 ps
     - +18.0 ps
   * - FF
     - +316.8 ps
     - +4.2 ps

The ``macros`` check fails only on the stale pending row: the top is now built and judged with
the abstract of the tile that ``make signoff`` signs off. Timing, electrical, DRC and levels had
not reported.

Own checks
----------

Run by hand beside the sign-off run, on its outputs: the four-state run passes, and the scan
shift through every chain of the tile and of the top passes. Flat timing stopped in the port-budget
table added in this run (``port budgets: no net inside the tile at u_tile0/req_in[287]``: the
script looked the tile's inner net up by the pin's name, and a tile input that no cell reads has
none). The script now takes the flat net's leaf pins under the instance and counts unread pins;
it had not been run again at this record.

Sign-off verdict
----------------

The run ended at 01:50 with ``SIGNOFF FAIL miq (not signed off): 25 passed; failed: macros,
slack, levels; open: electrical``.

.. code-block:: text

   fail  macros      nothing fails under the pending row miq:macros: remove the row
   fail  slack       nothing fails under the pending row miq:slack: remove the row
   fail  levels      nothing fails under the pending row miq:levels: remove the row
   open  electrical  slew/func/SS 1 pins over; worst scan_out[63] 0.3482 ns (at most 0.32)
                     slew/func/TT 1 pins over; worst scan_out[63] 0.3211 ns (at most 0.32)
   pass  levels      miq_tile build/signoff/miq_tile/report.json says PASS
   pass  ir          drop/VDD 1.1521 % (at most 1.8), drop/VSS 1.6047 % (at most 1.8)
   pass  clocks      port_skew/func/SS/clk_core 0.048921 ns (at most 0.05555)
   pass  drc         deck ran 258 rules
   pass  power       total 95.59 mW on the run test=virus, mode func, corner FF

.. list-table:: The top against top-r11 (both after their ECOs, signoff)
   :header-rows: 1

   * - figure
     - top-r11
     - top-r14
   * - setup at SS
     - -98.1 ps
     - +1.80 ps
   * - hold at FF
     - +4.3 ps
     - +4.22 ps
   * - data slew over 320 ps (SS)
     - 3 pins (451.4 ps)
     - 1 pin (``scan_out[63]``, 348.2 ps)
   * - placed cells of the top
     - 30,141
     - 30,853
   * - power on the virus at FF
     - 22.0 mW (tiles left out, levels failed)
     - 95.6 mW (tiles included)
   * - worst drop of the top
     - 1.27% VDD, 1.12% VSS (top-r10)
     - 1.15% VDD, 1.60% VSS

Only the stale rows and ``scan_out[63]`` stand between this run and a pass. The rows are removed
from ``signoff/pending``; ``electrical`` keeps its row with the new figure.

Own checks after the verdict
----------------------------

``make own-checks`` on this run's sign-off outputs: four-state, scan shift of the tile and of the
top, SLVT share (24.05% of the tile, 22.22% of 225,424 cells in all), the drop per tile instance
(worst 1.37% on VDD at ``u_tile2`` and 1.24% on VSS at ``u_tile3`` at 1.25 times the virus's
power), and the floorplan checks of both levels pass. Flat timing passes in the shift mode at SS
(+5.34 ns, +27.1 ps) and FF (+5.61 ns, +2.4 ps); in the functional mode it stopped in the first
version of the port-budget table. With the table mended, the script run by hand at SS on the same
files gives setup +5.9 ps and hold +26.8 ps, and the table in ``doc/timing_budgets.rst``.

The open slew pin
-----------------

Read on the route ECO's database with sign-off's SS parasitics:

.. code-block:: text

   u_tile7/scan_out[7] (miq_tile)     slew  40.7   arrival 718.5
   output797/Y (BUFx3_ASAP7_75t_L)    cap 31.9 fF, slew 138.6
   scan_out[63] (out)                 slew 348.2   wire 111.9 ps    pin at (0, 24.96) um

The scan output of the south-east tile runs to its pin on the west edge from one BUFx3. The
planned repeaters cover only the nets that cross a tile, so this run along the south band was left
to design repair, which left it with this one buffer. The fix belongs in the flow: a
repeater plan, or a larger port driver, for the scan outputs of the east column.

Flat timing at FF (functional mode, by hand with ``make flat-timing``'s script):

.. code-block:: text

   FIGURE flat_setup_wns_ns_func_FF 0.3168
   FIGURE flat_hold_wns_ns_func_FF -0.0162     2 endpoints, TNS -16.5 ps
   u_merge.iss_payload[44]$_DFF_P_/D   required 309.26  arrival 293.04  slack -16.22
     u_tile6/g_row[2].u_row.payload[44]/CLK 197.7 -> QN 234.4 -> _20456_ OAI22 245.5
     -> _20458_ OR3 266.7 -> output800 BUFx2 281.7 -> _27005_ OR4 292.1 (top) -> D 293.0

The grant payload leaves ``u_tile6`` 84 ps after its registers' clock, through the tile's select
and port buffer. The top's sign-off, with the tile's fast Liberty view, reads hold +4.22 ps on
the same merge, so the view's output arc for this pin is later than this earliest path: the
limit of a view with one arc from the latest path.
