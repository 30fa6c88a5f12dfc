# Murphi models of the page-cache protocol and the merge pipeline

BUILD ?= ../build/protocol
THREADS ?= 2
TIME_LIMIT ?= 300
export THREADS TIME_LIMIT

MODELS := merge cache
MERGE_FAULTS := 1 2 3 4 5 6 7 8
CACHE_FAULTS := 1 2 3 4 5 6 7 8 9

# Each verifier already uses THREADS threads.
.NOTPARALLEL:
.PHONY: model model-faults $(MODELS)

model: $(MODELS)

$(MODELS):
	./run_model.sh $@ 0 $(BUILD)

# Every known-bad variant must be caught by the checker.
model-faults:
	@for fault in $(MERGE_FAULTS); do \
	  ./run_model.sh merge $$fault $(BUILD); \
	  test $$? -eq 1 || { echo "merge fault $$fault was not caught"; exit 1; }; \
	done
	@for fault in $(CACHE_FAULTS); do \
	  ./run_model.sh cache $$fault $(BUILD); \
	  test $$? -eq 1 || { echo "cache fault $$fault was not caught"; exit 1; }; \
	done
