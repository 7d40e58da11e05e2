# Murphi models of the ordering rules

MURPHI_BUILD ?= $(CURDIR)/build/murphi

.PHONY: model model-faults

# Check every model
model:
	MURPHI_BUILD=$(MURPHI_BUILD) sh murphi/run.sh

# Switch on each seeded fault in turn and see the model fail
model-faults:
	MURPHI_BUILD=$(MURPHI_BUILD) sh murphi/run.sh --faults
