# Shavano-MIQ top level: eight miq_tile macros and the band logic

MIQ_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))../..)
MIQ_FLOW := $(MIQ_ROOT)/flow/miq
MIQ_FLOW_LIB := $(MIQ_ROOT)/flow/lib

export DESIGN_NAME     = miq
export DESIGN_NICKNAME = miq
export PLATFORM        = asap7

# tile views, written by the tile's flow
TILE_VIEWS ?= $(MIQ_ROOT)/build/miq_tile/results/asap7/miq_tile/base
ifeq ($(TILE_VIEWS_EARLY),1)
export TILE_LEF       = $(TILE_VIEWS)/miq_tile_early.lef
export TILE_LIB_SLOW  = $(TILE_VIEWS)/miq_tile_slow_4_cts.lib
export TILE_LIB_FAST  = $(TILE_VIEWS)/miq_tile_fast_4_cts.lib
else
export TILE_LEF       = $(TILE_VIEWS)/miq_tile.lef
export TILE_LIB_SLOW  = $(TILE_VIEWS)/miq_tile_slow.lib
export TILE_LIB_FAST  = $(TILE_VIEWS)/miq_tile_fast.lib
endif
# Before the tile has views (as in CI), synthesis takes the tile's ports from TILE_PORTS, its port
# list cut from the RTL by mk/top.mk, as a black box. Once the views exist the Liberty cell stands
# for it instead, because Yosys refuses a module that is both.
export ADDITIONAL_LEFS = $(wildcard $(TILE_LEF))
export ADDITIONAL_GDS  = $(wildcard $(TILE_VIEWS)/6_final.gds)
export ADDITIONAL_LIBS = $(wildcard $(TILE_LIB_SLOW))
TILE_RTL = $(if $(ADDITIONAL_LIBS),,$(TILE_PORTS))

# synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(MIQ_ROOT)/rtl/miq_pkg.sv $(TILE_RTL) \
                            $(filter-out $(MIQ_ROOT)/rtl/miq_pkg.sv $(wildcard $(MIQ_ROOT)/rtl/miq_tile*.sv), \
                              $(sort $(wildcard $(MIQ_ROOT)/rtl/*.sv)))
export SYNTH_BLACKBOXES   = miq_tile
export SDC_FILE           = $(MIQ_ROOT)/constraints/miq_func.sdc
export BLOCK_SDC          = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 1111
export CORNER             = WC
export ASAP7_USE_VT      ?= LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(wildcard $(TILE_LIB_SLOW))
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(wildcard $(TILE_LIB_FAST))
export LAYER_PARASITICS_FILE = $(MIQ_FLOW)/setup.tcl

# floorplan
export DIE_AREA  = 0 0 288 336
export CORE_AREA = 0.972 1.08 287.028 334.8
# thermal keep-out, 14 x 14 um on the bump site at (72, 168)
export MIQ_KEEPOUT = 65 161 79 175
export MACRO_PLACEMENT_TCL = $(MIQ_FLOW)/floorplan.tcl
export MACRO_PLACE_HALO    = 2 2
# Rows stop 3.3 um beside a tile, so the channel between the columns keeps 5.35 um for the
# repeaters of the buses that run north and south.
export MACRO_ROWS_HALO_X   = 3.3
# Above and below a tile the rows stop 0.3 um beyond the grid's 2 um halo around it. With 2 um
# the outer rail of the last row fell inside that halo and was left out, and the cells of that
# row hung on their neighbours' M1 pins (top-r5: 11.7% of static drop on VDD).
export MACRO_ROWS_HALO_Y   = 2.3
export IO_CONSTRAINTS      = $(MIQ_FLOW)/pins.tcl
export FLOW_LIB            = $(MIQ_FLOW_LIB)
export POST_FLOORPLAN_TCL  = $(MIQ_FLOW)/scan_swap.tcl
export PDN_TCL             = $(MIQ_FLOW)/pdn.tcl
export POST_PDN_TCL        = $(MIQ_FLOW)/pdn_keepout.tcl

# placement
export PLACE_DENSITY = 0.55
# The event registers stand at the center band's ends, as the plan has them (flow/miq/event_fence.tcl)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(MIQ_FLOW)/event_fence.tcl
export POST_GLOBAL_PLACE_TCL = $(MIQ_FLOW)/scan.tcl
# Each bus that crosses a tile gets its driver planned before design repair: a strong buffer at
# the edge of the band that the crossing leaves (flow/miq/bus_repeaters.tcl)
export PRE_RESIZE_TCL        = $(MIQ_FLOW)/bus_repeaters.tcl
# Repair buffers on the buses can land over a tile, up to 33 um from the nearest row, which is
# beyond the legalizer's default reach (the first trial failed on one such buffer).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}

# clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export PRE_CTS_TCL            = $(MIQ_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Repeater chains to the clock pins of the tiles that face the outer bands, built before the tiles
# are balanced (clock_balance.tcl, far_pins). Off: they bring the clock slew at those tiles' first
# cells from 158.9 to 22.0 ps, which flat timing needs (its 30 ps limit), but the routed top that
# they give has not closed through its ECO steps: -29.6 ps of setup at SS in run top-r19, and
# -16.8 ps in run top-r21 with the route ECO timing its changes by their extracted wires, where
# top-r20, without them, signs off at +1.79 ps (runs/top-r19.rst, runs/top-r21.rst).
export CLOCK_FAR_PINS ?= 0
# balances the port registers' latency (flow/miq/clock_balance.tcl), then sets the port budgets
# against the tree and repairs timing
export POST_CTS_TCL           = $(MIQ_FLOW)/post_cts.tcl
# top-r5 missed hold by 4.8 ps at FF once extracted with 10 ps of margin in the flow
export HOLD_SLACK_MARGIN      = 20
# top-r10 lost 41 ps of setup between the flow's global route and sign-off's extraction, so
# repair aims beyond zero
export SETUP_SLACK_MARGIN     = 20
# Timing repair's pin swaps and gate cloning move loads off a net without asking whether the net
# is dont_touch, as the planned crossings are (ODB-0372 in the tree's repair on a trial run)
export SKIP_PIN_SWAP          = 1
export SKIP_GATE_CLONING      = 1

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
# M7 over the tiles and the power-only M8 in global routing (see the hook)
export PRE_GLOBAL_ROUTE_TCL  = $(MIQ_FLOW)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(MIQ_FLOW)/global_route_post.tcl
# Detailed routing stops after 20 iterations. In top-r14 about 20 violations were left from the
# 17th iteration on, all M6 shorts at the outer edge of the routing halo beside the channel between
# the columns; the last 47 iterations (1 h 40 min) cleared 4 of them, and the resize-and-reroute
# ECO (flow/lib/route_eco.tcl), which routes the nets of 5_route_drc.rpt again, cleared the rest.
export DETAILED_ROUTE_END_ITERATION = 20

# reports
export SKIP_REPORT_METRICS = 1
