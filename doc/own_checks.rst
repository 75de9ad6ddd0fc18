==========
Own checks
==========

The signoff command judges function, timing, layout and power of each level, but it
does not shift the scan chains, run a four-state simulation, time the top flat with its
tiles, count threshold flavours, take the drop at each tile instance, or hold the routed
levels to the floorplan. ``make own-checks`` runs the eight targets below. Each one exits
non-zero when its figure misses, and also when it can't run: a missing database, SPEF or
cell model, a report that is not understood or a time-out is a failure, never a skip.
Everything is built under ``build/checks/``.

.. list-table::
   :header-rows: 1
   :widths: 16 34 30

   * - target
     - reads
     - passes when
   * - ``fourstate``
     - the RTL of ``designs/miq.json``, ``tests/fourstate/``, the kit's SEQ model
     - no control output is X or Z once its domain's reset has acted
   * - ``scan-sim-tile``
     - the tile's ``6_final.odb`` (``3_place.odb`` until it exists)
     - every chain is traced and shifts the pattern with its traced length
   * - ``scan-sim-top``
     - the top's and the tile's databases, the same way
     - as above, for all 71 chains of ``miq``
   * - ``flat-timing``
     - ``build/signoff/miq_tile`` and ``build/signoff/miq`` (netlists and SPEF), the top's SDC
     - setup and hold slack are not negative at SS and FF, in ``func`` and ``shift``
   * - ``vt-share``
     - the final databases of both levels
     - SLVT cells are at most 32% of the cells, for the tile and for the whole block
   * - ``ir-per-instance``
     - sign-off's voltage maps of both levels
     - the drop at each tile instance, scaled to 1.25 times the virus's power, is at most 3%
   * - ``tile-final-check``
     - the tile's final database and ``flow/miq_tile/config.mk``
     - outline, utilization, pin edge and layers, supply pins, routing layers and scan chains
       meet the floorplan and scan targets
   * - ``top-final-check``
     - the top's final database, its settings, bumps and feed points
     - tile slots, orientations and channels, the keep-out, pin sides and layers meet the
       floorplan targets

Four-state simulation
=====================

``tests/fourstate/miq_fourstate_tb.sv`` runs ``miq`` from its RTL in Icarus
(``iverilog -g2012``), with the wrappers' ASAP7 cells taken from
``$FLOW_HOME/platforms/asap7/verilog/stdcell`` at run time. Every input starts as X,
data fields stay X whenever their valid is low, and valids and ``cfg_req`` are X until
shortly before the resets end. The bench asserts both resets, then runs dispatch groups,
wakeups, store-address resolutions, violations, flushes and register accesses. The
core reset is then asserted alone in mid-traffic, the cfg reset alone with a read
waiting, and both together, each followed by an access in the first cycle after it.

A domain is checked from the first edge of its clock that samples its reset low, because
its registered reset is known from then on. ``disp_ready`` and ``iss_valid`` are checked
on every change and at every ``clk_core`` edge, ``cfg_ack`` and ``cfg_rdata`` likewise
on ``clk_cfg``. The run also fails when nothing was accepted, issued or acknowledged,
or when a register reads a value other than its reset value or the one written.

Note that ``$isunknown`` gives wrong answers in Icarus for vectors wider than 32 bits,
so the testbench tests the reduction XOR instead.

``FOURSTATE_RTL`` points the target at another RTL folder. To see it fail, ``rtl/`` was copied
to ``build/checks/bad/rtl`` and the reset of ``configured`` in
``miq_cfg_core.sv`` was removed. ``disp_ready`` was then X for 31 core cycles after the first reset:

.. code-block:: text

   FOURSTATE ERROR at 74.437 ns: clk_core outputs is x 000
   FOURSTATE FAIL (31 errors)

Scan shift simulation
=====================

``tests/scan/run_scan.sh`` writes each database out with OpenROAD's ``write_verilog``
and maps the L and SL cells onto the kit's RVT models, which have the same function.
``tests/scan/trace_chains.py`` then follows each chain from its ``scan_in`` bit through
port buffers, repair buffers and inverters and from SI to QN of every SDFH flop, into
and out of tile instances, to a ``scan_out`` bit. It fails when a chain ends elsewhere,
passes no flop or holds more than 450, when a flop sits in two chains, or when a scan
flop is in none. Its chain report is ``build/checks/scan_LEVEL/chains.rpt``.

