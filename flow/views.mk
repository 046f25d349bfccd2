# Chehalis-GZC hand-off views

VIEWS_ODB     ?= $(FINAL_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(FINAL_RESULTS)/6_final.gds
VIEWS_DIR     ?= build/views
VIEWS_CORNERS := slow typ fast
VIEWS_MODES   := func shift
VIEWS_STEM    := $(VIEWS_DIR)/chehalis_gzc

VIEWS_SCRIPTS := flow/views.tcl flow/views_corners.tcl

VIEWS_FILES := $(VIEWS_STEM).gds $(VIEWS_STEM).lef $(VIEWS_STEM).v $(VIEWS_STEM).pg.v \
	$(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc) \
	$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef $(VIEWS_STEM)_$(corner).lib)

# Run flow/views.tcl for one view, logged under logs/
# A failed run removes its partial output, so that make does not take it as built.
define views_run
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(notdir $@)"
	@VIEWS_VIEW=$(1) $(if $(2),VIEWS_CORNER=$(2)) $(if $(3),VIEWS_MODE=$(3)) \
		VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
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

$(VIEWS_STEM).lef: $(VIEWS_ODB) flow/views_lef.py
	@mkdir -p $(VIEWS_DIR)/logs
	@echo "views: $(notdir $@)"
	@VIEWS_ODB=$(VIEWS_ODB) VIEWS_DIR=$(VIEWS_DIR) \
		openroad -no_init -no_splash -threads 4 -exit -python flow/views_lef.py \
		> $(VIEWS_DIR)/logs/$(notdir $@).log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS_DIR)/logs/$(notdir $@).log; exit 1; }
	@grep "^views_lef" $(VIEWS_DIR)/logs/$(notdir $@).log

$(VIEWS_STEM).v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)
	$(call views_run,netlist)

$(VIEWS_STEM).pg.v: $(VIEWS_ODB) $(VIEWS_SCRIPTS)
	$(call views_run,pg_netlist)

$(VIEWS_STEM)_%.spef: $(VIEWS_ODB) $(VIEWS_SCRIPTS) flow/views_spef.py
	$(call views_run,spef,$*)

# Resolve each mode's SDC with every corner loaded
$(VIEWS_STEM)_%.sdc: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef) \
		$(VIEWS_SCRIPTS) flow/views_sdc.tcl $(wildcard flow/constraints/*.sdc)
	$(call views_run,sdc,,$*)
	@grep "^views: .* counts from" $(VIEWS_DIR)/logs/$(notdir $@).log

# Write each corner's timing model in a session of its own
# With several corners loaded, the fast model takes the slow corner's delays.
$(VIEWS_STEM)_%.lib: $(VIEWS_STEM)_%.spef $(VIEWS_STEM)_func.sdc $(VIEWS_SCRIPTS) \
		flow/views_ports.tcl flow/views_liberty.py
	$(call views_run,liberty,$*)
	@grep "^views_liberty" $(VIEWS_DIR)/logs/$(notdir $@).log

# Read-back of the views
# The sign-off slack is matched to 2% of the core clock period.
VIEWS_SIGNOFF         ?= $(SIGNOFF_OUT)
VIEWS_READBACK        := $(VIEWS_DIR)/readback
VIEWS_SLACK_TOLERANCE := 0.147
VIEWS_MODEL_TOLERANCE := 0.020
VIEWS_KEEPOUT         := $(shell sed -n 's/^export KEEPOUT_SIZE *= *//p' flow/config.mk)
VIEWS_LAYER_MAP       := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map

.PHONY: views-readback views-readback-gds views-readback-macro views-readback-sta \
	views-readback-bad views-readback-gds-bad views-readback-lef-bad views-readback-macro-bad \
	views-readback-sta-bad

views-readback: views-readback-gds views-readback-macro views-readback-sta
	@echo "views-readback: every view was read back"

views-readback-bad: views-readback-gds-bad views-readback-lef-bad views-readback-macro-bad views-readback-sta-bad

# Read the GDS in KLayout against the LEF
views-readback-gds: $(VIEWS_STEM).gds $(VIEWS_STEM).lef
	klayout -zz -r scripts/readback_gds.py -rd gds=$(VIEWS_STEM).gds -rd lef=$(VIEWS_STEM).lef \
		-rd layer_map=$(VIEWS_LAYER_MAP) -rd keepout=$(VIEWS_KEEPOUT)

# Time the flat block's ports at one corner
$(VIEWS_READBACK)/ports_flat_%.tsv: $(VIEWS_STEM).v $(VIEWS_STEM)_%.spef $(VIEWS_STEM)_func.sdc \
		scripts/readback_sta.tcl flow/views_ports.tcl
	@mkdir -p $(VIEWS_READBACK)
	@VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$* VIEWS_MODE=func VIEWS_PORTS=$@ \
		sta -no_splash -threads 4 -exit scripts/readback_sta.tcl > $(VIEWS_READBACK)/ports_flat_$*.log 2>&1 \
		|| { rm -f $@; tail -20 $(VIEWS_READBACK)/ports_flat_$*.log; exit 1; }
	@grep "^readback_sta" $(VIEWS_READBACK)/ports_flat_$*.log

# Place the block by its LEF and time it by its Liberty, at every corner
views-readback-macro: $(VIEWS_STEM).lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).lib \
		$(VIEWS_READBACK)/ports_flat_$(corner).tsv)
	@status=0; for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_WORK=$(VIEWS_READBACK) \
	    VIEWS_FLAT=$(VIEWS_READBACK)/ports_flat_$$corner.tsv VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) \
	    openroad -no_init -no_splash -threads 4 -exit scripts/readback_macro.tcl \
	    > $(VIEWS_READBACK)/macro_$$corner.log 2>&1 || status=1; \
	  grep "^readback_macro" $(VIEWS_READBACK)/macro_$$corner.log || status=1; \
	done; exit $$status

