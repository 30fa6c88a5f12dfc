# Sort-and-merge partition, hardened once and placed four times in mub_top

MUB_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
MUB_SCRIPTS := $(MUB_ROOT)/flow/scripts

export DESIGN_NAME = mub_part
export DESIGN_NICKNAME = mub_part
export PLATFORM = asap7

export VERILOG_FILES ?= $(wildcard $(MUB_ROOT)/rtl/*.sv)
export SDC_FILE ?= $(MUB_ROOT)/flow/constraints/mub_part.sdc

# The flow leaves scan_en free, so that shift paths get hold repair too.
export SCAN_EN_FREE = 1

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# The first Vt named gives the flops and clock buffers. SLVT came to 18% of
# the placed cells, against a limit of 35%.
export ASAP7_USE_VT = LVT RVT SLVT

# The SRAM Liberty is typical only, so it stands in both corners.
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
export CORNER = WC
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
export ABC_AREA = 0

# Floorplan
# The routed cells and taps of part-eco-slew (4,162 um2) over its synthesized
# cells with their scan twins (3,726 um2). The width makes the top about 1.5
# times as wide as tall (doc/plan.rst).
export MUB_UTILIZATION = 0.54
export MUB_ROUTED_FACTOR = 1.117
export MUB_DIE_WIDTH = 223
export MUB_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(MUB_SCRIPTS)/outline_part.tcl
export FOOTPRINT_TCL = $(MUB_SCRIPTS)/pins_part.tcl
export POST_FLOORPLAN_TCL = $(MUB_SCRIPTS)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(MUB_SCRIPTS)/macros_part.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(MUB_SCRIPTS)/pdn_part.tcl

# Placement
export PLACE_DENSITY = 0.60
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Two scan chains, stitched by location before the resizer, which then
# buffers the long scan wires
export PRE_RESIZE_TCL = $(MUB_SCRIPTS)/scan_stitch.tcl

# Clock tree
# The tree is built on the registers alone. The SRAM clock pins join it
# afterwards, and the constraints are read again before repair, because the
# port budgets follow the tree's mean arrival.
export PRE_CTS_TCL = $(MUB_SCRIPTS)/cts_part.tcl
export POST_CTS_TCL = $(MUB_SCRIPTS)/post_cts_part.tcl
export SKIP_CTS_REPAIR_TIMING = 1

# Flat timing reads hold inside the partition 4 to 6 ps worse than this
# flow does, so hold is repaired to 10 ps.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 10

# Finishing
# Loads whose slew on the extracted wires of the routed database exceeds
# 300 ps, 20 ps under Liberty's limit, get a buffer placed among them.
export MUB_ECO_MAX_SLEW = 300
export MUB_ECO_BUFFER = BUFx6f_ASAP7_75t_L
