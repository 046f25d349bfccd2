# Chehalis-GZC flow settings

export DESIGN_NAME     = chehalis_gzc
export DESIGN_NICKNAME = chehalis_gzc
export PLATFORM        = ihp-sg13g2

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM      := RM_IHPSG13_1P_256x32_c2_bm_bist

# Sources
# The Makefile passes VERILOG_FILES from design.json.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS ?= CANDIDATES 4
export SDC_FILE = $(FLOW_DIR)/constraints/flow.sdc

# Libraries and corners
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(KIT_SRAM)/gds/$(SRAM).gds
export SLOW_LIB_FILES  = $(KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(KIT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(KIT_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

# Synthesis
# ABC maps for area because its delay script gives slower logic on this kit.
export SYNTH_SCRIPT          = $(FLOW_DIR)/synth.tcl
export ABC_AREA              = 1
export ABC_CLOCK_PERIOD_IN_PS = 7352
export REMOVE_ABC_BUFFERS    = 1
export CLOCK_GATE_MIN_FLOPS  = 8

# Floorplan
# Core of 1,700 x 1,360 um from the plan's estimate, to be refit at RTL freeze
# with 'make outline' from the measured netlist.
export CORE_AREA          = 20 20 1720 1380
export DIE_AREA           = 0 0 1740 1400
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export TAPCELL_TCL        = $(FLOW_DIR)/rows.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# Placement
# Timing-driven placement is off because it crashes once scan is in on this kit.
export PLACE_DENSITY                 = 0.60
export GPL_TIMING_DRIVEN             = 0
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/check_flow.tcl

# Clock tree
# The SDC is read again once the tree is built, so port budgets follow it.
export CTS_CLUSTER_SIZE       = 8
export CTS_BUF_DISTANCE       = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export FLOW_SDC               = $(SDC_FILE)

# Repair
export HOLD_SLACK_MARGIN  = 0.05
export SETUP_SLACK_MARGIN = 0.0
