# ----------------------------------------------------------------------------
# Makefile : synthesis and layout stages from RTL to GDS
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -ec
BUILD        ?= $(PROJECT_ROOT)/build/flow
FLOW_HOME    ?= /opt/orfs/flow
OPENROAD     ?= openroad -threads 8 -exit -no_init
PYTHON_EXE   ?= python3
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
FLOW_SDC    = $(filter-out %/func.sdc %/shift.sdc %/clocks_model.sdc,$(CONSTRAINTS))
SHIFT_SDC   = $(PROJECT_ROOT)/constraints/shift.sdc
STAGE_TCL   = $(PROJECT_ROOT)/flow/common.tcl
CORNER_TCL  = $(PROJECT_ROOT)/flow/corners.tcl

# Clock tree and routing stages run at a pinned thread count each, so that a
# rerun gives the same database. The detailed router's memory does not grow
# with its threads, so it takes 12 of the 15 cores.
CTS_THREADS    ?= 8
DETAIL_THREADS  = 12

# Clock tree scripts: one clk_core trunk, a gate or core buffer for each
# region and local trees below them, then the padding of the branches.
TREE_TCL    = flow/cts_trunk.tcl
BALANCE_TCL = flow/clock_balance_trunk.tcl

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

.PHONY: synth floorplan place clock_tree clock_balance cts route final eco trim gds clean FORCE
FORCE:

# Synthesis takes its period from config.mk and reads nothing else of the
# constraints, and the floorplan stages time nothing, so a constraint change
# starts the flow again at placement.
$(BUILD)/stamps/synth: FORCE
	$(call stamp,synth,$(RTL) $(addprefix $(PROJECT_ROOT)/flow/,config.mk synth.tcl abc_map.script))

$(BUILD)/stamps/floorplan: FORCE
	$(call stamp,floorplan,$(STAGE_TCL) $(addprefix $(PROJECT_ROOT)/flow/,floorplan.tcl pdn.tcl tapcell.tcl))

$(BUILD)/stamps/place: FORCE
	$(call stamp,place,$(STAGE_TCL) $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/flow/,scan.tcl clock_gates.tcl place.tcl report.tcl))

$(BUILD)/stamps/clock_tree: FORCE
	$(call stamp,clock_tree,$(CORNER_TCL) $(FLOW_SDC) $(PROJECT_ROOT)/$(TREE_TCL))

$(BUILD)/stamps/clock_balance: FORCE
	$(call stamp,clock_balance,$(CORNER_TCL) $(FLOW_SDC) $(PROJECT_ROOT)/$(BALANCE_TCL))

$(BUILD)/stamps/cts: FORCE
	$(call stamp,cts,$(CORNER_TCL) $(FLOW_SDC) $(SHIFT_SDC) $(PROJECT_ROOT)/flow/cts_repair.tcl)

$(BUILD)/stamps/route: FORCE
	$(call stamp,route,$(CORNER_TCL) $(FLOW_SDC) $(SHIFT_SDC) $(PROJECT_ROOT)/tests/check_trunk_route $(addprefix $(PROJECT_ROOT)/flow/,route.tcl route_repair.tcl trunk_guides.tcl trunk_route.tcl))

$(BUILD)/stamps/final: FORCE
	$(call stamp,final,$(CORNER_TCL) $(FLOW_SDC) $(addprefix $(PROJECT_ROOT)/flow/,detail.tcl drt_passes.tcl))

$(BUILD)/stamps/eco: FORCE
	$(call stamp,eco,$(CONSTRAINTS) $(addprefix $(PROJECT_ROOT)/flow/,eco.tcl eco_route.py eco_extract.tcl drt_passes.tcl))

$(BUILD)/stamps/trim: FORCE
	$(call stamp,trim,$(CONSTRAINTS) $(addprefix $(PROJECT_ROOT)/flow/,trim.tcl eco.tcl eco_route.py eco_extract.tcl drt_passes.tcl))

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

