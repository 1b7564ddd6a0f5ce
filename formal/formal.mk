# PROOFS
# A ranked pair carries position c = 0: the evaluator hands a pair on with
# c = 0, and the ranker moves position and triple bit as one group (proofs by
# reachability, with a cover each that reaches a ranked pair). The result
# transmitter's triple bit then decides a pair's third UE only where c = 0,
# so its terms for the other positions cannot change a reply. The -fails
# target drops each of the ranker proof's two assumptions, and the
# evaluator's rule from the third proof, and each must fail.
# The third proof runs the ranker into the transmitter and into a copy of it
# with sign-off's mutant 26 (made below from the RTL), and finds the same
# result stream from both.
SBY ?= sby
FORMAL_DIR := build/formal
PAIR_TASKS := evaluator ranker reply evaluator_cover ranker_cover reply_cover
PAIR_FAULTS := fault_pair fault_short fault_reply
PAIR_MUTANT_26 := $(FORMAL_DIR)/gre_res_tx_m26.sv

# Made again whenever the transmitter's RTL changes; a mutant that no longer
# applies stops the proof.
$(PAIR_MUTANT_26): rtl/gre_res_tx.sv
	@mkdir -p $(@D)
	@tmp=$@.$$$$; \
	sed -e "s/^module gre_res_tx #(/module gre_res_tx_m26 #(/" \
	  -e "s/if (rank_triple\[g\] && pos_c == 4'(k)) begin/if (((g == 2 \&\& k == 13) ? 1'b1 : rank_triple[g]) \&\& pos_c == 4'(k)) begin/" \
	  rtl/gre_res_tx.sv > $$tmp; \
	test "$$(diff rtl/gre_res_tx.sv $$tmp | grep -c '^>')" = 2 || { rm -f $$tmp; echo "mutant 26 does not apply"; exit 1; }; \
	mv $$tmp $@

pair_run = $(SBY) -f formal/pair_position.sby $(1) -d $(FORMAL_DIR)/pair_position_$(1) \
  > $(FORMAL_DIR)/pair_position_$(1).log 2>&1

.PHONY: pair-proof pair-proof-fails
# The tasks run side by side, each on one core, and each starts afresh.
pair-proof: $(PAIR_MUTANT_26)
	@mkdir -p $(FORMAL_DIR)
	@for task in $(PAIR_TASKS); do ( rm -rf $(FORMAL_DIR)/pair_position_$$task; $(call pair_run,$$task) ) & done; wait; \
	status=0; for task in $(PAIR_TASKS); do \
	  if grep -q '^PASS' $(FORMAL_DIR)/pair_position_$$task/status 2>/dev/null; then echo "pass  $$task"; \
	  else echo "FAIL  $$task ($(FORMAL_DIR)/pair_position_$$task.log)"; status=1; fi; \
	done; exit $$status

pair-proof-fails: $(PAIR_MUTANT_26)
	@mkdir -p $(FORMAL_DIR)
	@for task in $(PAIR_FAULTS); do ( rm -rf $(FORMAL_DIR)/pair_position_$$task; $(call pair_run,$$task) ) & done; wait; \
	status=0; for task in $(PAIR_FAULTS); do \
	  if grep -q '^FAIL' $(FORMAL_DIR)/pair_position_$$task/status 2>/dev/null \
	     && grep -q 'Assert failed' $(FORMAL_DIR)/pair_position_$$task.log; then echo "pass  $$task fails the proof"; \
	  else echo "FAIL  $$task did not fail the proof ($(FORMAL_DIR)/pair_position_$$task.log)"; status=1; fi; \
	done; exit $$status