The testbench holds ``scan_en`` and ``scan_mode`` high and every reset inactive, ties the
other inputs low and clocks every clock port at 10 ns. Chain c gets ``0011`` repeated,
then a 16-bit marker (seven ones, a zero and the chain number) right after its length,
then ``0011`` again. From its traced length on, ``scan_out[c]`` must equal the input of
that many cycles earlier in every cycle, inverted when the chain has an odd number of
inverting stages. SDFH has only QN, so a chain of 427 flops inverts. The marker also gives
the shift seen in the simulation, which is printed when they differ.

The simulation has no delays, so it relies on Icarus evaluating the clock tree ahead of
the flops' outputs. It passed on the tile's ``3_place`` and ``4_cts`` netlists. A race
there would shorten a chain, which fails the check.

To see it fail, the check was given a copy of the tile's placed netlist in which one flop's SI was
moved to its predecessor's SI net, so that the predecessor drops out of chain 3:

.. code-block:: text

   scan trace: ERROR 1 scan flops in no chain, first g_row[0].u_row.age_q[8]$_DFF_P_
   scan: chain trace failed

With the good netlist's chain lengths and the broken netlist, the simulation alone fails:

.. code-block:: text

   SCAN ERROR chain 3: traced 427 flops, 279 mismatches, marker seen after 426 shifts

Flat timing
===========

``scripts/flat_timing.tcl`` is an OpenSTA session for one corner and one mode, and the
target runs it four times (SS and FF, ``func`` and ``shift``). It reads the 15 Liberty
files of the corner that the platform names (five groups, three Vt flavours; the kit also
holds a later SIMPLE RVT view at FF, which is left out), ``layout/final.v`` of both levels
from the signoff command's output, and links ``miq``. The top's ``parasitics/CORNER.spef`` is
read first, then the tile's for each of ``u_tile0`` to ``u_tile7`` with ``-path``: OpenSTA
joins a net that crosses a tile's edge at the tile's pin only in that order. Read the other way
round, as the script did up to top-r14, each such net kept only the part of the file read last:
the top's 25.4 ps of wire from ``wire25028`` to ``u_tile6/clk`` read 0 ps at FF, a tile's output
buffer saw 0.42 fF for 6.31, and hold at ``u_merge.iss_payload[44]`` read -16.2 ps where the
joined net gives +29.0 ps. Once the delays are computed, the session compares the wire
capacitance of every net on ``u_tile0``'s pins with the total that the top's SPEF gives the net,
and fails unless each has gained the tile's part (892 of 892 nets on top-r14). It also fails when
the clock reaches any tile's first cells with more than 30 ps of slew: the tile's views are
written with an ideal edge at the clock pin and have no table over its slew, and on top-r14 the
four tiles whose clock pins face away from the center band got 84 to 154 ps there, which slowed
their own trees by up to 16 ps at SS where the views gave nothing (flat setup -15.5 ps where the
top's sign-off passed). At 30 ps the error is about 3 ps. The SDC of the
mode is read with ``SIGNOFF_MODE`` and ``SIGNOFF_CORNER`` set and with ``::clock_tree_built``
set, so that its budgets count from the propagated clocks. The budgets count from the
register that the top's own sign-off session chose as nearest the mean arrival at that mode
and corner, which the session reads from ``timing/MODE/CORNER/sta.tsv`` in the top's
sign-off output and passes to the SDC as ``::flat_reference``. A flat session would
otherwise take the mean over the tiles' registers too: on top-r8 that moved the reference,
and the ``iss_valid`` outputs missed by 54 ps at SS, and scan inputs by 33 ps of hold at FF,
where the top's own session passed them. The session
fails when a file is missing, when the top's sign-off names no reference register for
``clk_core`` or ``clk_cfg`` or names one that the flat netlist lacks, when a tile instance is missing, when a driver whose net has
a load has no parasitics (drivers of nets without loads, such as the tree's dummy loads and
unread inputs, have no wire and are only counted), when ``clk_core`` does not have the mode's period (1.111 ns in
``func``, 10 ns in ``shift``), or when a slack report can't be parsed. It writes
``flat_setup_wns_ns_MODE_CORNER`` and the matching TNS and hold figures to
``build/checks/flat_timing/``.

Flat timing shows what the top's run cannot, because the top times each tile by its
Liberty view. Hold inside a tile can be a few picoseconds worse flat than alone.

To see the join check fail, the tile's SPEF was given without its 921 nets that reach a port
(a copy in a scratch folder, read at func FF with top-r14):

.. code-block:: text

   FIGURE flat_boundary_nets_joined 0 of 892
   FLAT TIMING FAIL: 892 nets on u_tile0's pins did not gain the tile's part of their wire

