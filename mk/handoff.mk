# Hand-off views of both levels, each read back by the tool that consumes it, and the drop per
# tile instance

# signed-off databases, and sign-off's output for each
HANDOFF_TILE_DB      ?= $(abspath $(BUILD))/miq_tile/results/asap7/miq_tile/reco
HANDOFF_TOP_DB       ?= $(abspath $(BUILD))/miq/results/asap7/miq/veco
HANDOFF_TILE_SIGNOFF ?= $(BUILD)/signoff/miq_tile
HANDOFF_TOP_SIGNOFF  ?= $(BUILD)/signoff/miq
# the run that made them, printed on the drop maps and in the drop table
HANDOFF_RUN          ?= the final run of make signoff
# the constraints that sign-off judged these databases with
HANDOFF_SDC_DIR      ?= constraints

HANDOFF_DIR     = $(abspath $(BUILD))/handoff
HANDOFF_WORK    = $(HANDOFF_DIR)/work
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
# OpenROAD sessions at a time, one thread each
HANDOFF_JOBS   ?= 3
HANDOFF_KEEPOUT = $(shell sed -n 's/^export MIQ_KEEPOUT *= *//p' flow/miq/config.mk)

# Corners carry the flow's names in the views (slow, fast, typical) and sign-off's in its
# parasitics (SS, FF, TT).
HANDOFF_CORNERS = slow:SS fast:FF typical:TT
HANDOFF_LIBERTY_CORNERS = $(foreach corner,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(corner))))

HANDOFF_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile WORK_HOME=$(HANDOFF_WORK) \
  FLOW_VARIANT=handoff NUM_CORES=1
HANDOFF_TILE_FLOW = $(HANDOFF_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/miq_tile/config.mk
# The top takes the tile's views from the hand-off folder, so that its own views and the
# read-back see exactly what is delivered.
HANDOFF_TOP_FLOW = $(HANDOFF_FLOW) DESIGN_CONFIG=$(CURDIR)/flow/miq/config.mk TILE_PORTS=$(TILE_PORTS) \
  TILE_VIEWS=$(HANDOFF_DIR)/miq_tile \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_DIR)/miq_tile/miq_tile_typical.lib'

# A read-back session passes on its own verdict, and fails on any constraint that matches nothing.
handoff_read = mkdir -p $(HANDOFF_WORK); $(1) > $(HANDOFF_WORK)/$(2).log 2>&1; status=$$?; \
  grep -E '^(handoff read|HANDOFF READ)' $(HANDOFF_WORK)/$(2).log; \
  if grep -E "(port|pin|cell|net|clock|instance)s? '.*' not found" $(HANDOFF_WORK)/$(2).log; then \
    echo "HANDOFF READ FAIL: $(2): a constraint matches nothing"; exit 1; fi; \
  grep -q '^HANDOFF READ PASS' $(HANDOFF_WORK)/$(2).log && [ $$status -eq 0 ] || \
    { tail -5 $(HANDOFF_WORK)/$(2).log; echo "HANDOFF READ FAIL: $(2), log in $(HANDOFF_WORK)/$(2).log"; exit 1; }

.PHONY: handoff handoff-tile handoff-top handoff-read handoff-ir handoff-judged pin-table

handoff: ## hand-off views of both levels in build/handoff, read back, with the drop table and maps
	$(MAKE) --no-print-directory handoff-tile
	$(MAKE) --no-print-directory handoff-top
	$(MAKE) --no-print-directory handoff-read
	$(MAKE) --no-print-directory handoff-ir
	@ls -l $(HANDOFF_DIR)/miq_tile $(HANDOFF_DIR)/miq
	$(MAKE) --no-print-directory handoff-judged

