Run top-r10: the top with tile-r8 and a balanced clock tree
===========================================================

top-r10 is the committed top flow with the final views of tile-r8 (116.10 x 58.05 um, after its
ECO): the tiles stand 58.05 um tall, the center band grows to 43.8 um, and the columns to
x = 21.888 and 149.904 um. It carries the changes that top-r9 called for: the clock balance step
after the tree, the tiles' hold margin in repair, a slew margin of 50% at global route, and scan
enables with no external delay in the flow's functional constraints. It ran at 12 threads.

Its tree was built three times from the same placement. The first balance step in the flow
(leaf moves that only had to be better than staying) swung leaves from -91 to +104 ps; the
second (moves within 25 ps of the mean, undone where they did harm) kept the tree almost as built,
162 port registers more than 45 ps from the mean before and 98 after, worst +105.5 ps; both
runs were stopped after the tree. The third, with a buffer of its own for each leaf that no move
could bring in, is the run recorded here.

.. image:: img/top_r10.png
   :width: 480

The routed top of top-r10 (M2 to M7, M7 violet), with the taller center band around the
keep-out (white).

Clock tree
----------

The builder's tree on this floorplan put the port registers from 370.4 to 538.7 ps around a mean
of 450.7 ps (latest rise at SS, placement parasitics): 162 of 591 more than 45 ps from the mean.
The balance step gave 19 leaves a buffer of their own (8 early ones a BUFx4 in front, 11 late
ones a BUFx8 fed from a level-2 or level-3 net), none undone, and moved 2 registers singly (``read_pc[39]`` and ``[43]``, 47.6 ps early) and one
from an inner net of the tree to the nearest leaf for its slew:

.. code-block:: text

   balance: clkbuf_leaf_128_clk_core_regs at +105.5 ps gets clkbal_10_clkbuf_leaf_128_clk_core_regs (BUFx8_ASAP7_75t_L) from clknet_3_4_0_clk_core_regs, expected +1.2 ps
   balance: clkbuf_leaf_15_clk_core_regs now 11.2 ps from the mean, 83.0 before
   balance: port registers more than 45 ps from the mean: 162 before, 2 after (worst 88.1 and 69.3 ps)
   balance: final, mean 459.4 ps over 2299 registers, port registers 412.2 to 497.5 ps (591)

Figures
-------

============================== ================================ ====================================
stage                          setup SS / hold FF               note
============================== ================================ ====================================
4_cts, after repair (flow)     -21.8 ps, TNS -43.8 ps / +20.0   3,510 hold buffers
5_1_grt, after repair (flow)   -17.9 ps, TNS -33.4 ps / +20.0   1,921 slew pins repaired (1,767
                                                                buffers, 19 minutes); no overflow;
                                                                ``u_tile6/wr_valid[0]``
5_2_route                      .                                14,888 violations after the first
                                                                pass, 15 after the 25th, 4 after the
                                                                64th (M6 shorts at the tiles'
                                                                edges); 1 h 58 min at 12 threads,
                                                                31.7 GB
6_final, sign-off parasitics   -59.2 ps / -20.6 ps (ECO)        SLVT 11.25% of the top's cells
ECO: 1 pass to SLVT            -12.5 ps / -16.0 ps (ECO)        179 cells, SLVT 11.87%; a second
                                                                pass found nothing left to swap
signoff                        -12.5 ps / -2.6 ps               see below
============================== ================================ ====================================

Sign-off
--------

A whole ``signoff run --record`` of the ECO variant with tile-r8's ECO variant. Its checks that
pass include ``clocks`` (port-register skew 44.8 ps at SS against 55.6, clock slew 37.8 ps at TT
against 60), ``drc`` (0 markers outside the classes that stock blocks break, on 198 of the die's
986 windows; the M9 strap through the keep-out is no longer widened), ``lvs``, ``ir`` (1.27% on
the worse rail against 1.8), ``power`` (86.2 mW at FF on the virus), ``structure``,
``crossings``, ``equiv``, ``gatesim``, ``mutants`` and ``routing``'s layer items. It misses:

