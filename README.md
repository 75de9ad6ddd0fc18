# Shavano-MIQ

Shavano-MIQ is the memory-operation scheduler of one core of a 96-core server processor. It takes
up to four micro-ops a cycle from dispatch, holds them in 96 entries and issues the oldest ready
entry on each of its three ports (two load pipes and the store-address pipe) every cycle. Age is
kept in an age matrix, and a load that the store-dependence predictor marks waits on an edge to
one older store until that store's address resolves. The block is built on ASAP7 at 0.9 GHz as
eight identical hardened row tiles (`miq_tile`, 12 rows each) and a top (`miq`) that holds
allocation, the predictor, event capture, the grant merge and the register port.

<img src="runs/img/top_r10.png" width="400" alt="routed top with its eight tiles, metals M2 to M7">

The routed top of run top-r10 with its eight tiles (M2 to M7, M7 violet). The buses between the
bands cross the tiles on M7, and the white square is the thermal keep-out.

**Status: not signed off.** The row tile of run tile-r8 (116.10 x 58.05 um, 51.6% of its core)
passes 25 of sign-off's checks after its threshold-voltage ECO (`SIGNOFF OPEN miq_tile`), setup
+0.34 ps and hold +7.6 ps among them; one net leaves five pins 6.4 ps over the slew limit at FF, and the ECO stage that
gives it a second driver (`make tile-split`) did not finish in this session. The top of run
top-r10, built with tile-r8's views, a clock tree balanced for its port registers and the repair
margins that top-r8 and top-r9 called for, is routed and through its threshold-voltage ECO, and a whole `signoff run --record` of it gives `SIGNOFF OPEN miq`: 25 checks pass, among them the port-register skew (44.8 ps against 55.6) and clock slew, DRC on its sample of windows, LVS, the drop (1.27%), structure, crossings, equivalence and gate-level simulation, and four stay open: setup misses by 12.5 ps at two endpoints and hold by 2.6 ps at one, two pins stay over the slew limit, the router reports four shorts between top wires and the tiles' abstract at the tiles' edges (LVS finds none), and `levels` fails with the tile's own slew item. The project's flat timing misses by 14.2 ps of setup and 4.0 ps of hold; its other own checks pass. Every open item is in
`signoff/pending` with its figure and cause. `ENTRIES` is 96, the low end of its range: the
block places 221,744 cells (8 x 24,098 in the tiles, 28,960 in the top) against the estimate of about 206,000.

