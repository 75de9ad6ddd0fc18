# What CI runs on every landing: sign-off of the sources, the tile through global placement, and
# the early checks of both levels

TILE_GP_ODB  = $(TILE_RESULTS)/3_3_place_gp.odb
TOP_SYNTH_V  = $(abspath $(BUILD))/miq/results/asap7/miq/base/1_2_yosys.v
CI_OUT       = $(BUILD)/signoff-ci

.PHONY: ci ci-function ci-tile ci-top tile-gate

ci: ci-function ci-tile ci-top ## everything CI runs, about 20 minutes

ci-function: ## lock, design, bench, coverage and mutants of the top (the bench covers the tiles in place)
	signoff run signoff/miq.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/miq-function
	$(MAKE) --no-print-directory fourstate

tile-gate: ## tile: stop on unconstrained endpoints, unconnected supplies or loose macros after global placement
	$(TILE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/stage_gate.tcl RUN_LOG_NAME_STEM=gate_3_3_place_gp \
	  STAGE=3_3_place_gp STAGE_SDC=2_floorplan.sdc > $(TILE_WORK)/gate.log 2>&1; status=$$?; \
	  grep -E "STAGE GATE|(port|pin|cell|net|clock|instance)s? '.*' not found" $(TILE_WORK)/gate.log | head -20; \
	  if grep -qE "(port|pin|cell|net|clock|instance)s? '.*' not found" $(TILE_WORK)/gate.log; then echo "STAGE GATE FAIL: a constraint matches nothing"; exit 1; fi; \
	  grep -q 'STAGE GATE PASS' $(TILE_WORK)/gate.log && [ $$status -eq 0 ]

ci-tile: ## tile: flow to global placement, its gate, the floorplan check and signoff's early run
	$(MAKE) --no-print-directory tile-place
	$(MAKE) --no-print-directory tile-gate
	$(MAKE) --no-print-directory tile-check
	signoff run signoff/miq_tile.toml --early $(TILE_GP_ODB) -j $(THREADS) --out $(CI_OUT)/miq_tile-early

ci-top: ## top: synthesis with the tiles black-boxed and signoff's early run on its netlist
	$(MAKE) --no-print-directory top-ports
	$(TOP_FLOW) $(TOP_SYNTH_V)
	signoff run signoff/miq.toml -D tile_views=no_views --early $(TOP_SYNTH_V) -j $(THREADS) --out $(CI_OUT)/miq-early
