# ----------------------------------------------------------------------------
# config.mk : OpenROAD-flow-scripts synthesis settings
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

# ============================================================================
# Design
# ============================================================================
export DESIGN_NAME     = weywot_xbar
export DESIGN_NICKNAME = weywot_xbar
export PLATFORM        = asap7

RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES ?= $(RTL_DIR)/xbar_pkg.sv \
                        $(filter-out %/xbar_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export SDC_FILE      ?= $(PROJECT_ROOT)/constraints/flow.sdc

# Packages are imported in module headers, which only the slang front end reads.
export SYNTH_HDL_FRONTEND = slang

# ============================================================================
# Macros
# ============================================================================
RAMS = fakeram_256x64 fakeram7_256x32 fakeram_32x46
export ADDITIONAL_LEFS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lef/$(ram).lef)
export ADDITIONAL_LIBS = $(foreach ram,$(RAMS),$(PLATFORM_DIR)/lib/NLDM/$(ram).lib)

# ============================================================================
# Synthesis
# ============================================================================
# Slow corner, LVT first. LVT gives the flops and clock buffers, SLVT is kept
# for the critical paths and must stay under 28% of instances.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# The stock full and half adder map is slower than ABC's own adders at
# 1.188 GHz, and the coarse ABC pass inside Yosys's synth is skipped so that
# only the flow's delay-driven ABC run maps the logic.
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc
export ABC_AREA       = 0

# The period is given here because flow.sdc takes it from a sourced file.
export ABC_CLOCK_PERIOD_IN_PS = 841.75

# One mapping pass over structural choices in place of the stock speed script
# so that the netlist stays inside the specification's size.
export SYNTH_SCRIPT = $(PROJECT_ROOT)/flow/synth.tcl

export SYNTH_HIERARCHICAL = 0
