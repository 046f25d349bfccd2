# Chehalis-GZC repair release flow settings: release 1.0's, on the repaired RTL

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sources
# The repaired RTL is written by make repair-src.
export VERILOG_FILES := $(addprefix $(REPO_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/repair/design.json))

# Pins
# Every signal pin takes release 1.1's place, layer and size, as in
# release 1.2 (lowpower/pins.tcl, written by make lowpower-pins from
# release 1.1's signed-off database).
export PRE_IO_PLACEMENT_TCL := $(REPO_DIR)/lowpower/pins.tcl
