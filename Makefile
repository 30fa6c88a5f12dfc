# Skathi-MUB: map update batcher, mub_part and mub_top
#
#   make test        what CI runs (README)
#   make model       protocol models (needs rumur; outside CI)
#   make sim         testbench runs on the RTL with Verilator
#   make place       both levels through placement
#   make signoff     partition to GDS and top to placement from a clean
#                    checkout, then sign-off of both levels and the own checks

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR := /tmp

PART_RESULTS := build/flow/mub_part/results/asap7/mub_part/base
TOP_RESULTS := build/flow/mub_top/results/asap7/mub_top/base

.DEFAULT_GOAL := test

include scripts/checks.mk

.PHONY: test ci lock pytest bench place-part synth-top early check-floorplan \
        model sim place signoff

test: ci

ci: lock pytest bench place-part synth-top early check-floorplan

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

# The top's back end after placement is not written yet, so its sign-off run
# fails on the missing routed database until it is.
signoff:
	$(MAKE) -C flow gds-part place-top
	signoff run signoff/mub_part.toml --out build/signoff/mub_part
	python3 scripts/scan_shift.py mub_part
	signoff run signoff/mub_top.toml --out build/signoff/mub_top
	$(MAKE) checks
