# Top: spine, page banks, crossbar, AXI4 master, APB port and four partitions

MUB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MUB_SCRIPTS := $(MUB_ROOT)/flow/scripts
MUB_PART_VIEWS ?= $(MUB_ROOT)/build/flow/mub_part/results/asap7/mub_part/base

export DESIGN_NAME = mub_top
export DESIGN_NICKNAME = mub_top
export PLATFORM = asap7

export VERILOG_FILES ?= $(filter-out %/mub_part.sv,$(wildcard $(MUB_ROOT)/rtl/*.sv))
export SDC_FILE ?= $(MUB_ROOT)/flow/constraints/mub_top.sdc

# The flow leaves scan_en free, so that shift paths get hold repair too.
export SCAN_EN_FREE = 1

# The partition is a block here, seen through its abstract. The 256x64
# Liberty only lets synthesis read the partition's SRAM wrapper, which the
# top never instantiates.
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(MUB_PART_VIEWS)/mub_part.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MUB_PART_VIEWS)/mub_part_slow.lib \
  $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

export ASAP7_USE_VT = LVT RVT SLVT

export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MUB_PART_VIEWS)/mub_part_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MUB_PART_VIEWS)/mub_part_fast.lib

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Cells keep their module's name, which the placement guides follow.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_CANONICALIZE_TCL = $(MUB_SCRIPTS)/synth_keep_top.tcl
export MUB_PARITY_CELLS = $(MUB_SCRIPTS)/parity_cells.v

# Floorplan
# The AXI4 pins stand in the north channel on M3, M5 and M7, which needs
# 12 um for 410 pins. The channel is at most this wide: the east partitions
# start on the last 0.048 um grid line within it, 11.96 um from the west
# ones at a partition width of 223.0 um. Rounding up had given 12.008 um in
# run top-outline, over the requirements' 12 um.
export MUB_CHANNEL = 12

# Corridors of 26 um instead of the first cut's 20. Over a bank only M6 runs
# horizontally, and the cut over the west bank of the third pair carries
# about 2,200 nets. With 20 um corridors it offers 1,910 M4 and M6 tracks
# after the router's quarter off, and with 26 um 2,220.
export MUB_CORRIDOR = 26
# The banks of a pair stand back to back with their keep-outs between them,
# and each bank's registers in a strip of MUB_BANK_STRIP um beside its pins.
export MUB_BANK_CHANNEL = 4
export MUB_BANK_STRIP = 12

# Half width of the M7 band over the middle of each partition row that is
# kept free of straps for the AXI and APB signals
export MUB_M7_BAND = 16
export PRE_FLOORPLAN_TCL = $(MUB_SCRIPTS)/outline_top.tcl
export FOOTPRINT_TCL = $(MUB_SCRIPTS)/pins_top.tcl
export POST_FLOORPLAN_TCL = $(MUB_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(MUB_SCRIPTS)/macros_top.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MUB_SCRIPTS)/pdn_top.tcl
export POST_PDN_TCL = $(MUB_SCRIPTS)/pdn_band.tcl

# Placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export POST_GLOBAL_PLACE_TCL = $(MUB_SCRIPTS)/guides_top.tcl
# The banks' keep-out (MACRO_ROWS_HALO_X), which the bank strips start beyond
export MUB_BANK_KEEPOUT = 2

# Nine scan chains, eight of them through the partitions' own two, stitched
# by location once the guides have moved the units
export PRE_RESIZE_TCL = $(MUB_SCRIPTS)/resize_top.tcl
export MUB_SCRIPTS_DIR = $(MUB_SCRIPTS)

# Clock tree
# The bank SRAMs leave the net before the tree builder and join the register
# tree after it. The spine's flops form one tree per region between the bank
# pairs, under a trunk built by script that also feeds the partition pins
# and the bus-stage gates. The constraints are read again before repair,
# since the port budgets follow the tree.
# The flow's timing summaries at each stage take minutes at this size; the
# probes and sign-off give the figures instead.
export SKIP_REPORT_METRICS = 1
export CTS_CLUSTER_SIZE = 12
export CTS_CLUSTER_DIAMETER = 20
export PRE_CTS_TCL = $(MUB_SCRIPTS)/cts_top.tcl
export POST_CTS_TCL = $(MUB_SCRIPTS)/post_cts_top.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10
# Cell of the trunk, its taps and the region roots (cts_top.tcl)
export MUB_CTS_TRUNK_BUFFER = BUFx24_ASAP7_75t_L
# The partitions' flops sit this far behind their clock pin (ps, SS and FF).
export MUB_PART_CLOCK_LATENCY = 197 128
# Scale on every layer's R and C for the tree balance on the trial route
export MUB_CLOCK_WIRE_SCALE = 0.85

# Min port delays take the fast corner's neighbour window, as sign-off does
# where hold binds. With the slow window the flow bought hold buffers on the
# AXI4 inputs that cost their setup at SS.
export FLOW_HOLD_ROLE = fast

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(MUB_SCRIPTS)/routing_layers_top.tcl
# The clock tree stage routes a trial of the same layers, where the flow's
# own layer settings are not set.
export MUB_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)

# Finishing
# The ECO on the routed top repairs slew, then setup and hold, with a few ps
# to spare against sign-off's own extraction.
# The flow's extraction of the routed top equals sign-off's, so only the
# nets that a round adds need a slew margin. At 20%, the first round of
# top-outline took 1,219 pins within a fifth of the limit for misses where
# the extraction had 26, and its 1,270 buffers made setup look 105 ps short
# on their estimated nets.
export MUB_ECO_MARGIN = 5
export MUB_ECO_SLEW_MARGIN = 5
export MUB_ECO_GATE_OFFSET = 15

# Clock pins slower than sign-off's limit at the typical corner get a buffer.
# The slow corner is the one loaded, and it runs a few ps above typical.
export MUB_ECO_CLOCK_SLEW = 60
# A sink that already has a buffer of its own gets this one instead.
export MUB_ECO_SINK_BUFFER = BUFx12f_ASAP7_75t_R
# Leaf buffers of registers that miss setup may become these flavours.
export MUB_ECO_SKEW_CELLS = BUFx24_ASAP7_75t_R
# Setup misses beyond the margin that a leaf swap may take on, in ps
export MUB_ECO_SKEW_REACH = 15
# Leaf buffers of port registers late against the mean may become these.
export MUB_ECO_FAST_CELLS = BUFx24_ASAP7_75t_SL

# New nets are estimated at the platform's resistance and 1.1 times its
# capacitance, the median of sign-off's extraction over the placement
# estimate of the previous top's nets. The 1.4 and 1.8 of the previous top,
# fitted to its worst routed nets, flagged 1,323 pins of which 187 missed.
export MUB_ECO_WIRE_SCALE = 1 1.1
# Hold repair estimates new nets on the platform's own wires, on which they
# come out no slower than routed.
export MUB_ECO_HOLD_WIRE_SCALE = 1 1
# Buffer for loads whose routed net still misses the slew limit
# (eco_slew_top.tcl)
export MUB_ECO_SLEW_BUFFER = BUFx12f_ASAP7_75t_R

# Clock balance (eco_clock_top.tcl), in ps: the spine's sinks are brought
# within 85 ps (plus derate) of the latest, the partition pins within half a
# stage of each other. A stage is one BUFx24 driving another, 27.5 ps late
# at SS and 15.4 ps early at FF in the sign-off reports of top-route-grid.
# A driver among the latest 30 ps, with over 25 ps of wire at its input, is
# fed again from a level up.
export MUB_ECO_CLOCK_BUFFER = BUFx24_ASAP7_75t_L
export MUB_ECO_SKEW = 85
export MUB_ECO_CLOCK_STEP = 27.5 15.4
export MUB_ECO_LATE_WINDOW = 30
export MUB_ECO_WIRE_DELAY = 25
# Root buffers at a row end beside a macro move this far along the row (um).
export MUB_ECO_ROW_END_SHIFT = 7

export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(MUB_PART_VIEWS)/mub_part_typical.lib
export PRE_FINAL_REPORT_TCL = $(MUB_SCRIPTS)/final_top.tcl
export ADDITIONAL_GDS = $(MUB_PART_VIEWS)/6_final.gds

# Last repair
# After the ECO rounds (eco_last_top.tcl), on their extraction, in ps:
# drivers over MUB_LAST_SLEW_TARGET are sized up; the Liberty limit is 320.
# The target leaves room for the reroute of the resized cells' nets: in a
# trial on the second round of top-outline it took 59 drivers, the 20 over
# the limit among them, from up to 348 ps to at most 266 ps.
export MUB_LAST_SLEW_TARGET = 290
# Endpoints with less hold than this at either window get a buffer ahead of
# them, up to three in turn, while setup at the slow window keeps the room.
# A BUFx2 gives about 25 ps at SS; an HB4xp67 took 100 ps of setup.
export MUB_LAST_HOLD_MARGIN = 5
# A partition's pins take 15: its timing view read hold at its inputs up to
# 8.5 ps better at FF than flat timing (top-outline, second round).
export MUB_LAST_PART_HOLD_MARGIN = 15
export MUB_LAST_HOLD_TRIES = 3
export MUB_LAST_HOLD_CELL = BUFx2_ASAP7_75t_R
export MUB_LAST_SETUP_ROOM = 20
export MUB_LAST_HOLD_FALLBACK = BUFx2_ASAP7_75t_SL
