Run tile-r5: the current RTL with the input buffers at their pins, sized by load
================================================================================

tile-r5 is the first tile from the current RTL (a row drops a grant at the edge at which its flush
kill lands; see the specification's grant merge). It kept tile-r4's settings (row writes at 35%,
repair 40 ps beyond zero, a fifth of slew and capacitance in hand, the input buffers set back at
their pins after global placement) and added one fix: an input buffer set at its pin is sized by
the loads of its net (8 or more: BUFx6f, 24 or more: BUFx12f), since tile-r4's BUFx2 drove the
14 rows of a pick-crossing bit. It ran at 8 threads to GDS and views, and through ``signoff run``.

.. image:: img/tile_r5.png
   :width: 480

Figures
-------

=============================== ==================== =============================================
stage                           setup SS             note
=============================== ==================== =============================================
global placement hook           .                    736 input buffers at their pins, 251 sized up
4_cts, after repair             +3.6 ps (flow)       hold +10.0 ps
5_1_grt, after repair           -67.0 ps (flow)      TNS -360 ps, ``request`` flop of row 3
5_2_route                       .                    29,038 violations after the first pass, 0
                                                     after the 7th; 55 minutes at 8 threads
signoff, SS                     -225.8 ps            94 of 6,846 endpoints; outputs -129.2 ps
signoff, slew                   75 pins over 320 ps  worst 639 ps at an output buffer's input
=============================== ==================== =============================================

From signoff's report (``setup/func/SS``) and the path read on the database:

.. code-block:: text

   fail setup/func/SS: -0.22582 ns, wr_tag_ready[2] to g_row[8].u_row.ready_q$_DFF_P_/D;
        94 of 6846 endpoints miss
   fail output_setup/func/SS: -0.12921 ns, g_row[8].u_row.grant[1]$_SDFF_PN0_/QN to gnt_payload[63]
        1   47.6  225.3   52.5  680.6 v input739/Y (BUFx2_ASAP7_75t_L)
        1    0.9   38.7  370.6 1051.2 v _42939_/Y (OR4x1_ASAP7_75t_SL)

Diagnosis
---------

Set at its pin, an input buffer whose single load lies deep in the tile drives the whole wire to
it, and the sizing rule, which counts loads, left it at BUFx2. Global routing also needed two
rounds of 30 overflow iterations, and detailed routing took 55 minutes against tile-r1's 20: the
736 input buffers packed into the rows along the pin edge crowd M2 there (9,708 end-of-line
violations on M2 after the first pass). Once extracted, the detoured nets broke slew on 75 pins
and timing by 226 ps, far beyond the estimate at global route.

Next
----

Run tile-r6 leaves the input buffers where timing-driven placement puts them, as in tile-r1
(``MIQ_PORT_BUFFERS`` unset), from the same floorplan and with the current RTL and margins. Its
global route read -32.7 ps and TNS -101 ps after repair, against tile-r5's -67.0 and -360 ps.
