# Mutant survivor proofs

SURVIVOR_WORK = build/survivor_proof
SURVIVOR_RUN = python3 scripts/own/survivor_proof/run_survivors.py
SURVIVOR_PROOFS = drain $(addprefix queue_head_,0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15) command_addr mbist release
SURVIVOR_REACH = drain_reach queue_reach command_reach mbist_reach release_reach
SURVIVOR_BAD = drain_bad queue_bad command_bad mbist_bad release_bad

.PHONY: survivor-proof survivor-proof-bad $(addprefix survivor-,$(SURVIVOR_PROOFS) $(SURVIVOR_REACH) $(SURVIVOR_BAD))

# Prove that each mutant the top's bench leaves alive changes nothing that
# the block's ports show, and reach the cycles in which it acts, so that no
# proof is vacuous. The tasks run four at a time.
survivor-proof:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix survivor-,$(SURVIVOR_PROOFS) $(SURVIVOR_REACH))

# Take one more reset away, or the beat order, where a claim must fail
survivor-proof-bad:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target $(addprefix survivor-,$(SURVIVOR_BAD))

$(addprefix survivor-,$(SURVIVOR_PROOFS) $(SURVIVOR_REACH) $(SURVIVOR_BAD)): survivor-%:
	@$(SURVIVOR_RUN) --task $* --work $(SURVIVOR_WORK)/$*
