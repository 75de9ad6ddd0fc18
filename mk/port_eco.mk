# Port repeater ECO on the top after its route ECO, in the variant 'peco': a repeater on each
# output port net whose slew at the slow corner is over PORT_REPEATER_SLEW, set halfway from its
# driver to the pin, and on each net to a tile input over PORT_REPEATER_TILE_SLEW, set at the point
# of its routed wire in the rows nearest halfway (flow/lib/port_repeaters.tcl); then the route ECO
# (flow/lib/route_eco.tcl) routes those nets again, with every other wire standing. Its timing
# repair runs with no setup margin, since a cell resized on a path with a few ps to spare can lose
# them once its nets are routed again.

TOP_PORT_ECO_RESULTS = $(abspath $(BUILD))/miq/results/asap7/miq/peco
# 90% of the SDC's limit of 320 ps
PORT_REPEATER_SLEW  ?= 288
# Tile inputs: 97% of the limit. The flow's extraction of the routed top gave the worst tile input
# within 0.01 ps of sign-off's (358.61 and 358.62 ps).
PORT_REPEATER_TILE_SLEW ?= 310
PORT_REPEATER_CELL  ?= BUFx6f_ASAP7_75t_SL
# The nets in the route ECO's last router violations are routed again here too: in top-r18 the
# route ECO left one M2 spacing violation at a tile's routing halo (net29087, x = 149.39 um), and
# this step is the last that routes before sign-off. Routed again in the same place, it kept the
# violation, so this step's route ECO keeps the router off each such spot (flow/lib/halo_route_eco.tcl).
TOP_ROUTE_ECO_DRC_LEFT = $(abspath $(BUILD))/miq/reports/asap7/miq/reco/6_route_eco_drc.rpt

.PHONY: top-port-eco

top-port-eco: $(TILE_PORTS) ## top: repeaters on long output port nets of the variant 'reco', routed, to GDS in the variant 'peco'
	rm -rf $(TOP_PORT_ECO_RESULTS)
	mkdir -p $(TOP_PORT_ECO_RESULTS)/spef
	cp $(TOP_ROUTE_ECO_RESULTS)/6_final.odb $(TOP_ROUTE_ECO_RESULTS)/6_final.spef $(TOP_ROUTE_ECO_RESULTS)/1_2_yosys.v \
	  $(TOP_PORT_ECO_RESULTS)/
	cp constraints/miq_func.sdc $(TOP_PORT_ECO_RESULTS)/eco_input.sdc
	for corner in SS FF TT; do ln -s ../6_final.spef $(TOP_PORT_ECO_RESULTS)/spef/$$corner.spef; done
	$(TOP_FLOW) FLOW_VARIANT=peco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/port_repeaters.tcl \
	  RUN_LOG_NAME_STEM=6_port_repeaters CORNERS=slow PORT_REPEATER_SLEW=$(PORT_REPEATER_SLEW) \
	  PORT_REPEATER_TILE_SLEW=$(PORT_REPEATER_TILE_SLEW) PORT_REPEATER_CELL=$(PORT_REPEATER_CELL)
	cat $(TOP_PORT_ECO_RESULTS)/port_repeaters.rpt $(wildcard $(TOP_ROUTE_ECO_DRC_LEFT)) > $(TOP_PORT_ECO_RESULTS)/port_eco_nets.rpt
	$(TOP_FLOW) FLOW_VARIANT=peco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/halo_route_eco.tcl \
	  RUN_LOG_NAME_STEM=6_route_eco ECO_SPEF_DIR=$(TOP_PORT_ECO_RESULTS)/spef CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/miq_tile_typical.lib' $(TOP_ROUTE_ECO_ARGS) \
	  ROUTE_ECO_SETUP_MARGIN=0 ROUTE_ECO_DRC=$(TOP_PORT_ECO_RESULTS)/port_eco_nets.rpt
	$(TOP_FLOW) FLOW_VARIANT=peco TILE_VIEWS=$(TOP_TILE_VIEWS) do-6_report do-gds

# Threshold-voltage ECO after the port repeater ECO, in the variant 'veco', which sign-off judges.
# Each route ECO repairs against the previous extraction and then routes the nets it changed, and
# in top-r18 that routing took back what the repair had gained on the path into u_alloc.ready_q
# (route ECO +3.73 ps repaired, -1.22 ps routed; port ECO +2.73 ps, -1.29 ps, sign-off -1.295 ps).
# Flavour swaps need no routing, so this step (flow/lib/vt_eco.tcl, as top-eco) closes with the
# extraction that sign-off reads: build/signoff/miq_peco, sign-off's parasitics of 'peco'.
TOP_FINAL_ECO_RESULTS = $(abspath $(BUILD))/miq/results/asap7/miq/veco
TOP_FINAL_ECO_SPEF_DIR ?= $(BUILD)/signoff/miq_peco/parasitics

.PHONY: top-final-eco signoff-top-peco-parasitics
signoff-top-peco-parasitics: ## signoff's extraction of the top after its port repeater ECO, which the final ECO reads
	signoff run signoff/miq.toml -D tile_results=$(TILE_FINAL) -D top_results=$(TOP_PORT_ECO_RESULTS) \
	  --only parasitics -j $(THREADS) --out $(BUILD)/signoff/miq_peco

top-final-eco: $(TILE_PORTS) ## top: threshold-voltage ECO of the variant 'peco' against sign-off's parasitics, to GDS in the variant 'veco'
	rm -rf $(TOP_FINAL_ECO_RESULTS)
	mkdir -p $(TOP_FINAL_ECO_RESULTS)
	cp $(TOP_PORT_ECO_RESULTS)/6_final.odb $(TOP_PORT_ECO_RESULTS)/1_2_yosys.v $(TOP_FINAL_ECO_RESULTS)/
	cp constraints/miq_func.sdc $(TOP_FINAL_ECO_RESULTS)/eco_input.sdc
	$(TOP_FLOW) FLOW_VARIANT=veco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/vt_eco.tcl \
	  RUN_LOG_NAME_STEM=6_eco ECO_SPEF_DIR=$(abspath $(TOP_FINAL_ECO_SPEF_DIR)) CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/miq_tile_typical.lib'
	$(TOP_FLOW) FLOW_VARIANT=veco TILE_VIEWS=$(TOP_TILE_VIEWS) do-6_report do-gds