# ============================================================================
# Clock trees, routing and GDS
# ============================================================================
clock_tree: $(BUILD)/clock_tree.odb
clock_balance: $(BUILD)/clock_balance.odb
cts: $(BUILD)/cts.odb
route: $(BUILD)/route.odb
final: $(BUILD)/final.odb
eco: $(BUILD)/eco.odb
trim: $(BUILD)/trim.odb
gds: $(BUILD)/final.gds

$(BUILD)/clock_tree.odb: $(BUILD)/placed.odb $(BUILD)/stamps/clock_tree
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(CTS_THREADS) $(OPENROAD) $(TREE_TCL) 2>&1 | tee $(BUILD)/clock_tree.log

$(BUILD)/clock_balance.odb: $(BUILD)/clock_tree.odb $(BUILD)/stamps/clock_balance
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(CTS_THREADS) $(OPENROAD) $(BALANCE_TCL) 2>&1 | tee $(BUILD)/clock_balance.log

# Repair runs one corner to a session: hold at the fast corner, shift-mode
# hold at both corners in sessions of that mode, setup at the slow corner,
# and hold again for what the setup moves took back.
REPAIR = cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(CTS_THREADS)

$(BUILD)/cts.odb: $(BUILD)/clock_balance.odb $(BUILD)/stamps/cts
ifeq ($(REPAIR_TIMING),0)
	cp $(BUILD)/clock_balance.odb $@
else
	$(REPAIR) CORNER=fast REPAIR_STEP=hold REPAIR_INPUT=clock_balance REPAIR_OUTPUT=cts_hold \
	  $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/cts_hold.log
	$(REPAIR) CORNER=fast REPAIR_MODE=shift REPAIR_STEP=shift_hold REPAIR_INPUT=cts_hold \
	  REPAIR_OUTPUT=cts_shift_fast $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/cts_shift_fast.log
	$(REPAIR) CORNER=slow REPAIR_MODE=shift REPAIR_STEP=shift_hold REPAIR_INPUT=cts_shift_fast \
	  REPAIR_OUTPUT=cts_shift_slow $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/cts_shift_slow.log
	$(REPAIR) CORNER=slow REPAIR_STEP=setup REPAIR_INPUT=cts_shift_slow REPAIR_OUTPUT=cts_setup \
	  $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/cts_setup.log
	$(REPAIR) CORNER=fast REPAIR_STEP=hold REPAIR_INPUT=cts_setup REPAIR_OUTPUT=cts \
	  $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(BUILD)/cts.log
endif

# The trunk's own global route, then the global route of every net with part
# of M6 kept for the trunk, slew repair, and timing repair on the routed estimate,
# one corner to a session: setup at the slow corner, hold at the fast one,
# shift-mode hold at both, then setup and hold at the slow one.
$(BUILD)/route.odb: $(BUILD)/cts.odb $(BUILD)/stamps/route
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(CTS_THREADS) $(OPENROAD) flow/trunk_route.tcl 2>&1 | tee $(BUILD)/trunk_route.log
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(CTS_THREADS) $(OPENROAD) flow/route.tcl 2>&1 | tee $(BUILD)/route_global.log
ifeq ($(REPAIR_TIMING),0)
	cp $(BUILD)/route_global.odb $@
else
	$(REPAIR) CORNER=slow REPAIR_STEP=setup REPAIR_INPUT=route_global REPAIR_OUTPUT=route_setup \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route_setup.log
	$(REPAIR) CORNER=fast REPAIR_STEP=hold REPAIR_INPUT=route_setup REPAIR_OUTPUT=route_hold \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route_hold.log
	$(REPAIR) CORNER=fast REPAIR_MODE=shift REPAIR_STEP=shift_hold REPAIR_INPUT=route_hold \
	  REPAIR_OUTPUT=route_shift_fast $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route_shift_fast.log
	$(REPAIR) CORNER=slow REPAIR_MODE=shift REPAIR_STEP=shift_hold REPAIR_INPUT=route_shift_fast \
	  REPAIR_OUTPUT=route_shift_slow $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route_shift_slow.log
	$(REPAIR) CORNER=slow REPAIR_STEP=both REPAIR_INPUT=route_shift_slow REPAIR_OUTPUT=route \
	  $(OPENROAD) flow/route_repair.tcl 2>&1 | tee $(BUILD)/route.log
