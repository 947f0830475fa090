# Synthesis settings for ORFS

FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR := $(patsubst %/,%,$(dir $(FLOW_DIR)))

# Design
export PLATFORM = asap7
export DESIGN_NAME = sfe
export DESIGN_NICKNAME = sfe
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(FLOW_DIR)/sfe_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943

# Register-file macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Map at the slow corner, since the platform defaults to the fast one
export CORNER = WC

# Map for speed: flops and clock cells in LVT, logic over three flavours
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=

# The platform's area script is the one that maps for delay. With the speed
# script, ABC chained the bank accumulators as ripple carry and missed the
# clock by about 120 ps before placement.
export ABC_AREA = 1

# Flatten, keeping instance paths in the cell names
export SYNTH_HIERARCHICAL = 0
