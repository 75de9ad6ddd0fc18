Run top-r24: the top's last two ECOs rebuilt after comment changes, same layout
===============================================================================

top-r24 is ``make signoff SIGNOFF_ARGS=--record`` at commit 498fa33, at the pinned 12 threads for
the top (8 for sign-off), over the databases of top-r23 and tile-r13. Commit 498fa33 changed only
comments in ``flow/lib/port_repeaters.tcl`` and ``mk/port_eco.mk``. Both files are inputs of the
port repeater ECO's key, so the run rebuilt the top from that step on: the port repeater ECO
(``peco``), its extraction, the last threshold-voltage ECO (``veco``), and sign-off of both levels
(the tile's again because ``signoff/pending`` had changed since its last run). Every other step was
kept by its key. The run started at 21:02 and ended at 22:05.

Result
------

The rebuilt top is the layout of top-r23. The netlist (``6_final.v``) is the same file, the GDS
holds the same shapes and instances in every cell (a hash over them in KLayout, since the file's
header carries its date), and sign-off's FF extraction equals the one delivered from top-r23 once
its date line is left out. ``runs/signoff.csv``, written by the record check, did not change.

.. code-block:: text

   port repeaters: scan_out[29] at 350.4 ps, port_rep32727 (BUFx6f_ASAP7_75t_SL) at (71.79, 144.10) um between output759 and the pin
   port repeaters: 1 nets to tile inputs over 310 ps
   SIGNOFF PASS miq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS miq: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: cell_area_um2=4768.7 wire_length_um=9.4718e+05 power_mw=96.25 setup_slack_ns=0.003569
            hold_slack_ns=0.003746 timed_endpoints=23455 synth_cells=19119

The own checks gave top-r23's figures. Flat timing fails as before (func SS setup -13.5 ps,
TNS -31.9 ps, tile clock slew 133.9 ps at SS and 131.1 ps at FF), and every other own check
passes (four-state run, scan shift of the tile and of the top, SLVT share 24.07% and 22.20%, drop
per tile instance, both floorplan checks).

The layout picture of top-r23 (``runs/img/top_r23.png``) stands for this run, since the layout is
the same.

Release runs and hand-off
-------------------------

``signoff run --release`` on both levels, each in its own output folder, on the rebuilt databases,
and ``make handoff HANDOFF_RUN="top-r24 with tile-r13"``:

.. code-block:: text

   SIGNOFF PASS miq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS miq: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff read: miq_func.sdc (func) slow max worst slack 3.6 ps
   handoff read: miq_func.sdc (func) fast min worst slack 3.7 ps
   gds: miq_tile matches /work/main/build/handoff/miq_tile/miq_tile.gds (406022 shapes, 471765 instances)
   GDS CHECK PASS: /work/main/build/handoff/miq/miq.gds
   IR PER INSTANCE PASS

The mutant check of the top, in the run and at release, names four survivors of its draw (27 of
30 caught over all modules, 19 of 20 in control logic, against bars of 26 and 14): a clock gate's
clock inverted in ``u_tile0``, one age bit inverted in ``u_tile7``'s first row, a term of
``u_alloc``'s count of open entries stuck at 0, and ``u_cfg_core.take`` inverted (found
unobservable at the pins).
