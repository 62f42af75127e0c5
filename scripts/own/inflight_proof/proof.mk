# In-flight table proof

INFLIGHT_WORK = build/inflight_proof
INFLIGHT_RUN = python3 scripts/own/inflight_proof/run_job.py

.PHONY: inflight-proof inflight-proof-bad

# Prove that the top holds every beat that would overflow its table model,
# that the slice's table follows the model three cycles later and so never
# overflows, then reach every entry and a held beat from reset so that the
# proof is not vacuous
inflight-proof:
	@$(INFLIGHT_RUN) --task prove --work $(INFLIGHT_WORK)/prove
	@$(INFLIGHT_RUN) --task reach --work $(INFLIGHT_WORK)/reach

# Make three wrong claims, each of which must end on a counterexample
inflight-proof-bad:
	@$(INFLIGHT_RUN) --task bad --work $(INFLIGHT_WORK)/bad
	@$(INFLIGHT_RUN) --task bad_delay --work $(INFLIGHT_WORK)/bad_delay
	@$(INFLIGHT_RUN) --task bad_state --work $(INFLIGHT_WORK)/bad_state