.. code-block:: text

   fail setup/func/SS: -0.012547 ns (at least 0), u_tile0/row_valid[0] to u_alloc.ready_q$_DFF_P_/D; 2 of 10252 endpoints miss, by 0.0131 ns in all
   fail hold/func/FF: -0.002632 ns (at least 0), u_events.ev_flush_rob_id[8]$_DFF_P_/QN to u_alloc.wr_payload[9]$_DFF_P_/SI; 1 of 10248 endpoints miss, by 0.002632 ns in all
   fail slew/func/SS: 2 pins over; worst place15598/A 0.3593 ns (at most 0.32), place15863/A 0.3313 ns (at most 0.32)
   fail rules/Short/M6: 4 in /var/cache/shavano-miq/build/signoff/miq/routing/violations.txt
   fail miq_tile: build/signoff/miq_tile/report.json says FAIL

The first of these runs carried the pending rows of top-r8, so ``clocks`` and ``drc`` failed on
rows under which nothing failed any more; the rows were brought up to date and the run repeated
with the same figures:

.. code-block:: text

   SIGNOFF OPEN miq (not signed off): 25 passed; open: routing, slack, electrical, levels; not
   applicable: frozen, antenna, rebuilt, faults, record

The project's own checks on the same databases pass apart from flat timing: the scan shift
simulation (71 chains, 24,242 flops), the drop at each tile instance, the SLVT share (23.59% of
221,744 cells), the four-state run, and the floorplan checks of the routed tile and top.

The drop at each tile instance (``make ir-per-instance``, the top's voltage at the instance's
supply pins plus the tile's own worst drop, at 1.25 times the virus's power) is at most 1.01% on
VDD (``u_tile2``) and 1.00% on VSS (``u_tile3``) against 3%. Static drop of the top at the virus's
power, VDD and VSS (``scripts/ir_map.py`` on sign-off's maps; the tiles are blank):

.. image:: img/top_r10_ir_vdd.png
   :width: 300

.. image:: img/top_r10_ir_vss.png
   :width: 300

Flat timing (``make flat-timing``, both netlists with sign-off's SPEF of each level):

============ ======================== ========================
corner, mode setup                    hold
============ ======================== ========================
SS, func     -14.2 ps (TNS -82 ps)    +6.1 ps
FF, func     +271.7 ps                -4.0 ps (TNS -10.7 ps)
SS, shift    +5.29 ns                 +6.1 ps
FF, shift    +5.60 ns                 -3.3 ps
============ ======================== ========================

The flat setup miss is a row write into ``u_tile7``'s request flops; the flat hold misses are
``u_merge.iss_payload[45]`` and ``[46]`` and ``u_alloc.busy[90]`` behind the tiles' outputs, and the
scan input of ``u_alloc.wr_payload[9]`` as in the top's own run. Against top-r8 (flat hold -33.1
ps, a false miss from the reference register, and -24.4 ps behind the tiles), the tiles' hold
margin in the flow took most of the real misses away but not the last 4 ps.

Diagnosis
---------

The clock balance step fixed the port-register skew (94.1 ps in top-r8, 44.8 ps here) and with it
the row-write setup: the bundle's launch registers no longer sit on late leaves, and the setup
misses of top-r8 (-75.1 ps at 17 endpoints) are gone. The slew margin of 50% at global route
took the slew pins from 54 to 2. What is left needs cells resized and rerouted, which the
threshold-voltage ECO cannot do: the setup path from ``u_tile0/row_valid[0]`` runs through
``u_alloc``'s ready logic in cells that are all SLVT, and the hold endpoint's capture clock comes
late through a balance buffer on a long input wire (``clkbal_9``, 134 ps). The four router shorts
lie inside the M6 obstruction of the tile abstract, which ``write_abstract_lef
-bloat_occupied_layers`` draws to within 0.05 um of the tile's edge; LVS finds no short there with the
tile's metal. A tighter abstract, or a routing blockage for the top in the last 0.5 um beside
each tile, would keep the router out.

