# In-flight table proof

INFLIGHT_WORK = build/inflight_proof
INFLIGHT_RUN = python3 scripts/own/inflight_proof/run_job.py

INFLIGHT_PARTS = 1 2 3 4 5

.PHONY: inflight-proof inflight-reach inflight-proof-bad $(INFLIGHT_PARTS:%=inflight-prove-%)

# Prove that the top holds every beat that would overflow its table model,
# that the slice's table follows the model three cycles later and so never
# overflows, and that the slice takes every command, with the top's and the
# slice's resets released up to two cycles apart. Reach every entry, a held
# beat and both release orders from reset so that the proof is not vacuous.
# The proof is split into parts, each of which assumes the claims of the
# earlier parts, so that each part's induction spans one cycle. The parts
# and the reach task run four at a time.
inflight-proof:
	@$(MAKE) --no-print-directory -j 4 --output-sync=target inflight-reach $(INFLIGHT_PARTS:%=inflight-prove-%)

$(INFLIGHT_PARTS:%=inflight-prove-%): inflight-prove-%:
	@$(INFLIGHT_RUN) --task prove_$* --work $(INFLIGHT_WORK)/prove_$*

inflight-reach:
	@$(INFLIGHT_RUN) --task reach --work $(INFLIGHT_WORK)/reach

# Make three wrong claims, each of which must end on a counterexample, and
# release the resets further apart than the synchronizers can, where the
# claims on the two resets must fail
inflight-proof-bad:
	@$(INFLIGHT_RUN) --task bad --work $(INFLIGHT_WORK)/bad
	@$(INFLIGHT_RUN) --task bad_delay --work $(INFLIGHT_WORK)/bad_delay
	@$(INFLIGHT_RUN) --task bad_state --work $(INFLIGHT_WORK)/bad_state
	@$(INFLIGHT_RUN) --task bad_skew --work $(INFLIGHT_WORK)/bad_skew
	@$(INFLIGHT_RUN) --task bad_release --work $(INFLIGHT_WORK)/bad_release