endif

$(BUILD)/final.odb: $(BUILD)/route.odb $(BUILD)/stamps/final
	cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(DETAIL_THREADS) $(OPENROAD) flow/detail.tcl 2>&1 | tee $(BUILD)/detail.log

# ============================================================================
# ECO on the routed database
# ============================================================================
# Each repair is one session at one corner and in one mode, and each session
# edits the database that the one before it wrote. Every whole-die route
# takes 15 to 35 minutes (flow/eco_route.py), so the sessions of a round are
# chained and one incremental route takes all their changes.
#
# The ECO stage's round is timed on the extracted parasitics of the
# detail-routed database, where a net that an earlier session of the round
# changed keeps those of its routed net or, if new, carries none. Two
# sessions of flow/trim.tcl first re-drive register clock pins, over 50 ps
# of clock slew at the typical corner or within 3 ps of the insertion limit
# at the slow corner (R19: 22 pins over 60 ps on leaf nets routed around a
# RAM, and a queue RAM's clock pin at 353.4 ps against 350). Then come setup
# and slew at the slow corner, hold at the fast corner in both modes, setup
# and hold at the slow corner in shift mode, whose hold buffers can cost
# setup on the paths from the input ports, and a last slow session that
# takes back what the hold buffers cost in functional setup.
ECO_THREADS ?= 8
ECO = cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(ECO_THREADS)
# The ECO route visits every region with every net regular, as the full
# route does, so it takes the full route's 12 threads and the machine alone.
ECO_ROUTE = cd $(PROJECT_ROOT) && BUILD=$(BUILD) FLOW_THREADS=$(DETAIL_THREADS)

define eco_extract
	$(ECO) ECO_STAGE=$(1) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(BUILD)/$(1)_extract.log
endef

# Arguments: corner, input database, parasitics, output.
define eco_clock
	$(ECO) CORNER=$(1) ECO_INPUT=$(2) ECO_SPEF=$(3) ECO_OUTPUT=$(4) \
	  $(OPENROAD) flow/trim.tcl 2>&1 | tee $(BUILD)/$(4).log
endef

# Arguments: corner, mode, repair, input database, parasitics, output, and
# the setup margin in ps (0 if left out).
define eco_edit
	$(ECO) CORNER=$(1) ECO_MODE=$(2) ECO_REPAIR=$(3) ECO_INPUT=$(4) ECO_SPEF=$(5) ECO_OUTPUT=$(6) \
	  ECO_SETUP_MARGIN=$(if $(7),$(7),0) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/$(6).log
endef

# Arguments: the last session of a round, and the sessions before it.
# The route takes every cell that the round's sessions added, resized or
# moved. It can stop with DRT-1231, a pin without access point, on a net
# that no session touched (a trial on R19: a scan enable pin beside new
# hold buffers); the route then starts again from the edited database with
# that pin's net unrouted too, up to seven times, and stops on any other
# error or on a pin that was already named.
define eco_route_extract
	sort -u $(foreach stage,$(2) $(1),$(BUILD)/$(stage)_moved.txt) > $(BUILD)/$(1)_round_moved.txt
	mv $(BUILD)/$(1)_round_moved.txt $(BUILD)/$(1)_moved.txt
	rm -f $(BUILD)/$(1)_no_access.txt $(BUILD)/$(1)_route_attempt*.log
	for attempt in 1 2 3 4 5 6 7 8; do \
	  if $(ECO_ROUTE) ECO_OUTPUT=$(1) $(OPENROAD) -python flow/eco_route.py 2>&1 | tee $(BUILD)/$(1)_route.log; then break; fi; \
	  cp $(BUILD)/$(1)_route.log $(BUILD)/$(1)_route_attempt$$attempt.log; \
	  pin=$$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$$/\1/p' $(BUILD)/$(1)_route.log | head -n 1); \
	  if [ $$attempt = 8 ] || [ -z "$$pin" ] || grep -qxF "$$pin" $(BUILD)/$(1)_no_access.txt 2>/dev/null; then \
	    echo "eco route $(1): stopped (attempt $$attempt, pin without access: '$$pin')" >&2; exit 1; \
	  fi; \
	  echo "$$pin" >> $(BUILD)/$(1)_no_access.txt; \
	  echo "eco route $(1): DRT-1231 at $$pin; its net is unrouted too and the route starts again"; \
	done
	rm $(BUILD)/$(1)_edit.odb $(foreach stage,$(2),$(BUILD)/$(stage)_edit.odb)
	$(call eco_extract,$(1))