# Time the netlist with each SPEF and mode SDC in OpenSTA
views-readback-sta: $(VIEWS_STEM).v $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_STEM)_$(corner).spef) \
		$(foreach mode,$(VIEWS_MODES),$(VIEWS_STEM)_$(mode).sdc)
	@mkdir -p $(VIEWS_READBACK)
	@status=0; for mode in $(VIEWS_MODES); do for corner in $(VIEWS_CORNERS); do \
	  VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=$$corner VIEWS_MODE=$$mode VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
	    VIEWS_SLACK_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) VIEWS_REPORT=$(VIEWS_READBACK)/sta_$${mode}_$$corner \
	    sta -no_splash -threads 4 -exit scripts/readback_sta.tcl \
	    > $(VIEWS_READBACK)/sta_$${mode}_$$corner.log 2>&1 || status=1; \
	  grep "^readback_sta" $(VIEWS_READBACK)/sta_$${mode}_$$corner.log || status=1; \
	done; done; exit $$status

# Show that each read-back fails on a bad copy of its view
VIEWS_BAD := $(VIEWS_READBACK)/bad

views-readback-gds-bad: $(VIEWS_STEM).gds $(VIEWS_STEM).lef
	@mkdir -p $(VIEWS_BAD)
	klayout -zz -r tests/cases/views_bad/drop_label.py -rd source=$(VIEWS_STEM).gds \
		-rd target=$(VIEWS_BAD)/chehalis_gzc.gds -rd pin=res_tvalid
	@if klayout -zz -r scripts/readback_gds.py -rd gds=$(VIEWS_BAD)/chehalis_gzc.gds -rd lef=$(VIEWS_STEM).lef \
		-rd layer_map=$(VIEWS_LAYER_MAP) -rd keepout=$(VIEWS_KEEPOUT) > $(VIEWS_BAD)/gds.log; then \
	  cat $(VIEWS_BAD)/gds.log; echo "views-readback-gds-bad: the read-back passed a GDS without a pin label"; exit 1; \
	fi; grep "FAIL" $(VIEWS_BAD)/gds.log
	@grep -q "^readback_gds: pin labels: FAIL" $(VIEWS_BAD)/gds.log \
	  && echo "views-readback-gds-bad: the read-back failed on the missing label, as it must"

