# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/weywot_xbar.toml
SIGNOFF := signoff run $(CONFIG) -j 8

include flow/Makefile

.PHONY: all test bench mutants model early check signoff

all: place

# ============================================================================
# Function
# ============================================================================
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,mutants --out build/signoff/mutants

model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/murphi

# ============================================================================
# Placed design
# ============================================================================
early: place
	$(SIGNOFF) --early build/flow/placed.odb --out build/signoff/early

check: place
	python3 tests/check_floorplan.py build/flow/placed.odb

# ============================================================================
# Continuous integration
# ============================================================================
test: mutants early check

# ============================================================================
# Sign-off
# ============================================================================
signoff: place
	signoff run $(CONFIG) -j 8
