# Repair release: release 1.1 with the status handshake kept through a core
# reset and the record writes kept in order, laid out as a new run

REP_DIR      := build/repair
REP_SRC      := $(REP_DIR)/src
REP_CONFIG   := signoff/chehalis_gzc_repair.toml
REP_PATCHES  := $(wildcard repair/rtl.patch repair/tb.patch)
REP_VARIANT  := repair
REP_FLOW     := FLOW_VARIANT=$(REP_VARIANT) FLOW_CONFIG=flow/repair.mk
REP_RESULTS  := build/flow/$(REP_VARIANT)/results
REP_ECO      := repair_eco
REP_ECO_RESULTS := build/flow/$(REP_ECO)/results

.PHONY: repair-src repair-bench repair-bench-c4 repair-bench-before repair-synth repair-finish repair-eco

# Copy release 1.1's sources and apply the repair's patches
# The copy is written beside the last one and synchronized by content, so
# that files which did not change keep their dates and the flow, which
# reads them, does not start again.
repair-src: saturation-src
	rm -rf $(REP_SRC).new
	mkdir -p $(REP_SRC).new
	cp -r $(SAT_SRC)/. $(REP_SRC).new/
	for patch in $(REP_PATCHES); do \
	  patch --quiet --no-backup-if-mismatch -d $(REP_SRC).new -p1 < $$patch || exit 1; \
	done
	mkdir -p $(REP_SRC)
	rsync --recursive --checksum --delete $(REP_SRC).new/ $(REP_SRC)/
	rm -rf $(REP_SRC).new

