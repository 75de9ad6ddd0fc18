# Shavano-MIQ

Shavano-MIQ is the memory-operation scheduler of one core of a 96-core server processor. It takes
up to four micro-ops a cycle from dispatch, holds them in 96 entries and issues the oldest ready
entry on each of its three ports (two load pipes and the store-address pipe) every cycle. Age is
kept in an age matrix, and a load that the store-dependence predictor marks waits on an edge to
one older store until that store's address resolves. The block is built on ASAP7 at 0.9 GHz as
eight identical hardened row tiles (`miq_tile`, 12 rows each) and a top (`miq`) that holds
allocation, the predictor, event capture, the grant merge and the register port.

<img src="runs/img/top_r20.png" width="400" alt="routed top with its eight tiles, metals M2 to M7">

The routed top of run top-r20 after its ECOs, with its eight tiles (M2 to M7, M7 violet).
The buses between the bands cross the tiles on M7, and the white square is the thermal keep-out.

**Status: both levels pass `signoff`, and `signoff run --release` passes on both; flat timing is
open, a miss after five attempts.** Release 1.0 (`doc/release_notes.rst`) is this state.
`make signoff SIGNOFF_ARGS=--record` at commit 2584525 (runs tile-r12 and top-r20,
`runs/tile-r12.rst`, `runs/top-r20.rst`; 6 threads for the tile, 12 for the top, 8 for sign-off),
over a build folder that held tile-r12's steps, kept the tile's steps (their inputs unchanged since
tile-r12's clean run from an empty folder), ran the tile's sign-off again and laid the top out
again from synthesis in 3 h 42 min of running (a stop during placement included, its own checks
too). It gives `SIGNOFF PASS miq_tile` (27 checks passed; 116.10 x
58.05 um, 51.9% of its core, setup +11.50 ps, hold +7.25 ps) and `SIGNOFF PASS miq` (29 checks
passed: setup +1.79 ps at SS, hold +4.22 ps at FF, worst data slew 311.1 ps against 320,
0 router violations, the DRC deck of 258 rules, LVS, drop 1.60% against the top's 1.8%,
port-register skew 48.9 ps, power 95.6 mW on the virus at FF with the tiles). Every own check
passes except flat timing: the four-state run, the scan shift of the tile and of the top, the
SLVT share, the drop per tile instance and the floorplan checks.

Open: flat timing (`make flat-timing`, an own check) fails. Functional SS misses setup by 15.5 ps
at 5 endpoints behind `u_tile0` and `u_tile1` (TNS -46.7 ps; -15.5 ps is also the best figure,
top-r15); functional FF (+316.8 ps, hold +2.6 ps) and both shift sessions meet timing, and every
session fails the limit of 30 ps on the clock slew at the tiles' first cells (158.9 ps at SS).
The tree drives the clock pins of `u_tile0`, `u_tile1`, `u_tile6` and `u_tile7`, which face away
from the center band, over about 140 um of wire, and the tile's Liberty view, written with an
ideal clock edge, does not carry what that slew costs the tile's own tree (up to 16 ps at SS), so
the top's sign-off reads those launches early. Five attempts missed. Three added buffers on the
far branches after the top's tree was built and put the far tiles' clocks 54 to 109 ps later than
the tree had balanced them (top-r16, top-r17, top-r18). The fourth (top-r19, `runs/top-r19.rst`)
built repeater chains to those pins through the channel between the columns while the tree was
balanced: the slew at the tiles' first cells fell to 22.0 ps and flat timing before the ECOs read
what the top's own extraction read, but the route ECOs lost their repair when they routed the
changed nets again, and its sign-off failed (setup -29.6 ps at SS, 4 pins at 349.3 ps of slew),
with flat timing at -21.0 ps (func SS) and -0.7 ps of hold (func FF). The fifth (top-r21,
`runs/top-r21.rst`, `make signoff` at de9652b) used the chains with a route ECO that reads
sign-off's parasitics again after its repair: flat timing missed at one endpoint by 9.7 ps (func
SS; func FF hold +3.2 ps, tile clock slew 22.0 ps), but the top's own sign-off failed (setup
-16.8 ps at SS at that endpoint, 3 M6 shorts against the tiles' routing halo), since ECOs still
route clock nets and the base route's violation nets again. The chains are switched off in the
flow (`CLOCK_FAR_PINS = 0`); the miss stands in `signoff/pending` with its figures and cause. `ENTRIES` is 96, the low end of its range: the block places 225,490 cells (8 x 24,329 in
the tiles, 30,858 in the top, top-r20) against the estimate of about 206,000.

