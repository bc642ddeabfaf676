# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of Ember-CP
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
NUM_QUEUES ?= 12
THREADS    ?= 8
CONFIG     := signoff/ember_cp.toml

.PHONY: all ci test early signoff model perf clean

all: place

include mk/flow.mk
include model/murphi/model.mk

# ============================================================================
# Function
# ============================================================================

test:
	signoff run $(CONFIG) --only lock,design,bench,mutants -j $(THREADS) --out build/signoff/function

# ============================================================================
# Continuous integration
# ============================================================================

early: place
	signoff run $(CONFIG) --early build/flow/5_place.odb -j $(THREADS) --out build/signoff/early

ci: test check-cells-fails place check-cells check-floorplan check-floorplan-fails early

# ============================================================================
# Sign-off
# ============================================================================

signoff: final
	signoff run $(CONFIG) -j $(THREADS) --out build/signoff/ember_cp

clean:
	rm -rf build/flow build/signoff build/model build/tb

# ============================================================================
# Four-queue rate
# ============================================================================

# The bench's four- and eight-queue throughput run, kept out of the sign-off
# bench because the mutant check needs every bench run to pass, and this one
# is a listed miss (signoff/pending, key four_queue_rate)
PERF_DIR   := build/perf_check
BENCH_SRCS := $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))')

perf: $(PERF_DIR)/obj/Vember_cp_tb
	$(PERF_DIR)/obj/Vember_cp_tb +test=workload4 +period_ns=1.111 | tee $(PERF_DIR)/workload4.log | grep -E "cycles per packet|FAIL|BENCH"
	@tail -1 $(PERF_DIR)/workload4.log | grep -qx "BENCH PASS"

$(PERF_DIR)/obj/Vember_cp_tb: design.json $(BENCH_SRCS)
	@mkdir -p $(PERF_DIR)/obj
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal --top-module ember_cp_tb \
	    -Mdir $(PERF_DIR)/obj $(BENCH_SRCS) > $(PERF_DIR)/build.log 2>&1 || { tail -20 $(PERF_DIR)/build.log; exit 1; }
