# Formal proofs

FORMAL_DIR ?= build/formal
FORMAL_PROOFS := desc_gen_credit bank_ctrl_blocked finder_list
FORMAL_BAD := desc_gen_credit:bad bank_ctrl_blocked:bad finder_list:bad_height finder_list:bad_order

.PHONY: formal formal-bad

# Prove the invariants behind the equivalent mutants
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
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

# Show that every proof fails with a weakened bound or a mutated input
formal-bad:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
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