RTL freeze is declared at commit d9d3835 (the RTL and testbench as of that commit). Later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup at SS (0.63 V, 100 C), tile | 1.111 ns, 30 ps uncertainty, 5% OCV | +0.34 ps | tile-r8 with ECO, signoff |
| `clk_core` hold at FF, tile | 8 ps uncertainty | +7.6 ps | tile-r8 with ECO, signoff |
| `clk_core` setup at SS, top | as above | -12.5 ps at 2 endpoints, `u_tile0/row_valid[0]` to `u_alloc.ready_q` (TNS -13.1 ps) | top-r10 with ECO, signoff |
| `clk_core` hold at FF, top | as above | -2.6 ps at one endpoint (scan input of `u_alloc.wr_payload[9]`) | top-r10 with ECO, signoff |
| flat timing, both levels | as above | setup -14.2 ps at SS (row write into `u_tile7`), hold -4.0 ps at FF (4 endpoints behind the tiles' outputs); shift passes setup, misses hold by 3.3 ps at FF | top-r10 and tile-r8, `make flat-timing` |
| sustained throughput | 3 issues per cycle | 3.000 | bench `test=workload` |
| latency, dispatch and resolution to issue | 5 cycles each | held by the bench's assertions in every run | bench |
| tile outline and utilization | 2:1 at 52% | 116.10 x 58.05 um, 51.6% (3,380.8 um2 of cells in a core of 6,552.7; 51.97% with taps, by the floorplan check) | tile-r8 with ECO, signoff and `make tile-final-check` |
| channels between tiles | at most 12 um | 11.92 um between columns, 4 um between rows | top-r10, floorplan check |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6, top M2 to M7 | tile-r8, top-r10, signoff routing |
| SLVT share | at most 32% of cells | 25.35% of the tile, 23.59% of the whole block (221,744 cells) | tile-r8 and top-r10 with ECO, `make vt-share` |
| IR drop at 1.25 x virus power, per rail and tile instance | 3% | worst 1.01% VDD (`u_tile2`), 1.00% VSS (`u_tile3`) | top-r10 and tile-r8, `make ir-per-instance` |
| top's own IR drop at virus power | 1.8% (the top's share) | 1.27% VDD, 1.12% VSS | top-r10, signoff ir |
| scan chains | at most 450 flops | tile 8 x 342; top 5 x 383, 1 x 380 and 1 x 59; shift simulation passes on all 71 (24,242 flops) | tile-r8, top-r10, `make scan-sim-top` |
| cells | about 206,000 placed in all | 221,744 (8 x 24,098 in the tiles, 28,960 in the top) | tile-r8, top-r10, signoff size |
| tile IR drop at virus power | 0.6% (the tile's share) | 0.28% VDD, 0.30% VSS | tile-r8 with ECO, signoff ir |
| virus power | reported | tile 8.41 mW, whole block 86.2 mW at FF | tile-r8, top-r10 signoff power |
| DRC and LVS, tile | no class beyond a stock block's | 0 markers on 36 of 72 windows, LVS pass | tile-r8 with ECO, signoff |
| clock slew and port-register skew, tile | 60 ps at TT, 55.6 ps | 34.0 ps, 21.1 ps | tile-r8 with ECO, signoff |
| data slew, tile | 320 ps (Liberty) | 5 pins of one net at 321.8 to 326.4 ps at FF | tile-r8 with ECO, signoff electrical |
| clock slew and port-register skew, top | 60 ps at TT, 55.6 ps | 37.8 ps, 44.8 ps | top-r10 with ECO, signoff clocks |
| data slew, top | 320 ps (Liberty) | 2 pins at SS (359.3 and 331.3 ps), 1 at TT and FF | top-r10 with ECO, signoff electrical |
| DRC and LVS, top | no class beyond a stock block's | DRC 0 markers on 198 of 986 windows, LVS passes; the router reports 4 M6 shorts against the tiles' abstract at their edges | top-r10 with ECO, signoff |

## Building

The flow runs OpenROAD-flow-scripts, Yosys, OpenROAD, Verilator, Icarus Verilog and KLayout
as installed on the machine (`$FLOW_HOME` is `/opt/orfs/flow`), and needs the `signoff` command,
the project's sign-off tool, on the path. `make model` also needs Debian's `rumur`. Outputs go to
`build/`, which may be a link to a cache folder.

| command | what it does |
|---|---|
| `make ci` | the test command: `signoff` lock, design, bench, coverage and mutants of the top, the four-state run, the tile through global placement with its stage gate and floorplan check, the top's synthesis, and `signoff --early` on both levels (`.ci/run` calls it) |
| `make bench` | every testbench run in Verilator |
| `make model` | the two Murphi models of the ordering protocol |
| `make tile-gds tile-views` | the tile to GDS, with its LEF and a Liberty view per corner |
| `make top-gds` | the top with its eight tiles to GDS |
| `make tile-eco`, `make top-eco` | the threshold-voltage ECO of the routed tile or top against signoff's parasitics, to GDS in the variant `eco` |
| `make tile-split` | a second driver for tile nets still over the slew limit after the ECO, in the variant `split` (not part of `make signoff`: its detailed route reroutes the whole tile) |
| `make top-grt` | the top to global route, the stage to judge before detailed routing |
| `make top-congestion` | global route of the placed top with its own settings, for the congestion report |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, and the own checks (hours) |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make help` | every target |

## Documents

The specification is `doc/spec.rst`, and every port, register and cycle is in
`doc/interface.rst`. `doc/design_review.rst` keeps the review findings and the tests that cover
them, `doc/floorplan.rst` and `doc/timing_budgets.rst` derive the floorplan, grid and port budgets,
`doc/ordering_model.rst` describes the Murphi models, `doc/own_checks.rst` the project's own
checks, and `doc/integration.rst` is for the chip team. `runs/index.rst` lists every run that
decided something. Open items are in `signoff/pending`.

The figures above come from the runs named in the table, whose records are in `runs/`, and
stand at the commit that carries this README. The tile's figures are those of run tile-r8 after
`make tile-eco`, and the top's those of run top-r10 after `make top-eco`, each from a whole
`signoff run --record` (`runs/signoff.csv` holds both records) and from the project's own checks
on the same databases. The top was built with tile-r8's final views; `make signoff` runs the
same chain from a clean checkout.
