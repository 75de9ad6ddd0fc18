# Power at FF of the final netlists, on the virus and on the sustained workload

FLOW_HOME ?= /opt/orfs/flow

POWER_DIR          = $(BUILD)/power
POWER_CORES        = 2
POWER_RUN         ?= the final run of make signoff, both levels after their ECOs
POWER_TOP_RESULTS ?= $(BUILD)/miq/results/asap7/miq/veco
POWER_TILE_RESULTS ?= $(BUILD)/miq_tile/results/asap7/miq_tile/reco
POWER_TOP_SPEF    ?= $(BUILD)/signoff/miq/parasitics/FF.spef
POWER_TILE_SPEF   ?= $(BUILD)/signoff/miq_tile/parasitics/FF.spef
POWER_WORKLOADS    = virus workload
POWER_PERIOD       = 1.111

# Kit cells: the combinational models as shipped, every Vt mapped onto RVT, and behavioural flops
# and clock gates, since the kit's UDP flops race in Verilator.
POWER_MODELS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/, \
	asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v \
	asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SIMPLE_RVT_TT_201020.v dff.v) \
	$(wildcard tb/cells/*.sv)
POWER_BENCH = rtl/miq_pkg.sv tb/miq_model_pkg.sv tb/miq_stim_pkg.sv tb/miq_scoreboard_pkg.sv tb/miq_tb.sv \
	tb/miq_activity.sv

.PHONY: power-table power-activity

$(POWER_DIR)/sim/miq.v: $(POWER_TOP_RESULTS)/6_final.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(POWER_DIR)/sim/miq_tile.v: $(POWER_TILE_RESULTS)/6_final.v
	mkdir -p $(@D)
	sed -E 's/_ASAP7_75t_(L|SL)\b/_ASAP7_75t_R/g' $< > $@

$(POWER_DIR)/obj/miq_tb_gates: $(POWER_DIR)/sim/miq.v $(POWER_DIR)/sim/miq_tile.v $(POWER_BENCH) $(POWER_MODELS) tb/miq_tb_tests.svh tb/miq_tb_directed.svh
	verilator --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MODDUP \
		--top-module miq_tb -Itb -Irtl --Mdir $(POWER_DIR)/obj -o miq_tb_gates -j $(POWER_CORES) \
		-MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
		$(POWER_BENCH) $(POWER_DIR)/sim/miq.v $(POWER_DIR)/sim/miq_tile.v $(POWER_MODELS) \
		> $(POWER_DIR)/build.log 2>&1 || { grep -E '%Error|error:' $(POWER_DIR)/build.log | head; exit 1; }

# The SAIF writer counts the window's toggles and high time from the call of $$dumpvars, but
# gives the duration from time zero, so the duration is set to the window's length here. It also
# writes each package as a scope beside the bench, which the SAIF reader of OpenSTA refuses, so
# only the bench's scope is kept.
$(POWER_DIR)/%.saif: $(POWER_DIR)/obj/miq_tb_gates
	rm -f $@ $(POWER_DIR)/$*.log
	timeout 7200 $< +test=$* +period_ns=$(POWER_PERIOD) +saif=$@.raw > $(POWER_DIR)/$*.log 2>&1 || true
	@if grep -q '^BENCH FAIL' $(POWER_DIR)/$*.log; then grep '^BENCH FAIL' $(POWER_DIR)/$*.log; exit 1; fi
	@grep -q '^ACTIVITY to_ns' $(POWER_DIR)/$*.log || { echo "$*: the measured window did not close"; tail -5 $(POWER_DIR)/$*.log; exit 1; }
	@grep -q '^(TIMESCALE 1ps)$$' $@.raw || { echo "$*: the SAIF is not in ps"; exit 1; }
	@duration=$$(awk '$$2 == "from_ns" { from = $$3 } $$2 == "to_ns" { to = $$3 } END { printf "%.0f", (to - from) * 1000 }' $(POWER_DIR)/$*.log); \
		awk -v duration=$$duration '/^\(DURATION / { print "(DURATION " duration ")"; next } \
			/^ \(INSTANCE / { scope = $$2 } /^[^ ]/ || scope == "miq_tb" { print }' $@.raw > $@; \
		grep -q "^(DURATION $$duration)$$" $@ || { echo "$*: duration not set"; exit 1; }; \
		[ "$$(grep -c '^ (INSTANCE' $@)" = 1 ] && grep -q '^  (INSTANCE dut$$' $@ || { echo "$*: no scope miq_tb/dut"; exit 1; }; \
		rm -f $@.raw; \
		grep -E '^(ACTIVITY|FIGURE)' $(POWER_DIR)/$*.log

power-activity: $(addprefix $(POWER_DIR)/,$(addsuffix .saif,$(POWER_WORKLOADS))) ## activity of the final netlists over the virus and workload windows (SAIF)

power-table: power-activity ## power at FF of tile, top and block on the virus and the workload, into build/power/power_table.rst
	FLOW_HOME=$(FLOW_HOME) POWER_TILE=$(POWER_TILE_RESULTS)/6_final.v POWER_TOP=$(POWER_TOP_RESULTS)/6_final.v \
	POWER_TILE_SPEF=$(POWER_TILE_SPEF) POWER_TOP_SPEF=$(POWER_TOP_SPEF) POWER_DIR=$(POWER_DIR) \
	POWER_WORKLOADS="$(POWER_WORKLOADS)" POWER_RUN="$(POWER_RUN)" POWER_REPORT=$(POWER_DIR)/power_table.rst \
		timeout 3600 sta -no_init -exit scripts/power_table.tcl > $(POWER_DIR)/power_table.log 2>&1; \
	grep -E '^(FIGURE|POWER TABLE|no )' $(POWER_DIR)/power_table.log; \
	grep -q '^POWER TABLE PASS' $(POWER_DIR)/power_table.log
