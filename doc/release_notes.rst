Release notes
=============

Release 1.2
-----------

Tag ``release-1.2``, 2026-12-25. The layouts are those of release 1.1: the tile of run tile-r13
and the top rebuilt in run top-r24 from its port repeater ECO on, whose netlist, GDS shapes and
extraction equal top-r23's (``runs/top-r24.rst``). Sign-off is that of ``make signoff
SIGNOFF_ARGS=--record`` at commit 3330324 (run top-r25, ``runs/top-r25.rst``). The tagged commit
changes, after that run, only the run records, the README and these notes. The RTL, constraints,
flow settings and sign-off configuration and limits are those of release 1.1.

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

* The bench's ``directed`` run refills the odd entries and drains all 96 on one port in age
  order, and refills freed entries in groups of four and three. The top's mutant check now
  catches 29 of 30 mutants over all modules (27 before) and 19 of 20 in control logic.
* The documents state the flow and constraints as they are: the placed floorplan's figures in the
  specification, the tile's port budgets (``wr_*`` 35%, ``ev_*`` and ``rst_n`` 40%) and the scan
  ports' budgets in each mode, one SPEF per corner and the tile's single SDC in the hand-off, the
  build order, the port repeater thresholds (288 ps for output ports, 310 ps for tile inputs) and
  the clock balance's window (40 ps after or 45 ps before the mean).

Signed off
~~~~~~~~~~

``signoff run --release`` passes on both levels at commit 3330324, on the same databases as
``make signoff``:

.. code-block:: text

   SIGNOFF PASS miq_tile: 28 passed    (setup +11.50 ps at SS, hold +7.25 ps at FF, 8.83 mW)
   SIGNOFF PASS miq: 30 passed         (setup +3.57 ps at SS, hold +3.75 ps at FF, 96.3 mW)

Every figure of release 1.1 stands. The own checks pass except flat timing, as in release 1.1.

Delivered
~~~~~~~~~

``make handoff`` on the databases of top-r24 and tile-r13 wrote and read back the same views as
release 1.1.

Open
~~~~

As in release 1.1. Two of the top's mutants survive and can't be seen at the pins (README).

Release 1.1
-----------

Tag ``release-1.1``, 2026-12-24. The layouts are those of ``make signoff SIGNOFF_ARGS=--record``
at commit 9b7fad3: the tile of run tile-r13 (``runs/tile-r13.rst``) and the top of run top-r23
(``runs/top-r23.rst``). The tagged commit changes, after that run, the record that it wrote
(``runs/signoff.csv``), the run records, the README, the documents and the open item's figures in
``signoff/pending``; the RTL, bench, constraints, flow and sign-off configuration and limits are
those of 9b7fad3.

Changes from release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~

* Register port: a ``CLEAR`` write is held pending until the next loaded transfer carries it,
  and the core applies ``PRED_EN``, ``DECAY`` and the clear of one transfer at one ``clk_core``
  edge (``doc/interface.rst``, Register port and Crossing to the core). Two ``CLEAR`` writes in a
  row now clear the table, and a load accepted at the apply edge sees all three values.
* The shift mode of both levels times ``scan_en`` at 40% of the period with a 0 ps minimum.
* The interface and integration notes are corrected on input drive, outputs from flops, resets
  and the table, ignored writes, ``cfg_rdata`` during a write, the earliest core access, an op
  held through a core reset, ``flush_sq_index`` and invalid dispatch slots.
* Both levels were laid out again. The top's ECO steps now keep M2 to M6 out of the gcells of the
  tiles' halos in their global routes, repeat nets to tile inputs over 310 ps, and move the port
  registers' clock buffers by threshold voltage towards the mean arrival after routing.

Signed off
~~~~~~~~~~

``signoff run --release`` passes on both levels, on the databases that the run above signed off:

.. code-block:: text

   SIGNOFF PASS miq_tile: 28 passed    (setup +11.50 ps at SS, hold +7.25 ps at FF, 8.83 mW)
   SIGNOFF PASS miq: 30 passed         (setup +3.57 ps at SS, hold +3.75 ps at FF, 96.3 mW)

