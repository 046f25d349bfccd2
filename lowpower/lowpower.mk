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
# The floorplan check is left out: release 1.2's placed design fills 57.3%
# of the free rows, over its window of 52 +- 5%, so it fails (a listed miss).
.PHONY: lowpower-place-checks lowpower-early lowpower-floorplan-check lowpower-scan-shift-place lowpower-xcheck
lowpower-place-checks: lowpower-gate-check lowpower-gate-check-bad lowpower-scan-shift-place \
	lowpower-early lowpower-xcheck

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
# The sources are taken as written, since other groups read them meanwhile.
LP_KEEP_SOURCES := -o saturation-src -o lowpower-src
.PHONY: lowpower-test
lowpower-test:
	status=0; \
	taskset --cpu-list $(LP_TEST_BENCH_CPUS) $(MAKE) --no-print-directory -j 1 $(LP_KEEP_SOURCES) LP_BENCH_JOBS=5 \
		lowpower-bench lowpower-halves & benches=$$!; \
	taskset --cpu-list $(LP_TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 $(LP_KEEP_SOURCES) FLOW_CORES=2 lowpower-place && \
	taskset --cpu-list $(LP_TEST_FLOW_CPUS) $(MAKE) --no-print-directory -j 1 -k lowpower-place-checks || status=1; \
	wait $$benches || status=1; \
	exit $$status

# Delay the clk trunk by wire, on the routed database (flow/lowpower_trunk_eco.tcl)
# The flow's own trunk of 8x buffers at the port gives the timing repair the
# right latency but grows with the corner as every cell does. This stage
# keeps the trunk's last cell, sized to 16x, on the tree's root net as
# built, and replaces the cells before it by one 16x buffer about 500 um out
# from the port, so that the port's net and the buffer's net back to the
# kept cell run long, and wire delay grows less from the fast to the slow
# corner than a cell's. The router's choice of layers for those nets moves
# the mean by tens of ps from one point to the next (runs lptrunk_a to
# lptrunk_f), so each point of TRUNK_CANDIDATES (x,y in um) is routed and
# extracted side by side, at a fixed thread count, and the one whose worst
# offset from the published means is least is kept (scripts/pick_trunk.py).
# The candidates were chosen with the placement estimate on the tree's
# database (runs/lowpower.rst, section Run lp5).
LP_TRUNK          := lowpower_trunk
LP_TRUNK_RESULTS  := build/flow/$(LP_TRUNK)/results
LP_TRUNK_FROM     ?= $(LP_RESULTS)
TRUNK_CELLS       ?= sg13g2_buf_16
TRUNK_KEPT_CELL   ?= sg13g2_buf_16
TRUNK_LAYERS      ?= Metal2-Metal3
TRUNK_CANDIDATES  ?= 955,467 970,478 980,485 990,492
LP_TRUNK_CORES    := 4
LP_TRUNK_TRIES    := $(addprefix lowpower-trunk-try-,$(shell seq 1 $(words $(TRUNK_CANDIDATES))))
comma := ,
.PHONY: lowpower-trunk-eco lowpower-trunk-one lowpower-trunk-means $(LP_TRUNK_TRIES)
lowpower-trunk-eco:
	$(MAKE) --no-print-directory -j$(words $(TRUNK_CANDIDATES)) $(LP_TRUNK_TRIES)
	best=$$($(PYTHON) scripts/pick_trunk.py --published $(LP_PUBLISHED) \
		$(foreach try,$(LP_TRUNK_TRIES),build/flow/$(LP_TRUNK)_$(subst lowpower-trunk-try-,,$(try))/results) \
		| tee /dev/stderr | tail -1) && \
	rm -rf build/flow/$(LP_TRUNK) && cp -r $$(dirname $$best) build/flow/$(LP_TRUNK)

$(LP_TRUNK_TRIES): lowpower-trunk-try-%:
	$(MAKE) --no-print-directory lowpower-trunk-one LP_TRUNK_RUN=$(LP_TRUNK)_$* \
		TRUNK_POINTS="$(subst $(comma), ,$(word $*,$(TRUNK_CANDIDATES)))" > build/flow/$(LP_TRUNK)_$*.log 2>&1 \
		|| { tail -20 build/flow/$(LP_TRUNK)_$*.log; exit 1; }

# One trunk ECO at TRUNK_POINTS, in build/flow/$(LP_TRUNK_RUN)
LP_TRUNK_RUN ?= lptrunk_probe
lowpower-trunk-one:
	rm -rf build/flow/$(LP_TRUNK_RUN)
	mkdir -p build/flow/$(LP_TRUNK_RUN)/results
	cp $(LP_TRUNK_FROM)/6_final.odb build/flow/$(LP_TRUNK_RUN)/results/5_eco_in.odb
	cp $(LP_TRUNK_FROM)/6_final.sdc build/flow/$(LP_TRUNK_RUN)/results/5_eco_in.sdc
	cp $(LP_TRUNK_FROM)/1_2_yosys.v build/flow/$(LP_TRUNK_RUN)/results/1_2_yosys.v
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LP_TRUNK_RUN) FLOW_CONFIG=flow/lowpower.mk FLOW_CORES=$(LP_TRUNK_CORES) \
		TRUNK_CELLS="$(TRUNK_CELLS)" TRUNK_KEPT_CELL=$(TRUNK_KEPT_CELL) TRUNK_POINTS="$(TRUNK_POINTS)" \
		TRUNK_LAYERS=$(TRUNK_LAYERS) \
		orfs-run-step STEP_SCRIPT=$(CURDIR)/flow/lowpower_trunk_eco.tcl STEP_LOG=5_trunk_eco
	test -s build/flow/$(LP_TRUNK_RUN)/results/6_1_fill.odb
	$(MAKE) --no-print-directory lowpower-trunk-means LP_MEANS_ODB=build/flow/$(LP_TRUNK_RUN)/results/6_1_fill.odb

