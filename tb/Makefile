# Top-level testbench on Verilator, with the files and runs of designs/mub_top.json

ROOT := $(abspath ..)
BUILD ?= $(ROOT)/build/tb
DESIGN := $(ROOT)/designs/mub_top.json
JOBS ?= 2

json = $(shell python3 -c "import json; d = json.load(open('$(DESIGN)')); print($(1))")
RTL := $(call json,' '.join(d['files']))
BENCH := $(call json,' '.join(d['bench']['files']))

# Kit views that the sign-off tool brings along itself
MODELS := fakeram_256x64.sv fakeram_256x128.sv cells/ICGx1_ASAP7_75t_R.sv

BIN := $(BUILD)/obj/Vmub_tb
TEST ?= workload
SEED ?= 1

.PHONY: build sim all clean

build: $(BIN)

$(BIN): $(addprefix $(ROOT)/,$(RTL) $(BENCH)) $(MODELS) $(DESIGN)
	mkdir -p $(BUILD)
	verilator --binary --timing -j $(JOBS) --top-module mub_tb --Mdir $(BUILD)/obj \
	  -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps --x-initial unique --x-assign unique \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
	  $(abspath $(MODELS)) $(addprefix $(ROOT)/,$(RTL) $(BENCH)) > $(BUILD)/verilator.log 2>&1 \
	  || (tail -40 $(BUILD)/verilator.log; exit 1)

sim: $(BIN)
	cd $(ROOT) && $(BIN) +test=$(TEST) +seed=$(SEED) $(PLUSARGS) +period_ns=0.889

# Every run of the design file, as the sign-off bench check runs them
all: $(BIN)
	@cd $(ROOT) && python3 -c "import json; [print(p) for p in json.load(open('$(DESIGN)'))['bench']['plusargs']]" | \
	{ status=0; total=0; \
	  while read -r args; do \
	    start=$$(date +%s.%N); \
	    $(BIN) $$args +period_ns=0.889 > $(BUILD)/run.log 2>&1; \
	    seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	    last=$$(grep -v "^- " $(BUILD)/run.log | tail -1); \
	    if [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(BUILD)/run.log; then verdict=PASS; else verdict=FAIL; status=1; fi; \
	    printf '%-4s %6.1f s  %s\n' $$verdict $$seconds "$$args"; \
	    grep -E "^(ERROR|FIGURE|%Error)" $(BUILD)/run.log | head -5 | sed 's/^/       /'; \
	  done; exit $$status; }

clean:
	rm -rf $(BUILD)
