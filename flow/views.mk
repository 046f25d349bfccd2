# Chehalis-GZC hand-off views

VIEWS_ODB     ?= $(FLOW_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FLOW_RESULTS)/6_final.gds
VIEWS_DIR     ?= build/views
VIEWS_CORNERS := slow fast typ
VIEWS_STEM    := $(VIEWS_DIR)/chehalis_gzc

VIEWS_FILES := $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM).pg.v \
	$(VIEWS_STEM)_func.sdc \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef $(VIEWS_STEM)_$(corner).lib)

# Run flow/views.tcl for one view, logged under logs/
# A failed run removes its partial output, so that make does not take it as built.
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(notdir $@)"
	@VIEWS_VIEW=$(1) $(if $(2),VIEWS_CORNER=$(2)) VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
		openroad -no_init -no_splash -threads 4 -exit flow/views.tcl \
		> $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS_DIR)/logs/$(notdir $@).log; exit 1; }
endef

.PHONY: views

views: $(VIEWS_FILES)
	@echo "views: every view is in $(VIEWS_DIR)"

$(VIEWS_STEM).gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_STEM).lef: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,lef)

$(VIEWS_STEM).v: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,netlist)

$(VIEWS_STEM).pg.v: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,pg_netlist)

$(VIEWS_STEM)_%.spef: $(VIEWS_ODB) flow/views.tcl
	$(call views_run,spef,$*)

# Write each corner's timing model in a session of its own
# With several corners loaded, the fast model takes the slow corner's delays.
$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef flow/views.tcl $(wildcard flow/constraints/*.sdc)
	$(call views_run,liberty,$*)

$(VIEWS_STEM)_func.sdc: $(VIEWS_STEM)_slow.spef flow/views.tcl $(wildcard flow/constraints/*.sdc)
	$(call views_run,sdc,slow)
