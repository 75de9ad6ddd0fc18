# Resize-and-reroute ECO on a routed level after its threshold-voltage ECO: cells are added or
# resized against sign-off's parasitics and only the nets that changed are routed again
# (flow/lib/route_eco.tcl), in the variant 'reco'

ROUTE_ECO_SPEF_DIR ?= $(BUILD)/signoff/miq_tile_eco/parasitics
ROUTE_ECO_RESULTS   = $(TILE_WORK)/results/asap7/miq_tile/reco

.PHONY: tile-route-eco tile-route-eco-views

tile-route-eco: ## tile: cells added or resized on the variant 'eco', changed nets routed again, to GDS in the variant 'reco'
	mkdir -p $(ROUTE_ECO_RESULTS)
	cp $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/1_2_yosys.v $(ROUTE_ECO_RESULTS)/
	cp constraints/miq_tile.sdc $(ROUTE_ECO_RESULTS)/eco_input.sdc
	$(TILE_FLOW) FLOW_VARIANT=reco run RUN_SCRIPT=$(CURDIR)/flow/lib/route_eco.tcl RUN_LOG_NAME_STEM=6_route_eco \
	  ECO_SPEF_DIR=$(abspath $(ROUTE_ECO_SPEF_DIR)) CORNERS="slow fast typical" \
	  ROUTE_ECO_DRC=$(TILE_WORK)/reports/asap7/miq_tile/base/5_route_drc.rpt
	$(TILE_FLOW) FLOW_VARIANT=reco do-6_report do-gds

tile-route-eco-views: ## tile: LEF and one Liberty view per corner of the variant 'reco', side by side
	pids=""; \
	for corner in slow fast typical; do \
	  $(TILE_FLOW) FLOW_VARIANT=reco run CORNERS=$$corner RUN_SCRIPT=$(CURDIR)/flow/lib/write_views.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner > /dev/null & pids="$$pids $$!"; \
	done; \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	grep -h "^views:" $(TILE_WORK)/logs/asap7/miq_tile/reco/views_*.log; \
	exit $$failed
