# In-flight table proof

INFLIGHT_WORK = build/inflight_proof
INFLIGHT_RUN = python3 scripts/own/inflight_proof/run_job.py

.PHONY: inflight-proof inflight-proof-bad

# Check that the slice's table does not overflow in the first 32 cycles after
# any reset, then reach every entry and a held beat from reset so that the
# check is not vacuous
inflight-proof:
	@$(INFLIGHT_RUN) --task bounded --work $(INFLIGHT_WORK)/bounded
	@$(INFLIGHT_RUN) --task reach --work $(INFLIGHT_WORK)/reach

# Make two wrong claims, each of which must end on a counterexample
inflight-proof-bad:
	@$(INFLIGHT_RUN) --task bad --work $(INFLIGHT_WORK)/bad
	@$(INFLIGHT_RUN) --task bad_delay --work $(INFLIGHT_WORK)/bad_delay
