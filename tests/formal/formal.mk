# Formal proofs

FORMAL_DIR ?= build/formal
FORMAL_PROOFS := desc_gen_credit bank_ctrl_blocked finder_list finder_miter
FORMAL_BAD := desc_gen_credit:bad_bound desc_gen_credit:bad_bit bank_ctrl_blocked:bad finder_list:bad_height finder_list:bad_order finder_miter:bad_mutation finder_miter:bad_order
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

# Prove the invariants and the miter behind the equivalent mutants
formal: $(FORMAL_DIR)/gzc_finder_mutant.sv
	@mkdir -p $(FORMAL_DIR)
	@export FORMAL_DIR=$(FORMAL_DIR); \
	failed=0; \
	for proof in $(FORMAL_PROOFS); do \
	  start=$$(date +%s); \
	  if sby -f -d $(FORMAL_DIR)/$$proof tests/formal/$$proof.sby prove > $(FORMAL_DIR)/$$proof.log 2>&1; then \
	    echo "formal: $$proof proved in $$(( $$(date +%s) - start )) s"; \
	  else \
	    grep "summary:\|DONE" $(FORMAL_DIR)/$$proof.log; \
	    echo "formal: $$proof NOT proved, see $(FORMAL_DIR)/$$proof.log"; \
	    failed=1; \
	  fi; \
	done; \
	exit $$failed

# Show that every proof fails with a weakened bound, input or mutant
formal-bad: $(FORMAL_DIR)/gzc_finder_mutant.sv $(FORMAL_DIR)/gzc_finder_mutant_first_word.sv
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
