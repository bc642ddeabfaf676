# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of Ember-CP
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
NUM_QUEUES ?= 12
THREADS    ?= 8
CONFIG     := signoff/ember_cp.toml

.PHONY: all ci test early signoff model perf release-bound wrap clean mutant-cones mutant-proofs

all: place

include mk/flow.mk
include mk/views.mk
include mk/gatesim.mk
include model/murphi/model.mk

# ============================================================================
# Function
# ============================================================================

# Two runs: the groups that read only the RTL and bench run beside the flow,
# and the bench with the placement group after it, since the goals take both
# the bench's rates and the die area, measured here on the placed database
# because CI builds no further
.PHONY: test-function test-layout
test: test-function test-layout

test-function:
	signoff run $(CONFIG) --only lock,design,mutants,coverage -j $(THREADS) --out build/signoff/function

test-layout: place
	signoff run $(CONFIG) --only bench,placement,goals -D layout=5_place -j $(THREADS) --out build/signoff/layout

# ============================================================================
# Continuous integration
# ============================================================================

early: place
	signoff run $(CONFIG) --early build/flow/5_place.odb -j $(THREADS) --out build/signoff/early

# The flow through placement is the longest chain, so it starts at once in a
# make of its own, beside the checks that need no layout; the checks of the
# placed design follow. In one make, the flow's first steps waited 2.5 minutes
# for a job slot behind the wrap bench builds. The sub-makes share the job
# slots of the calling make. The checks beside the flow run at lower priority
# and half the threads, so that placement, the longest step, gets the
# processors first.
CI_BESIDE := wrap mutant-cones check-views-fails test-function
CI_BESIDE_THREADS := 4
CI_AFTER  := check-cells-fails check-cells check-floorplan check-floorplan-fails test-layout early
CI_FLOW_LOG := build/ci_flow.log

ci:
	@mkdir -p build; \
	$(MAKE) --no-print-directory place > $(CI_FLOW_LOG) 2>&1 & flow=$$!; \
	failed=""; nice -n 10 $(MAKE) --no-print-directory THREADS=$(CI_BESIDE_THREADS) $(CI_BESIDE) || failed="$$failed beside-flow"; \
	if wait $$flow; then cat $(CI_FLOW_LOG); else tail -40 $(CI_FLOW_LOG); failed="$$failed place"; fi; \
	if [ -z "$$failed" ]; then $(MAKE) --no-print-directory $(CI_AFTER) || failed="$$failed after-flow"; fi; \
	if [ -n "$$failed" ]; then echo "ci: failed:$$failed"; exit 1; fi

# ============================================================================
# Sign-off
# ============================================================================

# The layout and the hand-off views, then the full run beside the project's
# own checks, which read only the built database and views. Every own check
# runs even when an earlier one fails, and the target fails at the end if any
# check or the run did; misses stand in signoff/pending. The run's output
# goes to its own log, printed when it ends.
OWN_CHECKS := check-cells check-cells-final cell-usage check-floorplan clock-report check-views gatesim-scan gatesim-xprop \
              mutant-cones mutant-proofs
SIGNOFF_LOG := build/signoff/ember_cp.log

signoff: final views
	@mkdir -p $(dir $(SIGNOFF_LOG)); \
	signoff run $(CONFIG) -j $(THREADS) --record --out build/signoff/ember_cp > $(SIGNOFF_LOG) 2>&1 & run=$$!; \
	failed=""; for check in $(OWN_CHECKS); do \
	    echo "signoff: $$check"; $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	wait $$run || failed="$$failed signoff"; cat $(SIGNOFF_LOG); \
	if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi

clean:
	rm -rf build/flow build/signoff build/model build/tb

# ============================================================================
# Mutant survivors
# ============================================================================

# Read bits of two surviving mutants that reach no output, which the sign-off
# mutant check cannot set aside at this size; a used bit must fail the same check
MUTANT_CONES := 'u_ring_cache.g_bank[2].u_ram.read_data' 61 'u_completion.g_bank[1].release_ram.read_data' 18

