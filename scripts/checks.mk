# Own sign-off checks of mub_top and mub_part, beside the signoff command

CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_OUT ?= $(CHECKS_ROOT)/build/checks
CHECKS_THREADS ?= 3

# Final databases of the flow
CHECK_PART_ODB ?= $(CHECKS_ROOT)/build/flow/mub_part/results/asap7/mub_part/base/6_final.odb
CHECK_TOP_ODB ?= $(CHECKS_ROOT)/build/flow/mub_top/results/asap7/mub_top/base/6_final.odb

# Netlists and parasitics that signoff writes for each level. A parasitics
# folder of "none" times that level without wires, for development only.
CHECK_PART_RUN ?= $(CHECKS_ROOT)/build/signoff/mub_part
CHECK_TOP_RUN ?= $(CHECKS_ROOT)/build/signoff/mub_top
FLAT_PART_NETLIST ?= $(CHECK_PART_RUN)/layout/final.v
FLAT_TOP_NETLIST ?= $(CHECK_TOP_RUN)/layout/final.v
FLAT_PART_PARASITICS ?= $(CHECK_PART_RUN)/parasitics
FLAT_TOP_PARASITICS ?= $(CHECK_TOP_RUN)/parasitics

# Netlists for the reset simulation besides the RTL; empty runs the RTL only
RESET_X_NETLISTS ?= $(FLAT_TOP_NETLIST) $(FLAT_PART_NETLIST)

FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast

.PHONY: checks check-flat check-clocks check-floorplan-figures check-reset-x check-cells check-scan-in check-port-arrival \
        check-part-flush check-own-cases

checks: check-flat check-clocks check-floorplan-figures check-reset-x check-cells check-scan-in check-port-arrival \
        check-part-flush

# One sta session per mode and corner. The SPEF of a corner is the one that
# signoff extracted for it: SS for slow, FF for fast.
flat_spef = $(if $(filter none,$(1)),none,$(1)/$(if $(filter slow,$(2)),SS,FF).spef)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_OUT=$(CHECKS_OUT)/flat \
  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PART_NETLIST=$(or $(4),$(FLAT_PART_NETLIST)) \
  FLAT_TOP_SPEF=$(call flat_spef,$(FLAT_TOP_PARASITICS),$(2)) \
  FLAT_PART_SPEF=$(call flat_spef,$(FLAT_PART_PARASITICS),$(2)) \
  sta -threads $(CHECKS_THREADS) -no_splash -exit $(3)

# A session passes only when its last line says so, so a crash fails too.
check-flat:
	@mkdir -p $(CHECKS_OUT)/flat
	@failed=0; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  log=$(CHECKS_OUT)/flat/$(mode)_$(corner).log; \
	  $(call flat_session,$(mode),$(corner),$(CHECKS_ROOT)/scripts/flat_timing.tcl) > $$log 2>&1 || true; \
	  cat $$log; \
	  if [ "$$(tail -n 1 $$log)" != PASS ]; then failed=1; fi;)) \
	echo "flat timing, worst slack by mode and corner (ps), ports included and between internal pins"; \
	$(foreach mode,$(FLAT_MODES),$(foreach corner,$(FLAT_CORNERS), \
	  printf '  %-6s %-5s setup %9s (internal %9s)  hold %9s (internal %9s)  %s\n' $(mode) $(corner) \
	    "$$(awk '/^setup worst/ {print $$3}' $(CHECKS_OUT)/flat/$(mode)_$(corner).log)" \
	    "$$(awk '/^setup internal worst/ {print $$4}' $(CHECKS_OUT)/flat/$(mode)_$(corner).log)" \
	    "$$(awk '/^hold  worst/ {print $$3}' $(CHECKS_OUT)/flat/$(mode)_$(corner).log)" \
	    "$$(awk '/^hold  internal worst/ {print $$4}' $(CHECKS_OUT)/flat/$(mode)_$(corner).log)" \
	    "$$(tail -n 1 $(CHECKS_OUT)/flat/$(mode)_$(corner).log)";)) \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; echo PASS

