# Clock pin repeater ECO on the top after its last ECO, in the variant 'ceco': two
# repeaters on each tile clock branch longer than CLOCK_PIN_DISTANCE, one in the channel between
# the tile and its pair partner and one at the pin (flow/lib/clock_pin_repeaters.tcl); then the
# route ECO (flow/lib/route_eco.tcl) routes those nets again, with every other wire standing.
# It is a trial step, not part of make signoff. top-clock-trial ran on top-r17's tree database
# (runs/top-r17.rst: no row between the tiles of a pair); top-clock-eco CLOCK_PIN_MODE=wide ran on
# top-r18's routed top before its ECOs (runs/top-r18.rst: the far tiles' clocks 57 to 107 ps
# later, flat timing worse). top-clock-eco-rc gives sign-off's extraction of its result, and
# FLAT_TOP the flat run over it.

TOP_CLOCK_ECO_RESULTS = $(abspath $(BUILD))/miq/results/asap7/miq/ceco
# The routed database that the step starts from and sign-off's SPEFs of it. By default the
# variant 'veco' (the one sign-off judges) with the top's sign-off extraction; CLOCK_ECO_SOURCE=$(TOP_BASE) with
# CLOCK_ECO_SPEF=$(BUILD)/signoff/miq_route/parasitics and CLOCK_ECO_REPAIR=0 judges the step on
# the routed top before its ECOs, with no other change, beside the ECO steps.
CLOCK_ECO_SOURCE ?= $(TOP_FINAL_ECO_RESULTS)
CLOCK_ECO_SPEF   ?= $(BUILD)/signoff/miq/parasitics
CLOCK_ECO_REPAIR ?= 1
CLOCK_PIN_DISTANCE ?= 40
CLOCK_PIN_CELL     ?= BUFx12f_ASAP7_75t_SL
CLOCK_PIN_FEED     ?= driver
CLOCK_PIN_MODE     ?= halfway
# Clock nets' layers in the step's route ECO (flow/lib/clock_route_eco.tcl); empty leaves the
# flow's. The far branches run north and south, on vertical M7 over the tiles.
CLOCK_ROUTE_LAYERS ?= $(if $(filter wide,$(CLOCK_PIN_MODE)),M6-M7,)

.PHONY: top-clock-eco top-clock-eco-rc top-clock-trial

top-clock-eco: $(TILE_PORTS) ## top: repeaters on the far tiles' clock branches of the variant 'veco' (CLOCK_ECO_SOURCE), routed, to GDS in the variant 'ceco'
	rm -rf $(TOP_CLOCK_ECO_RESULTS)
	mkdir -p $(TOP_CLOCK_ECO_RESULTS)/spef
	cp $(CLOCK_ECO_SOURCE)/6_final.odb $(CLOCK_ECO_SOURCE)/1_2_yosys.v $(TOP_CLOCK_ECO_RESULTS)/
	cp $(CLOCK_ECO_SPEF)/SS.spef $(TOP_CLOCK_ECO_RESULTS)/6_final.spef
	cp constraints/miq_func.sdc $(TOP_CLOCK_ECO_RESULTS)/eco_input.sdc
	for corner in SS FF TT; do cp $(CLOCK_ECO_SPEF)/$$corner.spef $(TOP_CLOCK_ECO_RESULTS)/spef/; done
	$(TOP_FLOW) FLOW_VARIANT=ceco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_pin_repeaters.tcl \
	  RUN_LOG_NAME_STEM=6_clock_pin_repeaters CORNERS=slow CLOCK_PIN_DISTANCE=$(CLOCK_PIN_DISTANCE) \
	  CLOCK_PIN_CELL=$(CLOCK_PIN_CELL) CLOCK_PIN_FEED=$(CLOCK_PIN_FEED) CLOCK_PIN_MODE=$(CLOCK_PIN_MODE)
	$(TOP_FLOW) FLOW_VARIANT=ceco TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_route_eco.tcl \
	  CLOCK_ROUTE_LAYERS=$(CLOCK_ROUTE_LAYERS) \
	  RUN_LOG_NAME_STEM=6_route_eco ECO_SPEF_DIR=$(TOP_CLOCK_ECO_RESULTS)/spef CORNERS="slow fast typical" \
	  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(TOP_TILE_VIEWS)/miq_tile_typical.lib' $(TOP_ROUTE_ECO_ARGS) \
	  ROUTE_ECO_SETUP_MARGIN=0 ROUTE_ECO_DRC=$(TOP_CLOCK_ECO_RESULTS)/clock_pin_repeaters.rpt \
	  $(if $(filter 0,$(CLOCK_ECO_REPAIR)),ROUTE_ECO_DESIGN_REPAIR=0 ROUTE_ECO_SLEW_SPLIT=0 ROUTE_ECO_TIMING_REPAIR=0)
	$(TOP_FLOW) FLOW_VARIANT=ceco TILE_VIEWS=$(TOP_TILE_VIEWS) do-6_report do-gds

top-clock-eco-rc: ## sign-off's extraction and timing of the variant 'ceco' in build/signoff/miq_ceco
	signoff run signoff/miq.toml -D tile_results=$(TILE_FINAL) -D top_results=$(TOP_CLOCK_ECO_RESULTS) \
	  --only parasitics -j $(THREADS) --out $(BUILD)/signoff/miq_ceco

# The repeaters' placement on the top's tree database (placement parasitics, nothing routed), in
# the variant 'ctrial', to see where they land and what the estimate gives before a routed run.
top-clock-trial: ## top: clock pin repeaters placed on 4_cts.odb in the variant 'ctrial', placement parasitics only
	rm -rf $(abspath $(BUILD))/miq/results/asap7/miq/ctrial
	mkdir -p $(abspath $(BUILD))/miq/results/asap7/miq/ctrial
	cp $(TOP_BASE)/4_cts.odb $(abspath $(BUILD))/miq/results/asap7/miq/ctrial/6_final.odb
	cp constraints/miq_func.sdc $(abspath $(BUILD))/miq/results/asap7/miq/ctrial/eco_input.sdc
	$(TOP_FLOW) FLOW_VARIANT=ctrial TILE_VIEWS=$(TOP_TILE_VIEWS) run RUN_SCRIPT=$(CURDIR)/flow/lib/clock_pin_repeaters.tcl \
	  RUN_LOG_NAME_STEM=6_clock_pin_repeaters CORNERS=slow CLOCK_PIN_DISTANCE=$(CLOCK_PIN_DISTANCE) \
	  CLOCK_PIN_CELL=$(CLOCK_PIN_CELL) CLOCK_PIN_FEED=$(CLOCK_PIN_FEED) CLOCK_PIN_MODE=$(CLOCK_PIN_MODE)
