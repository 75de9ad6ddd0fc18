# Row tile miq_tile on ASAP7, run through ORFS by mk/tile.mk

export DESIGN_NAME     = miq_tile
export DESIGN_NICKNAME = miq_tile
export PLATFORM        = asap7

TILE_ROOT := $(abspath $(dir $(DESIGN_CONFIG))../..)
TILE_FLOW := $(TILE_ROOT)/flow/miq_tile
FLOW_LIB  := $(TILE_ROOT)/flow/lib

# sources and constraints
export VERILOG_FILES = $(TILE_ROOT)/rtl/miq_pkg.sv $(TILE_ROOT)/rtl/miq_clock_gate.sv \
                       $(sort $(wildcard $(TILE_ROOT)/rtl/miq_tile*.sv))
export SDC_FILE      = $(TILE_ROOT)/constraints/miq_tile.sdc
export BLOCK_SDC     = $(SDC_FILE)
export FLOW_LIB

# synthesis
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# read only when the typical timing view is written
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# floorplan
# The outline is a 2:1 rectangle. Its core, 0.54 um in from every edge so
# that the outer rails keep their vias and the pins stay clear of the M5
# stripes, holds the routed tile's cells at 52% of its area. At 96 entries
# the RTL synthesizes to 3,012.9 um2 with 2,736 DFFHQNx1, and SDFHx1 adds
# 0.0729 um2 a flop, so 3,212.3 um2; the routed tile-r7 held 3,411 um2 of
# cells (47.9% of a 119.88 x 59.40 um core), 6.2% over that, so its core
# is sized for 3,411 um2 / 0.52 = 6,560 um2: 116.10 x 58.05 um, core
# 115.02 x 56.97 um (211 rows, 2,130 sites).
export DIE_AREA       = 0 0 116.10 58.05
export CORE_AREA      = 0.54 0.54 115.56 57.51
export FOOTPRINT_TCL  = $(TILE_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(TILE_FLOW)/floorplan.tcl
export PDN_TCL        = $(TILE_FLOW)/pdn.tcl

# placement
export PLACE_DENSITY          = 0.60
export POST_GLOBAL_PLACE_TCL  = $(TILE_FLOW)/scan.tcl

# clock tree
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
# The builder's own clustering (20 sinks within 50 um) left leaves of tile-r6 at 70.6 ps of
# slew at TT against the 60 ps limit, so leaves take fewer sinks over a shorter span.
export CTS_CLUSTER_SIZE       = 16
export CTS_CLUSTER_DIAMETER   = 25
export PRE_CTS_TCL            = $(TILE_FLOW)/cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_LIB)/post_cts.tcl
export HOLD_SLACK_MARGIN      = 10
# The first routed tile lost 37 ps of setup from global route to extraction,
# on the row write select trees, so repair aims that far beyond zero.
export SETUP_SLACK_MARGIN     = 40
# Routed tiles left scan, write-select and grant payload nets over the 320 ps slew
# limit at SS once extracted (40 pins in tile-r6 with a margin of 20%), so design
# repair keeps a third in hand.
export SLEW_MARGIN            = 30
export CAP_MARGIN             = 30

# routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# reports
export SKIP_REPORT_METRICS = 1
