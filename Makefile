# ----------------------------------------------------------------------------
# Makefile : build, test and sign-off entry points
# ----------------------------------------------------------------------------

SHELL   := /bin/bash
CONFIG  := signoff/weywot_xbar.toml
SIGNOFF := signoff run $(CONFIG) -j 8
# The full run in make signoff has the machine but for one project check at
# a time beside it, so it takes 12 of the 15 cores.
SIGNOFF_FULL := signoff run $(CONFIG) -j 12
CI      := $(CURDIR)/build/ci

include flow/Makefile

.PHONY: all test bench mutants model depth four-state scan-shift scan-enable ci-place ci-early ci-floorplan early signoff clocks views check-views

all: place

# ============================================================================
# Function
# ============================================================================
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff/mutants

depth:
	python3 tests/depth_sweep

four-state:
	python3 tests/four_state

scan-shift:
	python3 tests/scan_shift --odb build/flow/trim.odb --chains-from build/flow/placed.odb

scan-enable:
	python3 tests/check_scan_enable --odb build/flow/trim.odb

model:
	$(MAKE) -C murphi BUILD=$(CURDIR)/build/murphi

# ============================================================================
# Placed design for continuous integration
# ============================================================================
# Synthesis, floorplan, grid, scan and placement without timing repair, then
# the constraint, macro and supply checks. A constraint that matches nothing
# shows as an STA "not found" warning in the check's log.
ci-place:
	REPAIR_TIMING=0 $(MAKE) -f flow/Makefile place BUILD=$(CI)
	BUILD=$(CI) STAGE=placed $(OPENROAD) flow/check.tcl 2>&1 | tee $(CI)/check.log
	! grep -E "WARNING STA.*not found" $(CI)/check.log

ci-early: ci-place
	$(SIGNOFF) --early $(CI)/placed.odb --out build/signoff/early

ci-floorplan: ci-place
	$(MAKE) -f flow/Makefile check-floorplan BUILD=$(CI)
	python3 tests/check_scan_enable --odb $(CI)/placed.odb
	! python3 tests/check_scan_enable --odb $(CI)/placed.odb --bad-case > $(CI)/bad_scan_enable.txt
	grep -q "SCAN ENABLE FAIL" $(CI)/bad_scan_enable.txt
	! python3 tests/check_trunk_route tests/cases/bad_trunk_route.json > $(CI)/bad_trunk_route.txt
	grep -q "MISS clktrunk_c1_y guided" $(CI)/bad_trunk_route.txt
	grep -q "TRUNK ROUTE FAIL" $(CI)/bad_trunk_route.txt
	! python3 tests/check_trunk_route tests/cases/bad_trunk_pins.json > $(CI)/bad_trunk_pins.txt
	grep -q "MISS clktrunk_r0_y: pin clktrunk_c0/A is 0.84 um from its guides" $(CI)/bad_trunk_pins.txt
	! $(PYTHON) flow/eco_clean.py tests/cases/eco_round bad > $(CI)/bad_eco_round.txt
	grep -q "eco_clean: bad VIOLATORS: shift fast hold 2" $(CI)/bad_eco_round.txt

# ============================================================================
# Continuous integration
# ============================================================================
test: mutants ci-early ci-floorplan

# ============================================================================
# Clock tree targets
# ============================================================================
clocks:
	python3 tests/check_clocks --odb build/flow/trim.odb

# ============================================================================
# Hand-off views
# ============================================================================
# Every view comes from the final database, each timing view in an OpenROAD
# session of its own corner or mode.
VIEWS        = $(BUILD)/views
VIEW_SDC     = $(BUILD)/views_sdc
VIEW_THREADS ?= 4
VIEW_SESSION = cd $(PROJECT_ROOT) && BUILD=$(BUILD) VIEWS=$(VIEWS) FLOW_THREADS=$(VIEW_THREADS)
VIEW_FILES   = $(addprefix $(VIEWS)/weywot_xbar,.gds .lef .v .spef _slow.lib _fast.lib _func.sdc _shift.sdc)

views: $(VIEW_FILES)

$(VIEWS)/weywot_xbar.gds: $(BUILD)/final.gds
	mkdir -p $(VIEWS)
	ln -sfn ../final.gds $@