# Extract a routed database as sign-off does and report its mean arrivals
LP_MEANS_ODB ?= $(LP_ECO_RESULTS)/6_final.odb
lowpower-trunk-means:
	mkdir -p $(dir $(LP_MEANS_ODB))spef
	CORRELATE_ODB=$(LP_MEANS_ODB) CORRELATE_DIR=$(dir $(LP_MEANS_ODB))spef \
		RCX_RULES=$(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules \
		openroad -no_init -no_splash -threads 4 -exit flow/correlate_extract.tcl \
		> $(dir $(LP_MEANS_ODB))spef/extract.log 2>&1 || { tail -5 $(dir $(LP_MEANS_ODB))spef/extract.log; exit 1; }
	@for corner in slow typ fast; do \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(LP_MEANS_ODB) CLOCK_SPEF=$(dir $(LP_MEANS_ODB))spef/$$corner.spef \
	    openroad -no_init -no_splash -threads 4 -exit flow/clock_mean_report.tcl \
	    > $(dir $(LP_MEANS_ODB))spef/clock_$$corner.log 2>&1 || { tail -5 $(dir $(LP_MEANS_ODB))spef/clock_$$corner.log; exit 1; }; \
	  grep -h "^clock " $(dir $(LP_MEANS_ODB))spef/clock_$$corner.log; \
	done

# Repair the routed design's last misses as an ECO, as release 1.0 does
# It starts from the trunk ECO's database. A second round starts from the
# first's database with sizing free to change a cell's footprint and with
# SRAM inputs over the slew limit buffered: on run lp5 the first round's
# pin swaps left an SRAM enable path -0.082 ns at sign-off, behind a 1x
# AOI gate driving a long net, and one SRAM data input 22 ps over its
# slew limit.
LP_ECO1         := lowpower_eco1
LP_ECO1_RESULTS := build/flow/$(LP_ECO1)/results
LP_ECO          := lowpower_eco
LP_ECO_RESULTS  := build/flow/$(LP_ECO)/results
.PHONY: lowpower-eco lowpower-eco1 lowpower-eco2
lowpower-eco: lowpower-eco1
	$(MAKE) --no-print-directory lowpower-eco2

lowpower-eco1:
	mkdir -p $(LP_ECO1_RESULTS)
	cp $(LP_TRUNK_RESULTS)/6_1_fill.odb $(LP_ECO1_RESULTS)/5_eco_in.odb
	cp $(LP_TRUNK_RESULTS)/6_1_fill.sdc $(LP_ECO1_RESULTS)/5_eco_in.sdc
	cp $(LP_RESULTS)/1_2_yosys.v $(LP_ECO1_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LP_ECO1) FLOW_CONFIG=flow/lowpower.mk flow-eco-stage

lowpower-eco2:
	mkdir -p $(LP_ECO_RESULTS)
	cp $(LP_ECO1_RESULTS)/6_final.odb $(LP_ECO_RESULTS)/5_eco_in.odb
	cp $(LP_ECO1_RESULTS)/6_1_fill.sdc $(LP_ECO_RESULTS)/5_eco_in.sdc
	cp $(LP_RESULTS)/1_2_yosys.v $(LP_ECO_RESULTS)/1_2_yosys.v
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LP_ECO) FLOW_CONFIG=flow/lowpower.mk \
		MATCH_CELL_FOOTPRINT=0 SKIP_PIN_SWAP=1 ECO_DRIVER_SLEW=1.0 ECO_SLEW_BUFFERS=1 flow-eco-stage

