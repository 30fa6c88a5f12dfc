# Skathi-MUB: map update batcher, mub_part and mub_top
#
#   make test        what CI runs (README)
#   make model       protocol models (needs rumur; outside CI)
#   make sim         testbench runs on the RTL with Verilator
#   make place       both levels through placement
#   make signoff     both levels to GDS from a clean checkout, sign-off of
#                    both, scan shift, the own checks and the hand-off views
#   make handoff     hand-off folder from the final databases and sign-off runs

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

PART_RESULTS := build/flow/mub_part/results/asap7/mub_part/base
TOP_RESULTS := build/flow/mub_top/results/asap7/mub_top/base

.DEFAULT_GOAL := test

include scripts/checks.mk
include scripts/handoff.mk

.PHONY: test ci lock pytest bench place-part synth-top early check-floorplan \
        model sim place signoff handoff

test: ci

ci: lock pytest bench check-part-flush place-part synth-top early check-floorplan

lock:
	signoff lock

pytest:
	python3 -m pytest -q tests

# Testbench on the RTL, with coverage and mutants
bench:
	signoff run signoff/mub_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_bench

# Partition through placement, top through synthesis
place-part:
	$(MAKE) -C flow place-part

# CI has no routed partition, so the top reads the placed partition's views.
synth-top:
	$(MAKE) -C flow abstract-part PART_ABSTRACT_SOURCE=3_place
	$(MAKE) -C flow synth-top PART_ABSTRACT_SOURCE=3_place

early:
	signoff run signoff/mub_part.toml --early $(PART_RESULTS)/3_place.odb --out build/signoff/early_part
	signoff run signoff/mub_top.toml --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/early_top

# The top's channels and pins are held by the same script in make place.
check-floorplan:
	openroad -python -no_splash -exit scripts/check_floorplan.py mub_part $(PART_RESULTS)/3_place.odb

model:
	$(MAKE) -C protocol model

sim:
	$(MAKE) -C tb all

place:
	$(MAKE) -C flow place-part place-top check-floorplan

# Every step runs even when one before it misses, and the target fails at
# the end if any did, so one run lists every miss. The partition's sign-off
# run and scan shift go beside the top's build, on 4 threads against the
# flow's 8 (12 in the top's detailed routing). Each step's wall time goes to
# build/stage_times.csv.
SIGNOFF_RUN ?= make-signoff

signoff:
	status=0; \
	$(MAKE) -C flow gds-part abstract-part || status=1; \
	{ signoff run signoff/mub_part.toml --out build/signoff/mub_part -j 4 && \
	  python3 scripts/scan_shift.py mub_part; } > build/signoff_part.log 2>&1 & part=$$!; \
	$(MAKE) -C flow gds-top || status=1; \
	wait $$part || status=1; \
	cat build/signoff_part.log; \
	signoff run signoff/mub_top.toml --out build/signoff/mub_top -j 8 || status=1; \
	python3 scripts/scan_shift.py mub_top || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -C flow views || status=1; \
	$(MAKE) -k handoff || status=1; \
	rm -f build/stage_times.csv; \
	for level in mub_part mub_top; do \
	  python3 scripts/stage_times.py $$level --run $(SIGNOFF_RUN) --append build/stage_times.csv || status=1; \
	done; \
	exit $$status
