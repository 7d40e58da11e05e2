# Proof of the derivative's function against the low-power part's

RF64_PROOF_WORK := build/rf64/proof
RF64_GOLDEN_SRC := $(RF64_PROOF_WORK)/golden
RF64_PROOF       = python3 scripts/rf64_proof.py --golden-dir $(RF64_GOLDEN_SRC)/rtl

# The low-power part's RTL with the same core-domain fixes as the derivative
.PHONY: rf64-golden-source
rf64-golden-source:
	mkdir -p $(RF64_GOLDEN_SRC)
	new=$$(mktemp -d $(RF64_PROOF_WORK)/golden.XXXXXX) && \
	cp -r $(ECO_COPIED) $$new/ && \
	for patch in $(LOWPOWER_PATCHES) $(CORE_FIX_PATCHES); do \
	  patch -p1 --quiet --no-backup-if-mismatch -d $$new < $$patch || exit 1; \
	done && \
	rsync -rc --delete $$new/ $(RF64_GOLDEN_SRC)/ && \
	rm -rf $$new

# Dropped tie and the register-file pin that its failure must name, in
# every bank
RF64_PROOF_BAD     := dropped_tie
RF64_PROOF_BAD_PIN := u_bank_rf.u_macro.waddr_in [5] 1 bit

.PHONY: rf64-proof rf64-proof-bad rf64-model-lemma rf64-model-lemma-bad
rf64-proof: rf64-golden-source rf64-source
	$(RF64_PROOF) --candidate-dir $(RF64_SRC)/rtl --work $(RF64_PROOF_WORK)/work

# Patch a copy of the derivative's RTL so that one tie is dropped, and
# require the proof to fail on that pin of each bank's macro and on
# nothing else
rf64-proof-bad: rf64-golden-source rf64-source
	@copy=$(RF64_PROOF_WORK)/bad/$(RF64_PROOF_BAD); log=$$copy/proof.out; \
	rm -rf $$copy && mkdir -p $$copy && cp -r $(RF64_SRC)/rtl $$copy/rtl || exit 1; \
	patch -p1 --quiet -d $$copy < tests/cases/rf64_proof/$(RF64_PROOF_BAD).patch || exit 1; \
	echo "rf64-proof-bad: $(RF64_PROOF_BAD), log $$log"; \
	if $(RF64_PROOF) --candidate-dir $$copy/rtl --work $$copy/work > $$log 2>&1; then \
	  tail -3 $$log; echo "rf64-proof-bad: $(RF64_PROOF_BAD) passed the proof"; exit 1; \
	fi; \
	grep '^  unproven: ' $$log; tail -1 $$log; \
	grep -q '^rf64-proof: FAIL [0-9]* of [0-9]* points unproven' $$log || \
	  { echo "rf64-proof-bad: the proof stopped before its verdict"; exit 1; }; \
	for bank in 0 1 2 3 4 5 6 7; do \
	  grep -qxF "  unproven: g_bank[$$bank].$(RF64_PROOF_BAD_PIN)" $$log || \
	    { echo "rf64-proof-bad: bank $$bank's $(RF64_PROOF_BAD_PIN) not named"; exit 1; }; \
	done; \
	if grep '^  unproven: ' $$log | grep -vF ".$(RF64_PROOF_BAD_PIN)"; then \
	  echo "rf64-proof-bad: the proof failed on more than the dropped tie"; exit 1; \
	fi
	@echo "rf64-proof-bad: the proof failed on the dropped tie alone"

# Random comparison of the two register-file models as the derivative's
# bank queues use them: the 64 x 64 written below address 32 with the top
# 18 bits zero must read the 32 x 46's data
RF64_LEMMA_WORK   := build/rf64/lemma
RF64_LEMMA_MODELS  = $(LOWPOWER_SRC)/rtl/macro_models/fakeregfile_32x46.sv $(RF64_SRC)/rtl/macro_models/fakeregfile_64x64.sv
RF64_LEMMA_SEED   ?= 1
RF64_LEMMA_BAD    := bad_top_bits bad_upper_half
RF64_LEMMA         = $(call simulate,$(RF64_LEMMA_MODELS) checks/rf_model_lemma_tb.sv,rf_model_lemma_tb,+seed=$(RF64_LEMMA_SEED) $(1))

rf64-model-lemma: lp-source rf64-source
	$(call require_simulator)
	$(call require,$(RF64_LEMMA_MODELS))
	$(RUN_CHECK) $(RF64_LEMMA_WORK)/lemma.log "lemma: PASS" -- $(call RF64_LEMMA)

# Each bad input reaches the 64 x 64 alone and must fail the comparison
rf64-model-lemma-bad: lp-source rf64-source
	$(call require_simulator)
	$(call require,$(RF64_LEMMA_MODELS))
	@mkdir -p $(RF64_LEMMA_WORK)
	@for fault in $(RF64_LEMMA_BAD); do \
	  log=$(RF64_LEMMA_WORK)/$$fault.log; \
	  echo "rf64-model-lemma-bad: +$$fault, log $$log"; \
	  timeout $(CHECK_TIMEOUT) $(call RF64_LEMMA,+$$fault) > $$log 2>&1; \
	  tail -1 $$log; \
	  if grep -q '^lemma: PASS' $$log || ! grep -q '^lemma: FAIL cycle' $$log; then \
	    echo "rf64-model-lemma-bad: +$$fault did not fail the comparison"; exit 1; \
	  fi; \
	done
	@echo "rf64-model-lemma-bad: the comparison failed on both bad inputs"
