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
lowpower-bench: lowpower-src
	$(SIGNOFF) run $(LP_CONFIG) -j 6 --only lock,design,bench,coverage,mutants --out build/signoff/lowpower_bench
