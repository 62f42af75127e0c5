# In-flight table proof

INFLIGHT_WORK = build/inflight_proof
INFLIGHT_RUN = python3 scripts/own/inflight_proof/run_job.py

.PHONY: inflight-proof inflight-proof-bad

# Prove the bound, then reach it from reset so that the proof is not vacuous
inflight-proof:
	@$(INFLIGHT_RUN) --task prove --work $(INFLIGHT_WORK)/prove
	@$(INFLIGHT_RUN) --task reach --work $(INFLIGHT_WORK)/reach
	@echo "PASS: at most 4 of 16 in-flight entries live and none above entry 4, proved for every input sequence after reset"

# Claim one entry fewer, which must end on a counterexample
inflight-proof-bad:
	@$(INFLIGHT_RUN) --task bad --work $(INFLIGHT_WORK)/bad