handoff-tile: ## tile's hand-off views: GDS, LEF, Liberty, netlist, SPEF and SDC
	rm -rf $(HANDOFF_DIR)/miq_tile
	mkdir -p $(HANDOFF_DIR)/miq_tile $(HANDOFF_WORK)
	cp $(HANDOFF_TILE_DB)/6_final.gds $(HANDOFF_DIR)/miq_tile/miq_tile.gds
	cp $(HANDOFF_TILE_DB)/miq_tile.lef $(HANDOFF_DIR)/miq_tile/
	cp $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),$(HANDOFF_TILE_DB)/miq_tile_$(corner).lib) $(HANDOFF_DIR)/miq_tile/
	cp $(HANDOFF_TILE_DB)/6_final.v $(HANDOFF_DIR)/miq_tile/miq_tile.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TILE_SIGNOFF)/parasitics/$${corner#*:}.spef $(HANDOFF_DIR)/miq_tile/miq_tile_$${corner%:*}.spef || exit 1; \
	done
	cp $(HANDOFF_SDC_DIR)/miq_tile.sdc $(HANDOFF_DIR)/miq_tile/

handoff-top: ## top's hand-off views, its abstract and Liberty written from its database
	rm -rf $(HANDOFF_DIR)/miq
	mkdir -p $(HANDOFF_DIR)/miq $(HANDOFF_WORK)
	test -f $(HANDOFF_DIR)/miq_tile/miq_tile_slow.lib || { echo "handoff-top: the tile's views are not in $(HANDOFF_DIR)/miq_tile"; exit 1; }
	cp $(HANDOFF_TOP_DB)/6_final.gds $(HANDOFF_DIR)/miq/miq.gds
	cp $(HANDOFF_TOP_DB)/6_final.v $(HANDOFF_DIR)/miq/miq.v
	for corner in $(HANDOFF_CORNERS); do \
	  cp $(HANDOFF_TOP_SIGNOFF)/parasitics/$${corner#*:}.spef $(HANDOFF_DIR)/miq/miq_$${corner%:*}.spef || exit 1; \
	done
	cp $(HANDOFF_SDC_DIR)/miq_func.sdc $(HANDOFF_SDC_DIR)/miq_shift.sdc $(HANDOFF_DIR)/miq/
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-top-lef $(addprefix handoff-top-lib-,$(HANDOFF_LIBERTY_CORNERS))

# Targets made by pattern rules can't be phony, because make skips the rule search for those.
.PHONY: handoff-top-lef
handoff-top-lef:
	$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/lib/write_top_lef.tcl RUN_LOG_NAME_STEM=write_lef \
	  HANDOFF_ODB=$(HANDOFF_TOP_DB)/6_final.odb HANDOFF_LEF=$(HANDOFF_DIR)/miq/miq.lef > $(HANDOFF_WORK)/miq_lef.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/miq_lef.log; exit 1; }
	grep '^top abstract' $(HANDOFF_WORK)/miq_lef.log

# One corner a session: with several loaded, every view gets the slow clock-to-output. Each
# corner has a results folder of its own, where the tile's procedure finds the top's database
# and the corner's SPEF.
handoff-top-lib-%:
	rm -rf $(HANDOFF_WORK)/results/asap7/miq/views_$*
	mkdir -p $(HANDOFF_WORK)/results/asap7/miq/views_$*
	ln -s $(HANDOFF_TOP_DB)/6_final.odb $(HANDOFF_WORK)/results/asap7/miq/views_$*/6_final.odb
	ln -s $(HANDOFF_DIR)/miq/miq_$*.spef $(HANDOFF_WORK)/results/asap7/miq/views_$*/6_final.spef
	$(HANDOFF_TOP_FLOW) FLOW_VARIANT=views_$* run CORNERS=$* RUN_SCRIPT=$(CURDIR)/flow/lib/write_top_views.tcl \
	  RUN_LOG_NAME_STEM=views_$* BLOCK_SDC=$(HANDOFF_DIR)/miq/miq_func.sdc > $(HANDOFF_WORK)/miq_views_$*.log 2>&1 \
	  || { tail -5 $(HANDOFF_WORK)/miq_views_$*.log; exit 1; }
	cp $(HANDOFF_WORK)/results/asap7/miq/views_$*/miq_$*.lib $(HANDOFF_DIR)/miq/
	@grep '^views:' $(HANDOFF_WORK)/miq_views_$*.log

HANDOFF_MODES = func shift
# the top's netlist sessions first, since they take longest
HANDOFF_READS = $(foreach level,miq miq_tile,$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_LIBERTY_CORNERS),\
  netlist-$(level)-$(mode)-$(corner)))) gds-miq_tile gds-miq abstract-miq_tile abstract-miq