Both levels meet the specification's timing at 0.9 GHz at SS and FF in both modes, slew,
capacitance, port-register skew (top 47.3 ps of 55.6 ps), the drop shares (top 1.52% of 1.8%, tile
0.53% of 0.6%, each tile instance at most 1.38% of 3% at 1.25 times the virus's power), the DRC
deck of 258 rules and LVS, with 0 router violations. The own checks pass except flat timing: the
four-state run, the scan shift of all 71 chains, the SLVT share (22.20% of 225,732 cells), the
drop per tile instance and the floorplan checks.

Delivered
~~~~~~~~~

As in release 1.0, ``make handoff`` writes the GDS, LEF abstracts, Liberty views at SS, FF and TT,
netlists, SPEF and SDC of both levels, each read back by the tool that consumes it, and the drop
table and maps per rail; ``doc/pin_table.rst`` lists the pins of top-r23. The pin positions
differ from release 1.0's, since the top was placed again.

Open
~~~~

Flat timing fails as in release 1.0, for the same cause (``signoff/pending``): functional SS setup
-13.5 ps (TNS -31.9 ps), and 133.9 ps of clock slew at the tiles' first cells at SS against 30 ps.
A parent that integrates the tile must deliver its clock with at most 30 ps of slew at the pin.


Release 1.0
-----------

Tag ``release-1.0``, 2026-12-23. The layouts are those of ``make signoff SIGNOFF_ARGS=--record``
at commit 2584525: run tile-r12 (``runs/tile-r12.rst``) and run top-r20 (``runs/top-r20.rst``). The
tagged commit changes, after that run, the record that it wrote (``runs/signoff.csv``), the run
records, the README, the documents and the text of the open item in ``signoff/pending``; the RTL,
bench, constraints, flow and sign-off configuration and limits are those of 2584525.

Signed off
~~~~~~~~~~

``signoff run --release`` passes on both levels, on the databases that the run above signed off:

.. code-block:: text

   SIGNOFF PASS miq_tile: 28 passed    (setup +11.50 ps at SS, hold +7.25 ps at FF, 8.78 mW)
   SIGNOFF PASS miq: 30 passed         (setup +1.79 ps at SS, hold +4.22 ps at FF, 95.6 mW)

Both levels meet the specification's timing at 0.9 GHz (1.111 ns, 30 ps of setup and 8 ps of hold
uncertainty, 5% OCV) at SS and FF in both modes, slew, capacitance, port-register skew, the drop
shares (top 1.60% of 1.8%, tile 0.53% of 0.6%, each tile instance at most 1.37% of 3% at
1.25 times the virus's power), the DRC deck of 258 rules and LVS, with 0 router violations.
The own checks pass except flat timing: the four-state run, the scan shift of all 71 chains, the
SLVT share (22.28% of 225,490 cells), the drop per tile instance and the floorplan checks.

Delivered
~~~~~~~~~

``make handoff`` writes, for the tile and the top: routed GDS (the top's with the tile's merged
in), LEF abstracts, Liberty views at SS, FF and TT, the final netlists, SPEF at each corner and
the SDC of each mode, each read back by the tool that consumes it; and the drop table and maps per
rail. ``doc/integration.rst`` tells the chip team how to place, time and power the block, and
``doc/pin_table.rst`` lists its pins.

Open
~~~~

Flat timing, the project's own check that times the top with its eight tiles in one session,
fails (``signoff/pending``): functional SS setup -15.5 ps at 5 endpoints launched in ``u_tile0``
and ``u_tile1`` (TNS -46.7 ps), and the clock slew at the tiles' first cells, 158.9 ps at SS
against 30 ps, in every session. The far tiles' clock pins face away from the center band and
are driven over about 140 um of wire; the tile's Liberty views are written with an ideal edge at
the clock pin and do not carry what that slew costs inside the tile, so the top's own sign-off
reads those launches up to 16 ps early. A parent that integrates the tile must deliver its clock
with at most 30 ps of slew at the pin. Four attempts to close it missed (``runs/top-r16.rst`` to
``runs/top-r19.rst``); the fourth brought the slew to 22.0 ps but its ECO steps did not close the
top, and is switched off in the flow.
