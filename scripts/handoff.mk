# Hand-off of both levels to chip integration (make handoff)

HANDOFF_DIR ?= $(CHECKS_ROOT)/build/handoff
HANDOFF_FLOW ?= $(CHECKS_ROOT)/build/flow
HANDOFF_PART_RUN ?= $(CHECK_PART_RUN)
HANDOFF_TOP_RUN ?= $(CHECK_TOP_RUN)
HANDOFF_THREADS ?= $(CHECKS_THREADS)

# The build records no commit. Empty takes the checkout's, which is right
# inside make signoff; an older build must be given its own.
HANDOFF_PART_COMMIT ?=
HANDOFF_TOP_COMMIT ?=

HANDOFF_MODES ?= func shift
HANDOFF_CORNERS ?= SS TT FF
HANDOFF_BOUNDARY_CORNERS ?= SS FF
HANDOFF_CLOCK_CORNERS ?= SS FF

# Cells that the kit ships without layout
HANDOFF_GDS_EMPTY ?= fakeram_*

HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/timing/flat_$(mode)_$(corner).rpt))
HANDOFF_CLOCKS := $(foreach corner,$(HANDOFF_CLOCK_CORNERS),$(HANDOFF_DIR)/clocks/clock_$(corner).rpt)

# One sta session per mode and corner, on the netlists and SPEF of the
# sign-off runs. Arguments: mode, corner (SS, TT, FF), output folder, script
corner_role = $(if $(filter SS,$(1)),slow,$(if $(filter TT,$(1)),typical,fast))
handoff_session = FLAT_MODE=$(1) FLAT_CORNER=$(call corner_role,$(2)) FLAT_OUT=$(3) \
  FLAT_TOP_NETLIST=$(HANDOFF_TOP_RUN)/layout/final.v FLAT_PART_NETLIST=$(HANDOFF_PART_RUN)/layout/final.v \
  FLAT_TOP_SPEF=$(HANDOFF_TOP_RUN)/parasitics/$(2).spef FLAT_PART_SPEF=$(HANDOFF_PART_RUN)/parasitics/$(2).spef \
  sta -threads $(HANDOFF_THREADS) -no_splash -exit $(CHECKS_ROOT)/scripts/$(4)

.PHONY: handoff handoff-views

handoff: $(HANDOFF_FLAT) $(HANDOFF_CLOCKS)
	python3 $(CHECKS_ROOT)/scripts/handoff.py summary --out $(HANDOFF_DIR) --modes $(HANDOFF_MODES) \
	  --corners $(HANDOFF_CORNERS) --boundary-corners $(HANDOFF_BOUNDARY_CORNERS) \
	  --clock-corners $(HANDOFF_CLOCK_CORNERS)
	python3 $(CHECKS_ROOT)/scripts/handoff.py manifest --root $(CHECKS_ROOT) --out $(HANDOFF_DIR)
	python3 $(CHECKS_ROOT)/scripts/budget_check.py $(HANDOFF_DIR)/summary.rpt --corners $(HANDOFF_BOUNDARY_CORNERS)

# The partition's budgets must hold in every placement, on the summary as it
# stands.
.PHONY: check-budgets
check-budgets:
	python3 $(CHECKS_ROOT)/scripts/budget_check.py $(HANDOFF_DIR)/summary.rpt --corners $(HANDOFF_BOUNDARY_CORNERS)

# Views of both levels. It empties the folder first, so every report below
# comes after it.
handoff-views:
	python3 $(CHECKS_ROOT)/scripts/handoff.py views --root $(CHECKS_ROOT) --flow $(HANDOFF_FLOW) \
	  --part-run $(HANDOFF_PART_RUN) --top-run $(HANDOFF_TOP_RUN) --out $(HANDOFF_DIR) \
	  --part-commit '$(HANDOFF_PART_COMMIT)' --top-commit '$(HANDOFF_TOP_COMMIT)' --gds-empty '$(HANDOFF_GDS_EMPTY)'

# The stem is MODE_CORNER. A report is kept when its session fails, so that
# the summary can say why.
$(HANDOFF_DIR)/timing/flat_%.rpt: handoff-views
	@mkdir -p $(@D)
	@$(call handoff_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(@D),flat_report.tcl) > $@ 2>&1 \
	  || { tail -n 3 $@; exit 1; }
	@tail -n 1 $@ | sed 's|^|$(notdir $@): |'

$(HANDOFF_DIR)/clocks/clock_%.rpt: handoff-views
	@mkdir -p $(@D)
	@$(call handoff_session,func,$*,$(@D),clock_groups.tcl) > $@ 2>&1 || true
	@tail -n 1 $@ | sed 's|^|$(notdir $@): |'
