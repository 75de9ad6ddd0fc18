# The top's resize-and-reroute ECO (flow/lib/route_eco.tcl, as on the tile in mk/route_eco.mk), in
# the variant 'reco'. Its settings stand in this file of their own, which the top's ECO steps are
# keyed by and the tile's are not, so that a change here reruns the top from its route ECO only.

# The top as on the tile, from its variant 'eco'. Design repair is left out and timing repair
# keeps to resizing and pin swaps: on top-r10, routed before the SDC held every pin to 320 ps,
# the former buffered hundreds of tile inputs, and the latter's new buffers on a bus into u_tile6
# left setup at -39.5 ps once routed. The repair-only target stops after the repair and lists
# what it would change.
TOP_ROUTE_ECO_SPEF_DIR ?= $(BUILD)/signoff/miq_eco/parasitics
TOP_ROUTE_ECO_RESULTS   = $(abspath $(BUILD))/miq/results/asap7/miq/reco
TOP_ROUTE_ECO_ARGS     ?= ROUTE_ECO_DESIGN_REPAIR=0 ROUTE_ECO_SETUP_MOVES="vt_swap sizeup swap" \
                          $(TOP_ROUTE_ECO_LAYERS) $(TOP_ROUTE_ECO_TRIAL_ARGS)
# The ECO's global routes keep the top's layers (M7 over the tiles, flow/lib/top_eco_layers.tcl).
# Without them the changed nets that had crossed the tiles on M7 went round them on M2 to M4: on
# top-r19's databases the route ECO went from +3.62 ps repaired to -80.23 ps routed, and -17.09 ps
# with the layers (trial B); in top-r22's first pass, 18 of 76 changed nets over 40 um left M5 and
# above, u_tile6/ev_sta_index[7] came to 358.6 ps of slew and setup to -66.15 ps (+3.11 repaired).
TOP_ROUTE_ECO_LAYERS   ?= ROUTE_ECO_GRT_TCL=$(CURDIR)/flow/lib/top_eco_layers.tcl
# Settings that run top-r21 used with the far pins' clock chains and the flow has not: 13 ps of
# hold uncertainty at the tiles' clock pins in the repair (the SDC's 8 ps and 5 ps for the clock
# slew at the pin that the tile's views do not carry), and six rounds that read sign-off's
# parasitics again after the repair, since the repair times every net it touches by a placement
# estimate (top-r19's trials: +3.62 ps repaired, -25.87 ps on the extracted wires of the same nets):
#   TOP_ROUTE_ECO_TRIAL_ARGS = ROUTE_ECO_HOLD_PIN_UNCERTAINTY="u_tile*/clk 13" ROUTE_ECO_SPEF_ROUNDS=6
# Tried on top-r19's databases only: the nets routed again inside the guides of the top's own
# global route, ROUTE_ECO_KEEP_GUIDES=1 (runs/top-r19.rst, trials C and D2).
TOP_ROUTE_ECO_TRIAL_ARGS ?=
# nets in the detailed router's last violations are routed again as well
TOP_ROUTE_DRC          ?= $(abspath $(BUILD))/miq/reports/asap7/miq/base/5_route_drc.rpt

signoff-top-eco-parasitics: ## signoff's extraction of the top after its threshold-voltage ECO
	signoff run signoff/miq.toml -D tile_results=$(TILE_FINAL) -D top_results=$(TOP_ECO_RESULTS) \
	  --only parasitics -j $(THREADS) --out $(BUILD)/signoff/miq_eco

# The port registers' clock arrivals are balanced by threshold voltage first
# (flow/lib/clock_vt_balance.tcl), against the same extraction, so that the route ECO's repair
# sees the clocks that sign-off will.
define top_route_eco
	mkdir -p $(TOP_ROUTE_ECO_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/1_2_yosys.v $(TOP_ROUTE_ECO_RESULTS)/
	cp constraints/miq_func.sdc $(TOP_ROUTE_ECO_RESULTS)/eco_input.sdc
	$(TOP_FLOW) FLOW_VARIANT=reco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_vt_balance.tcl \
	  RUN_LOG_NAME_STEM=6_clock_vt_balance ECO_SPEF_DIR=$(abspath $(TOP_ROUTE_ECO_SPEF_DIR)) CORNERS=slow
	$(TOP_FLOW) FLOW_VARIANT=reco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=$(1) ECO_SPEF_DIR=$(abspath $(TOP_ROUTE_ECO_SPEF_DIR)) CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/miq_tile_typical.lib' $(TOP_ROUTE_ECO_ARGS) ROUTE_ECO_DRC=$(TOP_ROUTE_DRC) $(2)
endef

top-route-eco: $(TILE_PORTS) ## top: cells added or resized on the variant 'eco', changed nets routed again, to GDS in the variant 'reco'
	$(call top_route_eco,6_route_eco,)
	$(TOP_FLOW) FLOW_VARIANT=reco TILE_VIEWS=$(TOP_TILE_VIEWS) do-6_report do-gds

top-route-eco-repair: $(TILE_PORTS) ## top: the repair part of top-route-eco alone, which lists its changes and writes nothing
	$(call top_route_eco,6_route_eco_repair,ROUTE_ECO_REPAIR_ONLY=1)

# in a variant of its own, so that the variant 'reco' of a keyed run stays as it is
TOP_ROUTE_ECO_GRT_RESULTS = $(abspath $(BUILD))/miq/results/asap7/miq/recogrt

.PHONY: top-route-eco-grt
top-route-eco-grt: $(TILE_PORTS) ## top: top-route-eco up to the global route of its changed nets, with each long net's layers before and in its guides, in the variant 'recogrt'
	mkdir -p $(TOP_ROUTE_ECO_GRT_RESULTS)
	cp $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/1_2_yosys.v $(TOP_ROUTE_ECO_GRT_RESULTS)/
	cp constraints/miq_func.sdc $(TOP_ROUTE_ECO_GRT_RESULTS)/eco_input.sdc
	$(TOP_FLOW) FLOW_VARIANT=recogrt TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_route_eco_grt ECO_SPEF_DIR=$(abspath $(TOP_ROUTE_ECO_SPEF_DIR)) CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/miq_tile_typical.lib' $(TOP_ROUTE_ECO_ARGS) \
	  ROUTE_ECO_DRC=$(TOP_ROUTE_DRC) ROUTE_ECO_GRT_ONLY=1