endef

# Arguments: corner, mode, stage.
define eco_report
	$(ECO) CORNER=$(1) ECO_MODE=$(2) ECO_REPAIR=none ECO_INPUT=$(3) \
	  $(OPENROAD) flow/eco.tcl 2>&1 | tee $(BUILD)/$(3)_report_$(2)_$(1).log
endef

# The four report sessions only read the database, so they run two at a
# time, each pair at both corners of one mode; a pair fails if either fails.
define eco_reports
	{ $(call eco_report,slow,func,$(1)); } & slow=$$!; { $(call eco_report,fast,func,$(1)); } & fast=$$!; \
	  failed=; wait $$slow || failed=1; wait $$fast || failed=1; [ -z "$$failed" ]
	{ $(call eco_report,slow,shift,$(1)); } & slow=$$!; { $(call eco_report,fast,shift,$(1)); } & fast=$$!; \
	  failed=; wait $$slow || failed=1; wait $$fast || failed=1; [ -z "$$failed" ]
endef

ECO_ROUND = eco_slew eco_insertion eco_setup eco_hold eco_shift_fast eco_shift_slow

$(BUILD)/eco.odb: $(BUILD)/final.odb $(BUILD)/stamps/eco
	$(call eco_extract,final)
	$(call eco_clock,typical,final,final,eco_slew)
	$(call eco_clock,slow,eco_slew_edit,final,eco_insertion)
	$(call eco_edit,slow,func,setup,eco_insertion_edit,final,eco_setup)
	$(call eco_edit,fast,func,hold,eco_setup_edit,final,eco_hold)
	$(call eco_edit,fast,shift,hold,eco_hold_edit,final,eco_shift_fast)
	$(call eco_edit,slow,shift,both,eco_shift_fast_edit,final,eco_shift_slow)
	$(call eco_edit,slow,func,both,eco_shift_slow_edit,final,eco_last)
	$(call eco_route_extract,eco_last,$(ECO_ROUND))
	cp $(BUILD)/eco_last.spef $(BUILD)/eco.spef
	cp $(BUILD)/gds/eco_last.def $(BUILD)/gds/eco.def
	cp $(BUILD)/eco_last.odb $@

# ============================================================================
# Trim: the last ECO rounds, on the ECO stage's own parasitics
# ============================================================================
# The ECO stage's sessions time new nets without wire and split nets on the
# wire of the whole, and its route moves repaired paths by a few
# picoseconds, so the trim stage repeats the round on the ECO stage's own
# extracted parasitics: the two clock sessions, setup and slew at the slow
# corner, hold at the fast corner in both modes and a last slow session,
# then one route (R19's
# last round of these three repair sessions: 58 cells, every report session
# passing after its route). Setup is repaired with a margin of 6 ps here,
# above the most that a route of such a round has moved a repaired setup
# path (R19: +1.5 ps in the session, -1.7 ps once routed; R24: +3.7 and
# -1.2 ps). The hold sessions at the fast corner do not see setup at the
# slow corner, and their buffers can cost a path that the setup session
# repaired (R24's ECO stage: the arbiter's turn_hold[6] from 0.0 to -1.0 ps;
# its trim stage: +3.1 ps after the setup session, -14.8 ps after the round
# had added its hold buffers and been routed), so a last slow session in
# functional mode repairs setup with that margin, and hold, after them, as
# the ECO stage's last session does. The four report sessions
# then time the result in both modes at both corners, and flow/eco_clean.py
# reads them: if any counts a setup, hold, slew or capacitance violator,
# the round runs once more on the first round's own parasitics.
TRIM_FIRST  = trim_slew trim_insertion trim_setup trim_hold trim_shift_hold
TRIM_SECOND = trim_second_setup trim_second_hold trim_second_shift