check-clocks:
	@mkdir -p $(CHECKS_OUT)/clocks
	@failed=0; \
	$(foreach corner,$(FLAT_CORNERS), \
	  log=$(CHECKS_OUT)/clocks/$(corner).log; \
	  $(call flat_session,func,$(corner),$(CHECKS_ROOT)/scripts/clock_groups.tcl) > $$log 2>&1 || true; \
	  cat $$log; \
	  if [ "$$(tail -n 1 $$log)" != PASS ]; then failed=1; fi;) \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; echo PASS

check-floorplan-figures:
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/floorplan_figures.py \
	  --part $(CHECK_PART_ODB) --top $(CHECK_TOP_ODB)

# Every reset order on the RTL, on a yosys netlist of the top and on the
# final netlists, then the APB slave's power-up state on the yosys netlist
check-reset-x:
	@failed=0; \
	python3 $(CHECKS_ROOT)/scripts/reset_xsim.py --out $(CHECKS_OUT)/reset_x || failed=1; \
	python3 $(CHECKS_ROOT)/scripts/reset_xsim.py --generic --out $(CHECKS_OUT)/reset_x_generic || failed=1; \
	$(if $(RESET_X_NETLISTS),python3 $(CHECKS_ROOT)/scripts/reset_xsim.py --out $(CHECKS_OUT)/reset_x_netlist \
	  $(addprefix --netlist ,$(RESET_X_NETLISTS)) || failed=1;) \
	python3 $(CHECKS_ROOT)/scripts/reset_xsim.py --generic --bench $(CHECKS_ROOT)/tests/apb_powerup_tb.sv \
	  --out $(CHECKS_OUT)/apb_powerup || failed=1; \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; echo PASS

check-cells:
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/cell_mix.py $(CHECK_PART_ODB)
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/cell_mix.py $(CHECK_TOP_ODB)

# The func SDC's false setup paths from scan_in hold only while the ports
# feed SI pins alone, in the partition too.
check-scan-in:
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/scan_in_fanout.py mub_part $(CHECK_PART_ODB)
	openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/scan_in_fanout.py mub_top $(CHECK_TOP_ODB)

# Port paths with the neighbours clocked at the stated arrival, each level
# on its signoff run
check-port-arrival:
	@failed=0; \
	for level in mub_part mub_top; do \
	  run=$(CHECK_PART_RUN); [ $$level = mub_top ] && run=$(CHECK_TOP_RUN); \
	  echo "$$level:"; \
	  $(CHECKS_ROOT)/scripts/port_arrival.sh $$level $$run $(CHECKS_OUT)/port_arrival/$$level || failed=1; \
	done; \
	if [ $$failed = 1 ]; then echo FAIL; exit 1; fi; echo PASS

# Flush timing at the partition ports in every bench run of the top. The
# checker is bound into mub_part, which the sign-off bench may not do.
PART_FLUSH_OUT ?= $(CHECKS_ROOT)/build/part_flush_check

check-part-flush:
	python3 $(CHECKS_ROOT)/scripts/part_flush_check.py --out $(PART_FLUSH_OUT)

# Bad inputs from tests/cases. Each must make its check fail for the stated
# reason, which the pattern after the command finds in the output.
CASE_PART_ODB ?= $(CHECK_PART_ODB)
CASE_TOP_ODB ?= $(CHECK_TOP_ODB)

expect_fail = log=$(CHECKS_OUT)/cases/$(3).log; \
  if $(1) > $$log 2>&1; then status=0; else status=1; fi; tail -n 4 $$log; \
  if [ $$status -eq 0 ] || ! grep -q -- '$(2)' $$log; then echo "$(3): not refused"; exit 1; fi; \
  echo "$(3): refused as it must be"

