# Chehalis-GZC timing correlation with sign-off

CORRELATE_ODB     ?= $(FLOW_RESULTS)/6_final.odb
CORRELATE_SIGNOFF ?= build/signoff/chehalis_gzc
CORRELATE_WORK    ?= build/correlate
CORRELATE_CORNERS ?= slow typ fast
CORRELATE_BAR     ?= 0.147

# Global-route state of the same layout, or placement estimates without it
CORRELATE_GRT_ODB ?= $(dir $(CORRELATE_ODB))5_1_grt.odb
CORRELATE_ESTIMATE = $(if $(wildcard $(CORRELATE_GRT_ODB)),global_routing,placement)
CORRELATE_ESTIMATE_ODB = $(if $(wildcard $(CORRELATE_GRT_ODB)),$(CORRELATE_GRT_ODB),$(CORRELATE_ODB))

CORRELATE_EXTRACTED := $(CORRELATE_WORK)/extracted
CORRELATE_RUN = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	FLOW_VARIANT=correlate \
	WORK_HOME=$(CORRELATE_WORK) \
	RESULTS_DIR=$(CORRELATE_WORK) \
	LOG_DIR=$(CORRELATE_WORK)/logs \
	REPORTS_DIR=$(CORRELATE_WORK) \
	OBJECTS_DIR=$(CORRELATE_WORK)/objects \
	NUM_CORES=4 \
	run

# Time each corner in a session of its own: $(1) folder, $(2) wires, $(3) database, $(4) corners
# The wires are a folder of SPEF files named by corner, or an estimate
# (global_routing, placement).
define correlate_time
	mkdir -p $(1)
	for corner in $(4); do \
	  if [ -d $(2) ]; then wires=$(abspath $(2))/$$corner.spef; else wires=$(2); fi; \
	  CORRELATE_CORNER=$$corner CORRELATE_WIRES=$$wires CORRELATE_ODB=$(abspath $(3)) \
	  CORRELATE_SDC=$(CURDIR)/flow/constraints/func.sdc CORRELATE_OUT=$(abspath $(1))/$$corner.tsv \
	  $(CORRELATE_RUN) RUN_SCRIPT=$(CURDIR)/flow/correlate_time.tcl \
	    RUN_LOG_NAME_STEM=$(notdir $(1))_$$corner || exit 1; \
	  test -s $(1)/$$corner.tsv || exit 1; \
	done
endef

.PHONY: correlate correlate-bad correlate-estimate

# Extract the routed layout once, at nominal, slow and fast capacitance
$(CORRELATE_EXTRACTED)/typ.spef: $(CORRELATE_ODB)
	mkdir -p $(@D)
	CORRELATE_ODB=$(abspath $<) CORRELATE_DIR=$(abspath $(@D)) \
		$(CORRELATE_RUN) RUN_SCRIPT=$(CURDIR)/flow/correlate_extract.tcl RUN_LOG_NAME_STEM=extract
	test -s $(@D)/slow.spef && test -s $(@D)/fast.spef

# Compare the flow's extracted timing with sign-off's, failing outside the bar
correlate: $(CORRELATE_EXTRACTED)/typ.spef
	$(call correlate_time,$(CORRELATE_EXTRACTED),$(CORRELATE_EXTRACTED),$(CORRELATE_ODB),$(CORRELATE_CORNERS))
	$(PYTHON) flow/correlate.py --signoff $(CORRELATE_SIGNOFF) --flow $(CORRELATE_EXTRACTED) \
		--corners $(CORRELATE_CORNERS) --bar $(CORRELATE_BAR) --table $(CORRELATE_WORK)/extracted.txt

# Show that the comparison fails on the slow corner timed at nominal capacitance
correlate-bad: $(CORRELATE_EXTRACTED)/typ.spef
	mkdir -p $(CORRELATE_WORK)/nominal_spef
	ln -sf $(abspath $(CORRELATE_EXTRACTED))/typ.spef $(CORRELATE_WORK)/nominal_spef/slow.spef
	$(call correlate_time,$(CORRELATE_WORK)/nominal,$(CORRELATE_WORK)/nominal_spef,$(CORRELATE_ODB),slow)
	@if $(PYTHON) flow/correlate.py --signoff $(CORRELATE_SIGNOFF) --flow $(CORRELATE_WORK)/nominal \
		--corners slow --bar $(CORRELATE_BAR) --table $(CORRELATE_WORK)/nominal.txt > $(CORRELATE_WORK)/nominal.log; then \
	  echo "correlate-bad: the comparison passed nominal capacitance at the slow corner"; exit 1; \
	else \
	  tail -1 $(CORRELATE_WORK)/nominal.log; \
	  echo "correlate-bad: the comparison failed on nominal capacitance, as it must"; \
	fi

# Compare the flow's estimate before detailed routing with sign-off, without a bar
correlate-estimate:
	@echo "correlate: estimating $(CORRELATE_ESTIMATE) parasitics on $(CORRELATE_ESTIMATE_ODB)"
	$(call correlate_time,$(CORRELATE_WORK)/estimate,$(CORRELATE_ESTIMATE),$(CORRELATE_ESTIMATE_ODB),$(CORRELATE_CORNERS))
	$(PYTHON) flow/correlate.py --signoff $(CORRELATE_SIGNOFF) --flow $(CORRELATE_WORK)/estimate \
		--corners $(CORRELATE_CORNERS) --bar $(CORRELATE_BAR) --table $(CORRELATE_WORK)/estimate.txt --informational
