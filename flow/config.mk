# Rusizi-BPR synthesis settings

PROJECT_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/..)

export DESIGN_NAME = rusizi_bpr
export DESIGN_NICKNAME = rusizi_bpr
export PLATFORM = asap7

# Sources
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/bpr_pkg.sv $(filter-out %/bpr_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv) $(EXTRA_RTL)))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/rusizi_bpr_func.sdc

# SRAM macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

# Map at the slow corner for the real period
export CORNER = WC
export ABC_CLOCK_PERIOD_IN_PS = 842
export ASAP7_USE_VT = LVT RVT SLVT

# Map with the area script, whose 'map' step works against the 842 ps target; the speed
# script's '&nf' takes no target and left the final adders as ripple chains
export ABC_AREA = 1

# Leave adders and carry chains to ABC, which meets the period where the kit's adder cells do not
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
