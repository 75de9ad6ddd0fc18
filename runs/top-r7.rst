Runs top-r6 and top-r7: the top's tree on the final tile views
==============================================================

top-r6 ran the top from synthesis to its clock tree with the final views of tile-r7 after its
ECO, at 6 threads. Its worst path after the tree was -80.2 ps, from a tile's ``row_valid`` through
the free count of the allocation to ``u_alloc.ready_q``, whose clock arrived 97 ps before the mean
of the registers. The registers on port paths, which sign-off holds to 5% of the period (55.6 ps)
around the mean, spread from 352 to 525 ps at SS, against a mean of 434 ps over all 2,307
registers. top-r7 built the tree again from top-r6's placement with other leaf settings, each a
variant of its own, and measured the same spread with the timer on placement parasitics
(``CTS_ARGS`` on the command line; top-r7b's are now in ``flow/miq/cts.tcl``).

========= =========================================== ============ ============= ==============
variant   register leaves                             port regs    all regs      setup after
                                                      (ps, SS)     mean (ps)     the tree
========= =========================================== ============ ============= ==============
top-r6    builder's choice (30 sinks within 50 um)    352 to 525   434           -80.2 ps
top-r7a   as top-r6, with ``-balance_levels``         same         same          -80.2 ps
top-r7b   12 sinks within 30 um                       393 to 499   441           -48.3 ps
top-r7c   8 sinks within 20 um                        389 to 560   439           -47.9 ps
top-r7d   12 within 30 um, buffers every 30 um        418 to 633   476           -49.7 ps
========= =========================================== ============ ============= ==============

``-balance_levels`` changed nothing, since the top has no clock gates on the register tree. The
smallest leaves spread the registers wider again, and buffers along the trunk made it worse. Only
top-r7b comes near the limit (-48 and +58 ps around its mean). It went on to global route with no
overflow, -18.0 ps at two endpoints and +10.0 ps of hold after repair, and was routed at 8
threads in 70 minutes (16,113 violations after the first pass, 0 after the 7th).

Its sign-off checks (DRC and the record left out) give the state of the top before the last
changes of the flow, which it does not have: rows clear of the grid's halo, design repair with
margins at global route, and 20 ps of hold margin.

=================== ==================================================================
check               top-r7b
=================== ==================================================================
slack, setup SS     -67.0 ps, ``u_events.ev_flush_rob_id[7]`` to ``u_tile6``, 23 of 10,252
                    endpoints, TNS -0.48 ns
slack, hold FF      -10.5 ps, 16 scan-shift endpoints in the center band
clocks, port skew   61.9 ps at SS against 55.6, 19 of 602 port registers; TT and FF pass
electrical          124 pins over 320 ps of slew at SS (worst 434 ps), one over its
                    capacitance
ir                  15.0% on VDD and 12.0% on VSS (limit 1.8), in the rows beside the tiles
structure, lvs,     pass
crossings, macros
=================== ==================================================================

.. image:: img/top_r7b.png
   :width: 480
