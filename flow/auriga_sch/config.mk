# Top level

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_SCRIPTS := $(PROJECT_ROOT)/flow/scripts

# Build folder of the speed grade. Every grade shares the kit copy.
BUILD_DIR ?= build

export DESIGN_NAME = auriga_sch
export DESIGN_NICKNAME = auriga_sch
export PLATFORM = asap7
export PLATFORM_DIR ?= $(PROJECT_ROOT)/build/kit/asap7

# Netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/$(BUILD_DIR)/synth/auriga_sch.v
export SDC_FILE ?= $(PROJECT_ROOT)/constraints/auriga_sch_func.sdc

# Slow corner, every threshold the netlist uses
export CORNER = WC
export ASAP7_USE_VT ?= LVT RVT SLVT

# Macros and the placed shard's abstract
export TOP_BLOCK = sch_shard
export TOP_BLOCK_CLOCK = sched_clk
export TOP_BLOCK_ALIGN_PS = 12
export TOP_BLOCK_ALIGN_CELL = BUFx6f_ASAP7_75t_R
export SHARD_VIEWS ?= $(PROJECT_ROOT)/$(BUILD_DIR)/layout/sch_shard
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(SHARD_VIEWS)/sch_shard.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(SHARD_VIEWS)/sch_shard_slow.lib

# Floorplan
include $(FLOW_SCRIPTS)/top_outline.mk
export TOP_CORE_MARGIN = 1.08
export TOP_BUS_STAGES = *u_pbus.stage1* 1 *u_pbus.stage2* 3
TOP_OUTLINE := $(shell python3 $(FLOW_SCRIPTS)/outline.py top \
    --block-lef $(SHARD_VIEWS)/sch_shard.lef --block $(TOP_BLOCK) --count $(TOP_SHARDS) \
    --channel $(TOP_CHANNEL) --end-cap $(TOP_END_CAP) --north $(TOP_NORTH) --south $(TOP_SOUTH) \
    --margin $(TOP_CORE_MARGIN))
ifneq ($(words $(TOP_OUTLINE)),8)
$(error top outline failed: $(TOP_OUTLINE))
endif
export DIE_AREA = $(wordlist 1,4,$(TOP_OUTLINE))
export CORE_AREA = $(wordlist 5,8,$(TOP_OUTLINE))

