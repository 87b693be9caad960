# ORFS settings for synthesis of osu_switch

export DESIGN_NAME = osu_switch
export DESIGN_NICKNAME = osu_switch
export PLATFORM = asap7

# sources
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv)) $(sort $(wildcard $(PROJECT_ROOT)/rtl/wrappers/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/osu_switch_func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1111

# libraries
# The first flavour gives the flops and clock buffers. The slow corner maps
# the logic, because the flow's default corner is the fast one.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC

# macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# synthesis
# The stock adder map and the generic ABC pass give slow carry chains at 1.1 ns.
# ABC_AREA selects the script that maps for delay here, and it also gave 11%
# fewer cells than the speed script on this design.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 1

# Units stay modules, so that cells can be counted by unit. The size
# threshold is set high so that nothing else is kept.
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 100000000
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/synth_keep.tcl
