# Chehalis-GZC flow settings

export DESIGN_NAME     = chehalis_gzc
export DESIGN_NICKNAME = chehalis_gzc
export PLATFORM        = ihp-sg13g2

FLOW_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
REPO_DIR  := $(abspath $(FLOW_DIR)/..)
KIT_SRAM  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_CELLS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM      := RM_IHPSG13_1P_256x32_c2_bm_bist

# Sources
export VERILOG_FILES := $(addprefix $(REPO_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/design.json))
export SYNTH_HDL_FRONTEND = slang
# Register arrays stay flops. Several are written through one clock gate per
# entry, which yosys cannot map as a memory.
export SYNTH_SLANG_ARGS = --no-implicit-memories
ifneq ($(CANDIDATES),)
export VERILOG_TOP_PARAMS = CANDIDATES $(CANDIDATES)
endif
export SDC_FILE  = $(FLOW_DIR)/constraints/flow.sdc
export FLOW_SDC  = $(SDC_FILE)

# Libraries and corners
export ADDITIONAL_LEFS = $(KIT_SRAM)/lef/$(SRAM).lef
export ADDITIONAL_GDS  = $(KIT_SRAM)/gds/$(SRAM).gds
export SLOW_LIB_FILES  = $(KIT_CELLS)/sg13g2_stdcell_slow_1p08V_125C.lib $(KIT_SRAM)/lib/$(SRAM)_slow_1p08V_125C.lib
export FAST_LIB_FILES  = $(KIT_CELLS)/sg13g2_stdcell_fast_1p32V_m40C.lib $(KIT_SRAM)/lib/$(SRAM)_fast_1p32V_m55C.lib
export TYP_LIB_FILES   = $(KIT_CELLS)/sg13g2_stdcell_typ_1p20V_25C.lib $(KIT_SRAM)/lib/$(SRAM)_typ_1p20V_25C.lib
export LIB_FILES       = $(SLOW_LIB_FILES)
export CORNERS         = slow fast

# Wire parasitics at each corner, scaled to the sign-off extraction
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/rc.tcl

# Cells kept out of synthesis and repair
# sg13g2_buf_1 built fanout trees of 1.2 to 1.7 ns edges on long nets.
export DONT_USE_CELLS = sg13g2_buf_1

# Synthesis
# The area script of ABC gives faster logic on this kit than its delay script.
export SYNTH_SCRIPT           = $(FLOW_DIR)/synth.tcl
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7352
export REMOVE_ABC_BUFFERS     = 1
export CLOCK_GATE_CELL        = sg13g2_slgcp_1
export CLOCK_GATE_MIN_FLOPS   = 8

# Floorplan
# The core is fitted to the scan netlist (see the plan's floorplan section).
export CORE_AREA           = 10.08 11.34 1853.28 1485.54
export DIE_AREA            = 0 0 1863.36 1496.88
export MAKE_TRACKS         = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL       = $(FLOW_DIR)/fastroute.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/rows.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = Metal2
export MAX_ROUTING_LAYER   = Metal5
export IO_PLACER_V         = Metal2
export IO_PLACER_H         = Metal3

# Macro halos, west channel and the monitor keep-out, in um
export MACRO_HALO     = 20
export MACRO_PIN_HALO = 40
export WEST_CHANNEL   = 40
export KEEPOUT_SIZE   = 150

# Standard cells over the free rows at placement, in percent
# The scan netlist fills 52% of them, and placement repair adds a few points.
export UTILIZATION_TARGET    = 52
export UTILIZATION_TOLERANCE = 5

# Placement
export PLACE_DENSITY                 ?= 0.60
export GPL_TIMING_DRIVEN             ?= 1
export GPL_ROUTABILITY_DRIVEN        = 1
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL          = $(FLOW_DIR)/pins.tcl
export POST_RESIZE_TCL               = $(FLOW_DIR)/repair_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/connect.tcl

# Clock tree
# The kit's fanout limit of 8 binds the tree as well. A buffer every 200 um on
# the trunk gives a mean register arrival of 2.3 ns at the slow corner, against
# 2.8 ns at 100 um. Timing is repaired in the post-tree hook, after the SRAM
# taps and with the constraints read again. The flow unsets SDC_FILE by this
# stage, so the hook gets its own copy.
export CTS_CLUSTER_SIZE       = 8
export CTS_CLUSTER_DIAMETER   ?= 60
export CTS_BUF_DISTANCE       = 200
export PRE_CTS_TCL            = $(FLOW_DIR)/cts_pre.tcl
export POST_CTS_TCL           = $(FLOW_DIR)/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CHEHALIS_SDC           = $(SDC_FILE)

# Global routing
export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_DIR)/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_post.tcl

# Detailed routing and fill
# Decap cells are left out of the filler list.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair
# The margins cover the estimate's error against the sign-off extraction on a
# routed layout (runs/correlation.rst). With the fitted layer values the
# global-route estimate reads setup 0.11 ns optimistic at the median of the
# failing endpoints and 0.38 ns at the 90th percentile, and fast-corner hold
# within 0.1 ns on 95% of the endpoints under 0.1 ns. Slew and capacitance
# are repaired 20% inside the Liberty limits, which the sign-off holds at
# every corner.
export HOLD_SLACK_MARGIN  ?= 0.1
export SETUP_SLACK_MARGIN ?= 0.3
export SLEW_MARGIN        ?= 20
export CAP_MARGIN         ?= 20