$(BUILD)/trim.odb: $(BUILD)/eco.odb $(BUILD)/stamps/trim
	$(call eco_clock,typical,eco,eco,trim_slew)
	$(call eco_clock,slow,trim_slew_edit,eco,trim_insertion)
	$(call eco_edit,slow,func,setup,trim_insertion_edit,eco,trim_setup,6)
	$(call eco_edit,fast,func,hold,trim_setup_edit,eco,trim_hold)
	$(call eco_edit,fast,shift,hold,trim_hold_edit,eco,trim_shift_hold)
	$(call eco_edit,slow,func,both,trim_shift_hold_edit,eco,trim_shift,6)
	$(call eco_route_extract,trim_shift,$(TRIM_FIRST))
	$(call eco_reports,trim_shift)
	if $(PYTHON) flow/eco_clean.py $(BUILD) trim_shift; then \
	  cp $(BUILD)/trim_shift.spef $(BUILD)/trim.spef && \
	  cp $(BUILD)/gds/trim_shift.def $(BUILD)/gds/trim.def && \
	  cp $(BUILD)/trim_shift.odb $@; \
	else \
	  $(MAKE) -f $(PROJECT_ROOT)/flow/Makefile BUILD=$(BUILD) trim-second; \
	fi

# The second round, run only from the recipe above, with the first round's
# repair sessions and margin.
.PHONY: trim-second
trim-second:
	$(call eco_edit,slow,func,setup,trim_shift,trim_shift,trim_second_setup,6)
	$(call eco_edit,fast,func,hold,trim_second_setup_edit,trim_shift,trim_second_hold)
	$(call eco_edit,fast,shift,hold,trim_second_hold_edit,trim_shift,trim_second_shift)
	$(call eco_edit,slow,func,both,trim_second_shift_edit,trim_shift,trim_second,6)
	$(call eco_route_extract,trim_second,$(TRIM_SECOND))
	$(call eco_reports,trim_second)
	$(PYTHON) flow/eco_clean.py $(BUILD) trim_second || echo "trim: the second round leaves the violators above; sign-off judges them"
	cp $(BUILD)/trim_second.spef $(BUILD)/trim.spef
	cp $(BUILD)/gds/trim_second.def $(BUILD)/gds/trim.def
	cp $(BUILD)/trim_second.odb $(BUILD)/trim.odb

# The layer map's LEF paths count from the DEF's folder, so the technology
# file is written beside the DEF.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KLAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach ram,fakeram_256x64 fakeram7_256x32 fakeram_32x46,$(PLATFORM_DIR)/lef/$(ram).lef)
CELL_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(BUILD)/final.gds: $(BUILD)/trim.odb
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(BUILD)/gds/klayout.lyt \
	  --lef-files $(KLAYOUT_LEFS) --reference-dir $(BUILD)/gds
	cd $(BUILD)/gds && GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=weywot_xbar \
	  -rd in_def=$(BUILD)/gds/trim.def -rd in_files="$(CELL_GDS)" -rd seal_file="" \
	  -rd out_file=$(BUILD)/final.tmp.gds -rd tech_file=$(BUILD)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(BUILD)/gds.log
	mv $(BUILD)/final.tmp.gds $@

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
