# Clock gates of the low-power part, proved as enables

GATE_PROOF_GOLDEN    ?= build/metal/src/rtl
GATE_PROOF_CANDIDATE ?= build/lp/src/rtl
GATE_PROOF_WORK      ?= build/lp/gate_proof
GATE_PROOF            = python3 scripts/gate_proof.py --golden-dir $(GATE_PROOF_GOLDEN)

# Fault patch and the register that its failure must name
GATE_PROOF_BAD := lp_status_gate_no_drain:u_response_path.u_ldq.arrived \
                  lp_count_gate_no_pop:u_request_path.g_bank[0].u_bank_queue.total_count

.PHONY: lp-gate-proof lp-gate-proof-bad
lp-gate-proof: metal-source lp-source
	$(GATE_PROOF) --candidate-dir $(GATE_PROOF_CANDIDATE) --work $(GATE_PROOF_WORK)

# Patch a copy of the candidate with each fault, which drops one load
# condition from a gate's enable, and require the proof to fail on it
lp-gate-proof-bad: metal-source lp-source
	@for case in $(GATE_PROOF_BAD); do \
	  fault=$${case%%:*}; register=$${case#*:}; copy=$(GATE_PROOF_WORK)/bad/$$fault; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(GATE_PROOF_CANDIDATE) $$copy/rtl || exit 1; \
	  patch -p1 --quiet -d $$copy < tests/faults/$$fault.patch || exit 1; \
	  echo "lp-gate-proof-bad: $$fault, log $$copy/proof.out"; \
	  if $(GATE_PROOF) --candidate-dir $$copy/rtl --work $$copy/work > $$copy/proof.out 2>&1; then \
	    tail -3 $$copy/proof.out; echo "lp-gate-proof-bad: $$fault passed the proof"; exit 1; \
	  fi; \
	  tail -1 $$copy/proof.out; \
	  grep -qF "  unproven: $$register " $$copy/proof.out || \
	    { echo "lp-gate-proof-bad: $$fault did not fail on $$register"; exit 1; }; \
	done
	@echo "lp-gate-proof-bad: the proof failed on both faults"
