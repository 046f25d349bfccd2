# Chehalis-GZC release 1.2 flow settings

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Sources
# Release 1.2's RTL is written by make lowpower-src.
export VERILOG_FILES := $(addprefix $(REPO_DIR)/,$(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(REPO_DIR)/lowpower/design.json))