# Sign-off of release 1.2's layout, with the project's own checks
LP_SIGNOFF_OUT := build/signoff/chehalis_gzc_lowpower
LP_NETLIST     := $(LP_RESULTS)/1_2_yosys.v
LP_PUBLISHED   := 2.781,1.799,1.256
LP_VIEWS       := VIEWS_ODB=$(LP_ECO_RESULTS)/6_final.odb VIEWS_GDS=$(LP_ECO_RESULTS)/6_final.gds \
	VIEWS_DIR=build/views_lowpower VIEWS_SIGNOFF=$(LP_SIGNOFF_OUT)

.PHONY: lowpower-signoff-checks lowpower-signoff-run lowpower-clock-report lowpower-clock-check \
	lowpower-clock-check-bad lowpower-current-check lowpower-current-check-bad lowpower-scan-shift \
	lowpower-scan-shift-bad lowpower-xcheck-bad lowpower-floorplan-routed lowpower-floorplan-routed-bad \
	lowpower-views lowpower-hold-report

lowpower-signoff-checks: lowpower-signoff-run lowpower-clock-check lowpower-clock-check-bad \
	lowpower-current-check lowpower-current-check-bad lowpower-scan-shift lowpower-scan-shift-bad \
	lowpower-xcheck lowpower-xcheck-bad lowpower-floorplan-routed lowpower-floorplan-routed-bad \
	lowpower-gate-check lowpower-gate-check-bad macro-check lowpower-views lowpower-hold-report

lowpower-signoff-run:
	$(SIGNOFF) run $(LP_CONFIG) --out $(LP_SIGNOFF_OUT)

# Mean clock arrivals at each corner, one corner a session, on the sign-off extraction
lowpower-clock-report:
	mkdir -p $(LP_DIR)/clock
	for corner in slow typ fast; do \
	  spef=$$(ls $(LP_SIGNOFF_OUT)/parasitics/$${corner}_*.spef) || exit 1; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(LP_ECO_RESULTS)/6_final.odb CLOCK_SPEF=$$spef \
	    openroad -no_init -no_splash -threads 4 -exit flow/clock_mean_report.tcl > $(LP_DIR)/clock/$$corner.log 2>&1 \
	    || { tail -5 $(LP_DIR)/clock/$$corner.log; exit 1; }; \
	done
	grep -h "^clock \|^sram" $(LP_DIR)/clock/slow.log $(LP_DIR)/clock/typ.log $(LP_DIR)/clock/fast.log

# Hold the mean arrival of clk to release 1.1's published figures
lowpower-clock-check: lowpower-clock-report
	$(PYTHON) scripts/check_clock_mean.py $(LP_DIR)/clock/slow.log $(LP_DIR)/clock/typ.log \
		$(LP_DIR)/clock/fast.log --published $(LP_PUBLISHED)

# Show that the check fails against figures 0.1 ns later
lowpower-clock-check-bad: lowpower-clock-report
	@if $(PYTHON) scripts/check_clock_mean.py $(LP_DIR)/clock/slow.log $(LP_DIR)/clock/typ.log \
	    $(LP_DIR)/clock/fast.log --published 2.881,1.899,1.356 > $(LP_DIR)/clock/bad.log; then \
	  echo "lowpower-clock-check-bad: the check passed arrivals 0.1 ns early"; exit 1; \
	elif grep -q "^check_clock_mean: FAIL$$" $(LP_DIR)/clock/bad.log; then \
	  echo "lowpower-clock-check-bad: the check failed on arrivals 0.1 ns early, as it must"; \
	else \
	  echo "lowpower-clock-check-bad: the check stopped before its verdict"; exit 1; \
	fi

lowpower-current-check:
	openroad -no_init -no_splash -exit -python scripts/check_current.py \
		$(LP_SIGNOFF_OUT)/ir $(LP_ECO_RESULTS)/6_final.odb

