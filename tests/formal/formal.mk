# Formal proofs

FORMAL_DIR ?= build/formal
FORMAL_PROOFS := desc_gen_credit bank_ctrl_blocked finder_list finder_miter ring_status_hold ring_status_hold:prove_saturation desc_gen_guard desc_gen_fetch desc_gen_fetch:prove_saturation \
	bank_halves \
	desc_gen_credit:prove_lowpower bank_ctrl_blocked:prove_lowpower finder_list:prove_lowpower finder_miter:prove_lowpower
FORMAL_BAD := desc_gen_credit:bad_bound desc_gen_credit:bad_bit bank_ctrl_blocked:bad finder_list:bad_height finder_list:bad_order finder_miter:bad_mutation finder_miter:bad_order ring_status_hold:bad ring_status_hold:bad_saturation \
	desc_gen_guard:bad_compare desc_gen_guard:bad_mutation desc_gen_fetch:bad \
	bank_halves:bad_compare bank_halves:bad_free_reads bank_halves:bad_scan bank_halves:bad_whole_forward bank_halves:bad_hit_half_forward bank_halves:bad_fresh_half \
	desc_gen_credit:bad_bit_lowpower bank_ctrl_blocked:bad_lowpower finder_list:bad_order_lowpower finder_miter:bad_mutation_lowpower
FINDER_STAY_VALID := stay_valid\[i\] = list\[i\]\.valid & !stage_first;

.PHONY: formal formal-bad

# Rename the finder, rewrite its stay_valid line, and check that exactly
# those two lines changed, so that a stale pattern cannot leave a mutant
# equal to the design.
define finder_mutant
	@mkdir -p $(@D)
	@sed -e 's/^module gzc_finder #/module gzc_finder_mutant #/' -e 's/$(FINDER_STAY_VALID)/$(1)/' $< > $@.tmp
	@if [ "$$(diff $< $@.tmp | grep -c '^>')" -ne 2 ]; then \
	  echo "formal: the edit of $< did not apply, see $@.tmp"; \
	  exit 1; \
	fi
	@mv $@.tmp $@
	@echo "formal: wrote $@"
endef

# Write the surviving mutant, bit 70 of list held at 1 in stay_valid
$(FORMAL_DIR)/gzc_finder_mutant.sv: rtl/gzc_finder.sv tests/formal/formal.mk
	$(call finder_mutant,stay_valid[i] = ((i == C - 1) | list[i].valid) \& !stage_first;)

# Write a wrong mutant that keeps the last entry on every word
$(FORMAL_DIR)/gzc_finder_mutant_first_word.sv: rtl/gzc_finder.sv tests/formal/formal.mk
	$(call finder_mutant,stay_valid[i] = (i == C - 1) | (list[i].valid \& !stage_first);)

# Release 1.1's ring, from the released RTL and the ECO's RTL patch
$(FORMAL_DIR)/saturation/rtl/gzc_ring.sv: rtl/gzc_ring.sv eco/rtl.patch
	@rm -rf $(FORMAL_DIR)/saturation
	@mkdir -p $(FORMAL_DIR)/saturation
	@cp -r rtl $(FORMAL_DIR)/saturation/
	@patch --quiet --no-backup-if-mismatch -d $(FORMAL_DIR)/saturation -p1 < eco/rtl.patch
	@echo "formal: wrote $(FORMAL_DIR)/saturation/rtl"

# Write the surviving mutant of the ring, status_hold loading while
# status_ack is high, and check that exactly that line changed
RING_HOLD_LOAD := ^    if (status_request_seen \&\& !status_ack) begin$$
define ring_mutant
	@mkdir -p $(@D)
	@sed -e 's/$(RING_HOLD_LOAD)/    if (status_request_seen \&\& status_ack) begin/' $< > $@.tmp
	@if [ "$$(diff $< $@.tmp | grep -c '^>')" -ne 1 ]; then \
	  echo "formal: the edit of $< did not apply, see $@.tmp"; \
	  exit 1; \
	fi
	@mv $@.tmp $@
	@echo "formal: wrote $@"
endef

$(FORMAL_DIR)/gzc_ring_mutant.sv: rtl/gzc_ring.sv tests/formal/formal.mk
	$(ring_mutant)

$(FORMAL_DIR)/saturation/gzc_ring_mutant.sv: $(FORMAL_DIR)/saturation/rtl/gzc_ring.sv tests/formal/formal.mk
	$(ring_mutant)

