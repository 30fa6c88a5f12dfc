# Physical flow of mub_part and mub_top on OpenROAD-flow-scripts

FLOW_HOME ?= /opt/orfs/flow
ROOT := $(abspath $(CURDIR)/..)
BUILD ?= $(ROOT)/build/flow
SCRIPTS := $(CURDIR)/scripts
NUM_CORES := 8

# The platform sets its own list, so ours must come on the command line.
# DFFHQx4 and DFFLQx4 have no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQx4*

# The partition's own modules, so that a change in the top's RTL leaves the
# partition as it is
PART_MODULES := mub_part mub_part_ctrl mub_fill mub_sort mub_merge mub_bufsel mub_sram_256x64
PART_RTL ?= $(patsubst %,$(ROOT)/rtl/%.sv,$(PART_MODULES))
ALL_RTL := $(wildcard $(ROOT)/rtl/*.sv)
PART_SDC ?= $(ROOT)/flow/constraints/mub_part.sdc
# The top sees the partition only through its abstract, whose Liberty has
# none of the RTL's parameters.
TOP_RTL ?= $(filter-out %/mub_part.sv,$(ALL_RTL))
TOP_SDC ?= $(ROOT)/flow/constraints/mub_top.sdc

results = $(BUILD)/$(1)/results/asap7/$(1)/base
stamp = $(BUILD)/$(1)/stamps/$(2)

PART := $(call results,mub_part)
TOP := $(call results,mub_top)

# Partition views that the top reads, defined ahead of the rules that use them
PART_VIEWS := $(PART)/mub_part.lef $(PART)/mub_part_slow.lib $(PART)/mub_part_typical.lib $(PART)/mub_part_fast.lib

# ORFS for one level: level, RTL, SDC
orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/$(1)/config.mk WORK_HOME=$(BUILD)/$(1) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' MUB_PART_VIEWS=$(PART) \
  VERILOG_FILES='$(2)' SDC_FILE=$(3) MUB_SDC=$(3)

# ORFS's run target does not time its session, which the stage wall times
# read from each log (scripts/stage_times.py), so the flow's own timer is
# put in front of OpenROAD for those sessions.
timed_run = OPENROAD_CMD='$$(TIME_CMD) $$(OPENROAD_EXE) -exit $$(OPENROAD_ARGS)'

# Detailed routing of the top runs on more threads than the other stages.
ROUTE_CORES := 12

# Setting lines of one section of config.mk, comments and blank lines left
# out; the lines above the first section belong to synthesis. The dollars
# are doubled twice, since the stamp rule passes through call and eval.
section = awk -v want='$(2)' '/^\# (Synthesis|Floorplan|Placement|Clock tree|Routing|Finishing|Last repair)$$$$/ {s = substr($$$$0, 3)} \
  !/^\#/ && NF && (s == want || (s == "" && want == "Synthesis"))' $(1)/config.mk

# A stage runs again when the content of its inputs changes. Its stamp holds
# a hash of its section of config.mk and its files, and is rewritten only when
# that hash differs, so make sees a new date only then.
# Arguments: level, stage, section, files
define stamp_rule
$(call stamp,$(1),$(2)): FORCE
	@mkdir -p $$(dir $$@)
	@{ $(call section,$(1),$(3)); echo '$(DONT_USE)'; echo $(4); cat $(4); } | sha1sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1) $(2): inputs changed"; fi
endef

.PHONY: FORCE
FORCE:

# Partition
PART_SYNTH_IN := $(PART_RTL) $(PART_SDC)
PART_FLOORPLAN_IN := $(addprefix $(SCRIPTS)/,outline_part.tcl pins_part.tcl scan_replace.tcl macros_part.tcl pdn_part.tcl)
PART_PLACE_IN := $(SCRIPTS)/scan_stitch.tcl

$(eval $(call stamp_rule,mub_part,synth,Synthesis,$(PART_SYNTH_IN)))
$(eval $(call stamp_rule,mub_part,floorplan,Floorplan,$(PART_FLOORPLAN_IN)))
$(eval $(call stamp_rule,mub_part,place,Placement,$(PART_PLACE_IN)))

# ORFS reads a copy of the SDC in the results folder, so the files that it
# sources must be found there too.
$(PART)/1_synth.odb: $(call stamp,mub_part,synth)
	mkdir -p $(PART) && ln -sf $(wildcard $(dir $(PART_SDC))*.tcl) $(PART)/
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) clean_synth
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) synth

$(PART)/2_floorplan.odb: $(PART)/1_synth.odb $(call stamp,mub_part,floorplan)
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-floorplan

$(PART)/3_place.odb: $(PART)/2_floorplan.odb $(call stamp,mub_part,place)
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-place

.PHONY: synth-part floorplan-part place-part
synth-part: $(PART)/1_synth.odb
floorplan-part: $(PART)/2_floorplan.odb
place-part: $(PART)/3_place.odb

# Top
# Synthesis reads only the partition's ports, so it follows the LEF. The
# timing views join the stages from the clock tree on (top_backend.mk).
TOP_SYNTH_IN := $(TOP_RTL) $(TOP_SDC) $(PART)/mub_part.lef $(SCRIPTS)/synth_keep_top.tcl $(SCRIPTS)/parity_cells.v
TOP_FLOORPLAN_IN := $(addprefix $(SCRIPTS)/,outline_top.tcl pins_top.tcl scan_replace.tcl macros_top.tcl pdn_top.tcl pdn_band.tcl)
TOP_PLACE_IN := $(SCRIPTS)/guides_top.tcl $(SCRIPTS)/resize_top.tcl $(SCRIPTS)/scan_stitch.tcl $(PART)/scan_chains.txt

$(eval $(call stamp_rule,mub_top,synth,Synthesis,$(TOP_SYNTH_IN)))
$(eval $(call stamp_rule,mub_top,floorplan,Floorplan,$(TOP_FLOORPLAN_IN)))
$(eval $(call stamp_rule,mub_top,place,Placement,$(TOP_PLACE_IN)))

$(TOP)/1_synth.odb: $(call stamp,mub_top,synth) | $(PART_VIEWS)
	mkdir -p $(TOP) && ln -sf $(wildcard $(dir $(TOP_SDC))*.tcl) $(TOP)/
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) clean_synth
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) synth

$(TOP)/2_floorplan.odb: $(TOP)/1_synth.odb $(call stamp,mub_top,floorplan)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-floorplan

$(TOP)/3_place.odb: $(TOP)/2_floorplan.odb $(call stamp,mub_top,place)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-place

.PHONY: synth-top floorplan-top place-top
synth-top: $(TOP)/1_synth.odb
floorplan-top: $(TOP)/2_floorplan.odb
place-top: $(TOP)/3_place.odb

include part_backend.mk
include top_backend.mk

# Abstract of the partition for the top: its LEF and a Liberty view per
# corner, each written in a session with that corner alone. Until the
# partition is routed, the views come from the placed database.
PART_ABSTRACT_SOURCE ?= 3_place

$(PART_VIEWS) &: $(PART)/$(PART_ABSTRACT_SOURCE).odb $(SCRIPTS)/abstract.tcl
	for corner in slow typical fast; do \
	  $(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) run CORNERS=$$corner MUB_ABSTRACT_SOURCE=$(PART_ABSTRACT_SOURCE) \
	    RUN_SCRIPT=$(SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

.PHONY: abstract-part
abstract-part: $(PART_VIEWS)

# Placed figures: slack at SS and FF, cells, Vt mix and congestion
.PHONY: report-place-part report-place-top
report-place-part: $(PART)/3_place.odb
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) run RUN_SCRIPT=$(SCRIPTS)/report_place.tcl RUN_LOG_NAME_STEM=3_report_place

# The top's report reads the placed database as it stands and builds nothing,
# since its prerequisites reach back through the partition's views.
report-place-top:
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) run RUN_SCRIPT=$(SCRIPTS)/report_place_top.tcl RUN_LOG_NAME_STEM=3_report_place

# Floorplan and scan targets of the placed levels
.PHONY: check-floorplan
check-floorplan: $(PART)/3_place.odb $(TOP)/3_place.odb
	openroad -python -no_splash -exit $(ROOT)/scripts/check_floorplan.py mub_part $(PART)/3_place.odb
	openroad -python -no_splash -exit $(ROOT)/scripts/check_floorplan.py mub_top $(TOP)/3_place.odb

# Hand-off views of each level: GDS, LEF, Liberty per corner, netlist, SPEF
# and SDC. The top's own abstract is written like the partition's, a corner
# per session.
VIEWS := $(ROOT)/build/views
TOP_VIEWS := $(TOP)/mub_top.lef $(TOP)/mub_top_slow.lib $(TOP)/mub_top_typical.lib $(TOP)/mub_top_fast.lib

$(TOP_VIEWS) &: $(TOP)/6_final.odb $(SCRIPTS)/abstract.tcl
	for corner in slow typical fast; do \
	  $(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) run CORNERS=$$corner MUB_ABSTRACT_SOURCE=6_final \
	    RUN_SCRIPT=$(SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner || exit 1; \
	done

level_views = mkdir -p $(VIEWS)/$(1) && cd $(2) && \
  cp 6_final.gds $(VIEWS)/$(1)/$(1).gds && cp 6_final.v $(VIEWS)/$(1)/$(1).v && \
  cp 6_final.spef $(VIEWS)/$(1)/$(1).spef && cp 6_final.sdc $(VIEWS)/$(1)/$(1).sdc && \
  cp $(1).lef $(1)_slow.lib $(1)_typical.lib $(1)_fast.lib $(VIEWS)/$(1)/

.PHONY: views views-part views-top
views: views-part views-top

views-part: $(PART)/6_final.gds $(PART_VIEWS)
	$(call level_views,mub_part,$(PART))

views-top: $(TOP)/6_final.gds $(TOP_VIEWS)
	$(call level_views,mub_top,$(TOP))
