# Release 1.1: bin saturation in status, as an ECO on release 1.0

SAT_DIR     := build/saturation
SAT_SRC     := $(SAT_DIR)/src
SAT_CONFIG  := signoff/chehalis_gzc_saturation.toml
SAT_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch eco/model.patch)

.PHONY: saturation-src saturation-bench saturation-synth

# Copy the released sources and apply the ECO's patches
saturation-src:
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -r rtl tb model $(SAT_SRC)/
	for patch in $(SAT_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(SAT_SRC) -p1 < $$patch || exit 1; \
	done
	$(PYTHON) $(SAT_SRC)/model/test_model.py
	$(PYTHON) $(SAT_SRC)/model/gen_cases.py --check --out tests/cases
	$(PYTHON) $(SAT_SRC)/model/gen_cases.py --case saturation --out $(SAT_SRC)/tests/cases

# Run the patched bench, coverage and mutants through the sign-off command.
# The default draw has no mutant in the saturation logic, so a second draw
# with seed 1 follows, which has two there as long as the patch text stays.
saturation-bench: saturation-src
	$(SIGNOFF) run $(SAT_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/saturation_bench
	$(SIGNOFF) run $(SAT_CONFIG) -j 6 --seed 1 --only lock,design,bench,mutants --out build/signoff/saturation_bench_seed1

# Synthesize the patched RTL with the release's script
SAT_VERILOG = $(addprefix $(CURDIR)/,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))
saturation-synth: saturation-src
	$(MAKE) --no-print-directory FLOW_VARIANT=saturation_synth flow-synth VERILOG_FILES="$(SAT_VERILOG)"

# ECO on release 1.0's routed database, one saved database per step
SAT_SOURCE  ?= build/flow/eco/results
SAT_RESULTS := build/flow/saturation/results
SAT_CONES   := $(CURDIR)/build/flow/saturation/objects/cones.tcl
SAT_STEPS   := add place scan clock repair route extract fix

.PHONY: saturation-eco saturation-start $(addprefix saturation-,$(SAT_STEPS)) saturation-finish

saturation-eco: saturation-synth
	$(MAKE) --no-print-directory saturation-start
	$(MAKE) --no-print-directory $(addprefix saturation-,$(SAT_STEPS)) saturation-finish

# Take the release's database and the cones of the new registers
saturation-start:
	mkdir -p $(SAT_RESULTS) $(dir $(SAT_CONES))
	cp $(SAT_SOURCE)/6_final.odb $(SAT_RESULTS)/7_0_saturation_in.odb
	cp $(SAT_SOURCE)/6_1_fill.sdc $(SAT_RESULTS)/7_0_saturation_in.sdc
	$(PYTHON) eco/saturation_cones.py $(SAT_SOURCE)/1_2_yosys.v \
		build/flow/saturation_synth/results/1_2_yosys.v $(SAT_CONES)

$(addprefix saturation-,$(SAT_STEPS)): saturation-%:
	SATURATION_CONES=$(SAT_CONES) $(MAKE) --no-print-directory FLOW_VARIANT=saturation \
		orfs-run-step STEP_SCRIPT=$(CURDIR)/flow/saturation_$*.tcl STEP_LOG=7_saturation_$*

.PHONY: orfs-run-step
orfs-run-step:
	$(ORFS) run RUN_SCRIPT=$(STEP_SCRIPT) RUN_LOG_NAME_STEM=$(STEP_LOG)

# Report, stream and draw the ECO's layout
saturation-finish:
	test -s $(SAT_RESULTS)/6_1_fill.odb
	cp build/flow/saturation_synth/results/1_2_yosys.v $(SAT_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory FLOW_VARIANT=saturation orfs-do-finish

.PHONY: orfs-do-finish
orfs-do-finish:
	$(ORFS) do-6_report do-gds

# Sign-off of the ECO's layout, with the project's own checks
SAT_SIGNOFF_OUT := build/signoff/chehalis_gzc_saturation
SAT_NETLIST     := build/flow/saturation_synth/results/1_2_yosys.v
SAT_VIEWS       := VIEWS_ODB=$(SAT_RESULTS)/6_final.odb VIEWS_GDS=$(SAT_RESULTS)/6_final.gds \
	VIEWS_DIR=build/views_saturation VIEWS_SIGNOFF=$(SAT_SIGNOFF_OUT)

.PHONY: saturation-signoff-checks saturation-signoff-run saturation-clock-report saturation-scan-shift \
	saturation-scan-shift-bad saturation-current-check saturation-current-check-bad saturation-xcheck \
	saturation-xcheck-bad saturation-floorplan-check saturation-floorplan-check-bad saturation-views

saturation-signoff-checks: saturation-signoff-run saturation-clock-report saturation-current-check \
	saturation-current-check-bad saturation-scan-shift saturation-scan-shift-bad saturation-xcheck \
	saturation-xcheck-bad saturation-floorplan-check saturation-floorplan-check-bad macro-check saturation-views

saturation-signoff-run:
	$(SIGNOFF) run $(SAT_CONFIG) --out $(SAT_SIGNOFF_OUT)

# Report the new flops' clock arrivals at the slow and fast corners
saturation-clock-report:
	for corner in slow fast; do \
	  spef=$$(ls $(SAT_SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	  SATURATION_SPEF=$(CURDIR)/$$spef SATURATION_CORNER=$$corner $(MAKE) --no-print-directory \
	    FLOW_VARIANT=saturation CORNERS=$$corner orfs-run-step \
	    STEP_SCRIPT=$(CURDIR)/flow/saturation_clock_report.tcl STEP_LOG=7_7_clock_report_$$corner || exit 1; \
	done

# Shift through every chain with the lengths that the ECO gives
saturation-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(SAT_RESULTS)/6_final.odb build/scan/saturation \
		--lengths $(SAT_RESULTS)/7_3_scan_chains.txt

saturation-scan-shift-bad:
	mkdir -p build/scan
	GOOD_ODB=$(SAT_RESULTS)/6_final.odb BAD_ODB=build/scan/saturation_broken_chain.odb \
		openroad -no_init -no_splash -threads 4 -exit tests/cases/broken_chain/skip_stage.tcl
	@$(PYTHON) scripts/scan_shift.py build/scan/saturation_broken_chain.odb build/scan/saturation_broken \
		--lengths $(SAT_RESULTS)/7_3_scan_chains.txt | tee build/scan/saturation_broken_chain.log
	@if grep -q "^scan_shift: FAIL, chain 3, total length" build/scan/saturation_broken_chain.log; then \
	  echo "saturation-scan-shift-bad: the check failed on chain 3, as it must"; \
	else \
	  echo "saturation-scan-shift-bad: the check did not fail on the skipped stage"; exit 1; \
	fi

saturation-current-check:
	openroad -no_init -no_splash -exit -python scripts/check_current.py \
		$(SAT_SIGNOFF_OUT)/ir $(SAT_RESULTS)/6_final.odb

saturation-current-check-bad:
	$(PYTHON) tests/cases/current_density/overload.py $(SAT_SIGNOFF_OUT)/ir build/saturation_current_overload
	@if openroad -no_init -no_splash -exit -python scripts/check_current.py \
		build/saturation_current_overload $(SAT_RESULTS)/6_final.odb > build/saturation_current_overload.log; then \
	  echo "saturation-current-check-bad: the check passed an overloaded grid"; exit 1; \
	else \
	  tail -3 build/saturation_current_overload.log; \
	  echo "saturation-current-check-bad: the check failed on the overloaded grid, as it must"; \
	fi

# Simulate the patched netlist in four states from reset
saturation-xcheck:
	XCHECK_OUT=build/xcheck_saturation scripts/xcheck.sh $(SAT_NETLIST)

saturation-xcheck-bad:
	@if XCHECK_OUT=build/xcheck_saturation scripts/xcheck.sh $(SAT_NETLIST) +skip_reset \
	    > build/saturation-xcheck-bad.log; then \
	  echo "saturation-xcheck-bad: the check passed with unknown resets"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/saturation-xcheck-bad.log || { echo "saturation-xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "saturation-xcheck-bad: the check failed with unknown resets, as it must"; \
	fi
	mkdir -p build/xcheck
	awk -v flop='$(UNRESET_FLOP)' -f tests/cases/unreset_flop/remove_reset.awk $(SAT_NETLIST) \
		> build/xcheck/saturation_unreset.v
	@if XCHECK_OUT=build/xcheck_saturation scripts/xcheck.sh build/xcheck/saturation_unreset.v \
	    > build/saturation-xcheck-unreset.log; then \
	  echo "saturation-xcheck-bad: the check passed a flop without reset"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/saturation-xcheck-unreset.log || { echo "saturation-xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "saturation-xcheck-bad: the check failed on a flop without reset, as it must"; \
	fi

# Hold the ECO's layout to the floorplan and scan targets
saturation-floorplan-check:
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(SAT_RESULTS)/6_final.odb flow/config.mk --routed

# Show that the check fails on a routed wire drawn into the keep-out
saturation-floorplan-check-bad:
	GOOD_ODB=$(SAT_RESULTS)/6_final.odb BAD_ODB=$(SAT_DIR)/keepout_wire.odb \
		openroad -no_init -no_splash -exit tests/cases/keepout_wire/add_wire.tcl
	@if openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(SAT_DIR)/keepout_wire.odb flow/config.mk --routed > $(SAT_DIR)/keepout_wire.log 2>&1; then \
	  echo "saturation-floorplan-check-bad: the check passed a wire in the keep-out"; exit 1; \
	elif grep -q "^check keep-out free of Metal1 to Metal5: FAIL keepout_wire routed wire" $(SAT_DIR)/keepout_wire.log; then \
	  echo "saturation-floorplan-check-bad: the check failed on the wire in the keep-out, as it must"; \
	else \
	  echo "saturation-floorplan-check-bad: the check failed without naming the wire, see $(SAT_DIR)/keepout_wire.log"; exit 1; \
	fi

# Hand-off views of the ECO's layout and their read-backs
saturation-views:
	$(MAKE) --no-print-directory views views-readback views-readback-bad $(SAT_VIEWS)