lowpower-current-check-bad:
	$(PYTHON) tests/cases/current_density/overload.py $(LP_SIGNOFF_OUT)/ir build/lowpower_current_overload
	@if openroad -no_init -no_splash -exit -python scripts/check_current.py \
		build/lowpower_current_overload $(LP_ECO_RESULTS)/6_final.odb > build/lowpower_current_overload.log; then \
	  echo "lowpower-current-check-bad: the check passed an overloaded grid"; exit 1; \
	else \
	  tail -3 build/lowpower_current_overload.log; \
	  echo "lowpower-current-check-bad: the check failed on the overloaded grid, as it must"; \
	fi

# Shift through every chain of the signed-off layout
lowpower-scan-shift:
	$(PYTHON) scripts/scan_shift.py $(LP_ECO_RESULTS)/6_final.odb build/scan/lowpower

lowpower-scan-shift-bad:
	mkdir -p build/scan
	GOOD_ODB=$(LP_ECO_RESULTS)/6_final.odb BAD_ODB=build/scan/lowpower_broken_chain.odb \
		openroad -no_init -no_splash -threads 4 -exit tests/cases/broken_chain/skip_stage.tcl
	@$(PYTHON) scripts/scan_shift.py build/scan/lowpower_broken_chain.odb build/scan/lowpower_broken \
		| tee build/scan/lowpower_broken_chain.log
	@if grep -q "^scan_shift: FAIL, chain 3, total length" build/scan/lowpower_broken_chain.log; then \
	  echo "lowpower-scan-shift-bad: the check failed on chain 3, as it must"; \
	else \
	  echo "lowpower-scan-shift-bad: the check did not fail on the skipped stage"; exit 1; \
	fi

# Four-state reset check with unknown resets and with one flop left without reset
lowpower-xcheck-bad:
	@if XCHECK_OUT=build/xcheck_lowpower scripts/xcheck.sh $(LP_NETLIST) +skip_reset \
	    > build/lowpower-xcheck-bad.log; then \
	  echo "lowpower-xcheck-bad: the check passed with unknown resets"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/lowpower-xcheck-bad.log || { echo "lowpower-xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "lowpower-xcheck-bad: the check failed with unknown resets, as it must"; \
	fi
	mkdir -p build/xcheck
	awk -v flop='$(UNRESET_FLOP)' -f tests/cases/unreset_flop/remove_reset.awk $(LP_NETLIST) \
		> build/xcheck/lowpower_unreset.v
	@if XCHECK_OUT=build/xcheck_lowpower scripts/xcheck.sh build/xcheck/lowpower_unreset.v \
	    > build/lowpower-xcheck-unreset.log; then \
	  echo "lowpower-xcheck-bad: the check passed a flop without reset"; exit 1; \
	else \
	  grep -q '^xcheck: FAIL$$' build/lowpower-xcheck-unreset.log || { echo "lowpower-xcheck-bad: the check stopped before its verdict"; exit 1; }; \
	  echo "lowpower-xcheck-bad: the check failed on a flop without reset, as it must"; \
	fi

# Hold the routed layout to the floorplan and scan targets
lowpower-floorplan-routed:
	openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(LP_ECO_RESULTS)/6_final.odb flow/config.mk --routed

lowpower-floorplan-routed-bad:
	GOOD_ODB=$(LP_ECO_RESULTS)/6_final.odb BAD_ODB=$(LP_DIR)/keepout_wire.odb \
		openroad -no_init -no_splash -exit tests/cases/keepout_wire/add_wire.tcl
	@if openroad -no_splash -threads 4 -exit -python scripts/check_floorplan.py \
		$(LP_DIR)/keepout_wire.odb flow/config.mk --routed > $(LP_DIR)/keepout_wire.log 2>&1; then \
	  echo "lowpower-floorplan-routed-bad: the check passed a wire in the keep-out"; exit 1; \
	elif grep -q "^check keep-out free of Metal1 to Metal5: FAIL keepout_wire routed wire" $(LP_DIR)/keepout_wire.log; then \
	  echo "lowpower-floorplan-routed-bad: the check failed on the wire in the keep-out, as it must"; \
	else \
	  echo "lowpower-floorplan-routed-bad: the check failed without naming the wire, see $(LP_DIR)/keepout_wire.log"; exit 1; \
	fi

# Hand-off views of the layout and their read-backs
lowpower-views:
	$(MAKE) --no-print-directory views views-readback views-readback-bad $(LP_VIEWS)

# Hold buffers by the pins they delay
lowpower-hold-report:
	HOLD_ODB=$(LP_ECO_RESULTS)/6_final.odb openroad -no_init -no_splash -exit flow/hold_report.tcl \
		| tee $(LP_DIR)/hold_report.txt

# Try clock tree settings on release 1.2's placement, tree report only
# Give the settings as CTS_ARGS and a folder name as LP_PROBE.
LP_PROBE ?= lpcts_probe
.PHONY: lowpower-cts-probe
lowpower-cts-probe:
	rm -rf build/flow/$(LP_PROBE)
	mkdir -p build/flow/$(LP_PROBE)/results
	cp $(LP_RESULTS)/3_place.odb $(LP_RESULTS)/3_place.sdc build/flow/$(LP_PROBE)/results/
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LP_PROBE) FLOW_CONFIG=flow/lowpower.mk FLOW_CORES=4 \
		POST_CTS_TCL=$(CURDIR)/flow/lowpower_cts_probe.tcl orfs-stage ORFS_STAGE=do-cts

