Run tile-r13: the tile again, with scan_en timed in its shift mode
===================================================================

tile-r13 is ``make signoff-tile-layout`` (the tile's layout steps of ``make signoff``) from an
empty build folder on a new machine, at the pinned 6 threads, over the content of commits 750c289
and fde0aa1. Against tile-r12 its inputs differ in two places. ``constraints/miq_tile.sdc`` no
longer holds ``scan_en`` at 1 in mode ``shift``, so sign-off's shift sessions time it with the scan
ports' 40% budget and a 0 ps minimum; the branch that the flow reads is unchanged. And the tile's
steps are now keyed by the RTL files that the tile reads (``miq_pkg.sv``, ``miq_clock_gate.sv``,
``miq_tile*.sv``), so the mended register port at the top did not lay the tile out again. The
layout repeats tile-r12: every step's figures, and sign-off's, are tile-r12's.

Its sign-off ran twice. The first run was part of ``make signoff SIGNOFF_ARGS=--record`` at commit
5bba081 (with top-r22); the second, ``make signoff-tile-step SIGNOFF_ARGS=--record THREADS=4`` at
commit fa882a2, after the bench gained its checks of the register port's survivors. Both pass with
the same figures, and the second wrote the tile's rows of ``runs/signoff.csv``.

Durations
---------

From the step keys' times (``build/keys``), at 6 threads, beside a CI run and a sign-off run of
the sources for most of the route:

.. list-table::
   :header-rows: 1

   * - step
     - ended
     - took
   * - synthesis, floorplan, placement, tree (started 03:29)
     - 03:35
     - 6 min
   * - global and detailed route
     - 04:24
     - 49 min
   * - GDS, sign-off's extraction, threshold-voltage ECO, its extraction
     - 04:31
     - 7 min
   * - resize-and-reroute ECO with its views
     - 04:38
     - 7 min
   * - ``signoff run --record`` on the tile (beside the top's synthesis to placement)
     - 04:51
     - 12 min

Sign-off
--------

.. code-block:: text

   eco before: setup SS -8.1 ps, hold FF 7.2 ps, SLVT 24.05%
   eco pass 1 (5 swaps): setup SS 0.9 ps, hold FF 7.2 ps, SLVT 24.07%
   PASS  slack        30 of 30 items passed
   figures: ... synth_cells=23277 die_area_um2=6739.6 core_area_um2=6552.7 cell_area_um2=3373.2
            wire_length_um=2.7894e+05 power_mw=8.8302 period_ns=1.111 setup_slack_ns=0.011499
            hold_slack_ns=0.007247 timed_endpoints=14164 exceptions=1 excepted_endpoints=0
   SIGNOFF PASS miq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

Against tile-r12 the timed endpoints rose from 11,416 to 14,164, the SE pins and clock gates'
test enables that ``scan_en`` now reaches in mode ``shift``. The power figure rose from 8.7769 to
8.8302 mW because the bench's virus run differs by a few cycles with the mended register port
(8,477 cycles against 8,474); the layout is the same. The worst shift items stay away from
``scan_en``. A report of the paths from ``scan_en`` alone, made with OpenSTA on sign-off's own
database, SPEF and the shift SDC (not a check of the project), gives:

.. code-block:: text

   shift SS: setup +5.41 ns at g_row[8].u_row.u_clock_gate.u_icg/SE, hold +55.5 ps at g_row[5].u_row.payload[0]/SE
   shift FF: setup +5.64 ns at g_row[2].u_row.payload[21]/SE,       hold +26.9 ps at g_row[7].u_row.payload[0]/SE
