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
                                                                pass, 15 after the 25th, at the
                                                                tiles' east and west edges
============================== ================================ ====================================

The run was in detailed routing when this record was written.