views-readback-lef-bad: $(VIEWS_STEM).gds $(VIEWS_STEM).lef
	@mkdir -p $(VIEWS_BAD)
	awk '$$1 == "SIZE" { $$2 += 0.48 } { print }' $(VIEWS_STEM).lef > $(VIEWS_BAD)/chehalis_gzc.lef
	@if klayout -zz -r scripts/readback_gds.py -rd gds=$(VIEWS_STEM).gds -rd lef=$(VIEWS_BAD)/chehalis_gzc.lef \
		-rd layer_map=$(VIEWS_LAYER_MAP) -rd keepout=$(VIEWS_KEEPOUT) > $(VIEWS_BAD)/lef.log; then \
	  cat $(VIEWS_BAD)/lef.log; echo "views-readback-lef-bad: the read-back passed a LEF with another SIZE"; exit 1; \
	fi; grep "FAIL" $(VIEWS_BAD)/lef.log
	@grep -q "^readback_gds: outline: FAIL" $(VIEWS_BAD)/lef.log \
	  && echo "views-readback-lef-bad: the read-back failed on the SIZE, as it must"

views-readback-macro-bad: $(VIEWS_STEM).lef $(VIEWS_STEM)_slow.lib $(VIEWS_READBACK)/ports_flat_slow.tsv
	@mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_bad/shift_arc.py $(VIEWS_STEM)_slow.lib $(VIEWS_BAD)/chehalis_gzc_slow.lib \
		evt0_valid setup_rising 0.1
	@if VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=slow VIEWS_WORK=$(VIEWS_BAD) VIEWS_LIB=$(VIEWS_BAD)/chehalis_gzc_slow.lib \
		VIEWS_FLAT=$(VIEWS_READBACK)/ports_flat_slow.tsv VIEWS_MODEL_TOLERANCE=$(VIEWS_MODEL_TOLERANCE) \
		openroad -no_init -no_splash -threads 4 -exit scripts/readback_macro.tcl > $(VIEWS_BAD)/macro.log 2>&1; then \
	  grep "^readback_macro" $(VIEWS_BAD)/macro.log; \
	  echo "views-readback-macro-bad: the read-back passed a model with a moved setup arc"; exit 1; \
	fi; grep "^readback_macro.*FAIL" $(VIEWS_BAD)/macro.log
	@grep -q "^readback_macro: setup against flat: FAIL" $(VIEWS_BAD)/macro.log \
	  && echo "views-readback-macro-bad: the read-back failed on the moved arc, as it must"

views-readback-sta-bad: $(VIEWS_STEM).v $(VIEWS_STEM)_slow.spef $(VIEWS_STEM)_func.sdc
	@mkdir -p $(VIEWS_BAD)
	python3 tests/cases/views_bad/scale_spef.py $(VIEWS_STEM)_slow.spef $(VIEWS_BAD)/chehalis_gzc_slow.spef 0.5
	@if VIEWS_DIR=$(VIEWS_DIR) VIEWS_CORNER=slow VIEWS_MODE=func VIEWS_SIGNOFF=$(VIEWS_SIGNOFF) \
		VIEWS_SPEF=$(VIEWS_BAD)/chehalis_gzc_slow.spef VIEWS_SLACK_TOLERANCE=$(VIEWS_SLACK_TOLERANCE) \
		VIEWS_REPORT=$(VIEWS_BAD)/sta sta -no_splash -threads 4 -exit scripts/readback_sta.tcl > $(VIEWS_BAD)/sta.log 2>&1; then \
	  grep "^readback_sta" $(VIEWS_BAD)/sta.log; \
	  echo "views-readback-sta-bad: the read-back passed a SPEF with half the capacitance"; exit 1; \
	fi; grep "^readback_sta.*FAIL" $(VIEWS_BAD)/sta.log
	@grep -q "^readback_sta: setup slack: FAIL" $(VIEWS_BAD)/sta.log \
	  && echo "views-readback-sta-bad: the read-back failed on the halved capacitance, as it must"