handoff-read: ## read every hand-off view back: GDS in KLayout, LEF, Liberty, netlists, SPEF and SDC in OpenROAD
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) $(addprefix handoff-read-,$(HANDOFF_READS))

.PHONY: handoff-read-gds-miq_tile handoff-read-gds-miq handoff-read-abstract-miq_tile handoff-read-abstract-miq
HANDOFF_LAYERS = $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

handoff-read-gds-miq_tile:
	$(HANDOFF_PYTHON) scripts/check_gds.py $(HANDOFF_DIR)/miq_tile/miq_tile.gds --top miq_tile \
	  --layers $(HANDOFF_LAYERS) --require "M1 drawing,M6 drawing" --forbid "M7 drawing,M8 drawing,M9 drawing" \
	  --signed-off $(HANDOFF_TILE_SIGNOFF)/report.json \
	  > $(HANDOFF_WORK)/gds_miq_tile.log || { grep FAIL $(HANDOFF_WORK)/gds_miq_tile.log; exit 1; }
	@grep -E 'judged|layers|PASS' $(HANDOFF_WORK)/gds_miq_tile.log

handoff-read-gds-miq:
	$(HANDOFF_PYTHON) scripts/check_gds.py $(HANDOFF_DIR)/miq/miq.gds --top miq \
	  --block miq_tile --count 8 --block-gds $(HANDOFF_DIR)/miq_tile/miq_tile.gds \
	  --layers $(HANDOFF_LAYERS) --require "M1 drawing,M7 drawing,M8 drawing,M9 drawing" \
	  --signed-off $(HANDOFF_TOP_SIGNOFF)/report.json \
	  > $(HANDOFF_WORK)/gds_miq.log || { grep FAIL $(HANDOFF_WORK)/gds_miq.log; exit 1; }
	@grep -E 'judged|instances of|matches|layers|PASS' $(HANDOFF_WORK)/gds_miq.log

handoff-read-abstract-miq_tile:
	@$(call handoff_read,$(HANDOFF_TILE_FLOW) run CORNERS="$(HANDOFF_LIBERTY_CORNERS)" \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/read_handoff.tcl RUN_LOG_NAME_STEM=read_abstract HANDOFF_CHECK=abstract \
	  HANDOFF_DIR=$(HANDOFF_DIR)/miq_tile HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CLOCKS=clk,read_miq_tile_abstract)

handoff-read-abstract-miq:
	@$(call handoff_read,$(HANDOFF_TOP_FLOW) run CORNERS="$(HANDOFF_LIBERTY_CORNERS)" \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/read_handoff.tcl RUN_LOG_NAME_STEM=read_abstract HANDOFF_CHECK=abstract \
	  HANDOFF_DIR=$(HANDOFF_DIR)/miq HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_CLOCKS="clk_core clk_cfg",read_miq_abstract)

# netlist, SPEF and SDC: one session for each mode and corner (the stem is MODE-CORNER)
handoff_mode = $(word 1,$(subst -, ,$(1)))
handoff_corner = $(word 2,$(subst -, ,$(1)))

handoff-read-netlist-miq_tile-%:
	@$(call handoff_read,$(HANDOFF_TILE_FLOW) run CORNERS=$(call handoff_corner,$*) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/read_handoff.tcl RUN_LOG_NAME_STEM=read_netlist_$* HANDOFF_CHECK=netlist \
	  HANDOFF_DIR=$(HANDOFF_DIR)/miq_tile HANDOFF_WORK=$(HANDOFF_WORK) \
	  HANDOFF_SDC=$(HANDOFF_DIR)/miq_tile/miq_tile.sdc SIGNOFF_MODE=$(call handoff_mode,$*),read_miq_tile_$*)

