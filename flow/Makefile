# ----------------------------------------------------------------------------
# Makefile : synthesis and layout stages up to placement
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
BUILD        ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad -threads 8 -exit -no_init
PYTHON       ?= python3

# DFFHQx4 has no scan twin. The platform sets DONT_USE_CELLS itself, so the
# whole list goes on make's command line.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(PROJECT_ROOT)/flow/config.mk WORK_HOME=$(BUILD)/orfs \
  DONT_USE_CELLS="$(DONT_USE)"

SYNTH_NETLIST = $(BUILD)/orfs/results/asap7/weywot_xbar/base/1_2_yosys.v

RTL         = $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))
CONSTRAINTS = $(sort $(wildcard $(PROJECT_ROOT)/constraints/*.sdc))
FLOW_SDC    = $(filter-out %/func.sdc %/shift.sdc,$(CONSTRAINTS))
STAGE_TCL   = $(PROJECT_ROOT)/flow/common.tcl

# ============================================================================
# Content stamps
# ============================================================================
# A stage reruns only when the content of its inputs changes. Each stamp holds
# the hashes of the stage's inputs and is rewritten only when they differ, so
# a touched but unchanged file starts nothing.
define stamp
	@mkdir -p $(BUILD)/stamps
	@sha256sum $(sort $(2)) | sed 's| $(PROJECT_ROOT)/| |' > $(BUILD)/stamps/$(1).new
	@echo "$(DONT_USE)" >> $(BUILD)/stamps/$(1).new
	@cmp -s $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1) \
	  && rm $(BUILD)/stamps/$(1).new \
	  || mv $(BUILD)/stamps/$(1).new $(BUILD)/stamps/$(1)
endef

.PHONY: synth floorplan place clean FORCE
FORCE:

$(BUILD)/stamps/synth: FORCE
	$(call stamp,synth,$(RTL) $(FLOW_SDC) $(PROJECT_ROOT)/flow/config.mk)

$(BUILD)/stamps/floorplan: FORCE
	$(call stamp,floorplan,$(STAGE_TCL) $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/flow/,floorplan.tcl pdn.tcl tapcell.tcl))

$(BUILD)/stamps/place: FORCE
	$(call stamp,place,$(STAGE_TCL) $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/flow/,scan.tcl clock_gates.tcl place.tcl report.tcl))

# ============================================================================
# Synthesis
# ============================================================================
synth: $(BUILD)/synth.v

$(BUILD)/synth.v: $(BUILD)/stamps/synth
	rm -rf $(BUILD)/orfs/results/asap7/weywot_xbar/base/1_* $(BUILD)/orfs/logs/asap7/weywot_xbar/base/1_*
	cd $(PROJECT_ROOT) && $(ORFS) synth
	cp $(SYNTH_NETLIST) $@

# ============================================================================
# Floorplan, power grid and taps
# ============================================================================
floorplan: $(BUILD)/tapcell.odb

$(BUILD)/floorplan.odb: $(BUILD)/synth.v $(BUILD)/stamps/floorplan
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(BUILD)/floorplan.log

$(BUILD)/pdn.odb: $(BUILD)/floorplan.odb
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(BUILD)/pdn.log

$(BUILD)/tapcell.odb: $(BUILD)/pdn.odb
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/tapcell.tcl 2>&1 | tee $(BUILD)/tapcell.log

# ============================================================================
# Scan, clock gates and placement
# ============================================================================
place: $(BUILD)/placed.odb

$(BUILD)/scan.odb: $(BUILD)/tapcell.odb $(BUILD)/stamps/place
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/scan.tcl 2>&1 | tee $(BUILD)/scan.log

$(BUILD)/clock_gates.odb: $(BUILD)/scan.odb
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/clock_gates.tcl 2>&1 | tee $(BUILD)/clock_gates.log

$(BUILD)/placed.odb: $(BUILD)/clock_gates.odb
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/place.tcl 2>&1 | tee $(BUILD)/place.log
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) $(OPENROAD) flow/report.tcl 2>&1 | tee $(BUILD)/report.log

clean:
	rm -rf $(BUILD)

# ============================================================================
# Floorplan and scan check
# ============================================================================
# The stored bad case must fail, or the check itself is broken.
.PHONY: check-floorplan
check-floorplan: $(BUILD)/placed.odb
	$(PYTHON) $(PROJECT_ROOT)/tests/check_floorplan.py \
	  --floorplan $(BUILD)/floorplan.odb --placed $(BUILD)/placed.odb
	! $(PYTHON) $(PROJECT_ROOT)/tests/check_floorplan.py \
	  --facts $(PROJECT_ROOT)/tests/cases/bad_floorplan.json > $(BUILD)/bad_floorplan.txt
	grep -q "FLOORPLAN FAIL" $(BUILD)/bad_floorplan.txt
