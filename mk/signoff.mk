# Whole sign-off from a clean checkout

# Sign-off judges each level after its ECOs (threshold voltage, then resize and reroute, and at the
# top repeaters on port nets and nets to tile inputs and a last threshold-voltage pass), and the
# top takes that tile's views. Sign-off records only the inputs under the project's root, and the
# top's levels check knows the tile's run by the GDS that run recorded, so every database is named
# by a path through build/ (the link itself, never the folder it points to).
TOP_RESULTS = $(abspath $(BUILD))/miq/results/asap7/miq/veco
TILE_FINAL  = $(BUILD)/miq_tile/results/asap7/miq_tile/reco

.PHONY: signoff signoff-tile-parasitics signoff-tile signoff-top-parasitics signoff-top own-checks tile-final-check top-final-check

# Each step is keyed by the content of what it reads (scripts/keyed.sh): after a stop, or in a
# checkout laid anew over a kept build folder, a step whose inputs are unchanged is kept and the
# run goes on from the first step that changed. The keys follow the data: the top's layout hangs on
# the tile's final views, not on the tile's sign-off, and no extraction reads signoff/pending.
# A sign-off run reads the configuration, the RTL and bench (through designs/), the constraints
# and the layouts.
KEYED             = BUILD=$(BUILD) scripts/keyed.sh
# What each layout step reads: the level's flow (RTL, SDC, configuration and hooks, the shared
# scripts that the hooks source, the make rules that call it), and for an ECO its own script
TILE_INPUTS       = rtl/miq_pkg.sv rtl/miq_clock_gate.sv $(wildcard rtl/miq_tile*.sv) constraints/miq_tile.sdc flow/miq_tile flow/lib/pins.tcl flow/lib/scan.tcl \
                    flow/lib/port_buffers.tcl flow/lib/post_cts.tcl mk/tile.mk
TILE_ECO_INPUTS   = constraints/miq_tile.sdc flow/lib/vt_eco.tcl mk/tile.mk
TILE_RECO_INPUTS  = constraints/miq_tile.sdc flow/lib/route_eco.tcl flow/lib/write_views.tcl mk/route_eco.mk
TOP_INPUTS        = rtl constraints/miq_func.sdc constraints/miq_shift.sdc flow/miq flow/lib/pins.tcl \
                    flow/lib/scan.tcl mk/top.mk
TOP_ECO_INPUTS    = constraints/miq_func.sdc flow/lib/vt_eco.tcl mk/top.mk
TOP_RECO_INPUTS   = constraints/miq_func.sdc flow/lib/route_eco.tcl flow/lib/top_eco_layers.tcl flow/lib/clock_vt_balance.tcl \
                    mk/top_route_eco.mk
TOP_PECO_INPUTS   = constraints/miq_func.sdc flow/lib/port_repeaters.tcl flow/lib/route_eco.tcl flow/lib/top_eco_layers.tcl mk/top_route_eco.mk \
                    mk/port_eco.mk flow/lib/halo_route_eco.tcl
TILE_RC_INPUTS    = signoff/miq_tile.toml signoff/miq_tile.flow.toml signoff/miq_tile.limits.toml constraints/miq_tile.sdc
TOP_RC_INPUTS     = signoff/miq.toml signoff/miq.flow.toml signoff/miq.limits.toml signoff/miq_bumps.toml \
                    signoff/miq.tile_views.toml constraints/miq_func.sdc constraints/miq_shift.sdc
SIGNOFF_INPUTS    = signoff rtl tb constraints designs
TOP_BASE          = $(abspath $(BUILD))/miq/results/asap7/miq/base
SUB               = $(MAKE) --no-print-directory
# The ECO steps finish with 'do-6_report do-gds', whose GDS merge reads the report's DEF. Under
# the -j2 that runs the tile's sign-off beside the top's layout, the two ran side by side and the
# merge found no DEF (top-r14), so these steps run serially.
SERIAL            = $(SUB) -j1

# Files of one ORFS stage of a level, for KEYED_TOUCH: $(1) work folder, $(2) design, $(3) prefix
stage_files = $(foreach d,results logs reports,$(1)/$(d)/asap7/$(2)/base/$(3)*)
synth_files = $(call stage_files,$(1),$(2),1_) $(1)/results/asap7/$(2)/base/[a-z]* \
              $(1)/objects/asap7/$(2)/base/* $(1)/objects/asap7/$(2)/base/*/*
TILE_BASE = $(TILE_RESULTS)
TOP_WORK  = $(abspath $(BUILD))/miq

