# Shard partition

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Build folder of the speed grade. Every grade shares the kit copy.
BUILD_DIR ?= build

export DESIGN_NAME = sch_shard
export DESIGN_NICKNAME = sch_shard
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/kit/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/$(BUILD_DIR)/synth/sch_shard.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/sch_shard_func.sdc

# Slow corner, every threshold the netlist uses
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
include $(FLOW_SCRIPTS)/top_outline.mk
export SHARD_UTILIZATION = 52
export SHARD_MIN_CORE_HEIGHT = 140
export SHARD_CORE_MARGIN = 1.08
export SHARD_PLACE_GROWTH ?= 1.054
export SHARD_TAP_DISTANCE = 50
export SHARD_ROW_SEGMENTS = 2
# Core fixed at RTL freeze, so that every speed grade keeps the released outline
export SHARD_FROZEN_CORE = 69.822 154.98
SHARD_OUTLINE := $(shell python3 $(FLOW_SCRIPTS)/outline.py shard --core $(SHARD_FROZEN_CORE) \
    --netlist $(SYNTH_NETLIST_FILES) --platform $(PLATFORM_DIR) \
    --utilization $(SHARD_UTILIZATION) --min-core-height $(SHARD_MIN_CORE_HEIGHT) \
    --margin $(SHARD_CORE_MARGIN) --growth $(SHARD_PLACE_GROWTH) \
    --tap-distance $(SHARD_TAP_DISTANCE) --row-segments $(SHARD_ROW_SEGMENTS) \
    --aspect $(TOP_ASPECT) --count $(TOP_SHARDS) --channel $(TOP_CHANNEL) --end-cap $(TOP_END_CAP) \
    --north $(TOP_NORTH) --south $(TOP_SOUTH) \
    --vt $(patsubst %VT,%,$(firstword $(ASAP7_USE_VT))))
ifneq ($(words $(SHARD_OUTLINE)),8)
$(error shard outline failed: $(SHARD_OUTLINE))
endif
export DIE_AREA = $(wordlist 1,4,$(SHARD_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(SHARD_OUTLINE))

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/shard_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export SHARD_COLUMN_SOUTH = 3.24
export SHARD_COLUMN_NORTH = 12
export SHARD_LINK_NORTH = 3.24
export SHARD_LINK_CHANNEL = 8
export PDN_TCL = $(FLOW_SCRIPTS)/shard_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl
export GRID_PIN_LAYER = M5
export SHARD_STRAP_PITCH = 5.4

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/shard_pins.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SCAN_CHAINS = sched_clk:8:0
export SCAN_CHAIN_LIMIT = 600

# Spare cells, a group wherever logic lies farther than the reach from one (the plan, section Spare cells)
export SPARE_KINDS = logic
export SPARE_VT = R
# The plan's reach is 16 um. Groups aim 2 um inside it, since repair and legalization moved a shard
# cell at most 1.1 um farther from its group in the runs with spare cells.
export SPARE_REACH = 14
export SPARE_LOGIC_CELLS = *
# Groups serve the synthesized logic. The buffers that placement adds on ports and long wires
# are left out, because a functional change does not start there.
export SPARE_BUFFERS = input* output* rebuffer* split* load_slew* max_length* remap* wire*
export SPARE_LOGIC_EXCLUDE = $(SPARE_BUFFERS)
export SPARE_LOGIC_CLOCK = sched_clk
export SPARE_LOGIC_GROUP = DFFHQNx1 AND2x2 AND2x2 INVx1 INVx1 BUFx2 NAND2xp5 NOR2xp33 OR2x2 AOI21xp5 \
    OAI21xp5 AO21x1 XOR2xp5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M5

# Timing repair after placement, at the slow and the fast corner
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10
# Give slack beyond each repair's target back as area, which holds the 950 MHz shard to its
# utilization band with the spare cells in
export LAYOUT_REPAIR_SETTINGS = $(PROJECT_ROOT)/tools/repair_settings.tcl
export SCAN_ENABLE_PORT = scan_en
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# Clock tree
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -repair_clock_nets -max_skew 20
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_PINS = fakeram_256x64/clk fakeregfile_128x64/wclk fakeregfile_128x64/rclk

# Global and detailed routing
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_design.tcl
export GRT_DESIGN_MARGIN = 10
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_gate.tcl
export ROUTE_SETUP_LIMIT = 15
# Nets that the router leaves with violations are routed again from scratch, at most three rounds:
# at 950 MHz one write-data net of three context memories kept five spacing faults at a memory pin
# after the router's last round, and routed clean in one round of its own
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_clean.tcl
export ROUTE_CLEAN_ROUNDS = 3

# Final report and stream
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
export GDS_ALLOW_EMPTY = fake.*