A copy without the tiles' ``*P`` port lines only, tried first, passed the check (892 of 892):
OpenSTA joins those nets by their pins' names.

To see it fail, the top's SPEF was left out of a copy of its output folder:

.. code-block:: text

   FLAT TIMING FAIL: build/checks/bad/flat_top/parasitics/SS.spef is missing

With the reference register read from the top's sign-off, a copy of the top's output folder
with its layout and parasitics but without its timing facts fails too:

.. code-block:: text

   FLAT TIMING FAIL: /tmp/ana/badtop/timing/func/SS/sta.tsv is missing: the top's sign-off timing at func SS has not run

On the first routed top (top-r8) the script stopped on 538 drivers without parasitics,
all of them on nets without loads (the dummy loads of both trees and the unread
``cfg_wdata`` bits), then on a second SIMPLE RVT view at FF, and its first slacks counted
the port budgets from the ideal clock. Those three faults of the script were fixed as
described above.

Before the top was routed, the script was run on the tile's ``4_cts`` netlist with
placement parasitics and on the top's floorplan netlist. It failed on 5,357 drivers
without parasitics (the top's cells were not placed yet), and in ``shift`` on the top's
SDC, which still defines ``clk_core`` at 1.111 ns in every mode.

SLVT share
==========

``scripts/vt_share.py`` counts the leaf cells of a design through its hierarchy, so that
the top counts each tile instance's cells, from netlists or from databases (written out by
OpenROAD). Taps, fill and decap cells carry no logic and are left out. It fails when a
cell has no known flavour, when no cell is found, or when SLVT cells exceed 32%.

.. list-table:: Tile, ``4_cts.odb``
   :header-rows: 1

   * - cells
     - RVT
     - LVT
     - SLVT
     - SLVT share
   * - 30,499
     - 16,300
     - 8,343
     - 5,856
     - 19.2%

To see it fail, every cell of a copy of the tile's netlist was mapped onto SLVT:

.. code-block:: text

   VT SHARE FAIL: SLVT 100.00% of 29216 cells, limit 32.0%

Drop at each tile instance
==========================

``make ir-per-instance`` (``scripts/ir_per_instance.py``) reads the voltage maps that signoff's
``ir`` check leaves for each rail of both levels (``ir/VDD.voltage.csv`` and ``ir/VSS.voltage.csv``
under ``build/signoff/miq`` and ``build/signoff/miq_tile``). For every tile instance it takes the
worst drop of the top at that instance's supply pins and adds the tile's own worst drop, scales the
sum from the virus's power to 1.25 times it (a static drop is linear in the current), and compares
it with 3% of the 0.77 V supply at the fast corner. It fails when a map is missing or can't be read,
or when it finds other than eight tile instances (``u_tile0`` to ``u_tile7``) in the top's map.

It was seen to fail on ``tests/cases/ir_bad``, hand-made maps in which ``u_tile3`` sits 20 mV down
at the top (3.72% after scaling), and to pass on ``tests/cases/ir_good``. On the routed top
(top-r8) signoff's map names each tile by its instance, at one point per rail, and also lists
cells whose names begin with a tile's (``u_tile7_53``); the first run counted those as tiles
and failed, so the instances are now matched as ``u_tile[0-7]``. It then passed, with at most
1.12% on VDD (``u_tile2``) and 0.94% on VSS (``u_tile3``).

The same script also holds each level's own worst drop at the virus's power to its share (1.8% for
the top, 0.6% for the tile), and with ``--rst`` it writes both tables for the hand-off
(``make handoff-ir``, which also draws the whole block with each tile's own map in place by
``scripts/ir_map.py``).

Hand-off read-back
==================

``make handoff`` reads every view it delivers back with the tool that consumes it.
``scripts/check_gds.py`` opens the top's GDS in KLayout and fails unless it holds exactly eight
tile instances (their placements are printed, not compared), a tile cell equal to the tile's own
GDS, no empty cell and no layer that the level must not use. ``flow/lib/read_handoff.tcl`` reads each LEF with
its three Liberty views in OpenROAD around one instance and fails on a pin missing from a view or
of another direction, and reads each netlist with its SPEF and SDC, one mode and corner a session,
failing on a driver without parasitics or a constraint that matches nothing. ``make handoff-judged``
fails when a delivered database, SDC, LEF or Liberty file differs from the one that sign-off judged.
Each was seen to fail once: a GDS with the wrong instance count, a tile cell cleared to its
outline, a renamed LEF pin, a SPEF cut to 1,000 nets (23,729 loaded drivers left without
parasitics), a ``get_ports`` of a port that does not exist, and an SDC changed after sign-off.

