# Shavano-MIQ

Shavano-MIQ is the memory-operation scheduler of one core of a 96-core server processor. It takes
up to four micro-ops a cycle from dispatch, holds them in 112 entries and issues the oldest ready
entry on each of its three ports (two load pipes and the store-address pipe) every cycle. Age is
kept in an age matrix, and a load that the store-dependence predictor marks waits on an edge to
one older store until that store's address resolves. The block is built on ASAP7 at 0.9 GHz as
eight identical hardened row tiles (`miq_tile`, 14 rows each) and a top (`miq`) that holds
allocation, the predictor, event capture, the grant merge and the register port.

<img src="runs/img/tile_r6.png" width="480" alt="routed row tile, metals M2 to M6">

The routed row tile of run tile-r6 after its ECO (M2 grey, M3 blue, M4 green, M5 orange, M6 red).
Its 977 signal pins are on the south edge.

**Status: not signed off.** The RTL, the testbench, the Murphi models, the constraints by mode and
the flows of both levels are in place, and CI runs the bench, coverage and mutants. The bench
passes every run and sustains 3.0 issues per cycle. The flush check at issue now sits where it
has time: a row drops a grant at the edge of its own flush kill, and the south band compares the
issue register with the flush between two registers (before, it followed the eight-tile OR and
missed by 300 ps).

The row tile is routed to GDS and has been through `signoff run`: everything passes but setup
(-74.0 ps at SS on the pick crossing, 82 endpoints), slew (40 pins on the grant payload's output
nets) and clock slew at TT (7 pins, 70.6 ps against 60). Its SLVT share, 38.7% after the flow's
repair, is 31.6% after the threshold-voltage ECO. The top is placed around the eight tiles with
its scan stitched and its tree built, and meets setup after the tree but for one endpoint
(-19.8 ps); its global route does not converge, so it has no routed layout and its layout, power,
drop and final-netlist checks have not run. The causes are recorded in runs/top-r3.rst and
runs/top-r4.rst. RTL freeze has not been declared, since the top's routing may need changes to
the band logic. The placed cell count, 277,000 at `ENTRIES` = 112, is a third over the estimate
of 206,000; at 96 entries, the low end of the allowed range, the tiles would shrink by about a
fifth, which would come nearer, and the choice is to be made with the RTL freeze. Every open item
is in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| `clk_core` setup at SS (0.63 V, 100 C), tile | 1.111 ns, 30 ps uncertainty, 5% OCV | -74.0 ps, 82 of 6,846 endpoints | tile-r6 with ECO, signoff |
| `clk_core` hold at FF, tile | 8 ps uncertainty | +3.1 ps (ECO's timer on signoff's parasitics) | tile-r6 with ECO |
| `clk_core` setup at SS, top | as above | -19.8 ps at one endpoint after the tree; not routed | top-r4, flow |
| sustained throughput | 3 issues per cycle | 3.000 | bench `test=workload` |
| latency, dispatch and resolution to issue | 5 cycles each | held by the bench's assertions in every run | bench |
| tile outline and utilization | 2:1 at 52% | 133.92 x 66.96 um, 50.4% (4,409.7 um2 of cells in a core of 8,751.5) | tile-r6 with ECO, signoff |
| channels between tiles | at most 12 um | 11.95 um between columns, 4 um between rows | top-r4 floorplan |
| routing layers | tile M1 to M6, top M1 to M7 | tile M2 to M6; top not routed | tile-r6, signoff routing |
| SLVT share | at most 32% of cells | 31.60% of the tile | tile-r6 with ECO |
| IR drop at 1.25 x virus power, per rail and tile instance | 3% | not measured, the top is not routed | |
| scan chains | at most 450 flops | tile 8 x 427, top 5 x 388, 1 x 387 and 1 x 59 | tile-r6, top-r4 |
| cells | about 206,000 placed in all | 277,059 placed without taps: 8 x 31,275 in the tiles, 26,859 in the top (30,461 with taps) | tile-r6, top-r4 after the tree |
| tile IR drop at virus power | 0.6% (the tile's share) | 0.41% VSS, 0.30% VDD | tile-r6 with ECO, signoff ir |
| virus power, tile | reported | 11.54 mW at FF | tile-r6 with ECO, signoff power |
| DRC and LVS, tile | no class beyond a stock block's | 0 markers over 258 rules, LVS pass | tile-r6 with ECO, signoff |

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
| `make tile-eco` | the threshold-voltage ECO of the routed tile against signoff's parasitics, to GDS in the variant `eco` |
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
stand at the commit that carries this README. The tile's figures are those of run tile-r6 after
`make tile-eco`; the top's are from the flow's own report of run top-r4, which used early views of
the tile (timing from tile-r5's clock-tree database, the floorplan's abstract).