# Run the repaired bench, coverage and mutants through the sign-off command
REP_BENCH_JOBS ?= 6
repair-bench: repair-src
	$(SIGNOFF) run $(REP_CONFIG) -j $(REP_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/repair_bench

# Run the owed turnaround test at four candidates
# The sign-off bench takes neither a parameter override nor a thirteenth run,
# so the test runs on a copy of the repaired sources whose gzc_pkg sets
# CANDIDATES_DEFAULT to 4, under a design and configuration of its own.
REP_C4 := build/repair_c4
repair-bench-c4: repair-src
	rm -rf $(REP_C4)
	mkdir -p $(REP_C4)/src
	cp -r $(REP_SRC)/rtl $(REP_SRC)/tb $(REP_C4)/src/
	sed -i 's/CANDIDATES_DEFAULT = [0-9]*;/CANDIDATES_DEFAULT = 4;/' $(REP_C4)/src/rtl/gzc_pkg.sv
	grep -q 'CANDIDATES_DEFAULT = 4;' $(REP_C4)/src/rtl/gzc_pkg.sv
	$(PYTHON) tests/repair/bench_config.py $(REP_C4)/src $(REP_C4) repair_c4 +test=turnaround_owed
	$(SIGNOFF) run $(REP_C4)/chehalis_gzc_repair_c4.toml -j 4 --only design,bench --out build/signoff/repair_c4

# Show that the repair's two new tests fail on release 1.1's RTL with the
# repaired bench: the status read in a held core reset (core_reset, two
# candidates) and the owed turnaround (four candidates)
REP_BEFORE := build/repair_before
repair-bench-before: repair-src
	rm -rf $(REP_BEFORE)
	mkdir -p $(REP_BEFORE)/c2/src $(REP_BEFORE)/c4/src
	cp -r $(SAT_SRC)/rtl $(REP_SRC)/tb $(REP_BEFORE)/c2/src/
	cp -r $(SAT_SRC)/rtl $(REP_SRC)/tb $(REP_BEFORE)/c4/src/
	grep -q 'CANDIDATES_DEFAULT = 2;' $(REP_BEFORE)/c2/src/rtl/gzc_pkg.sv
	sed -i 's/CANDIDATES_DEFAULT = [0-9]*;/CANDIDATES_DEFAULT = 4;/' $(REP_BEFORE)/c4/src/rtl/gzc_pkg.sv
	grep -q 'CANDIDATES_DEFAULT = 4;' $(REP_BEFORE)/c4/src/rtl/gzc_pkg.sv
	$(PYTHON) tests/repair/bench_config.py $(REP_BEFORE)/c2/src $(REP_BEFORE)/c2 before_c2 +test=core_reset
	$(PYTHON) tests/repair/bench_config.py $(REP_BEFORE)/c4/src $(REP_BEFORE)/c4 before_c4 +test=turnaround_owed
	@if $(SIGNOFF) run $(REP_BEFORE)/c2/chehalis_gzc_before_c2.toml -j 4 --only design,bench \
	    --out build/signoff/repair_before_c2 > $(REP_BEFORE)/c2.log 2>&1; then \
	  echo "repair-bench-before: core_reset passed on release 1.1's RTL"; exit 1; \
	elif grep -m 2 '^ERROR .*\[status in core reset\]' 'build/signoff/repair_before_c2/bench/run.test=core_reset.log'; then \
	  grep -m 1 ': snapshot .* after rst_n fell' 'build/signoff/repair_before_c2/bench/run.test=core_reset.log'; \
	  echo "repair-bench-before: core_reset failed on release 1.1's RTL, as it must"; \
	else \
	  echo "repair-bench-before: core_reset failed without a status error in the core reset, see $(REP_BEFORE)/c2.log"; exit 1; \
	fi
	@if $(SIGNOFF) run $(REP_BEFORE)/c4/chehalis_gzc_before_c4.toml -j 4 --only design,bench \
	    --out build/signoff/repair_before_c4 > $(REP_BEFORE)/c4.log 2>&1; then \
	  echo "repair-bench-before: turnaround_owed passed on release 1.1's RTL"; exit 1; \
	elif grep -m 2 '^ERROR .*\(turnaround unfinished\|pixel 31 descriptors done\|port still closed\)' \
	    'build/signoff/repair_before_c4/bench/run.test=turnaround_owed.log'; then \
	  echo "repair-bench-before: turnaround_owed failed on release 1.1's RTL, as it must"; \
	else \
	  echo "repair-bench-before: turnaround_owed failed without a turnaround error, see $(REP_BEFORE)/c4.log"; exit 1; \
	fi

# Synthesize and lay out the repaired RTL with release 1.0's flow settings
# and release 1.1's pins, then repair the routed design's last misses as an
# ECO, as release 1.0 does
repair-synth: repair-src
	$(MAKE) --no-print-directory $(REP_FLOW) flow-synth

repair-finish: repair-synth
	$(MAKE) --no-print-directory $(REP_FLOW) flow-finish

repair-eco:
	mkdir -p $(REP_ECO_RESULTS)
	cp $(REP_RESULTS)/6_final.odb $(REP_ECO_RESULTS)/5_eco_in.odb
	cp $(REP_RESULTS)/6_final.sdc $(REP_ECO_RESULTS)/5_eco_in.sdc
	cp $(REP_RESULTS)/1_2_yosys.v $(REP_ECO_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory FLOW_VARIANT=$(REP_ECO) FLOW_CONFIG=flow/repair.mk flow-eco-stage

# Sign-off of the repaired layout, with the project's own checks
REP_SIGNOFF_OUT := build/signoff/chehalis_gzc_repair
REP_NETLIST     := $(REP_RESULTS)/1_2_yosys.v
REP_VIEWS       := VIEWS_ODB=$(REP_ECO_RESULTS)/6_final.odb VIEWS_GDS=$(REP_ECO_RESULTS)/6_final.gds \
	VIEWS_DIR=build/views_repair VIEWS_SIGNOFF=$(REP_SIGNOFF_OUT)

.PHONY: repair-signoff-checks repair-signoff-run repair-current-check repair-current-check-bad \
	repair-scan-shift repair-scan-shift-bad repair-xcheck repair-xcheck-bad repair-floorplan-check \
	repair-floorplan-routed repair-floorplan-routed-bad repair-views

repair-signoff-checks: repair-signoff-run repair-current-check repair-current-check-bad \
	repair-scan-shift repair-scan-shift-bad repair-xcheck repair-xcheck-bad repair-floorplan-check \
	repair-floorplan-routed repair-floorplan-routed-bad macro-check repair-views

repair-signoff-run:
	$(SIGNOFF) run $(REP_CONFIG) --out $(REP_SIGNOFF_OUT)

repair-current-check:
	openroad -no_init -no_splash -exit -python scripts/check_current.py \
		$(REP_SIGNOFF_OUT)/ir $(REP_ECO_RESULTS)/6_final.odb

repair-current-check-bad:
	$(PYTHON) tests/cases/current_density/overload.py $(REP_SIGNOFF_OUT)/ir build/repair_current_overload
	@if openroad -no_init -no_splash -exit -python scripts/check_current.py \
		build/repair_current_overload $(REP_ECO_RESULTS)/6_final.odb > build/repair_current_overload.log; then \
	  echo "repair-current-check-bad: the check passed an overloaded grid"; exit 1; \
	else \
	  tail -3 build/repair_current_overload.log; \
	  echo "repair-current-check-bad: the check failed on the overloaded grid, as it must"; \
	fi

# Shift through every chain of the signed-off layout
repair-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(REP_ECO_RESULTS)/6_final.odb build/scan/repair

repair-scan-shift-bad:
	mkdir -p build/scan
	GOOD_ODB=$(REP_ECO_RESULTS)/6_final.odb BAD_ODB=build/scan/repair_broken_chain.odb \
		openroad -no_init -no_splash -threads 4 -exit tests/cases/broken_chain/skip_stage.tcl
	@$(PYTHON) scripts/scan_shift.py build/scan/repair_broken_chain.odb build/scan/repair_broken \
		| tee build/scan/repair_broken_chain.log
	@if grep -q "^scan_shift: FAIL, chain 3, total length" build/scan/repair_broken_chain.log; then \
	  echo "repair-scan-shift-bad: the check failed on chain 3, as it must"; \
	else \
	  echo "repair-scan-shift-bad: the check did not fail on the skipped stage"; exit 1; \
	fi

# Simulate the repaired netlist in four states from reset
repair-xcheck:
	XCHECK_OUT=build/xcheck_repair scripts/xcheck.sh $(REP_NETLIST)

repair-xcheck-bad:
	@if XCHECK_OUT=build/xcheck_repair scripts/xcheck.sh $(REP_NETLIST) +skip_reset \
	    > build/repair-xcheck-bad.log; then \
	  echo "repair-xcheck-bad: the check passed with unknown resets"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/repair-xcheck-bad.log || { echo "repair-xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "repair-xcheck-bad: the check failed with unknown resets, as it must"; \
	fi
	mkdir -p build/xcheck
	awk -v flop='$(UNRESET_FLOP)' -f tests/cases/unreset_flop/remove_reset.awk $(REP_NETLIST) \
		> build/xcheck/repair_unreset.v
	@if XCHECK_OUT=build/xcheck_repair scripts/xcheck.sh build/xcheck/repair_unreset.v \
	    > build/repair-xcheck-unreset.log; then \
	  echo "repair-xcheck-bad: the check passed a flop without reset"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/repair-xcheck-unreset.log || { echo "repair-xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "repair-xcheck-bad: the check failed on a flop without reset, as it must"; \
	fi

# Hold the placed design and the routed layout to the floorplan and scan targets
repair-floorplan-check:
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(REP_RESULTS)/3_place.odb flow/config.mk

repair-floorplan-routed:
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(REP_ECO_RESULTS)/6_final.odb flow/config.mk --routed

repair-floorplan-routed-bad:
	GOOD_ODB=$(REP_ECO_RESULTS)/6_final.odb BAD_ODB=$(REP_DIR)/keepout_wire.odb \
		openroad -no_init -no_splash -exit tests/cases/keepout_wire/add_wire.tcl
	@if openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(REP_DIR)/keepout_wire.odb flow/config.mk --routed > $(REP_DIR)/keepout_wire.log 2>&1; then \
	  echo "repair-floorplan-routed-bad: the check passed a wire in the keep-out"; exit 1; \
	elif grep -q "^check keep-out free of Metal1 to Metal5: FAIL keepout_wire routed wire" $(REP_DIR)/keepout_wire.log; then \
	  echo "repair-floorplan-routed-bad: the check failed on the wire in the keep-out, as it must"; \
	else \
	  echo "repair-floorplan-routed-bad: the check failed without naming the wire, see $(REP_DIR)/keepout_wire.log"; exit 1; \
	fi

# Hand-off views of the layout and their read-backs
repair-views:
	$(MAKE) --no-print-directory views views-readback views-readback-bad $(REP_VIEWS)
