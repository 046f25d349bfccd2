# Chehalis-GZC build

PYTHON ?= python3
SIGNOFF ?= signoff
CONFIG := signoff/chehalis_gzc.toml

include flow/flow.mk
include flow/correlate.mk
include flow/views.mk
include tests/formal/formal.mk
include eco/eco.mk
include lowpower/lowpower.mk
include repair/repair.mk

.PHONY: test bench early xcheck xcheck-bad model-test vectors vectors-check macro-check macro-check-bad

# Run the checks that CI runs
# Two groups run side by side on eight cores, each pinned to cores of its
# own. The sign-off command starts one job per core it is allowed (six for
# saturation-bench), and a run slowed by sharing its core can pass for a
# hang, so the benches get six cores to themselves. The flow group runs on
# the other two, as FLOW_CORES jobs at a time. The flow's makefile is not
# safe under -j, so the placement runs in a make of its own while the short
# checks and proofs run one at a time beside it. The checks on the placed
# design follow, longest first, then xcheck-bad, since it shares build/xcheck
# with xcheck.
# The repair release's benches follow release 1.1's in the bench group.
# Release 1.2's benches and flow run as a third group on cores 8 to 14
# (lowpower-test). The patched sources are written once beforehand, since
# every group reads them and writing them removes the old copy first.
# macro-check reads the whole build, so it runs last.
test: FLOW_CORES = 2
test: TEST_FLOW_CPUS = 0-1
test: TEST_BENCH_CPUS = 2-7
test: TEST_BENCHES = bench saturation-bench repair-bench repair-bench-c4 repair-bench-before
test:
	$(MAKE) --no-print-directory lowpower-src repair-src
	status=0; \
	$(MAKE) --no-print-directory -o saturation-src -o lowpower-src lowpower-test & lowpower=$$!; \
	taskset --cpu-list $(TEST_BENCH_CPUS) $(MAKE) --no-print-directory -j 1 -o saturation-src -o repair-src $(TEST_BENCHES) & benches=$$!; \
	taskset --cpu-list $(TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 \
		model-test vectors-check macro-check-bad formal formal-bad & checks=$$!; \
	taskset --cpu-list $(TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 FLOW_CORES=$(FLOW_CORES) flow-place && \
	taskset --cpu-list $(TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j $(FLOW_CORES) -Oline -o flow-place -o flow-synth \
		scan-shift-place scan-shift-bad early flow xcheck && \
	taskset --cpu-list $(TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 -o flow-synth xcheck-bad || status=1; \
	wait $$checks || status=1; \
	wait $$benches || status=1; \
	wait $$lowpower || status=1; \
	exit $$status
	$(MAKE) --no-print-directory macro-check
	@echo "make test: every check passed"

# Build and run the testbench through the sign-off command
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/bench

# Check the placed database's constraints and taps
early: flow-place
	$(SIGNOFF) run $(CONFIG) --early $(FLOW_RESULTS)/3_place.odb --out build/signoff/early

# Simulate the synthesized netlist in four states from reset
xcheck: flow-synth
	scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v

# Show that the four-state check fails with the resets left unknown, and
# with one control flop left without its reset
UNRESET_FLOP := \\u_frame_seq.running$$_DFFE_PN0P_
xcheck-bad: flow-synth
	@if scripts/xcheck.sh $(FLOW_RESULTS)/1_2_yosys.v +skip_reset > build/xcheck-bad.log; then \
	  echo "xcheck-bad: the check passed with unknown resets"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/xcheck-bad.log || { echo "xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "xcheck-bad: the check failed with unknown resets, as it must"; \
	fi
	mkdir -p build/xcheck
	awk -v flop='$(UNRESET_FLOP)' -f tests/cases/unreset_flop/remove_reset.awk \
		$(FLOW_RESULTS)/1_2_yosys.v > build/xcheck/unreset.v
	@if scripts/xcheck.sh build/xcheck/unreset.v > build/xcheck-unreset.log; then \
	  echo "xcheck-bad: the check passed a flop without reset"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/xcheck-unreset.log || { echo "xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "xcheck-bad: the check failed on a flop without reset, as it must"; \
	fi

# Check the reference model against hand-worked cases
model-test:
	$(PYTHON) model/test_model.py

# Regenerate the test vectors
vectors:
	$(PYTHON) model/gen_cases.py

# Check the committed vectors against their generator
vectors-check:
	$(PYTHON) model/gen_cases.py --check

# Look for the withdrawn SRAM shape in the sources and the build
macro-check:
	$(PYTHON) scripts/check_macros.py

# Show that the shape check fails on a netlist that uses the withdrawn shape
macro-check-bad:
	@if $(PYTHON) scripts/check_macros.py tests/cases/withdrawn_macro; then \
	  echo "macro-check-bad: the check passed a netlist with the withdrawn shape"; exit 1; \
	else \
	  echo "macro-check-bad: the check failed on the bad input, as it must"; \
	fi

# Sign-off
RELEASE_DIR := build/release
SIGNOFF_OUT := build/signoff/chehalis_gzc

.PHONY: signoff signoff-here signoff-checks signoff-run floorplan-check current-check current-check-bad

# Rebuild every result from a clean checkout of HEAD and sign it off
signoff:
	rm -rf $(RELEASE_DIR)
	git clone --quiet --no-local . $(RELEASE_DIR)
	$(MAKE) -C $(RELEASE_DIR) signoff-here FLOW_CORES=$(FLOW_CORES)

# Build release 1.0 to GDS and repair its last timing misses as an ECO on
# the routed database, and release 1.1's ECO on that result. Release 1.2's
# own layout and the repair release's are built beside them, each with its
# own timing ECO on the routed database. Every check then runs on the four
# layouts, three at a time to stay within memory, even when one fails, and a
# layout that fails to build does not stop the others' checks. The frozen
# checks of release 1.2 and the repair start from release 1.1's database, so
# their sign-offs wait for that ECO. The patched sources are written once
# beforehand, since writing them removes the old copy first.
signoff-here:
	$(MAKE) -j1 lowpower-src repair-src
	status=0; \
	$(MAKE) -k -j3 -o saturation-src -o lowpower-src -o repair-src \
		signoff-layouts-released signoff-layout-lowpower signoff-layout-repair FLOW_CORES=$(FLOW_CORES) || status=1; \
	$(MAKE) -k -j3 signoff-release signoff-saturation signoff-lowpower signoff-repair || status=1; \
	exit $$status

.PHONY: signoff-layouts-released signoff-layout-lowpower signoff-lowpower
# Each flow runs serially inside (-j1): the flow's makefile names a stage's
# side files as prerequisites without a rule, which a parallel make asks for
# before the stage has written them.
signoff-layouts-released:
	$(MAKE) -j1 flow-finish FLOW_CORES=$(FLOW_CORES)
	$(if $(filter eco,$(SIGNOFF_VARIANT)),$(MAKE) -j1 flow-eco ECO_SOURCE=$(FLOW_RESULTS) FLOW_CORES=$(FLOW_CORES))
	$(MAKE) -j1 saturation-eco FLOW_CORES=$(FLOW_CORES)

signoff-layout-lowpower:
	$(MAKE) -j1 lowpower-finish FLOW_CORES=$(FLOW_CORES)
	$(MAKE) -j1 lowpower-trunk-eco FLOW_CORES=$(FLOW_CORES)
	$(MAKE) -j1 lowpower-eco FLOW_CORES=$(FLOW_CORES)

signoff-lowpower:
	$(MAKE) -j1 -k lowpower-signoff-checks

.PHONY: signoff-layout-repair signoff-repair
signoff-layout-repair:
	$(MAKE) -j1 repair-finish FLOW_CORES=$(FLOW_CORES)
	$(MAKE) -j1 repair-eco FLOW_CORES=$(FLOW_CORES)

signoff-repair:
	$(MAKE) -j1 -k repair-signoff-checks

.PHONY: signoff-release signoff-saturation
signoff-release:
	$(MAKE) -j1 -k signoff-checks

signoff-saturation:
	$(MAKE) -j1 -k saturation-signoff-checks

signoff-checks: signoff-run current-check current-check-bad scan-shift scan-shift-bad xcheck floorplan-check macro-check views views-readback views-readback-bad

# Run every check of the sign-off command
signoff-run:
	$(SIGNOFF) run $(CONFIG) -D variant=$(SIGNOFF_VARIANT) --out $(SIGNOFF_OUT)

# Check the grid's current density against the kit's DC limits
current-check:
	openroad -no_init -no_splash -exit -python scripts/check_current.py \
		$(SIGNOFF_OUT)/ir $(FINAL_RESULTS)/6_final.odb

# Hold the placed design to the floorplan and scan targets
floorplan-check:
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(FLOW_RESULTS)/3_place.odb flow/config.mk

.PHONY: scan-shift scan-shift-place scan-shift-bad

# Shift a pattern through every scan chain of the signed-off design
scan-shift:
	$(PYTHON) scripts/scan_shift.py $(FINAL_RESULTS)/6_final.odb

# Shift a pattern through every scan chain of the placed design
scan-shift-place: flow-place
	$(PYTHON) scripts/scan_shift.py $(FLOW_RESULTS)/3_place.odb

# Show that the scan shift fails on a chain with a skipped stage
scan-shift-bad: flow-place
	GOOD_ODB=$(FLOW_RESULTS)/3_place.odb BAD_ODB=build/scan/broken_chain.odb \
		openroad -no_init -no_splash -threads 4 -exit tests/cases/broken_chain/skip_stage.tcl
	@$(PYTHON) scripts/scan_shift.py build/scan/broken_chain.odb | tee build/scan/broken_chain.log
	@if grep -q "^scan_shift: FAIL, chain 3, total length" build/scan/broken_chain.log; then \
	  echo "scan-shift-bad: the check failed on chain 3, as it must"; \
	else \
	  echo "scan-shift-bad: the check did not fail on the skipped stage"; exit 1; \
	fi

# Show that the current density check fails on an overloaded grid
current-check-bad:
	$(PYTHON) tests/cases/current_density/overload.py $(SIGNOFF_OUT)/ir build/current_overload
	@if openroad -no_init -no_splash -exit -python scripts/check_current.py \
		build/current_overload $(FINAL_RESULTS)/6_final.odb > build/current_overload.log; then \
	  echo "current-check-bad: the check passed an overloaded grid"; exit 1; \
	else \
	  tail -3 build/current_overload.log; \
	  echo "current-check-bad: the check failed on the overloaded grid, as it must"; \
	fi
