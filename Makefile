# kirkbean_scm build
SHELL := /bin/bash
.DEFAULT_GOAL := help

JOBS ?= 8
# all, or eco for the ECO steps alone
SIGNOFF_PART ?= all

help:
	@echo "targets: test bench model synth place signoff views handoff clean"

include flow/flow.mk
include flow/back.mk
include flow/eco1.mk
SIGNOFF_NAME := $(if $(filter block,$(VARIANT)),kirkbean_scm,kirkbean_scm_$(VARIANT))$(if $(ECO),_$(ECO))
ifneq ($(ECO),)
HANDOFF_OUT ?= $(VARIANT_ROOT)/$(ECO)/handoff
HANDOFF_CHAIN_SPREAD ?= $(shell echo $$((1 + $$(grep -c '^added .* SDFH' $(BACK_BUILD)/reports/$(ECO)_cells.txt 2>/dev/null))))
endif
CONFIG := signoff/$(SIGNOFF_NAME).toml
include flow/handoff.mk

# quick checks run on every landing
test:
	bash scripts/ci_checks.sh

bench:
	bash tb/run.sh

model:
	$(MAKE) -C model/murphi

model-test:
	python3 -m pytest -q tests/test_model.py

signoff-early: place
	signoff run $(CONFIG) --early $(PLACED_ODB) -j $(JOBS) --out build/signoff/$(SIGNOFF_NAME)_early

signoff:
	JOBS=$(JOBS) SIGNOFF_FLAGS="$(SIGNOFF_FLAGS)" DENSE_SIGNOFF_FLAGS="$(DENSE_SIGNOFF_FLAGS)" \
	  ECO_SIGNOFF_FLAGS="$(ECO_SIGNOFF_FLAGS)" DENSE_ECO_SIGNOFF_FLAGS="$(DENSE_ECO_SIGNOFF_FLAGS)" PART=$(SIGNOFF_PART) \
	  bash scripts/signoff_checks.sh

.PHONY: help test bench model model-test signoff signoff-early