check-own-cases:
	@mkdir -p $(CHECKS_OUT)/cases
	@$(call expect_fail,python3 $(CHECKS_ROOT)/scripts/reset_xsim.py --out $(CHECKS_OUT)/cases/reset_x \
	  --patch $(CHECKS_ROOT)/tests/cases/reset_x_rready_no_reset.patch,m_axi_rready is x,reset_x_rready_no_reset)
	@$(call expect_fail,python3 $(CHECKS_ROOT)/scripts/reset_xsim.py --generic --bench $(CHECKS_ROOT)/tests/apb_powerup_tb.sv \
	  --out $(CHECKS_OUT)/cases/apb_powerup --patch $(CHECKS_ROOT)/tests/cases/apb_powerup_request_preset_only.patch,performed an access,apb_powerup_request_preset_only)
	@$(call expect_fail,python3 $(CHECKS_ROOT)/scripts/part_flush_check.py --out $(CHECKS_OUT)/cases/part_flush \
	  --patch $(CHECKS_ROOT)/tests/cases/part_flush_command_sent.patch,edges after the last pg_rel,part_flush_command_sent)
	@$(call expect_fail,python3 $(CHECKS_ROOT)/scripts/bench_case.py --out $(CHECKS_OUT)/cases/axi_rready --run +test=workload \
	  --patch $(CHECKS_ROOT)/tests/cases/axi_rready_accept_inverted.patch,m_axi_rready is 1 with no read burst,axi_rready_accept_inverted)
	@$(call expect_fail,python3 $(CHECKS_ROOT)/scripts/bench_case.py --out $(CHECKS_OUT)/cases/axi_rready_early --run +test=workload \
	  --patch $(CHECKS_ROOT)/tests/cases/axi_rready_last_beat_early.patch,m_axi_rready is 0 while the read burst,axi_rready_last_beat_early)
	@openroad -python -no_splash -exit $(CHECKS_ROOT)/tests/cases/cell_mix_slvt_swap.py \
	  $(CASE_PART_ODB) $(CHECKS_OUT)/cases/cell_mix_slvt.odb > /dev/null
	@$(call expect_fail,openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/cell_mix.py \
	  $(CHECKS_OUT)/cases/cell_mix_slvt.odb,FAIL SLVT share,cell_mix_slvt_swap)
	@openroad -python -no_splash -exit $(CHECKS_ROOT)/tests/cases/floorplan_wide_channel.py \
	  $(CASE_TOP_ODB) $(CHECKS_OUT)/cases/floorplan_wide_channel.odb > /dev/null
	@$(call expect_fail,openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/floorplan_figures.py \
	  --part $(CASE_PART_ODB) --top $(CHECKS_OUT)/cases/floorplan_wide_channel.odb,north channel,floorplan_wide_channel)
	@openroad -python -no_splash -exit $(CHECKS_ROOT)/tests/cases/floorplan_extra_async_flop.py \
	  $(CASE_TOP_ODB) $(CHECKS_OUT)/cases/floorplan_extra_async_flop.odb > /dev/null
	@$(call expect_fail,openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/check_floorplan.py \
	  mub_top $(CHECKS_OUT)/cases/floorplan_extra_async_flop.odb,FAIL  flops outside the chains,floorplan_extra_async_flop)
	@$(call expect_fail,$(call flat_session,func,slow,$(CHECKS_ROOT)/scripts/flat_timing.tcl,$(CHECKS_ROOT)/tests/cases/flat_part_stub.v),has no cells,flat_part_stub)
	@$(call expect_fail,FLAT_EXTRA_SDC=$(CHECKS_ROOT)/tests/cases/flat_setup_uncertainty.sdc \
	  $(call flat_session,func,slow,$(CHECKS_ROOT)/scripts/flat_timing.tcl),setup slack,flat_setup_uncertainty)
	@$(call expect_fail,openroad -python -no_splash -exit $(CHECKS_ROOT)/scripts/scan_in_fanout.py \
	  mub_part $(CASE_PART_ODB) --plant,other sink,scan_in_planted_d)
	@$(call expect_fail,NEIGHBOUR_ARRIVAL=300 $(CHECKS_ROOT)/scripts/port_arrival.sh mub_top $(CHECK_TOP_RUN) \
	  $(CHECKS_OUT)/cases/port_arrival_300,port_arrival_check: FAIL,port_arrival_300)
	@$(call expect_fail,FLAT_EXTRA_SDC=$(CHECKS_ROOT)/tests/cases/clock_late_source.sdc \
	  $(call flat_session,func,slow,$(CHECKS_ROOT)/scripts/clock_groups.tcl),clk insertion,clock_late_source)
