# Release 1.2: power and area recovery, a new layout of release 1.1

LP_DIR     := build/lowpower
LP_SRC     := $(LP_DIR)/src
LP_CONFIG  := signoff/chehalis_gzc_lowpower.toml
LP_VARIANT := lowpower
LP_FLOW    := FLOW_VARIANT=$(LP_VARIANT) FLOW_CONFIG=flow/lowpower.mk
LP_RESULTS := build/flow/$(LP_VARIANT)/results

.PHONY: lowpower-src lowpower-bench

# Copy release 1.1's sources and apply release 1.2's own patch
lowpower-src: saturation-src
	rm -rf $(LP_SRC)
	mkdir -p $(LP_SRC)
	cp -r $(SAT_SRC)/rtl $(LP_SRC)/
	patch --quiet --no-backup-if-mismatch -d $(LP_SRC) -p1 < lowpower/rtl.patch

# Run release 1.1's bench on release 1.2's RTL through the sign-off command
LP_BENCH_JOBS ?= 6
lowpower-bench: lowpower-src
	$(SIGNOFF) run $(LP_CONFIG) -j $(LP_BENCH_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/lowpower_bench

# Flow of release 1.2, a variant of its own
.PHONY: lowpower-synth lowpower-place

lowpower-synth: lowpower-src
	$(MAKE) --no-print-directory $(LP_FLOW) flow-synth

lowpower-place: lowpower-synth
	$(MAKE) --no-print-directory $(LP_FLOW) flow-place

# No clock gate behind a configuration copy's gate
.PHONY: lowpower-gate-check lowpower-gate-check-bad
lowpower-gate-check:
	$(PYTHON) scripts/check_clock_gates.py $(LP_RESULTS)/1_2_yosys.v

# Show that the check fails with one inferred gate moved behind a copy's gate
lowpower-gate-check-bad:
	mkdir -p $(LP_DIR)
	$(PYTHON) tests/cases/nested_gate/nest_gate.py $(LP_RESULTS)/1_2_yosys.v $(LP_DIR)/nested_gate.v
	@if $(PYTHON) scripts/check_clock_gates.py $(LP_DIR)/nested_gate.v > $(LP_DIR)/nested_gate.log; then \
	  echo "lowpower-gate-check-bad: the check passed a nested gate"; exit 1; \
	elif grep -q "^check_clock_gates: 1 nested gates\|behind a configuration copy's gate$$" $(LP_DIR)/nested_gate.log && grep -q "^check_clock_gates: FAIL$$" $(LP_DIR)/nested_gate.log; then \
	  echo "lowpower-gate-check-bad: the check failed on the nested gate, as it must"; \
	else \
	  echo "lowpower-gate-check-bad: the check stopped before its verdict, see $(LP_DIR)/nested_gate.log"; exit 1; \
	fi

# Run the half-word bench alone through the sign-off command's bench check,
# after checking its vectors against their generator
LP_HALVES := build/lowpower_halves

.PHONY: lowpower-halves
lowpower-halves: lowpower-src
	$(PYTHON) tests/lowpower/gen_halves.py --check
	$(PYTHON) tests/lowpower/halves_config.py $(LP_HALVES)
	$(SIGNOFF) run $(LP_HALVES)/chehalis_gzc_halves.toml -j 4 --only design,bench --out build/signoff/lowpower_halves

.PHONY: lowpower-cts lowpower-grt lowpower-finish
lowpower-cts: lowpower-place
	$(MAKE) --no-print-directory $(LP_FLOW) flow-cts

lowpower-grt: lowpower-cts
	$(MAKE) --no-print-directory $(LP_FLOW) flow-grt

lowpower-finish: lowpower-grt
	$(MAKE) --no-print-directory $(LP_FLOW) flow-finish

# Rerun one stage of release 1.2's flow on the saved database before it
LP_STAGE ?= cts
.PHONY: lowpower-stage
lowpower-stage:
	$(MAKE) --no-print-directory $(LP_FLOW) orfs-stage ORFS_STAGE=do-$(LP_STAGE)

.PHONY: orfs-stage
orfs-stage:
	$(ORFS) $(ORFS_STAGE)

# Checks on release 1.2's placed design, as CI runs them
.PHONY: lowpower-place-checks lowpower-early lowpower-floorplan-check lowpower-scan-shift-place lowpower-xcheck
lowpower-place-checks: lowpower-gate-check lowpower-gate-check-bad lowpower-floorplan-check \
	lowpower-scan-shift-place lowpower-early lowpower-xcheck

lowpower-early:
	$(SIGNOFF) run $(LP_CONFIG) --early $(LP_RESULTS)/3_place.odb --out build/signoff/lowpower_early

lowpower-floorplan-check:
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(LP_RESULTS)/3_place.odb flow/config.mk

lowpower-scan-shift-place:
	$(PYTHON) scripts/scan_shift.py $(LP_RESULTS)/3_place.odb build/scan/lowpower_place

lowpower-xcheck:
	XCHECK_OUT=build/xcheck_lowpower scripts/xcheck.sh $(LP_RESULTS)/1_2_yosys.v

# Release 1.2's share of make test
# The benches and the flow run side by side, each on cores of its own.
LP_TEST_FLOW_CPUS  ?= 8-9
LP_TEST_BENCH_CPUS ?= 10-14
.PHONY: lowpower-test
lowpower-test:
	status=0; \
	taskset --cpu-list $(LP_TEST_BENCH_CPUS) $(MAKE) --no-print-directory -j 1 LP_BENCH_JOBS=5 \
		lowpower-bench lowpower-halves & benches=$$!; \
	taskset --cpu-list $(LP_TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 FLOW_CORES=2 lowpower-place && \
	taskset --cpu-list $(LP_TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 -k lowpower-place-checks || status=1; \
	wait $$benches || status=1; \
	exit $$status
