# Chehalis-GZC flow targets

FLOW_VARIANT ?= base
FLOW_CORES   ?= 8
FLOW_WORK    := build/flow/$(FLOW_VARIANT)
FLOW_RESULTS := $(FLOW_WORK)/results

# The routed database that sign-off judges: the ECO stage's result on the
# base run (SIGNOFF_VARIANT=base judges the base run's own database)
SIGNOFF_VARIANT ?= eco
FINAL_RESULTS   := build/flow/$(SIGNOFF_VARIANT)/results

FLOW_CONFIG ?= flow/config.mk

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	WORK_HOME=$(FLOW_WORK) \
	RESULTS_DIR=$(FLOW_RESULTS) \
	LOG_DIR=$(FLOW_WORK)/logs \
	REPORTS_DIR=$(FLOW_WORK)/reports \
	OBJECTS_DIR=$(FLOW_WORK)/objects \
	NUM_CORES=$(FLOW_CORES) \
	$(if $(CANDIDATES),CANDIDATES=$(CANDIDATES))

.PHONY: flow-synth flow-floorplan flow-place flow-check flow-check-bad flow-image flow flow-clean \
	flow-cts flow-grt flow-route flow-finish flow-gds flow-eco flow-eco-stage flow-image-final

# Synthesize (yosys is single-threaded, so four cores are plenty)
flow-synth:
	TMPDIR=/tmp $(ORFS) NUM_CORES=4 synth

# Floorplan, macros, rows and grid
flow-floorplan:
	$(ORFS) floorplan

# Place, then stop on a loose constraint, macro or supply
flow-place:
	$(ORFS) place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_place.tcl RUN_LOG_NAME_STEM=3_check

# Hold the placed design to the floorplan and scan targets
flow-check: flow-place
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb flow/config.mk

# Show that the floorplan check fails on a macro moved into the keep-out
flow-check-bad: flow-place
	GOOD_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=$(FLOW_WORK)/keepout_macro.odb \
		openroad -no_init -no_splash -exit tests/cases/keepout_macro/move_macro.tcl
	@if openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(FLOW_WORK)/keepout_macro.odb flow/config.mk; then \
		echo "flow-check-bad: the check passed a macro in the keep-out"; exit 1; \
	else \
		echo "flow-check-bad: the check failed on the bad input, as it must"; \
	fi

# Draw the placed layout by unit
flow-image: flow-place
	IMAGE_ODB=$(FLOW_RESULTS)/3_place.odb IMAGE_BOXES=$(FLOW_WORK)/boxes.txt \
		openroad -no_init -no_splash -exit flow/image.tcl
	klayout -zz -r flow/image.py -rd boxes_file=$(FLOW_WORK)/boxes.txt \
		-rd png_file=$(FLOW_WORK)/place.png -rd title=$(FLOW_VARIANT)

# Build the clock trees, tap the SRAMs and repair setup and hold
flow-cts: flow-place
	$(ORFS) cts

# Route globally with repair, then in detail with fill cells
flow-grt: flow-cts
	$(ORFS) grt

flow-route: flow-grt
	$(ORFS) route

# Write the final database, its reports and the GDS
flow-finish: flow-route
	$(ORFS) finish

flow-gds: flow-finish

# Repair the routed design's last timing misses as an ECO
# The ECO is a variant of its own that starts from another run's final
# database, and its result is reported and streamed like a flow run.
ECO_FROM   ?= base
ECO_SOURCE ?= build/flow/$(ECO_FROM)/results

# The ECO times with the sign-off extraction itself, so its margins are small
ECO_SETUP_MARGIN ?= 0.02
ECO_HOLD_MARGIN  ?= 0.03
flow-eco:
	mkdir -p build/flow/eco/results
	cp $(ECO_SOURCE)/6_final.odb build/flow/eco/results/5_eco_in.odb
	cp $(ECO_SOURCE)/6_final.sdc build/flow/eco/results/5_eco_in.sdc
	cp $(ECO_SOURCE)/1_2_yosys.v build/flow/eco/results/1_2_yosys.v
	$(MAKE) --no-print-directory FLOW_VARIANT=eco flow-eco-stage

flow-eco-stage:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_extract.tcl RUN_LOG_NAME_STEM=5_eco_extract
	test -s $(FLOW_RESULTS)/5_eco_in_fast.spef
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_eco \
		SETUP_SLACK_MARGIN=$(ECO_SETUP_MARGIN) HOLD_SLACK_MARGIN=$(ECO_HOLD_MARGIN)
	test -s $(FLOW_RESULTS)/6_1_fill.odb
	$(ORFS) do-6_report do-gds

# Draw the routed layout by unit
flow-image-final: flow-finish
	IMAGE_ODB=$(FLOW_RESULTS)/6_final.odb IMAGE_BOXES=$(FLOW_WORK)/boxes_final.txt \
		openroad -no_init -no_splash -exit flow/image.tcl
	klayout -zz -r flow/image.py -rd boxes_file=$(FLOW_WORK)/boxes_final.txt \
		-rd png_file=$(FLOW_WORK)/final.png -rd title=$(FLOW_VARIANT)
	klayout -zz -r flow/image_gds.py -rd gds_file=$(FLOW_RESULTS)/6_final.gds \
		-rd png_file=$(FLOW_WORK)/routed.png

# Count cells and utilization of the free rows at every stage reached
.PHONY: cell-area
cell-area:
	openroad -no_init -no_splash -threads 4 -exit -python scripts/cell_area.py \
		$(wildcard $(addprefix $(FLOW_RESULTS)/,3_place.odb 4_cts.odb 5_1_grt.odb 6_final.odb))

# Split cells and area by kind, placed against signed off
.PHONY: cell-kinds
cell-kinds:
	openroad -no_init -no_splash -threads 4 -exit -python scripts/cell_kinds.py \
		$(FLOW_RESULTS)/3_place.odb $(FINAL_RESULTS)/6_final.odb

# Run the flow that CI runs
flow: flow-check flow-check-bad

flow-clean:
	rm -rf $(FLOW_WORK)