handoff-read-netlist-miq-%:
	@$(call handoff_read,$(HANDOFF_TOP_FLOW) run CORNERS=$(call handoff_corner,$*) \
	  RUN_SCRIPT=$(CURDIR)/flow/lib/read_handoff.tcl RUN_LOG_NAME_STEM=read_netlist_$* HANDOFF_CHECK=netlist \
	  HANDOFF_DIR=$(HANDOFF_DIR)/miq HANDOFF_WORK=$(HANDOFF_WORK) HANDOFF_BLOCK="miq_tile 8" \
	  HANDOFF_SDC=$(HANDOFF_DIR)/miq/miq_$(call handoff_mode,$*).sdc SIGNOFF_MODE=$(call handoff_mode,$*),read_miq_$*)

# The integration notes include this table (doc/integration.rst), so it is written into doc/.
pin-table: ## the top's signal pins by port, edge and layer from its final DEF, into doc/pin_table.rst
	$(PYTHON) scripts/pin_table.py $(HANDOFF_TOP_DB)/6_final.def doc/pin_table.rst --run "$(HANDOFF_RUN)"

handoff-ir: ## drop per rail and tile instance at 1.25 x virus power: table and maps in build/handoff
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/ir_per_instance.py --top-ir $(HANDOFF_TOP_SIGNOFF)/ir --tile-ir $(HANDOFF_TILE_SIGNOFF)/ir \
	  --rst $(HANDOFF_DIR)/ir_table.rst --run "$(HANDOFF_RUN)"
	for rail in VDD VSS; do \
	  $(HANDOFF_PYTHON) scripts/ir_map.py $(HANDOFF_DIR)/ir_$$rail.png --rail $$rail \
	    --top-ir $(HANDOFF_TOP_SIGNOFF)/ir --tile-ir $(HANDOFF_TILE_SIGNOFF)/ir \
	    --def $(HANDOFF_TOP_DB)/6_final.def --tile-def $(HANDOFF_TILE_DB)/6_final.def \
	    --keepout $(HANDOFF_KEEPOUT) --run "$(HANDOFF_RUN)" --zoom 3 || exit 1; \
	done

# Every delivered file that sign-off read must be the very file that it judged: the databases that
# the views come from, the constraints of both levels, and the tile's abstract and timing views
# that the top was judged with. The GDS of both levels is held to it in handoff-read.
HANDOFF_JUDGED = $(addprefix $(HANDOFF_TILE_SIGNOFF)/report.json:,$(HANDOFF_TILE_DB)/6_final.odb \
  $(HANDOFF_DIR)/miq_tile/miq_tile.sdc) \
  $(addprefix $(HANDOFF_TOP_SIGNOFF)/report.json:,$(HANDOFF_TOP_DB)/6_final.odb \
  $(addprefix $(HANDOFF_DIR)/,miq/miq_func.sdc miq/miq_shift.sdc miq_tile/miq_tile.lef \
  $(foreach corner,$(HANDOFF_LIBERTY_CORNERS),miq_tile/miq_tile_$(corner).lib)))

handoff-judged: ## hold the databases, SDC, LEF and Liberty of the hand-off to the files that sign-off judged
	@failed=0; \
	for pair in $(HANDOFF_JUDGED); do \
	  report=$${pair%%:*}; file=$${pair#*:}; \
	  if [ ! -f $$report ] || [ ! -f $$file ]; then echo "HANDOFF JUDGED FAIL: $$report or $$file is missing"; failed=1; continue; fi; \
	  digest=$$(sha256sum $$file | cut -d' ' -f1); \
	  if grep -q "\"$$digest\"" $$report; then echo "handoff judged: $$file as in $$report"; \
	  else echo "HANDOFF JUDGED FAIL: $$file is not the file that $$report judged"; failed=1; fi; \
	done; \
	exit $$failed