# Write the surviving mutant of the descriptor generator, which loads
# stage2_guard in every cycle, and check that only the module line and the
# edited line changed
DESC_GEN_STAGE2_LOAD := ^    if (stage1_valid) begin$$
DESC_GEN_GUARD_LOAD := ^      stage2_guard <= stage1_guard;$$
define desc_gen_mutant
	@mkdir -p $(@D)
	@sed -e 's/^module gzc_desc_gen #/module gzc_desc_gen_mutant #/' -e 's/$(1)/$(2)/' $< > $@.tmp
	@if [ "$$(diff $< $@.tmp | grep -c '^>')" -ne 2 ]; then \
	  echo "formal: the edit of $< did not apply, see $@.tmp"; \
	  exit 1; \
	fi
	@mv $@.tmp $@
	@echo "formal: wrote $@"
endef

$(FORMAL_DIR)/gzc_desc_gen_mutant.sv: rtl/gzc_desc_gen.sv tests/formal/formal.mk
	$(call desc_gen_mutant,$(DESC_GEN_STAGE2_LOAD),    stage2_guard <= stage1_guard; if (stage1_valid) begin)

# Write a wrong mutant that keeps the guard on coarse gates
$(FORMAL_DIR)/gzc_desc_gen_mutant_coarse.sv: rtl/gzc_desc_gen.sv tests/formal/formal.mk
	$(call desc_gen_mutant,$(DESC_GEN_GUARD_LOAD),      if (stage1_record) stage2_guard <= stage1_guard;)

# Release 1.2's RTL, release 1.1's with the low-power patch on top
$(FORMAL_DIR)/lowpower/rtl/gzc_bank_ctrl.sv: $(FORMAL_DIR)/saturation/rtl/gzc_ring.sv lowpower/rtl.patch
	@rm -rf $(FORMAL_DIR)/lowpower
	@mkdir -p $(FORMAL_DIR)/lowpower
	@cp -r $(FORMAL_DIR)/saturation/rtl $(FORMAL_DIR)/lowpower/
	@patch --quiet --no-backup-if-mismatch -d $(FORMAL_DIR)/lowpower -p1 < lowpower/rtl.patch
	@echo "formal: wrote $(FORMAL_DIR)/lowpower/rtl"

# Write release 1.2's finder mutants from its own finder
$(FORMAL_DIR)/lowpower/rtl/gzc_finder.sv: $(FORMAL_DIR)/lowpower/rtl/gzc_bank_ctrl.sv
	@:

$(FORMAL_DIR)/gzc_finder_mutant_lowpower.sv: $(FORMAL_DIR)/lowpower/rtl/gzc_finder.sv tests/formal/formal.mk
	$(call finder_mutant,stay_valid[i] = ((i == C - 1) | list[i].valid) \& !stage_first;)

$(FORMAL_DIR)/gzc_finder_mutant_first_word_lowpower.sv: $(FORMAL_DIR)/lowpower/rtl/gzc_finder.sv tests/formal/formal.mk
	$(call finder_mutant,stay_valid[i] = (i == C - 1) | (list[i].valid \& !stage_first);)

# Edit a bank controller with sed and stop unless exactly the expected
# number of lines changed
define bank_edit
	@mkdir -p $(@D)
	@sed $(2) $< > $@.tmp
	@if [ "$$(diff $< $@.tmp | grep -c '^>')" -ne $(1) ]; then \
	  echo "formal: the edit of $< did not apply, see $@.tmp"; \
	  exit 1; \
	fi
	@mv $@.tmp $@
	@echo "formal: wrote $@"
endef

# Rename release 1.1's bank controller to sit beside release 1.2's
$(FORMAL_DIR)/saturation/rtl/gzc_bank_ctrl.sv: $(FORMAL_DIR)/saturation/rtl/gzc_ring.sv
	@:

$(FORMAL_DIR)/gzc_bank_ctrl_saturation.sv: $(FORMAL_DIR)/saturation/rtl/gzc_bank_ctrl.sv tests/formal/formal.mk
	$(call bank_edit,1,-e 's/^module gzc_bank_ctrl #/module gzc_bank_ctrl_saturation #/')

# Planted faults in release 1.2's bank controller
BANK_S2_FORWARD := ^      s2_forward <= {2{write_forward \& (write_addr == s1_addr)}} \& write_known;$$
BANK_STREAM_FORWARD := ^        forward <= write_forward \& (write_addr == s1_addr) \& write_known\[part \/ 2\];$$
BANK_UPDATE_HALF := ^  assign update_half = !s2_valid_bit ? 2.b11 : (update_bin\[1\] ? 2.b10 : 2.b01);$$
BANK_LOWPOWER := $(FORMAL_DIR)/lowpower/rtl/gzc_bank_ctrl.sv

