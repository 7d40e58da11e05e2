# Adhafera-VMU build

SHELL := /bin/bash
CONFIG := signoff/vmu.toml
SIGNOFF_OUT := build/signoff

.PHONY: all ci bench early signoff layout-checks-bad clean

all: flow-place

include tools/tools.mk
include flow/flow.mk
include handoff/handoff.mk
include murphi/model.mk
include checks/checks.mk
include scripts/power_estimate.mk
include eco/eco.mk
include eco/spare.mk
include eco/metal.mk
include grade/grade.mk
include derivative/derivative.mk
include lowpower/lowpower.mk
include fix800/fix800.mk
include rf64/rf64.mk
include scripts/gate_proof.mk

# Lock, design description, bench, mutants and coverage, on the sources alone
SIGNOFF_JOBS ?= 8

bench:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/bench

# Constraints and taps of the placed design
early: $(PLACED_DEF) flow-macro-libs
	signoff run $(CONFIG) --early $(PLACED_DEF) --out $(SIGNOFF_OUT)/early

# Checks of every landing, the 900 MHz grade's, the 3:2 derivative's, the
# low-power part's, the one-register-file derivative's and release 1.8's
# 800 MHz part's through placement, and the bench of every configuration
ci:
	$(MAKE) --no-print-directory flow-macro-libs
	$(MAKE) --no-print-directory -j6 ci-release ci-grade ci-derivative ci-lp ci-rf64 ci-fix800

# Six groups run side by side, each in order: every part's flow and
# sign-off runs keep folders of their own, and the shared sources are copied
# through private folders. The register files' Liberty, which every
# configuration reads, is written first.
.PHONY: ci-release ci-grade ci-derivative ci-lp ci-rf64 ci-fix800
ci-release:
	$(MAKE) --no-print-directory -j1 bench flow-check equiv-place early own-checks eco-bench spare-bench metal-bench equiv-lockups-bad
ci-grade:
	$(MAKE) --no-print-directory -j1 grade-ci
ci-derivative:
	$(MAKE) --no-print-directory -j1 derivative-ci
ci-lp:
	$(MAKE) --no-print-directory -j1 lp-ci
ci-rf64:
	$(MAKE) --no-print-directory -j1 rf64-ci
ci-fix800:
	$(MAKE) --no-print-directory -j1 fix800-ci

# Whole sign-off of the level under the release bars, then the project's own
# checks, the timing model check and the routed netlist's equivalence with the
# RTL, which run even when the sign-off fails. The functional ECO on that
# layout follows with its own sign-off and checks, then the 900 MHz grade's
# layout, release 1.4's spare base and its metal revision, release 1.5's
# 3:2 derivative, release 1.6's low-power part, release 1.7's
# one-register-file derivative and release 1.8's 800 MHz part, each with
# its own.
FINAL_CHECKS = CHECK_NETLIST=$(FLOW_RESULTS)/6_final.v CHECK_DEF=$(FLOW_RESULTS)/6_final.def CHECK_FLOORPLAN_ARGS=--routed

SIGNOFF_FLAGS ?= --release

signoff: flow-signoff-inputs handoff
	signoff run $(CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/vmu; \
	  verdict=$$?; \
	  $(MAKE) own-checks $(FINAL_CHECKS) || verdict=1; \
	  $(MAKE) check-abstract || verdict=1; \
	  $(MAKE) equiv-final || verdict=1; \
	  $(MAKE) signoff-eco || verdict=1; \
	  $(MAKE) signoff-900 || verdict=1; \
	  $(MAKE) signoff-spare || verdict=1; \
	  $(MAKE) signoff-metal || verdict=1; \
	  $(MAKE) signoff-3to2 || verdict=1; \
	  $(MAKE) signoff-lp || verdict=1; \
	  $(MAKE) signoff-rf64 || verdict=1; \
	  $(MAKE) signoff-fix800 || verdict=1; \
	  exit $$verdict

# Each check of the layout and its views, on its bad input
layout-checks-bad: flow-eco-bad handoff-bad check-abstract-bad

clean:
	rm -rf build/*