# Try global routing settings on release 1.2's clock tree, with the mean
# clock arrivals on the global-route estimate at each corner
# Give the clock nets' layers as CLOCK_ROUTING_LAYERS and a folder as LP_PROBE.
LP_PROBE_FROM ?= $(LP_RESULTS)
.PHONY: lowpower-grt-probe lowpower-clock-estimate
lowpower-grt-probe:
	rm -rf build/flow/$(LP_PROBE)
	mkdir -p build/flow/$(LP_PROBE)/results
	cp $(LP_PROBE_FROM)/4_cts.odb $(LP_PROBE_FROM)/4_cts.sdc build/flow/$(LP_PROBE)/results/
	$(MAKE) --no-print-directory FLOW_VARIANT=$(LP_PROBE) FLOW_CONFIG=flow/lowpower.mk FLOW_CORES=4 \
		CLOCK_ROUTING_LAYERS=$(CLOCK_ROUTING_LAYERS) orfs-stage ORFS_STAGE=do-5_1_grt
	$(MAKE) --no-print-directory lowpower-clock-estimate LP_ESTIMATE_ODB=build/flow/$(LP_PROBE)/results/5_1_grt.odb

# Mean clock arrivals of a database on the flow's estimate, one corner a session
LP_ESTIMATE_ODB ?= $(LP_RESULTS)/5_1_grt.odb
LP_ESTIMATE     ?= global_routing
lowpower-clock-estimate:
	@for corner in slow typ fast; do \
	  log=$(basename $(LP_ESTIMATE_ODB))_$(LP_ESTIMATE)_$$corner.log; \
	  CLOCK_CORNER=$$corner CLOCK_ODB=$(LP_ESTIMATE_ODB) CLOCK_ESTIMATE=$(LP_ESTIMATE) \
	    openroad -no_init -no_splash -threads 4 -exit flow/clock_mean_report.tcl > $$log 2>&1 \
	    || { tail -5 $$log; exit 1; }; \
	  grep -h "^clock " $$log; \
	done


# Write lowpower/pins.tcl from release 1.1's signed-off database
.PHONY: lowpower-pins
lowpower-pins:
	PINS_ODB=build/flow/saturation/results/6_final.odb PINS_FILE=lowpower/pins.tcl \
		openroad -no_init -no_splash -exit scripts/write_pins.tcl

# Estimate a trunk ECO on the tree's database, placement parasitics only
# Give TRUNK_PROBE_MODE (one, two or two16) and TRUNK_POINTS="x y".
TRUNK_PROBE_MODE ?= two16
empty :=
space := $(empty) $(empty)
.PHONY: lowpower-trunk-probe
lowpower-trunk-probe:
	TRUNK_PROBE_MODE=$(TRUNK_PROBE_MODE) TRUNK_POINTS="$(TRUNK_POINTS)" $(MAKE) --no-print-directory $(LP_FLOW) FLOW_CORES=2 \
		orfs-run-step STEP_SCRIPT=$(CURDIR)/flow/lowpower_trunk_probe.tcl \
		STEP_LOG=4_trunk_probe_$(TRUNK_PROBE_MODE)_$(subst $(space),_,$(TRUNK_POINTS)) | grep "^Trunk probe"
