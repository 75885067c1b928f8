# ORFS synthesis settings for Pontoise-ASP (the later stages are the Tcl scripts beside this file)

export DESIGN_NAME = pontoise_asp
export DESIGN_NICKNAME = pontoise_asp
export PLATFORM = asap7

PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))..)

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.v))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# SRAM macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Libraries: map at the slow corner, LVT first so flops and clock cells are LVT.
# RVT is there for paths with slack, and SLVT is left out for leakage.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export DFF_LIB_FILE = $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Mapping. The stock adder map (FAx1, HAxp5) gives slow carry chains at 1 GHz,
# so adders are left to ABC, and Yosys's own ABC pass is skipped.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc -nofsm
export SYNTH_HIERARCHICAL = 0

# Registers. State machines keep their RTL encoding and every register its
# own flop, so that the netlist can be compared with the RTL register by
# register.
export SYNTH_CANONICALIZE_TCL = $(PROJECT_DIR)/flow/synth_registers.tcl