export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_SKIP_PATTERN = *u_rst_sync.stage1*
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_macros.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 0.54
export MACRO_PLACE_HALO = $(MACRO_ROWS_HALO_X) $(MACRO_ROWS_HALO_Y)
export PDN_TCL = $(FLOW_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL = $(FLOW_SCRIPTS)/check_grid.tcl
export GRID_PIN_LAYER = M9
export TOP_STACK_PITCH = 5.4
export TOP_STACK_WIDTH = 0.576
export TOP_SHARD_STRAP_OFFSET = 2.2
export TOP_FIFO_STRAP_PITCH = 2.7
export TOP_MESH_PITCH = 10.8
export TOP_MESH_WIDTH = 4.0

# Fill M8, which carries no signal, with straps as tight as the spacing table lets them stand,
# because the FIFO memories in the end caps draw their current along M8 from the nearest bumps
export TOP_ROW_MESH_PITCH = 5.4
export TOP_ROW_MESH_WIDTH = 1.7

# Pins
export PRE_IO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/top_pins.tcl
export IO_PLACER_H = M6
export IO_PLACER_V = M5

# Placement
export PLACE_DENSITY = 0.60
# Place for wire length and routes alone. Timing-driven placement buffered and weighted the request
# crossbar's picks into channel 2 and the north strip until global routing overflowed there at both
# grades (runs/top_route_3.rst). The repairs after placement, the tree and global routing take the
# timing back.
export GPL_TIMING_DRIVEN = 0
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/global_place_done.tcl
export SCAN_CHAINS = sched_clk:9:0 bus_clk:2:9
export SCAN_BLOCK_CHAINS = sch_shard:8:11
export SCAN_CHAIN_LIMIT = 600
export SCAN_PORTS_AT_CHAINS = 1

# Spare cells, a group wherever logic lies farther than the reach from one (the plan, section Spare cells).
# The bus stages get groups of their own on bus_clk.
export SPARE_KINDS = logic bus
export SPARE_VT = R
# The plan's reach is 16 um. Groups aim 2.5 um inside it, since repair and legalization moved a top
# cell 2.5 um farther from its group in one run (16.5 um at an aim of 14 um).
export SPARE_REACH = 13.5
export SPARE_LOGIC_CELLS = *
# Groups serve the synthesized logic. The buffers that placement adds on ports and long wires
# are left out, because a functional change does not start there.
export SPARE_BUFFERS = input* output* rebuffer* split* load_slew* max_length* remap* wire*
export SPARE_LOGIC_EXCLUDE = *u_pbus.stage* $(SPARE_BUFFERS)
export SPARE_LOGIC_CLOCK = sched_clk
export SPARE_LOGIC_GROUP = DFFHQNx1 AND2x2 AND2x2 INVx1 INVx1 BUFx2 NAND2xp5 NOR2xp33 OR2x2 AOI21xp5 \
    OAI21xp5 AO21x1 XOR2xp5
export SPARE_BUS_CELLS = *u_pbus.stage*
export SPARE_BUS_CLOCK = bus_clk
export SPARE_BUS_GROUP = DFFHQNx1 DFFHQNx1 INVx1 BUFx2

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Timing repair after placement, at the slow and the fast corner
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(SHARD_VIEWS)/sch_shard_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                        $(SHARD_VIEWS)/sch_shard_fast.lib
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                           $(SHARD_VIEWS)/sch_shard_typical.lib
export HOLD_SLACK_MARGIN = 10

# Repair setup after the tree with a margin, because the port paths into the crossbars lost about
# 150 ps from placement estimates to global routes in one run. The repair on global routes aims
# at zero: with a margin of 10 ps it grew the cells by 26% and was taken back.
export SETUP_SLACK_MARGIN = 100
export GRT_SETUP_SLACK_MARGIN = 0
export SCAN_ENABLE_PORT = scan_en
export PORT_BUFFER_CELL = BUFx2_ASAP7_75t_R

# Clock trees
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -repair_clock_nets -max_skew 20
export MEMORY_CLOCK_KEEP = 1
export CLOCK_WIRE_LAYER = M5
export MACRO_CLOCK_PINS = fakeregfile_128x64/wclk fakeregfile_128x64/rclk

# Global and detailed routing. The flow's design repair on the global routes is left out, because
# its buffering of the nets over the shards (20,605 buffers in one run) overflowed the north strip,
# and timing alone is repaired there.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/grt_repair.tcl
export PRE_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_gate.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/route_eco.tcl
# Hold buffers go from paths within 40 ps of setup, judged on sign-off's extraction of the routed
# layout (route_eco.tcl). Each keeps at least 40 ps of hold, twice the largest hold buffer's delay
# at FF.
export ROUTE_ECO_SETUP_MARGIN = 40
export ROUTE_ECO_HOLD_ROOM = 40
# After those changes, nets that the router leaves with violations are routed again (route_clean.tcl)
export ROUTE_CLEAN_ROUNDS = 3
# The top enters detailed routing up to 100 ps behind, because its worst paths start at the core
# ports (55% of the period outside) or cross the die in the crossbars, and no layout setting closes
# them. From the gate's reading on the global routes to extraction, setup gained 75 ps at 893 MHz
# (-27.8 to +47.6 ps) and 109 ps at 950 MHz (-93.6 to +15.2 ps) in the runs with spare cells.
export ROUTE_SETUP_LIMIT = 100

# Final report and stream, with the routed shard merged in
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/layer_rc.tcl
export MESH_LAYER_RESISTANCE = M8 8.4e-3 M9 8.9e-3
export MESH_LAYER_CAPACITANCE = 1.4e-1
export POST_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/final_report.tcl
export ADDITIONAL_GDS = $(SHARD_VIEWS)/final/sch_shard.gds
export GDS_ALLOW_EMPTY = fake.*
