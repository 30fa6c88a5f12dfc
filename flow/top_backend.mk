# Back end of mub_top: clock tree, routing, finishing and GDS

# The tree and everything after it time the partitions through their
# Liberty views, so a new view starts the top again from the tree.
TOP_CTS_IN := $(addprefix $(SCRIPTS)/,cts_top.tcl post_cts_top.tcl) $(PART)/mub_part_slow.lib $(PART)/mub_part_fast.lib
TOP_ROUTE_IN := $(SCRIPTS)/routing_layers_top.tcl
TOP_ECO_IN := $(addprefix $(SCRIPTS)/,eco_top.tcl eco_clock_top.tcl eco_skew_top.tcl eco_slew_top.tcl)
TOP_LAST_IN := $(SCRIPTS)/eco_last_top.tcl
TOP_FINISH_IN := $(SCRIPTS)/final_top.tcl
TOP_REPORTS := $(BUILD)/mub_top/reports/asap7/mub_top/base

$(eval $(call stamp_rule,mub_top,cts,Clock tree,$(TOP_CTS_IN)))
$(eval $(call stamp_rule,mub_top,route,Routing,$(TOP_ROUTE_IN)))
$(eval $(call stamp_rule,mub_top,eco,Finishing,$(TOP_ECO_IN)))
$(eval $(call stamp_rule,mub_top,last,Last repair,$(TOP_LAST_IN)))
$(eval $(call stamp_rule,mub_top,finish,Finishing,$(TOP_FINISH_IN)))

$(TOP)/4_cts.odb: $(TOP)/3_place.odb $(call stamp,mub_top,cts)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-cts

$(TOP)/5_1_grt.odb: $(TOP)/4_cts.odb $(call stamp,mub_top,route)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-5_1_grt

$(TOP)/5_3_fillcell.odb: $(TOP)/5_1_grt.odb
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) NUM_CORES=$(ROUTE_CORES) do-5_2_route do-5_3_fillcell

# Timing and slew ECO on the routed database: one repair round, the skew
# step and the last repair. The tree is balanced on the router's wires in
# the clock tree stage and slew and hold are repaired at global route, so
# the round mends what the extraction of the routed wires shows beyond those
# estimates. It repairs slew, setup and hold in one session and routes in
# another, on the threads of the detailed router, and the route session
# runs again where the router stops on a pin without access point
# (eco_top.tcl). It reads the extraction of a session
# of its own. The skew step then swaps the leaf buffers of registers that
# still miss setup for a slower flavour (eco_skew_top.tcl). A swap changes
# no wire, so that session's figures are the extraction's, and its margin
# is 1 ps. A second repair round before the last repair bought 2 to 3 ps of
# hold for 54 minutes (runs top-last and top-outline). The previous top
# needed six rounds after a tree balanced only after routing (runs
# top-eco-clock, top-eco-slew, top-eco-chain-trial).
top_eco_step = $(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) $(timed_run) run RUN_SCRIPT=$(SCRIPTS)/eco_top.tcl MUB_ECO_STEP=$(1) \
  MUB_ECO_IN=$(2) MUB_ECO_OUT=$(3) MUB_ECO_DRC_IN=$(4) MUB_ECO_MODE=$(5) RUN_LOG_NAME_STEM=5_4_$(3)_$(1)
top_eco_route = $(call top_eco_step,route,$(1),$(2)) NUM_CORES=$(ROUTE_CORES)
top_eco_round = $(call top_eco_step,repair,$(1),$(2),$(3),$(4)) && \
  { $(call top_eco_route,$(1),$(2)) || $(call top_eco_route,$(1),$(2)) || \
    $(call top_eco_route,$(1),$(2)); }

$(TOP)/5_4_eco1.odb: $(TOP)/5_3_fillcell.odb $(call stamp,mub_top,eco)
	$(call top_eco_step,extract,5_3_fillcell,5_3_fillcell)
	$(call top_eco_round,5_3_fillcell,5_4_eco1,,repair)
	$(call top_eco_step,skew,5_4_eco1,5_4_eco1,,skew) MUB_ECO_MARGIN=1

# Last repair on the extraction of the round (eco_last_top.tcl):
# drivers that sign-off's extraction puts over the slew limit are sized up,
# and hold misses at either window get a buffer at the endpoint. The route
# session of eco_top.tcl routes the changed nets, on the threads of the
# detailed router, and writes 5_route.odb, which finishing reads.
top_last_route = $(call top_eco_step,route,5_4_eco1,5_route) NUM_CORES=$(ROUTE_CORES) \
  RUN_LOG_NAME_STEM=5_5_route_route

$(TOP)/5_route.odb: $(TOP)/5_4_eco1.odb $(call stamp,mub_top,last)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) $(timed_run) run RUN_SCRIPT=$(SCRIPTS)/eco_last_top.tcl \
	  MUB_ECO_IN=5_4_eco1 MUB_ECO_OUT=5_route RUN_LOG_NAME_STEM=5_5_route_last
	$(top_last_route) || $(top_last_route) || $(top_last_route)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-5_route.sdc

$(TOP)/6_final.odb: $(TOP)/5_route.odb $(call stamp,mub_top,finish)
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-finish

# The partition's own GDS is merged into the top's.
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(PART)/6_final.gds
	$(call orfs,mub_top,$(TOP_RTL),$(TOP_SDC)) do-gds

.PHONY: cts-top grt-top route-top eco-top last-top finish-top gds-top
cts-top: $(TOP)/4_cts.odb
grt-top: $(TOP)/5_1_grt.odb
route-top: $(TOP)/5_3_fillcell.odb
eco-top: $(TOP)/5_4_eco1.odb
last-top: $(TOP)/5_route.odb
finish-top: $(TOP)/6_final.odb
gds-top: $(TOP)/6_final.gds
