Runs
====

Every run that decided something, failed ones too. Timing is at SS with 5% OCV (setup) and FF
(hold), from the flow's own report at each stage and from ``signoff run`` where the run reached
it. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - synth-1
     - both
     - first synthesis
     -
     -
     -
     -
     -
     - tile 3,251 um2 (23,271 cells), top 2,033 um2 (15,710 cells)
     - `synth-1 <synth-1.rst>`_
   * - tile-r1
     - tile
     - GDS, signoff
     - -49.5 ps
     - -4,663 ps
     - +5.5 ps
     - 0
     - 0
     - 4,299 um2
     - `tile-r1 <tile-r1.rst>`_
   * - tile-r1, current budgets
     - tile
     - signoff again (row writes 35%, tile_id 1%)
     - -18.8 ps
     - -498 ps
     - +5.5 ps
     - 0
     - 0
     - 4,299 um2
     - `tile-r1 <tile-r1.rst>`_
   * - tile-r2
     - tile
     - detailed route, stopped
     - +17.7 ps at global route
     - 0
     - +10.0 ps
     - 0
     -
     -
     - `tile-r1 <tile-r1.rst>`_
   * - tile-r3
     - tile
     - detailed route, stopped
     - -61.9 ps at global route
     - -1,891 ps
     - +10.0 ps
     - 0
     -
     -
     - `tile-r3 <tile-r3.rst>`_
   * - tile-r4
     - tile
     - detailed route, stopped
     - -67.9 ps at global route
     -
     - +10.0 ps
     - 0
     -
     -
     - `tile-r3 <tile-r3.rst>`_
   * - tile-eco1
     - tile
     - ECO repair; routing stopped
     - +10.1 ps (resizer estimate)
     - 0
     - +3.8 ps
     -
     -
     -
     - `tile-eco1 <tile-eco1.rst>`_
   * - top-r1
     - top
     - placement, ideal clocks
     - -441.2 ps
     - -2,639 ps
     - -5.7 ps
     -
     -
     -
     - `top-r2 <top-r2.rst>`_
   * - top-r2
     - top
     - clock tree; global route did not converge
     - -300.2 ps
     - -997 ps
     - +10.0 ps
     - yes
     -
     -
     - `top-r2 <top-r2.rst>`_
   * - tile-r5
     - tile
     - GDS, signoff
     - -225.8 ps
     - -6,748 ps
     - +5.6 ps
     - 0
     - 0
     - 4,414 um2
     - `tile-r5 <tile-r5.rst>`_
   * - tile-r6
     - tile
     - GDS, threshold-voltage ECO, signoff
     - -74.0 ps
     - -2,055 ps
     - +3.1 ps
     - 0
     - 0
     - 4,410 um2
     - `tile-r6 <tile-r6.rst>`_
   * - top-r3
     - top
     - placement, global route study
     -
     -
     -
     - 767,146 to 30,817
     -
     -
     - `top-r3 <top-r3.rst>`_
   * - top-r4
     - top
     - clock tree; global route did not converge
     - -19.8 ps
     - -20 ps
     - +10.0 ps
     - 22,167 to 29,994
     -
     -
     - `top-r4 <top-r4.rst>`_
   * - tile-r7
     - tile
     - GDS, ECO, signoff PASS
     - +6.0 ps
     - 0
     - +7.5 ps
     - 0
     - 0
     - 3,385 um2
     - `tile-r7 <tile-r7.rst>`_
   * - tile-r8
     - tile
     - GDS, ECO; signoff with every check
     - +0.34 ps
     - 0
     - +7.6 ps
     - 0
     - 0
     - 3,380.8 um2 (51.6% of the core)
     - `tile-r8 <tile-r8.rst>`_
   * - tile-r9
     - tile
     - GDS, ECO; signoff PASS with every check
     - +0.83 ps
     - 0
     - +7.25 ps
     - 0
     - 0
     - 3,373.2 um2 (51.9% of the core)
     - `tile-r9 <tile-r9.rst>`_
   * - tile-r10
     - tile
     - GDS, both ECOs, from an empty build folder (keyed make signoff); signoff PASS
     - +11.50 ps
     - 0
     - +7.25 ps
     - 0
     - 0
     - 3,373.2 um2 (24,329 cells)
     - `tile-r10 <tile-r10.rst>`_
   * - top-r5
     - top
     - GDS; signoff without DRC and function checks
     - -45.0 ps
     - -1.0 ns
     - -4.8 ps
     - 0
     -
     - 3,295 um2 of the top's own cells
     - `top-r5 <top-r5.rst>`_
   * - top-r6, top-r7
     - top
     - clock tree (five leaf settings); top-r7b to global route
     - -18.0 ps at global route
     - -33 ps
     - +10.0 ps
     - 0
     -
     -
     - `top-r7 <top-r7.rst>`_
   * - top-r8
     - top
     - GDS; signoff without DRC and function checks
     - -75.1 ps
     - -0.46 ns
     - +2.3 ps
     - 0
     - 1 (M9 width, 198 of 986 windows)
     - 3,395 um2 of the top's own cells
     - `top-r8 <top-r8.rst>`_
   * - top-r9
     - top
     - global route (clock balance and repair margins, tile-r7 views)
     - -32.3 ps at global route (scan enables); -20.9 ps functional
     - -121 ps
     - +20.0 ps (flow)
     - 0
     -
     -
     - `top-r9 <top-r9.rst>`_
   * - top-r10
     - top
     - GDS, ECO; whole signoff run
     - -12.5 ps
     - -13.1 ps
     - -2.6 ps
     - 0
     - 0 (198 of 986 windows); 4 router shorts at the tiles' abstract
     - 3,677 um2 of the top's own cells
     - `top-r10 <top-r10.rst>`_
   * - top-r11
     - top
     - GDS, Vt and route ECOs; signoff with every check
     - -98.1 ps
     - -254.5 ps
     - +4.3 ps
     - 0
     - 0
     - 3,891.6 um2 of the top's cells (30,141)
     - `top-r11 <top-r11.rst>`_
   * - top-r12
     - top
     - global route, stopped in its repair (planned repeaters, M7 as a bus wire; with tile-r10)
     - -214.4 ps after the tree (event buses into u_tile7)
     - -2,347.7 ps (endpoints)
     - +20.0 ps (flow)
     - 0
     -
     -
     - `top-r12 <top-r12.rst>`_
   * - top-r13
     - top
     - global route (event registers at the center band's ends; with tile-r10)
     - -56.5 ps after global route (row writes into u_tile0); -48.1 ps after the tree
     - -250.0 ps (endpoints)
     - +20.0 ps (flow, after the tree)
     - 0
     -
     -
     - `top-r13 <top-r13.rst>`_
   * - top-r14
     - top
     - sign-off after both ECOs (row-write launch registers in the center band; with tile-r10): SIGNOFF FAIL on three stale pending rows and one slew pin (``scan_out[63]``)
     - +1.80 ps (signoff); +0.1 ps after the threshold-voltage ECO; -11.0 ps after global route
     - 0 (signoff)
     - +4.22 ps (signoff)
     - 0
     - deck passes, LVS passes, 0 router violations
     - top 4,768.2 um2 (30,853 cells)
     - `top-r14 <top-r14.rst>`_
   * - top-r15
     - top
     - sign-off after the port repeater ECO on top-r14 (with tile-r10): SIGNOFF PASS miq; flat timing fails (func SS setup -15.5 ps, tile clock pin slew up to 158.9 ps)
     - +1.80 ps (signoff); flat -15.5 ps
     - 0 (signoff); flat -45.1 ps
     - +4.22 ps (signoff); flat +2.6 ps
     - 0
     - deck passes, LVS passes, 0 router violations
     - top 4,768.8 um2 (30,857 cells)
     - `top-r15 <top-r15.rst>`_
   * - top-r16
     - top
     - sign-off's extraction after routing, then the threshold-voltage ECO (a buffer at each far tile clock pin; with tile-r10): the pin buffers put the far tiles' clocks 54 ps later; change taken out
     - -73.1 ps with sign-off's parasitics, -36.2 ps after the threshold-voltage ECO; -4.3 ps after global route (``u_tile7/req_in[103]``)
     -
     - +20.0 ps (flow, after global route)
     - 0
     - 20 router violations at the halo's edge, for the route ECO
     -
     - `top-r16 <top-r16.rst>`_
   * - tile-r11
     - tile
     - GDS, both ECOs, from an empty build folder on a new machine (keyed make signoff, 6 threads, 66 min to the final views); signoff PASS, figures equal to tile-r10's
     - +11.50 ps
     - 0
     - +7.25 ps
     - 0
     - 0
     - 3,373.2 um2 (24,329 cells)
     - `tile-r11 <tile-r11.rst>`_
   * - top-r17
     - top
     - the clean make signoff's top (with tile-r11), in its layout steps; on its tree database, the clock pin repeater trial (second attempt on flat timing): the halfway repeaters find no row between the tiles of a pair and land 53 um off
     - far tile clock pins 84 to 109 ps later, slew under 21 ps (placement estimate of the trial)
     -
     -
     -
     -
     -
     - `top-r17 <top-r17.rst>`_
   * - tile-r12
     - tile
     - GDS, both ECOs, the clean keyed make signoff --record at cbfb2dd (6 threads, about 60 min to the final views); signoff PASS, figures equal to tile-r10's and tile-r11's
     - +11.50 ps
     - 0
     - +7.25 ps
     - 0
     - 0
     - 3,373.2 um2 (24,329 cells)
     - `tile-r12 <tile-r12.rst>`_
   * - top-r18
     - top
     - the clean make signoff --record's top (with tile-r12), detailed route stopped at 20 iterations, ECO steps mended (halo keep-out, last threshold-voltage ECO); signoff PASS; third attempt on flat timing (pin buffer with a 0.16 um M7 rule) judged routed: far tile clocks 57 to 107 ps later, fails
     - +2.73 ps
     - 0
     - +3.24 ps
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,769.4 um2 (30,864 cells)
     - `top-r18 <top-r18.rst>`_
   * - top-r19
     - top
     - make signoff --record over top-r18's build folder with tile-r12 kept; fourth attempt on flat timing: repeater chains to the far tiles' clock pins built while the tree is balanced; tile clock slew 22.0 ps at SS (158.9 before); route ECOs lost their repair routing the changed nets; signoff FAIL (setup -29.6 ps at SS, 4 pins at 349.3 ps of slew); flat func SS -21.0 ps, func FF hold -0.7 ps; chains switched off in the flow
     - -29.6 ps
     - 
     - +3.0 ps
     - 0
     - 0 router violations after the port ECO
     - 
     - `top-r19 <top-r19.rst>`_
   * - top-r20
     - top
     - make signoff --record at 2584525 over tile-r12's kept steps, the top laid out again from synthesis with the far-pin chains off; detailed route 16 violations (top-r18: 24), ECOs to +1.79 ps; signoff PASS and signoff --release PASS on both levels (release 1.0); flat func SS -15.5 ps (TNS -46.7 ps), tile clock slew 158.9 ps
     - +1.79 ps
     - 
     - +4.22 ps
     - 0
     - 0 router violations, DRC and LVS pass
     - 4,769.0 um2 (30,858 cells)
     - `top-r20 <top-r20.rst>`_
   * - top-r19, route ECO trials
     - top
     - the route ECO again on top-r19's databases: B, the top's layers in its global routes, -80.23 to -17.09 ps after routing; C, B with the old guides kept, -30.52 ps and a short in a tile's halo; settings behind TOP_ROUTE_ECO_TRIAL_ARGS, empty in the flow
     - -17.09 ps (B)
     - 
     - 
     - 
     - 3 (B), 13 (C)
     - 
     - `top-r19 <top-r19.rst>`_
   * - top-r19, trials D1 and D2
     - top
     - the route ECO on top-r19's databases with six rounds of sign-off's parasitics after its repair: the repair's estimate error gone (+3.62 ps repaired read -25.87 ps on the extracted wires; after the rounds +3.11 ps), routed D1 -17.16 ps, D2 (old guides kept) -13.46 ps; what remains comes from clock nets routed again
     - -17.16 ps (D1)
     -
     - -10.01 ps (D1)
     -
     - 3 (D1), 13 (D2)
     -
     - `top-r19 <top-r19.rst>`_
   * - top-r21
     - top
     - make signoff --record at de9652b over tile-r12's kept steps (tile sign-off run again, PASS, figures as tile-r12's), the top from synthesis with the far-pin chains on and the route ECO's rounds; identical to top-r19 through its threshold-voltage ECO; ECOs to -16.8 ps; signoff FAIL (slack, routing: 3 M6 shorts against the tile halo); flat func SS -9.7 ps at one endpoint, FF hold +3.2 ps, tile clock slew 22.0 ps
     - -16.8 ps
     - -16.8 ps
     - +3.17 ps
     - 0
     - 3 M6 shorts against the halo (signoff routing); DRC and LVS pass
     - 4,748.2 um2 (30,809 cells)
     - `top-r21 <top-r21.rst>`_
   * - tile-r13
     - tile
     - GDS, both ECOs, from an empty build folder on a new machine (make signoff-tile-layout, 6 threads); scan_en timed in shift; signoff PASS (run twice), figures as tile-r12's but for 14,164 timed endpoints and 8.83 mW
     - +11.50 ps
     - 0
     - +7.25 ps
     - 0
     - 0
     - 3,373.2 um2 (24,329 cells)
     - `tile-r13 <tile-r13.rst>`_
   * - top-r22
     - top
     - make signoff --record over tile-r13's steps, the top from synthesis with the mended register port and scan_en timed in shift; first route ECO -66.15 ps routed (18 long nets off M5 and above), stopped; with the top's layers in the ECO's global routes (62116de) +2.12 ps; signoff FAIL (crossings, mended in the configuration; slew at u_tile6/ev_sta_index[7] 358.6 ps; port skew 62.7 ps at SS; 2 M6 shorts against the tile halo)
     - +2.10 ps
     - 0
     - +3.61 ps
     - 0
     - 2 M6 shorts (signoff routing); DRC and LVS pass
     - 4,771.3 um2 (31,138 cells)
     - `top-r22 <top-r22.rst>`_
   * - top-r23
     - top
     - make signoff --record over top-r22's routed top: the route ECO with the halo gcells blocked in its global routes and a clock balance by threshold voltage first, the port repeater ECO with tile inputs (288 ps, then 310 ps after the first pass coupled a repeated net onto u_tile0's clock); signoff PASS on both levels, --release PASS; flat timing as top-r22
     - +3.57 ps
     - 0
     - +3.75 ps
     - 0
     - 0 (signoff routing); DRC and LVS pass
     - 4,768.7 um2 (31,100 cells)
     - `top-r23 <top-r23.rst>`_
   * - top-r24
     - top
     - make signoff --record at 498fa33 (comments changed in the port repeater ECO's inputs): the port repeater ECO onward rebuilt, the same netlist, GDS shapes, extraction and figures as top-r23; signoff PASS on both levels
     - +3.57 ps
     - 0
     - +3.75 ps
     - 0
     - 0 (signoff routing); DRC and LVS pass
     - 4,768.7 um2 (31,100 cells)
     - `top-r24 <top-r24.rst>`_
   * - top-r25
     - both
     - make signoff --record at 3330324: sign-off of both levels again after two directed bench cases (an age bit of entry 84 and the open-entry count), layouts kept; top mutants 29 of 30 and 19 of 20 caught; signoff PASS on both levels
     - +3.57 ps
     - 0
     - +3.75 ps
     - 0
     - 0 (signoff routing); DRC and LVS pass
     - 4,768.7 um2 (31,100 cells)
     - `top-r25 <top-r25.rst>`_