# Forward the whole write register, to the update and to the word stream
$(FORMAL_DIR)/bank_fault/whole_forward.sv: $(BANK_LOWPOWER) tests/formal/formal.mk
	$(call bank_edit,2,-e 's/$(BANK_S2_FORWARD)/      s2_forward <= {2{write_forward \& (write_addr == s1_addr)}};/' -e 's/$(BANK_STREAM_FORWARD)/        forward <= write_forward \& (write_addr == s1_addr);/')

# Key forwarding to the update on the hit's own half
$(FORMAL_DIR)/bank_fault/hit_half_forward.sv: $(BANK_LOWPOWER) tests/formal/formal.mk
	$(call bank_edit,1,-e 's/$(BANK_S2_FORWARD)/      s2_forward <= {2{write_forward \& (write_addr == s1_addr)}} \& (s1_bin[1] ? 2'"'"'b10 : 2'"'"'b01);/')

# Write only the hit's half of a word that is not yet valid
$(FORMAL_DIR)/bank_fault/fresh_half.sv: $(BANK_LOWPOWER) tests/formal/formal.mk
	$(call bank_edit,1,-e 's/$(BANK_UPDATE_HALF)/  assign update_half = update_bin[1] ? 2'"'"'b10 : 2'"'"'b01;/')

# Prove the invariants and the miter behind the equivalent mutants
formal: $(FORMAL_DIR)/gzc_finder_mutant.sv $(FORMAL_DIR)/saturation/rtl/gzc_ring.sv $(FORMAL_DIR)/gzc_desc_gen_mutant.sv \
		$(FORMAL_DIR)/gzc_bank_ctrl_saturation.sv $(BANK_LOWPOWER) $(FORMAL_DIR)/gzc_finder_mutant_lowpower.sv
	@mkdir -p $(FORMAL_DIR)
	@export FORMAL_DIR=$(FORMAL_DIR); \
	failed=0; \
	for item in $(FORMAL_PROOFS); do \
	  proof=$${item%%:*}; task=prove; run=$$proof; \
	  case $$item in *:*) task=$${item#*:}; run=$${proof}_$$task;; esac; \
	  start=$$(date +%s); \
	  if sby -f -d $(FORMAL_DIR)/$$run tests/formal/$$proof.sby $$task > $(FORMAL_DIR)/$$run.log 2>&1; then \
	    echo "formal: $$proof $$task proved in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep "summary:\|DONE" $(FORMAL_DIR)/$$run.log; \
	    echo "formal: $$proof $$task NOT proved, see $(FORMAL_DIR)/$$run.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Show that every proof fails with a weakened bound, input or mutant
formal-bad: $(FORMAL_DIR)/saturation/rtl/gzc_ring.sv $(FORMAL_DIR)/gzc_finder_mutant.sv $(FORMAL_DIR)/gzc_finder_mutant_first_word.sv $(FORMAL_DIR)/gzc_ring_mutant.sv \
		$(FORMAL_DIR)/saturation/gzc_ring_mutant.sv $(FORMAL_DIR)/gzc_desc_gen_mutant.sv \
		$(FORMAL_DIR)/gzc_desc_gen_mutant_coarse.sv $(FORMAL_DIR)/gzc_bank_ctrl_saturation.sv $(BANK_LOWPOWER) \
		$(FORMAL_DIR)/bank_fault/whole_forward.sv $(FORMAL_DIR)/bank_fault/hit_half_forward.sv $(FORMAL_DIR)/bank_fault/fresh_half.sv \
		$(FORMAL_DIR)/gzc_finder_mutant_first_word_lowpower.sv
	@mkdir -p $(FORMAL_DIR)
	@export FORMAL_DIR=$(FORMAL_DIR); \
	failed=0; \
	for item in $(FORMAL_BAD); do \
	  proof=$${item%%:*}; task=$${item#*:}; \
	  start=$$(date +%s); \
	  sby -f -d $(FORMAL_DIR)/$${proof}_$$task tests/formal/$$proof.sby $$task > $(FORMAL_DIR)/$${proof}_$$task.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 2 ]; then \
	    echo "formal-bad: $$proof $$task failed in $$(( $$(date +%s) - start )) s, as it must"; \
	    grep "failed assertion" $(FORMAL_DIR)/$${proof}_$$task.log | sed 's/.*summary: */  /'; \
	  else \
	    echo "formal-bad: $$proof $$task did not fail (sby exit $$status)"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed
