Run top-r9: the clock balance and the repair margins, judged at global route
==========================================================================

top-r9 is the top with the final views of tile-r7 (the same tile as top-r8), run to global route
only, to judge the changes that top-r8 called for before a detailed route:

* ``flow/miq/clock_balance.tcl`` in the post-CTS hook (leaf moves only, in this run's version);
* an early derate of 0.70 on the tiles' arcs in the flow's repair (``flow/miq/tile_hold_margin.tcl``);
* a slew margin of 50% at global route instead of 30%;
* the keep-out hook that no longer widens the M9 strap (``flow/miq/pdn_keepout.tcl``).

It ran at 7 threads beside the tile's run tile-r8. Placement came out the same as top-r8's,
since the netlist and the floorplan were the same.

Clock tree
----------

The balance step's own lines (``4_1_cts.log``; latest rise at SS with placement parasitics):

.. code-block:: text

   balance: 638 registers on port paths
   balance: round 1, mean 465.4 ps over 2299 registers, port registers 420.5 to 555.5 ps (590)
   balance: clkbuf_leaf_163_clk_core_regs (9 port registers at 543.6 ps) from clknet_4_5_0_clk_core_regs to clknet_4_3_0_clk_core_regs, expected 465.8 ps
   ...
   balance: final, mean 462.7 ps over 2299 registers, port registers 421.8 to 527.4 ps (590)
   balance: +52.8 ps at u_merge.iss_payload\[45\]$_DFF_P_/CLK on clknet_leaf_193_clk_core_regs
   balance: +64.6 ps at u_core_reset.u_first/CLK on clknet_leaf_6_clk_core_regs

The leaves of ``u_alloc``'s ``in_tag``, ``wr_tag`` and ``sticky`` registers, which the builder
fed from a level-4 buffer at the east edge of T3 (274, 242 um) across the center band, moved to
level-4 nets in the band itself, and the 42 port registers that set top-r8's skew of 94.1 ps came
to within 10 ps of the mean. The register that top-r8 hung on an inner net (147.7 ps of clock
slew at TT) moved to the nearest leaf. The reset synchronizer at the west edge stays 65 ps late;
sign-off's port-register check did not count it in top-r8.

The step's first versions moved every leaf beyond 25 ps, or allowed more loads a net: nets of the
tree took up to 18 new loads, their other branches slowed, and the spread widened to 398 to 580
ps. A version that moved whole branches without asking them to be late throughout moved a branch
with 299 port registers and left some 102 ps early. Those versions were tried on top-r8's tree
outside the flow; the committed one moves leaves only toward the root's side of their parent,
at most four new loads a net a round, and moves a branch only when all its port registers are
late (the south band's trunk repeaters, +46 ps after it).

Timing after the tree, with the repair of ``flow/miq/post_cts.tcl`` (flow, SS setup / FF hold):

============== ======================== ==================
run            setup / hold             hold buffers
============== ======================== ==================
top-r8         -45.8 ps / +20.0 ps      3,412
top-r9         +0.25 ps / +20.0 ps      3,386
============== ======================== ==================

Global route
------------

=========================== ================================ ====================================
slew margin at repair       design repair                    timing repair (flow, SS)
=========================== ================================ ====================================
30% (top-r8)                366 pins, 137 buffers, 88 s      -112.5 to -82.7 ps, ``u_tile6/wr_tag[4]``
50% (top-r9)                1,862 pins, 1,519 buffers,       -151.8 ps at 583 endpoints to -29.3 ps
                            1,053 s                          at 3, ``u_tile7/scan_en``
30% (top-r9, from 4_cts)    422 pins, 172 buffers, 96 s      -99.0 ps at 294 endpoints to -32.3 ps
                                                             at 5, ``u_tile1/scan_en``; hold +20.0
=========================== ================================ ====================================

The run at 50% was stopped as its repair ended, before the database was written; its log stands.
With the ports balanced, the worst setup misses at global route were no longer the row writes but
the scan enables: the flow leaves ``scan_en`` and ``scan_mode`` free so that repair sees the shift
paths' hold, and so times their trees (some 24,000 SE pins) at the functional period with 20% of
input delay. Sign-off holds both at 0 in ``func`` and times them at 10 ns in ``shift``.

With both enables held at 0 (a global route of the 30% database again, placement parasitics of
the global routes), the functional paths read:

.. code-block:: text

   FUNC worst setup -20.9 ps hold +8.3 ps, tns -120.87 ps, slew violators 6
   u_tile0/wr_entry[5] (miq_tile)        901.65  922.57  -20.92 (VIOLATED)
   u_tile6/wr_entry[5] (miq_tile)        908.06  923.43  -15.37 (VIOLATED)

The row write ``u_alloc.wr_entry[5]`` launches at 480.5 ps, 40 ps after the mean, and a BUFx3
placed in the band drives the bundle's wire to T0 in 226.8 ps.

Changes for the next run
------------------------

* The functional SDC gives ``scan_en`` and ``scan_mode`` no external delay in the flow's mode
  (sign-off unchanged), so that repair works on the functional paths.
* Slew margin 50% at global route: the 17 minutes of repair left no slew pin in the estimate
  that the flow could see, where 30% had left 54 over the limit once extracted in top-r8.
* The balance step also moves late branches, which brings the south band's estimate from +52.8 to
  +45.8 ps.
* A threshold-voltage ECO on the routed top against sign-off's parasitics (``make top-eco``), as
  on the tile.
* A version of the balance step that aimed the row-write leaves 25 ps before the mean moved one
  leaf back and forth between -68 and -45 ps across rounds, and was not committed.