mutant-cones:
	tests/mutants/read_bit_cone.sh $(MUTANT_CONES)
	@if tests/mutants/read_bit_cone.sh 'u_ring_cache.g_bank[2].u_ram.read_data' 0 > build/mutant_cones_used.log 2>&1; then \
	    cat build/mutant_cones_used.log; echo "mutant-cones: a used read bit passed"; exit 1; \
	fi; \
	grep "^FAIL" build/mutant_cones_used.log | cut -c1-120; echo "mutant-cones: the used read bit failed as expected"

# Three surviving mutants that change no output under a condition of the RTL,
# each proven on its unit against the original, with a bad variant of each
# proof that must be refuted (outside CI; logs in build/mutant_proofs)
mutant-proofs:
	tests/mutants/mutant_proofs.sh

# ============================================================================
# Detailed-routing modes
# ============================================================================

# Which kept wires each rip-up mode of the detailed router changes, when the
# wires of ten nets are destroyed on the flow scripts' example block gcd,
# routed by the stock flow here (outside CI; the ECO's routing rests on it)
ROUTE_MODES_DIR := build/route_modes
ROUTE_MODES_DB  := $(ROUTE_MODES_DIR)/gcd/results/asap7/gcd/base/5_2_route.odb

.PHONY: route-modes
route-modes:
	@mkdir -p $(ROUTE_MODES_DIR)
	@$(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(FLOW_HOME)/designs/asap7/gcd/config.mk \
	    WORK_HOME=$(abspath $(ROUTE_MODES_DIR))/gcd NUM_CORES=2 route > $(ROUTE_MODES_DIR)/gcd.log 2>&1 || \
	    { tail -20 $(ROUTE_MODES_DIR)/gcd.log; exit 1; }
	@for mode in stock 0 1 2 3 4; do \
	    dir=$(ROUTE_MODES_DIR)/$$mode; mkdir -p $$dir; \
	    ROUTED_DB=$(ROUTE_MODES_DB) MODE=$$mode OUT_DIR=$$dir $(OPENROAD) tests/route_modes/route_modes.tcl \
	        > $$dir/log 2>&1 || { tail -20 $$dir/log; exit 1; }; \
	    python3 tests/route_modes/wire_diff.py $$dir/before.def $$dir/after.def $$dir/destroyed.txt --label $$mode || exit 1; \
	done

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
	@grep -v "^- " $(PERF_DIR)/workload4.log | tail -1 | grep -qx "BENCH PASS"

$(PERF_DIR)/obj/Vember_cp_tb: design.json $(BENCH_SRCS)
	@mkdir -p $(PERF_DIR)/obj
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal --top-module ember_cp_tb \
	    -Mdir $(PERF_DIR)/obj $(BENCH_SRCS) > $(PERF_DIR)/build.log 2>&1 || { tail -20 $(PERF_DIR)/build.log; exit 1; }

# ============================================================================
# Release bound with short round trips
# ============================================================================

# The bench's release run with acknowledges 1 to 3 and then 1 to 41 cycles
# after each flush. It is kept out of the sign-off bench, whose list of
# twelve runs is full, and fails when the bench fails.
RELEASE_DIR := build/release_bound

release-bound: $(RELEASE_DIR)/obj/Vember_cp_tb
	$(RELEASE_DIR)/obj/Vember_cp_tb +test=release_burst +period_ns=1.111 > $(RELEASE_DIR)/release_burst.log 2>&1; \
	grep -E "queues, release|FIGURE|FAIL|BENCH" $(RELEASE_DIR)/release_burst.log
	@grep -v "^- " $(RELEASE_DIR)/release_burst.log | tail -1 | grep -qx "BENCH PASS"

$(RELEASE_DIR)/obj/Vember_cp_tb: design.json $(BENCH_SRCS)
	@mkdir -p $(RELEASE_DIR)/obj
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal --top-module ember_cp_tb \
	    -Mdir $(RELEASE_DIR)/obj $(BENCH_SRCS) > $(RELEASE_DIR)/build.log 2>&1 || { tail -20 $(RELEASE_DIR)/build.log; exit 1; }

# ============================================================================
# Counter wrap at the other legal sizes
# ============================================================================

WRAP_DIR  := build/wrap
WRAP_SRCS := $(shell python3 -c 'import json; d=json.load(open("design.json")); print(" ".join(d["files"] + ["model/ember_ref_pkg.sv", "tb/ember_cp_env.sv", "tb/ember_cp_bench.sv", "tb/ember_cp_wrap_tb.sv"]))')
WRAP_SIZES := 16 24
WRAP_TESTS := wrap read_index_wrap

# At the largest size the re-fetch, core reset and release rate checks run too
WRAP_TESTS_24 := invalid_header resets release_order

wrap: $(foreach size,$(WRAP_SIZES),$(WRAP_DIR)/q$(size)/Vember_cp_wrap_tb)
	@failed=""; for size in $(WRAP_SIZES); do tests="$(WRAP_TESTS)"; if [ $$size = 24 ]; then tests="$$tests $(WRAP_TESTS_24)"; fi; \
	for test in $$tests; do \
	    $(WRAP_DIR)/q$$size/Vember_cp_wrap_tb +test=$$test +period_ns=1.111 > $(WRAP_DIR)/q$$size.$$test.log 2>&1; \
	    result=$$(grep -v "^- " $(WRAP_DIR)/q$$size.$$test.log | tail -1); echo "wrap: NUM_QUEUES $$size $$test: $$result"; \
	    test "$$result" = "BENCH PASS" || failed="$$failed $$size:$$test"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "wrap: failed:$$failed"; exit 1; fi

$(WRAP_DIR)/q%/Vember_cp_wrap_tb: design.json $(WRAP_SRCS)
	@mkdir -p $(WRAP_DIR)/q$*
	verilator --binary --timing -j $(THREADS) --timescale 1ns/1ps -Wno-fatal --top-module ember_cp_wrap_tb \
	    -DEMBER_NUM_QUEUES=$* -Mdir $(WRAP_DIR)/q$* $(WRAP_SRCS) > $(WRAP_DIR)/q$*.build.log 2>&1 || \
	    { tail -20 $(WRAP_DIR)/q$*.build.log; exit 1; }

# ============================================================================
# Rate over release round trips and seeds
# ============================================================================

# Outside sign-off and CI. The release round trip is swept with every queue
# active at 12 queues (main bench) and 24 (wrap bench), three seeds each,
# and the four- and eight-queue run is repeated over 16 seeds. Both fail
# when a run does not finish, fails other than on throughput, or lacks its
# figure line. Rate misses are listed in the table and the summary.
.PHONY: release-rtt perf-seeds

RATE_DIR      := build/rate
RATE_BENCH_12 := $(PERF_DIR)/obj/Vember_cp_tb
RATE_BENCH_24 := $(WRAP_DIR)/q24/Vember_cp_wrap_tb
RTT_SEEDS     := 1:3
RTT_SWEEP     := --sweep 12 $(RATE_BENCH_12) 64:96:2 --sweep 24 $(RATE_BENCH_24) 140:192:2
PERF_SEEDS    := 1:16

release-rtt: $(PERF_DIR)/obj/Vember_cp_tb $(WRAP_DIR)/q24/Vember_cp_wrap_tb
	python3 tests/rate/rate_runs.py release-rtt --logs $(RATE_DIR)/release_rtt --jobs $(THREADS) --seeds $(RTT_SEEDS) $(RTT_SWEEP)

perf-seeds: $(PERF_DIR)/obj/Vember_cp_tb
	python3 tests/rate/rate_runs.py workload4 --logs $(RATE_DIR)/workload4 --jobs $(THREADS) --seeds $(PERF_SEEDS) \
	    --bench $(RATE_BENCH_12)
