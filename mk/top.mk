# Top level: the tiles are black boxes with their abstracts, the rest is the stock flow with the
# top's own hooks in flow/miq

# The tile's port list alone, for synthesis before the tile has views. It is cut from the
# tile's RTL, so the two never differ.
TILE_PORTS = $(abspath $(BUILD))/miq/miq_tile_ports.sv

TOP_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/miq/config.mk \
  WORK_HOME=$(abspath $(BUILD))/miq NUM_CORES=$(THREADS) TILE_PORTS=$(TILE_PORTS) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*'

.PHONY: top-ports
top-ports: $(TILE_PORTS)

$(TILE_PORTS): rtl/miq_tile.sv
	mkdir -p $(dir $@)
	sed -n '1,/^);/p' $< > $@
	echo endmodule >> $@

.PHONY: top-synth top-place top-cts top-grt top-route top-gds

top-synth: $(TILE_PORTS) ## synthesize the top, tiles as black boxes
	$(TOP_FLOW) synth

top-place: $(TILE_PORTS) ## floorplan, tile placement, power grid and placement of the top
	$(TOP_FLOW) place

top-cts: $(TILE_PORTS) ## clock tree of the top, balanced to the tiles, with repair
	$(TOP_FLOW) cts

top-grt: $(TILE_PORTS) ## global route of the top alone (5_1_grt.odb), to judge before detailed routing
	$(TOP_FLOW) grt

top-route: $(TILE_PORTS) ## global and detailed routing of the top
	$(TOP_FLOW) route

top-gds: $(TILE_PORTS) ## final reports and GDS of the top
	$(TOP_FLOW) finish

TOP_STAGE ?= 3_place

top-report: ## top: timing, cell count and Vt mix of one stage (TOP_STAGE=3_place)
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_stage.tcl \
	  RUN_LOG_NAME_STEM=report_$(TOP_STAGE) STAGE=$(TOP_STAGE) \
	  STAGE_SDC=$(if $(filter 3_3_place_gp,$(TOP_STAGE)),2_floorplan.sdc,$(TOP_STAGE).sdc)

top-check: ## top: hold the placed top and its flow settings to the floorplan targets
	$(PYTHON) scripts/check_top_floorplan.py --config flow/miq/config.mk \
	  --odb $(abspath $(BUILD))/miq/results/asap7/miq/base/3_place.odb

top-congestion: ## top: global route of a placed stage for its congestion (TOP_STAGE=3_place), database unchanged
	$(TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/congestion.tcl \
	  RUN_LOG_NAME_STEM=congestion_$(TOP_STAGE) STAGE=$(TOP_STAGE) STAGE_SDC=$(TOP_STAGE).sdc
