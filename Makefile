# kirkbean_scm build
SHELL := /bin/bash
.DEFAULT_GOAL := help

JOBS ?= 8
# all, eco for the ECO steps alone, or eco2 for those of ECO 2 alone
SIGNOFF_PART ?= all

help:
	@echo "targets: test bench model synth place signoff views handoff clean"

include flow/flow.mk
include flow/back.mk
include flow/eco.mk
SIGNOFF_NAME := $(if $(filter block,$(VARIANT)),kirkbean_scm,kirkbean_scm_$(VARIANT))$(if $(ECO),_$(ECO))
ifneq ($(ECO),)
HANDOFF_OUT ?= $(VARIANT_ROOT)/$(ECO)/handoff
# An ECO builds on those numbered before it, whose new flops stay on the chains too
ECO_CELL_REPORTS := $(foreach step,$(shell seq 1 $(ECO:eco%=%)),$(VARIANT_ROOT)/eco$(step)/flow_back/reports/eco$(step)_cells.txt)
HANDOFF_CHAIN_SPREAD ?= $(shell echo $$((1 + $$(cat $(ECO_CELL_REPORTS) 2>/dev/null | grep -c '^added .* SDFH'))))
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
