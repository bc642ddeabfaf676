# ----------------------------------------------------------------------------
# Makefile   Build, test and sign-off targets of Ember-CP
# ----------------------------------------------------------------------------

SHELL      := /bin/bash
NUM_QUEUES ?= 12
THREADS    ?= 8
CONFIG     := signoff/ember_cp.toml

.PHONY: all ci test early signoff model clean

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
