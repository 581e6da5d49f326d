# ============================================================================
# config.mk: ORFS synthesis settings for aniso_accumulator
# ============================================================================
# Only synthesis runs under ORFS. Every later stage is flow/scripts/*.tcl.

REPO_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME        = aniso_accumulator
export DESIGN_NICKNAME    = aniso_accumulator
export PLATFORM           = asap7

RTL_LIST                 ?= $(REPO_DIR)/rtl/files.f
RTL_ENTRIES               = $(shell sed -e 's://.*::' -e 's:#.*::' $(RTL_LIST))
export VERILOG_FILES     ?= $(foreach f,$(RTL_ENTRIES),$(if $(filter /%,$(f)),$(f),$(REPO_DIR)/$(f)))
export SYNTH_HDL_FRONTEND = slang

# Synthesis reads the period only. The flow stages read the mode SDCs themselves.
export SDC_FILE          ?= $(REPO_DIR)/constraints/aniso_accumulator.func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1250

# ----------------------------------------------------------------------------
# SRAM macro, named in place in the platform
# ----------------------------------------------------------------------------
export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# The kit ships no layout for the fakeregfile, so the GDS merge must accept an empty cell.
export GDS_ALLOW_EMPTY    = fakeregfile.*

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT. SLVT is left to the
# mapper and to repair, and its share is measured after placement.
export ASAP7_USE_VT       = LVT SLVT

# The platform defaults to the fast corner, which would map for the wrong delays.
export CORNER             = WC

# DONT_USE_CELLS is given on make's command line (flow/flow.mk), because the
# platform overwrites any value set here. It adds DFFHQx4, the only flop with
# a Q output, which has no scan twin.

# ----------------------------------------------------------------------------
# Mapping for timing
# ----------------------------------------------------------------------------
# The stock FAx1/HAxp5 adder map and the generic ABC pass left 8x8 products
# about 160 ps short of 1.25 ns at this size. Without them Yosys keeps its own
# carry structures and the liberty ABC pass maps for delay.
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc

# ----------------------------------------------------------------------------
# Register names
# ----------------------------------------------------------------------------
# Every flop keeps its RTL name, so that the netlist can be matched with the
# RTL register by register. Arrays and tables are mapped before synthesis.
export SYNTH_CANONICALIZE_TCL = $(REPO_DIR)/flow/synth_canonicalize.tcl
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0