# The tile by ORFS stage, then its ECOs. Each stage is a step of its own, so that a stop loses at
# most the stage it fell in.
define tile_layout_steps
	KEYED_TOUCH="$(call synth_files,$(TILE_WORK),miq_tile)" \
	  $(KEYED) tile-synth - $(TILE_BASE)/1_synth.odb -- $(TILE_INPUTS) -- $(TILE_FLOW) synth
	KEYED_TOUCH="$(call stage_files,$(TILE_WORK),miq_tile,2_)" \
	  $(KEYED) tile-floorplan tile-synth $(TILE_BASE)/2_floorplan.odb -- $(TILE_INPUTS) -- $(TILE_FLOW) floorplan
	KEYED_TOUCH="$(call stage_files,$(TILE_WORK),miq_tile,3_)" \
	  $(KEYED) tile-place tile-floorplan $(TILE_BASE)/3_place.odb -- $(TILE_INPUTS) -- $(TILE_FLOW) place
	KEYED_TOUCH="$(call stage_files,$(TILE_WORK),miq_tile,4_)" \
	  $(KEYED) tile-cts tile-place $(TILE_BASE)/4_cts.odb -- $(TILE_INPUTS) -- $(TILE_FLOW) cts
	KEYED_TOUCH="$(call stage_files,$(TILE_WORK),miq_tile,5_)" \
	  $(KEYED) tile-route tile-cts $(TILE_BASE)/5_route.odb -- $(TILE_INPUTS) -- $(TILE_FLOW) route
	KEYED_TOUCH="$(call stage_files,$(TILE_WORK),miq_tile,6_)" \
	  $(KEYED) tile-gds tile-route $(TILE_BASE)/6_final.gds -- $(TILE_INPUTS) -- $(SUB) tile-gds
	$(KEYED) tile-rc tile-gds $(BUILD)/signoff/miq_tile_route/report.json -- $(TILE_RC_INPUTS) -- $(SUB) signoff-tile-parasitics
	KEYED_TOUCH="$(ECO_RESULTS)/*" \
	  $(KEYED) tile-eco tile-rc $(ECO_RESULTS)/6_final.gds -- $(TILE_ECO_INPUTS) -- $(SERIAL) tile-eco
	$(KEYED) tile-eco-rc tile-eco $(BUILD)/signoff/miq_tile_eco/report.json -- $(TILE_RC_INPUTS) -- $(SUB) signoff-tile-eco-parasitics
	KEYED_TOUCH="$(ROUTE_ECO_RESULTS)/*" \
	  $(KEYED) tile-reco tile-eco-rc $(ROUTE_ECO_RESULTS)/miq_tile_typical.lib -- $(TILE_RECO_INPUTS) -- $(SERIAL) tile-route-eco tile-route-eco-views
endef

# The top by ORFS stage, against the tile's final views, then its ECOs. Each stage's ORFS make runs
# with -j1: under the -j2 that runs the tile's sign-off beside these steps, ORFS's floorplan rules
# raced from an empty build folder ("No rule to make target .../2_1_floorplan.sdc", needed by
# 2_floorplan.sdc, while the rule that writes it still ran).
TOP_STAGE_FLOW = $(TOP_FLOW) -j1 TILE_VIEWS=$(abspath $(TILE_FINAL))
define top_layout_steps
	$(SUB) top-ports
	KEYED_TOUCH="$(call synth_files,$(TOP_WORK),miq)" \
	  $(KEYED) top-synth tile-reco $(TOP_BASE)/1_synth.odb -- $(TOP_INPUTS) -- $(TOP_STAGE_FLOW) synth
	KEYED_TOUCH="$(call stage_files,$(TOP_WORK),miq,2_)" \
	  $(KEYED) top-floorplan top-synth $(TOP_BASE)/2_floorplan.odb -- $(TOP_INPUTS) -- $(TOP_STAGE_FLOW) floorplan
	KEYED_TOUCH="$(call stage_files,$(TOP_WORK),miq,3_)" \
	  $(KEYED) top-place top-floorplan $(TOP_BASE)/3_place.odb -- $(TOP_INPUTS) -- $(TOP_STAGE_FLOW) place
	KEYED_TOUCH="$(call stage_files,$(TOP_WORK),miq,4_)" \
	  $(KEYED) top-cts top-place $(TOP_BASE)/4_cts.odb -- $(TOP_INPUTS) -- $(TOP_STAGE_FLOW) cts
	KEYED_TOUCH="$(call stage_files,$(TOP_WORK),miq,5_1_)" \
	  $(KEYED) top-grt top-cts $(TOP_BASE)/5_1_grt.odb -- $(TOP_INPUTS) -- $(TOP_STAGE_FLOW) grt
	KEYED_TOUCH="$(call stage_files,$(TOP_WORK),miq,5_[2-9])" \
	  $(KEYED) top-route top-grt $(TOP_BASE)/5_route.odb -- $(TOP_INPUTS) -- $(TOP_STAGE_FLOW) route
	KEYED_TOUCH="$(call stage_files,$(TOP_WORK),miq,6_)" \
	  $(KEYED) top-gds top-route $(TOP_BASE)/6_final.gds -- $(TOP_INPUTS) -- $(SERIAL) top-gds TILE_VIEWS=$(abspath $(TILE_FINAL))
	$(KEYED) top-rc top-gds $(BUILD)/signoff/miq_route/report.json -- $(TOP_RC_INPUTS) -- $(SUB) signoff-top-parasitics
	KEYED_TOUCH="$(TOP_ECO_RESULTS)/*" \
	  $(KEYED) top-eco top-rc $(TOP_ECO_RESULTS)/6_final.gds -- $(TOP_ECO_INPUTS) -- $(SERIAL) top-eco
	$(KEYED) top-eco-rc top-eco $(BUILD)/signoff/miq_eco/report.json -- $(TOP_RC_INPUTS) -- $(SUB) signoff-top-eco-parasitics
	KEYED_TOUCH="$(TOP_ROUTE_ECO_RESULTS)/*" \
	  $(KEYED) top-reco top-eco-rc $(TOP_ROUTE_ECO_RESULTS)/6_final.gds -- $(TOP_RECO_INPUTS) -- $(SERIAL) top-route-eco
	KEYED_TOUCH="$(TOP_PORT_ECO_RESULTS)/* $(TOP_PORT_ECO_RESULTS)/spef/*" \
	  $(KEYED) top-peco top-reco $(TOP_PORT_ECO_RESULTS)/6_final.gds -- $(TOP_PECO_INPUTS) -- $(SERIAL) top-port-eco
	$(KEYED) top-peco-rc top-peco $(BUILD)/signoff/miq_peco/report.json -- $(TOP_RC_INPUTS) -- $(SUB) signoff-top-peco-parasitics
	KEYED_TOUCH="$(TOP_FINAL_ECO_RESULTS)/*" \
	  $(KEYED) top-veco top-peco-rc $(TOP_FINAL_ECO_RESULTS)/6_final.gds -- $(TOP_ECO_INPUTS) mk/port_eco.mk -- $(SERIAL) top-final-eco
