# Back end of mub_part: clock tree, routing, finishing, GDS and reports

PART_CTS_IN := $(addprefix $(SCRIPTS)/,cts_part.tcl post_cts_part.tcl)
PART_ROUTE_IN :=
PART_ECO_IN := $(SCRIPTS)/eco_part.tcl
PART_FINISH_IN :=

$(eval $(call stamp_rule,mub_part,cts,Clock tree,$(PART_CTS_IN)))
$(eval $(call stamp_rule,mub_part,route,Routing,$(PART_ROUTE_IN)))
$(eval $(call stamp_rule,mub_part,eco,Finishing,$(PART_ECO_IN)))
$(eval $(call stamp_rule,mub_part,finish,Finishing,$(PART_FINISH_IN)))

$(PART)/4_cts.odb: $(PART)/3_place.odb $(call stamp,mub_part,cts)
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-cts

$(PART)/5_1_grt.odb: $(PART)/4_cts.odb $(call stamp,mub_part,route)
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-5_1_grt

$(PART)/5_3_fillcell.odb: $(PART)/5_1_grt.odb
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-5_2_route do-5_3_fillcell

# Slew ECO on the routed database. It writes 5_route.odb, which finishing
# reads, and the extraction that it reads runs in a session of its own.
$(PART)/5_route.odb: $(PART)/5_3_fillcell.odb $(call stamp,mub_part,eco)
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) $(timed_run) run MUB_ECO_STEP=extract \
	  RUN_SCRIPT=$(SCRIPTS)/eco_part.tcl RUN_LOG_NAME_STEM=5_4_eco_extract
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) $(timed_run) run MUB_ECO_STEP=repair \
	  RUN_SCRIPT=$(SCRIPTS)/eco_part.tcl RUN_LOG_NAME_STEM=5_4_eco
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-5_route.sdc

$(PART)/6_final.odb: $(PART)/5_route.odb $(call stamp,mub_part,finish)
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-finish

$(PART)/6_final.gds: $(PART)/6_final.odb
	$(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) do-gds

.PHONY: cts-part grt-part route-part eco-part finish-part gds-part
cts-part: $(PART)/4_cts.odb
grt-part: $(PART)/5_1_grt.odb
route-part: $(PART)/5_3_fillcell.odb
eco-part: $(PART)/5_route.odb
finish-part: $(PART)/6_final.odb
gds-part: $(PART)/6_final.gds

# The top reads the routed partition's views once the back end exists.
PART_ABSTRACT_SOURCE ?= 6_final

# Slack, clock latency by sink group and cells of one stage, a session per
# corner: make report-part PART_REPORT_STAGE=4_cts. It reads the database as
# it stands and builds nothing.
PART_REPORT_STAGE ?= 6_final
.PHONY: report-part
report-part:
	for corner in slow fast; do \
	  $(call orfs,mub_part,$(PART_RTL),$(PART_SDC)) run CORNERS=$$corner MUB_REPORT_STAGE=$(PART_REPORT_STAGE) \
	    RUN_SCRIPT=$(SCRIPTS)/report_backend_part.tcl RUN_LOG_NAME_STEM=report_$(PART_REPORT_STAGE)_$$corner || exit 1; \
	done
