# Shavano-MIQ

Shavano-MIQ is the memory-operation scheduler of one core of a 96-core server processor. It takes
up to four micro-ops a cycle from dispatch, holds them in 96 entries and issues the oldest ready
entry on each of its three ports (two load pipes and the store-address pipe) every cycle. Age is
kept in an age matrix, and a load that the store-dependence predictor marks waits on an edge to
one older store until that store's address resolves. The block is built on ASAP7 at 0.9 GHz as
eight identical hardened row tiles (`miq_tile`, 12 rows each) and a top (`miq`) that holds
allocation, the predictor, event capture, the grant merge and the register port.

<img src="runs/img/top_r23.png" width="400" alt="routed top with its eight tiles, metals M2 to M7">

The routed top of run top-r23 after its ECOs, with its eight tiles (M2 to M7, M7 violet).
The buses between the bands cross the tiles on M7, and the white square is the thermal keep-out.

**Status: both levels pass `signoff` (release 1.2); flat timing, an own check, is open.** The
figures come from `make signoff SIGNOFF_ARGS=--record` at commit 9b7fad3 (run top-r23,
`runs/top-r23.rst`, over tile-r13's layout and top-r22's routed top; 6 threads for the tile, 12
for the top, 8 for sign-off). It carries the register port mended at commit b156a19 (a `CLEAR`
write is held pending until a transfer carries it, and `PRED_EN`, `DECAY` and `CLEAR` of one
transfer act at one `clk_core` edge) and `scan_en` timed in the shift mode (commit fde0aa1), and
three mends in the top's ECO steps: the route ECOs' global routes keep M2 to M6 out of the gcells
of the tiles' halos, the port repeater ECO repeats nets to tile inputs over 310 ps, and the route
ECO first moves the port registers' clock buffers by threshold voltage towards the mean arrival.
`SIGNOFF PASS miq_tile` (27 checks; 116.10 x 58.05 um, 51.9% of its core, setup +11.50 ps,
hold +7.25 ps). `SIGNOFF PASS miq` (29 checks; setup +3.57 ps at SS and hold +3.75 ps at FF in
both modes, worst data slew 308.8 ps, port-register skew 47.3 ps, 0 router violations, DRC, LVS
and the drop). `signoff run --release` passes on both levels. The own checks pass except flat
timing: the four-state run, the scan shift of the tile and of the top (71 chains), the SLVT share
(22.20% of 225,732 cells), the drop per tile instance and the floorplan checks. Flat timing gives
functional SS setup -13.5 ps (TNS -31.9 ps, hold +19.3 ps), functional FF +323.2 ps and hold
+3.3 ps, shift +4.99 ns and +19.3 ps at SS, and a clock slew of 133.9 ps at the tiles' first cells
against 30 ps. Run top-r24 (`make signoff SIGNOFF_ARGS=--record` at commit 498fa33, whose
changes are comments in the port repeater ECO's inputs) rebuilt the top from that ECO on and gave
the same netlist, layout, extraction and figures (`runs/top-r24.rst`). Run top-r25 (`make signoff
SIGNOFF_ARGS=--record` at commit 3330324, with two more directed bench cases) signed both levels
off again on those layouts, with the same figures (`runs/top-r25.rst`).

Open: flat timing (`make flat-timing`, an own check) fails, a miss after five attempts (top-r23:
functional SS -13.5 ps, clock slew at the tiles' first cells 133.9 ps against 30 ps). The tree drives the clock pins of
`u_tile0`, `u_tile1`, `u_tile6` and `u_tile7`, which face away from the center band, over about
140 um of wire, and the tile's Liberty view, written with an ideal clock edge, does not carry what
that slew costs the tile's own tree, so the top's sign-off reads those launches early. Three
attempts added buffers on the far branches after the tree was built (top-r16 to top-r18); the
fourth and fifth built repeater chains to those pins while the tree was balanced (top-r19,
top-r21): the slew fell to 22.0 ps and flat timing to -9.7 ps at one endpoint, but the top's own
sign-off then failed, so the chains are off in the flow (`CLOCK_FAR_PINS = 0`). The miss stands
in `signoff/pending` with its figures and cause.

Release 1.2 (`doc/release_notes.rst`, runs tile-r13, top-r24 and top-r25) is this state: the
layouts of release 1.1 (runs tile-r13 and top-r23), a stronger bench and corrected documents.
Release 1.0 (runs tile-r12 and top-r20) predates the mended register port.

Weaknesses found and not mended: the register port's transfer loop has two steady rhythms. It
repeats every 6 `clk_cfg` cycles, but a core reset that lands mid-handshake can leave it loading a
transfer every 2 cycles, with the `clk_cfg` side taking the previous transfer's acknowledge from
its synchronizer for the current one. At the specified clocks the core still takes each transfer
within 3.3 ns of its request, so the values and `SYNCED` stay right, but that rests on the clock
ratio. Two mutants of the top's draw survive the bench (run top-r25), and neither shows at the
pins: the core capturing the transfer fields at every edge but the take edge, since the fields are
stable across both edges, and an inverted clock into the clock gate of `u_tile0`'s row 11, which
loads that row's registers at the falling edge of the cycle that writes it with the values they
would take at the next rising edge, while every reader of them is either masked by the write or
held off by the row's cleared request and grant flops until then. Three
crossings into the tiles (the worst 308.8 ps at `u_tile2/req_in[79]`) run over the tiles with no
row near their middle, so no repeater can split them; they pass the 320 ps limit. Three comments
in flow files state old figures: `flow/miq/config.mk` gives the channel between the columns 5.35
um of rows (the routed top has 5.24 um), `flow/miq/setup.tcl` calls the north band the tallest
(the center band is, at 43.80 um), and the header of `flow/lib/vt_eco.tcl` undoes a batch when the
worst setup slack falls by 0.5 ps (the code undoes it when that slack turns negative or falls
0.5 ps below a negative start). The steps are keyed by the content of these files, so correcting
them reruns the top's layout, and they are left for the next change that reruns it.

`ENTRIES` is 96, the low end of its range: the block places 225,732 cells at top-r23 (8 x 24,329
in the tiles, 31,100 in the top) against the estimate of about 206,000.

RTL freeze is declared at commit d9d3835 (the RTL and testbench as of that commit). Later RTL
changes need a reason from a report, a review or a failing test; b156a19 is one, for the register
port's rules in `doc/interface.rst` that the bench's `cfg_clear` and `cfg_transfer` runs check.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup at SS (0.63 V, 100 C), tile | 1.111 ns, 30 ps uncertainty, 5% OCV | +11.50 ps | tile-r13 with both ECOs, signoff |
| `clk_core` hold at FF, tile | 8 ps uncertainty | +7.25 ps | tile-r13 with both ECOs, signoff |
| `clk_core` setup at SS, top | as above | +3.57 ps (shift: +4.99 ns) | top-r23 after its ECOs, signoff |
| `clk_core` hold at FF, top | as above | +3.75 ps (shift: +3.75 ps, `scan_en` included) | top-r23 after its ECOs, signoff |
| flat timing, both levels | as above, and at most 30 ps of clock slew at the tiles' first cells | func SS: setup -13.5 ps (TNS -31.9 ps), hold +19.3 ps; func FF: setup +323.2 ps, hold +3.3 ps; shift: +4.99 ns and +19.3 ps at SS, +5.36 ns and +3.3 ps at FF; tile clock slew 133.9 ps at SS, 131.1 ps at FF (**open**, missed by five attempts; top-r21's chains: flat func SS -9.7 ps at one endpoint, tile clock slew 22.0 ps, top sign-off -16.8 ps and 3 halo shorts) | top-r23 and tile-r13, `make flat-timing` |
| sustained throughput | 3 issues per cycle | 3.000 | bench `test=workload` |
| latency, dispatch and resolution to issue | 5 cycles each | held by the bench's assertions in every run | bench |
| power virus | 3 grants, 6 matching wakeups, column clears of resolving stores and predictor training every cycle | every cycle of an 8,000-cycle window: 3 grants, 6 wakeups of held tags, 2 resolutions with one edge-clearing column, 1 violation | bench `test=virus` |
| tile outline and utilization | 2:1 at 52% | 116.10 x 58.05 um, 51.9% (3,373.2 um2 of cells in a core of 6,552.7) | tile-r13 with both ECOs, signoff |
| channels between tiles | at most 12 um | 11.92 um between columns, 4 um between rows | top-r23, `make top-final-check` |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 | tile-r13, top-r23, signoff routing and wire lengths |
| SLVT share | at most 32% of cells | 24.07% of the tile, 22.20% of the whole block (225,732 cells) | tile-r13 and top-r23 after their ECOs, `make vt-share` |
| IR drop at 1.25 x virus power, per rail and tile instance | 3% | worst 1.38% VDD (`u_tile2`), 1.25% VSS (`u_tile3`) | top-r23 and tile-r13, `make ir-per-instance` |
| top's own IR drop at virus power | 1.8% (the top's share) | 1.26% VDD, 1.52% VSS | top-r23 after its ECOs, signoff ir |
| tile IR drop at virus power | 0.6% (the tile's share) | 0.53% on the worse rail | tile-r13 with both ECOs, signoff ir (virus window) |
| scan chains | at most 450 flops | tile 8 x 342; top 5 x 386, 1 x 382 and 1 x 57; shift simulation passes on all 71 (24,257 flops) | tile-r13 and top-r23 after their ECOs, `make scan-sim-tile scan-sim-top` |
| cells | about 206,000 placed in all | 225,732 (8 x 24,329 in the tiles, 31,100 in the top) | tile-r13, top-r23, signoff placement |
| virus power at FF | reported | tile 8.83 mW, block 96.3 mW with the tiles (signoff, virus window); block 94.7 mW, of which 24.1 mW the top's own logic and 8.82 mW a tile (workload 90.6 mW) | tile-r13 and top-r23 signoff; top-r23 and tile-r13, `make power-table` |
| DRC and LVS, tile | no class beyond a stock block's | DRC deck (258 rules) passes, LVS passes, 0 router violations | tile-r13 with both ECOs, signoff |
| clock slew and port-register skew, tile | 60 ps at TT, 55.6 ps | 33.6 ps, 22.3 ps | tile-r13 with both ECOs, signoff |
| data slew, tile | 320 ps | worst 267.9 ps at SS, 226.7 ps at FF | tile-r13 with both ECOs, signoff electrical |
| clock slew and port-register skew, top | 60 ps at TT, 55.6 ps | 24.6 ps; 47.3 ps at SS (45.1 ps at TT, 44.9 ps at FF) | top-r23 after its ECOs, signoff clocks |
| data slew, top | 320 ps | worst 308.8 ps at SS (`u_tile2/req_in[79]`), 305.9 ps at FF | top-r23 after its ECOs, signoff electrical |
| DRC and LVS, top | no class beyond a stock block's | DRC deck (258 rules) passes, LVS passes, 0 router violations | top-r23 after its ECOs, signoff |

## Building

The flow runs OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout
as installed on the machine (`$FLOW_HOME` is `/opt/orfs/flow`), and needs the `signoff` command,
the project's sign-off tool, on the path. The tile's flow runs at 6 threads and the top's at 12
(`TILE_CORES`, `TOP_CORES`), since a run repeats exactly only at a fixed thread count. `make model` also needs Debian's `rumur`. Outputs go to
`build/`, which may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants of the top, the four-state run, the tile through global placement with its stage gate and floorplan check, the top's synthesis, and `signoff --early` on both levels (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator |
| `make model` | the two Murphi models of the ordering protocol |
| `make tile-gds tile-views` | the tile to GDS, with its LEF and a Liberty view per corner |
| `make top-gds` | the top with its eight tiles to GDS |
| `make tile-eco`, `make top-eco` | the threshold-voltage ECO of the routed tile or top against signoff's parasitics, to GDS in the variant `eco` |
| `make tile-route-eco`, `make top-route-eco` | the resize-and-reroute ECO after the threshold-voltage one: repair against signoff's parasitics, then only the changed nets and those in the router's last violations are routed again, to GDS in the variant `reco`; at the top it first moves the port registers' clock buffers by threshold voltage towards the mean arrival, and its global routes keep M2 to M6 out of the gcells of the tiles' halos |
| `make top-route-eco-grt` | the top's route ECO up to the global route of its changed nets, with each long net's share of M5 and above before and in its new guides, in a variant of its own; the settings tried with it are in `TOP_ROUTE_ECO_TRIAL_ARGS` (`mk/top_route_eco.mk`), empty in the flow |
| `make top-port-eco` | at the top, after the resize-and-reroute ECO: a repeater on each output port net over 288 ps (90% of the limit) and each net to a tile input over 310 ps, those nets routed again, to GDS in the variant `peco`; the nets of the route ECO's last router violations are routed again there, with a keep-out along a tile's halo where a wire stood too close to it |
| `make top-final-eco` | at the top, after the port repeater ECO: a last threshold-voltage ECO against sign-off's extraction of `peco`, to GDS in the variant `veco`, which sign-off judges |
| `make pin-table` | the top's signal pins by port, edge and layer from its final DEF, into `doc/pin_table.rst` |
| `make power-table` | power at FF of the tile, the top's own logic and the block, on the virus and the workload, from gate-level activity |
| `make top-grt` | the top to global route, the stage to judge before detailed routing |
| `make top-congestion` | global route of the placed top with its own settings, for the congestion report |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks (hours); each step is keyed by the content of what it reads (`scripts/keyed.sh`), so after a stop, or in a checkout laid anew over a kept `build/`, it goes on from the first step whose inputs changed |
| `make signoff-layouts` | the layout steps of `make signoff` alone: both levels through their ECOs, with the extractions that the ECOs read |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff`, each read back by the tool that consumes it, with the drop per tile instance and the whole-block drop maps |
| `make help` | every target that carries a description |

## Documents

The specification is `doc/spec.rst`, and every port, register and cycle is in
`doc/interface.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover
them, `doc/floorplan.rst` and `doc/timing_budgets.rst` derive the floorplan, grid and port budgets,
`doc/ordering_model.rst` describes the Murphi models, `doc/own_checks.rst` the project's own
checks, and `doc/integration.rst` is for the chip team. `runs/index.rst` lists every run that
decided something. Open items are in `signoff/pending`.

The figures above come from the runs named in the table, whose records are in `runs/`:
tile-r13's layout and run top-r23, the `make signoff SIGNOFF_ARGS=--record` at commit 9b7fad3
described above, with its `signoff run` on both levels (the rows of `runs/signoff.csv`), its own
checks, and, on the same databases, `make handoff` with the drop per tile instance and the drop
maps, `make power-table`, `make pin-table` and `signoff run --release` on both levels. The flow
at HEAD is top-r23's. Runs top-r18 to top-r22 are recorded in `runs/`; none of their figures stand
above. The route ECO's options of the trials on top-r19's databases and of run top-r21
(`ROUTE_ECO_SPEF_ROUNDS`, the hold uncertainty at the tiles' clock pins) stay off in the flow
(`TOP_ROUTE_ECO_TRIAL_ARGS` in `mk/top_route_eco.mk`).