endef

.PHONY: signoff-layouts signoff-tile-layout
# The tile's sign-off runs beside the top's layout, which needs only the tile's views.
signoff: ## every level to GDS, ECO included, the signoff command on each, then the own checks (hours)
	$(tile_layout_steps)
	$(SUB) -j2 signoff-tile-step signoff-top-layout-steps
	$(KEYED) signoff-top top-veco $(BUILD)/signoff/miq.ok -- $(SIGNOFF_INPUTS) -- $(SUB) signoff-top
	$(SUB) own-checks

.PHONY: signoff-tile-step signoff-top-layout-steps
signoff-tile-step:
	$(KEYED) signoff-tile tile-reco $(BUILD)/signoff/miq_tile.ok -- $(SIGNOFF_INPUTS) -- $(SUB) signoff-tile

signoff-top-layout-steps:
	$(top_layout_steps)

signoff-tile-layout: ## the tile's layout steps of make signoff alone, through its ECOs and views
	$(tile_layout_steps)

signoff-layouts: ## the layout steps of make signoff alone, both levels through their ECOs, without the tile's sign-off run
	$(tile_layout_steps)
	$(top_layout_steps)

signoff-tile-parasitics: ## signoff's extraction of the routed tile before its ECO, which the ECO reads
	signoff run signoff/miq_tile.toml -D tile_results=$(TILE_RESULTS) --only parasitics -j $(THREADS) --out $(BUILD)/signoff/miq_tile_route

# SIGNOFF_ARGS=--record renews runs/signoff.csv, whose figures the record check holds each run to
SIGNOFF_ARGS ?=

# A sign-off run leaves its report whatever its verdict, so the step's output for scripts/keyed.sh
# is a mark written only when the command ends well (PASS, OPEN or PARTIAL); a failed run is
# never kept.
signoff-tile: ## signoff command on the tile after its ECO
	rm -f $(BUILD)/signoff/miq_tile.ok
	signoff run signoff/miq_tile.toml -D tile_results=$(TILE_FINAL) $(SIGNOFF_ARGS) -j $(THREADS) --out $(BUILD)/signoff/miq_tile
	touch $(BUILD)/signoff/miq_tile.ok

signoff-top-parasitics: ## signoff's extraction of the routed top before its ECO, which the ECO reads
	signoff run signoff/miq.toml -D tile_results=$(TILE_FINAL) -D top_results=$(abspath $(BUILD))/miq/results/asap7/miq/base \
	  --only parasitics -j $(THREADS) --out $(BUILD)/signoff/miq_route

signoff-top: ## signoff command on the top after its ECO, with the tile after its ECO
	rm -f $(BUILD)/signoff/miq.ok
	signoff run signoff/miq.toml -D tile_results=$(TILE_FINAL) -D top_results=$(TOP_RESULTS) $(SIGNOFF_ARGS) \
	  -j $(THREADS) --out $(BUILD)/signoff/miq
	touch $(BUILD)/signoff/miq.ok

own-checks: ## the project's own checks on the final databases
	@failed=0; \
	for target in fourstate scan-sim-tile scan-sim-top flat-timing vt-share ir-per-instance tile-final-check top-final-check; do \
	  $(MAKE) --no-print-directory $$target || { echo "own check $$target: FAIL"; failed=1; }; \
	done; \
	exit $$failed

tile-final-check: ## own check: the routed tile against the floorplan, pin, layer and scan targets
	$(PYTHON) scripts/check_tile_floorplan.py --config flow/miq_tile/config.mk --odb $(TILE_FINAL)/6_final.odb

top-final-check: ## own check: the routed top against the floorplan, keep-out, pin-side and layer targets
	$(PYTHON) scripts/check_top_floorplan.py --odb $(TOP_RESULTS)/6_final.odb
