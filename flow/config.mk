# Urtica-REN synthesis settings

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = urtica_ren
export DESIGN_NICKNAME = urtica_ren
export PLATFORM = asap7

# Sources
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# Macros
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_32x46.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib

# Both renamer copies stay modules, so their cells carry u_main/ and u_checker/
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/synth_keep.tcl

# Mapping at the slow corner
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1250
export SYNTH_ARGS = -noabc

# Map with ORFS's area script. With the cells that flow/dont_use.txt bars for the router's sake, the delay
# script's netlist (run r08) starts placement at 45.4% of the core, over the specification's starting utilization
# of 43% (check_floorplan.py allows 44%), and the area script's at 42.8%, with +28.9 ps of setup after placement
# repair (run record 09).
export ABC_AREA = 1

# The stock full and half adder map gives slow carry chains at this period, so adders go to ABC.
export ADDER_MAP_FILE =

export NUM_CORES = 8