RTL freeze is declared at commit d9d3835 (the RTL and testbench as of that commit). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup at SS (0.63 V, 100 C), tile | 1.111 ns, 30 ps uncertainty, 5% OCV | +11.50 ps | tile-r12 with both ECOs, signoff |
| `clk_core` hold at FF, tile | 8 ps uncertainty | +7.25 ps | tile-r12 with both ECOs, signoff |
| `clk_core` setup at SS, top | as above | +1.79 ps | top-r20 after its ECOs, signoff |
| `clk_core` hold at FF, top | as above | +4.22 ps | top-r20 after its ECOs, signoff |
| flat timing, both levels | as above, and at most 30 ps of clock slew at the tiles' first cells | func SS: setup -15.5 ps at 5 endpoints (TNS -46.7 ps), hold +24.8 ps; func FF: setup +316.8 ps, hold +2.6 ps; shift: +5.34 ns and +27.1 ps at SS, +5.61 ns and +4.2 ps at FF; tile clock slew 158.9 ps at SS, 155.4 ps at FF (**open**, missed by five attempts; top-r19's chains: tile clock slew 22.0 ps, flat func SS -21.0 ps, top sign-off -29.6 ps; top-r21's chains with the route ECO's rounds: flat func SS -9.7 ps at one endpoint, FF hold +3.2 ps, tile clock slew 22.0 ps, top sign-off -16.8 ps and 3 halo shorts) | top-r20 and tile-r12, `make flat-timing` |
| sustained throughput | 3 issues per cycle | 3.000 | bench `test=workload` |
| latency, dispatch and resolution to issue | 5 cycles each | held by the bench's assertions in every run | bench |
| power virus | 3 grants, 6 matching wakeups, column clears of resolving stores and predictor training every cycle | every cycle of an 8,000-cycle window: 3 grants, 6 wakeups of held tags, 2 resolutions with one edge-clearing column, 1 violation | bench `test=virus` |
| tile outline and utilization | 2:1 at 52% | 116.10 x 58.05 um, 51.9% (3,373.2 um2 of cells in a core of 6,552.7) | tile-r12 with both ECOs, signoff |
| channels between tiles | at most 12 um | 11.92 um between columns, 4 um between rows | top-r20, `make top-final-check` |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 | tile-r12, top-r20, signoff routing and wire lengths |
| SLVT share | at most 32% of cells | 24.07% of the tile, 22.28% of the whole block (225,490 cells) | tile-r12 and top-r20 after their ECOs, `make vt-share` |
| IR drop at 1.25 x virus power, per rail and tile instance | 3% | worst 1.37% VDD (`u_tile2`), 1.24% VSS (`u_tile3`) | top-r20 and tile-r12, `make ir-per-instance` |
| top's own IR drop at virus power | 1.8% (the top's share) | 1.15% VDD, 1.60% VSS | top-r20 after its ECOs, signoff ir |
| tile IR drop at virus power | 0.6% (the tile's share) | 0.53% on the worse rail | tile-r12 with both ECOs, signoff ir (virus window) |
| scan chains | at most 450 flops | tile 8 x 342; top 5 x 383, 1 x 380 and 1 x 59; shift simulation passes on all 71 (24,242 flops) | tile-r12 and top-r20 after their ECOs, `make scan-sim-tile scan-sim-top` |
| cells | about 206,000 placed in all | 225,490 (8 x 24,329 in the tiles, 30,858 in the top) | tile-r12, top-r20, signoff placement |
| virus power at FF | reported | tile 8.78 mW, block 95.6 mW with the tiles (signoff, virus window); block 94.3 mW, of which 23.9 mW the top's own logic and 8.81 mW a tile (workload 90.1 mW) | tile-r12 and top-r20 signoff; top-r20 and tile-r12, `make power-table` |
| DRC and LVS, tile | no class beyond a stock block's | DRC deck (258 rules) passes, LVS passes, 0 router violations | tile-r12 with both ECOs, signoff |
| clock slew and port-register skew, tile | 60 ps at TT, 55.6 ps | 33.6 ps, 22.3 ps | tile-r12 with both ECOs, signoff |
| data slew, tile | 320 ps | worst 267.9 ps at SS, 226.7 ps at FF | tile-r12 with both ECOs, signoff electrical |
| clock slew and port-register skew, top | 60 ps at TT, 55.6 ps | 25.8 ps, 48.9 ps | top-r20 after its ECOs, signoff clocks |
| data slew, top | 320 ps | worst 311.1 ps at SS (`u_tile4/wr_payload[146]`) | top-r20 after its ECOs, signoff electrical |
| DRC and LVS, top | no class beyond a stock block's | DRC deck (258 rules) passes, LVS passes, 0 router violations | top-r20 after its ECOs, signoff |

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
| `make tile-route-eco`, `make top-route-eco` | the resize-and-reroute ECO after the threshold-voltage one: repair against signoff's parasitics, then only the changed nets and those in the router's last violations are routed again, to GDS in the variant `reco` |
| `make top-route-eco-grt` | the top's route ECO up to the global route of its changed nets, with each long net's share of M5 and above before and in its new guides, in a variant of its own; the settings tried with it are in `TOP_ROUTE_ECO_TRIAL_ARGS` (`mk/top_route_eco.mk`), empty in the flow |
| `make top-port-eco` | at the top, after the resize-and-reroute ECO: a repeater halfway along each output port net over 90% of the slew limit, those nets routed again, to GDS in the variant `peco`; the nets of the route ECO's last router violations are routed again there, with a keep-out along a tile's halo where a wire stood too close to it |
| `make top-final-eco` | at the top, after the port repeater ECO: a last threshold-voltage ECO against sign-off's extraction of `peco`, to GDS in the variant `veco`, which sign-off judges |
| `make pin-table` | the top's signal pins by port, edge and layer from its final DEF, into `doc/pin_table.rst` |
| `make power-table` | power at FF of the tile, the top's own logic and the block, on the virus and the workload, from gate-level activity |
| `make top-grt` | the top to global route, the stage to judge before detailed routing |
| `make top-congestion` | global route of the placed top with its own settings, for the congestion report |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks (hours); each step is keyed by the content of what it reads (`scripts/keyed.sh`), so after a stop, or in a checkout laid anew over a kept `build/`, it goes on from the first step whose inputs changed |
| `make signoff-layouts` | the layout steps of `make signoff` alone: both levels through their ECOs, with the extractions that the ECOs read |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff`, each read back by the tool that consumes it, with the drop per tile instance and the whole-block drop maps |
| `make help` | every target |

## Documents

The specification is `doc/spec.rst`, and every port, register and cycle is in
`doc/interface.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover
them, `doc/floorplan.rst` and `doc/timing_budgets.rst` derive the floorplan, grid and port budgets,
`doc/ordering_model.rst` describes the Murphi models, `doc/own_checks.rst` the project's own
checks, and `doc/integration.rst` is for the chip team. `runs/index.rst` lists every run that
decided something. Open items are in `signoff/pending`.

The figures above come from the runs named in the table, whose records are in `runs/`. They come
from one `make signoff SIGNOFF_ARGS=--record` at commit 2584525 (tile-r12 and top-r20: the tile's
steps kept from tile-r12's clean run from an empty build folder, whose inputs they share, and the
top laid out again from synthesis): its whole `signoff run --record` on both levels, which wrote
`runs/signoff.csv`, and its own checks, the power table from `make power-table`, the hand-off
views, drop maps and pin table from `make handoff` and `make pin-table` on its databases, and
`signoff run --release` on both levels. Runs top-r18 (the clean run from an empty folder, flow as
at f77b6bf) and top-r19 (the repeater chains, from commit 592f047) are recorded in `runs/`; none
of their figures stand above.
Since release 1.0 the route ECO (`flow/lib/route_eco.tcl`) has the options of its trials on
top-r19's databases (`runs/top-r19.rst`) and of run top-r21 (`runs/top-r21.rst`, among them
`ROUTE_ECO_SPEF_ROUNDS`), all off in the flow, and the top's route-ECO settings stand in
`mk/top_route_eco.mk`. With them off, the flow is top-r20's; keys follow content, so the next
`make signoff` runs the tile's route ECO and the top again. `make
tile-route-eco` was run once at commit e0956c5 and gave the release's tile: the same netlist, the
same SPEF but for its date line, and a GDS that KLayout's layout compare finds identical. The top
has not been run again at this commit.