$(VIEWS)/weywot_xbar.lef $(VIEWS)/weywot_xbar.v $(VIEWS)/weywot_xbar.spef &: $(BUILD)/trim.odb flow/views_layout.tcl
	mkdir -p $(VIEWS)
	$(VIEW_SESSION) $(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(VIEWS)/layout.log

# Timing model constraints
# The func mode with the driving cells taken out, since the model writer
# counts the clock port's driver into every arc. undriven.sdc is the block's
# own timing on those terms, which check-views compares the models with.
# model.sdc moves the divided clocks to the clock port and also leaves out the
# loads: the writer tabulates the load itself, and a load that is set after
# the SPEF stays in the delay calculation although the writer moves it aside.
# The Makefile holds the derivation, so it is a prerequisite, and a file is
# replaced only when its text changes, so that the models follow the text.
$(VIEW_SDC)/undriven.sdc $(VIEW_SDC)/model.sdc &: $(CONSTRAINTS) $(PROJECT_ROOT)/Makefile
	mkdir -p $(VIEW_SDC)
	! grep -l -E 'set_driving_cell|set_load' $(filter-out %/environment.sdc,$(CONSTRAINTS))
	grep -v '^set_driving_cell' $(PROJECT_ROOT)/constraints/environment.sdc > $(VIEW_SDC)/environment_undriven.new
	grep -v -E '^(set_driving_cell|set_load)' $(PROJECT_ROOT)/constraints/environment.sdc > $(VIEW_SDC)/environment_model.new
	sed 's|constraints/environment.sdc|$(VIEW_SDC)/environment_undriven.sdc|' \
	  $(PROJECT_ROOT)/constraints/func.sdc > $(VIEW_SDC)/undriven.new
	sed -e 's|constraints/environment.sdc|$(VIEW_SDC)/environment_model.sdc|' \
	  -e 's|constraints/clocks_functional.sdc|constraints/clocks_model.sdc|' \
	  $(PROJECT_ROOT)/constraints/func.sdc > $(VIEW_SDC)/model.new
	grep -q 'environment_undriven.sdc' $(VIEW_SDC)/undriven.new
	grep -q 'environment_model.sdc' $(VIEW_SDC)/model.new
	grep -q 'constraints/clocks_model.sdc' $(VIEW_SDC)/model.new
	for name in environment_undriven environment_model undriven model; do \
	  cmp -s $(VIEW_SDC)/$$name.new $(VIEW_SDC)/$$name.sdc || mv $(VIEW_SDC)/$$name.new $(VIEW_SDC)/$$name.sdc; \
	  rm -f $(VIEW_SDC)/$$name.new; \
	done

$(VIEWS)/weywot_xbar_%.lib: $(VIEWS)/weywot_xbar.spef $(VIEW_SDC)/model.sdc $(CONSTRAINTS) flow/views_timing.tcl flow/corners.tcl
	$(VIEW_SESSION) CORNER=$* MODEL_SDC=$(VIEW_SDC)/model.sdc $(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEWS)/timing_$*.log

$(VIEWS)/weywot_xbar_%.sdc: $(VIEWS)/weywot_xbar.spef $(CONSTRAINTS) flow/views_constraints.tcl flow/corners.tcl
	$(VIEW_SESSION) CORNER=slow MODE=$* $(OPENROAD) flow/views_constraints.tcl 2>&1 | tee $(VIEWS)/constraints_$*.log

# The stored bad case must fail, or the check itself is broken. It reuses the
# block timing that the first run measured.
check-views: views $(VIEW_SDC)/undriven.sdc
	$(PYTHON) tests/check_views --views $(VIEWS) --odb $(BUILD)/trim.odb --sdc $(VIEW_SDC)/undriven.sdc \
	  --work $(BUILD)/check_views 2>&1 | tee $(BUILD)/check_views.txt
	! $(PYTHON) tests/check_views --views $(VIEWS) --odb $(BUILD)/trim.odb --sdc $(VIEW_SDC)/undriven.sdc \
	  --work $(BUILD)/check_views --measured --case tests/cases/bad_views.json > $(BUILD)/bad_views.txt
	grep -q "VIEWS FAIL" $(BUILD)/bad_views.txt
	grep -q "MISS lef: pin rx2_valid on the east edge" $(BUILD)/bad_views.txt
	grep -q "MISS fast: div_align rise hold" $(BUILD)/bad_views.txt
	grep -q "MISS func SDC: read-back says: .*u_no_such_register/D' not found" $(BUILD)/bad_views.txt

# ============================================================================
# Sign-off
# ============================================================================
early: place
	$(SIGNOFF) --early build/flow/placed.odb --out build/signoff/early

# make signoff rebuilds every stage from the committed files, runs the full
# sign-off and the project's own checks, and logs each stage's wall time and
# peak memory in build/flow/stage_times.csv. Every stage runs at its pinned
# thread count (flow/Makefile), and the full sign-off run at 12 jobs. RECORD=1 renews
# runs/signoff.csv from the run; RELEASE=1 applies the release bars, under
# which an open item fails.
STAGES = synth floorplan place clock_tree clock_balance cts route final eco trim gds
TIMED  = $(PYTHON) flow/timed.py build/flow/stage_times.csv
RECORD ?= 0
RELEASE ?= 0

CHECKS = "views|$(MAKE) views" \
  "check-views|$(MAKE) check-views" \
  "clocks|$(MAKE) clocks" \
  "scan-shift|$(MAKE) scan-shift" \
  "scan-enable|$(MAKE) scan-enable" \
  "check-floorplan|$(MAKE) -f flow/Makefile check-floorplan" \
  "four-state|$(MAKE) four-state" \
  "depth|$(MAKE) depth" \
  "late-abort|$(PYTHON) tests/late_abort" \
  "model|$(MAKE) model"

# The layout stages stop at the first failure. The sign-off run reads only
# the netlist, the final database and the GDS, so it starts once the GDS is
# written and the views and the project's checks run beside it, one at a
# time. The target fails at the end if any of them failed.
signoff:
	mkdir -p build/flow
	for stage in $(STAGES); do $(TIMED) $$stage "$(MAKE) -f flow/Makefile $$stage" || exit 1; done
	$(TIMED) signoff "$(SIGNOFF_FULL) $(if $(filter 1,$(RECORD)),--record) $(if $(filter 1,$(RELEASE)),--release)" > build/flow/signoff_run.log 2>&1 & run=$$!; \
	failed=""; \
	for check in $(CHECKS); do \
	  $(TIMED) "$${check%%|*}" "$${check#*|}" || failed="$$failed $${check%%|*}"; \
	done; \
	wait $$run || failed="$$failed signoff"; \
	tail -n 40 build/flow/signoff_run.log; \
	cat build/flow/stage_times.csv; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed" >&2; exit 1; fi
