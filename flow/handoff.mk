# kirkbean_scm hand-off views and reports

HANDOFF_SRC ?= $(BACK_BUILD)
HANDOFF_OUT ?= $(VARIANT_ROOT)/handoff
HANDOFF_SIGNOFF ?= build/signoff/$(SIGNOFF_NAME)/report.json
# Run name printed on the reports and maps, such as the sign-off run of the database
HANDOFF_RUN ?=
# Frozen die outline in um that the abstract must have
HANDOFF_OUTLINE_block := 300.186 74.520
HANDOFF_OUTLINE_dense := 274.860 69.120
HANDOFF_OUTLINE ?= $(HANDOFF_OUTLINE_$(VARIANT))
# Largest difference of chain lengths, which an ECO raises by the flops that it added to the nearest chains
HANDOFF_CHAIN_SPREAD ?= 1
# Four sessions of one thread each, since reading the database and parasitics runs on one thread
HANDOFF_JOBS ?= 4
HANDOFF_THREADS ?= 1
HANDOFF_OPENROAD := openroad -exit -no_init -no_splash -threads $(HANDOFF_THREADS)
HANDOFF_MAKEFILE := $(firstword $(MAKEFILE_LIST))
HANDOFF_MODES := func shift capture
HANDOFF_CORNERS := SS FF
HANDOFF_LOGS := $(HANDOFF_OUT)/logs
HANDOFF_REPORTS := $(HANDOFF_OUT)/reports
HANDOFF_LIBERTY := $(HANDOFF_OUT)/liberty
HANDOFF_KIT_LIBS := $(FLOW_HOME)/platforms/asap7/lib/NLDM

HANDOFF_INPUTS := $(addprefix $(HANDOFF_SRC)/,6_final.odb 6_final.gds 6_final.def 6_final.v 6_final.spef chains.txt \
  views/kirkbean_scm.lef views/kirkbean_scm_slow.lib views/kirkbean_scm_fast.lib \
  ir/die.txt ir/VDD.loc ir/VSS.loc ir/VDD.voltage.csv ir/VSS.voltage.csv)
HANDOFF_SESSIONS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/timing_$(mode)_$(corner).log))
HANDOFF_SDC := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_OUT)/kirkbean_scm_$(mode).sdc)
HANDOFF_SDC_CHECKS := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_LOGS)/sdc_check_$(mode).log)
HANDOFF_COPIES := $(addprefix $(HANDOFF_OUT)/kirkbean_scm.,gds def v spef)
HANDOFF_GATE_LIBS := $(patsubst $(HANDOFF_KIT_LIBS)/%,$(HANDOFF_LIBERTY)/%,\
  $(wildcard $(HANDOFF_KIT_LIBS)/asap7sc7p5t_SEQ_*VT_SS_nldm_*.lib $(HANDOFF_KIT_LIBS)/asap7sc7p5t_SEQ_*VT_FF_nldm_*.lib))
# The constraint sessions take longest, so they are listed first to start first.
HANDOFF_PARTS := $(HANDOFF_SDC) $(HANDOFF_SDC_CHECKS) $(HANDOFF_COPIES) $(HANDOFF_OUT)/kirkbean_scm.lef \
  $(HANDOFF_OUT)/kirkbean_scm_slow.lib $(HANDOFF_OUT)/scan_chains.rpt $(HANDOFF_REPORTS)/timing_summary.rpt $(HANDOFF_OUT)/ir/ir.rpt

# Python environment
# The IR maps need matplotlib, which make installs from requirements.txt into a virtual environment.
# It is built again only when the requirements change.
PYTHON_ENV := build/venv
PYTHON_ENV_STAMP := $(PYTHON_ENV)/requirements.txt
HANDOFF_PYTHON := $(PYTHON_ENV)/bin/python
$(PYTHON_ENV_STAMP): flow-always
	@if ! cmp -s requirements.txt $@; then \
	  echo "python-env: installing requirements.txt into $(PYTHON_ENV)"; \
	  rm -rf $(PYTHON_ENV) && python3 -m venv $(PYTHON_ENV) \
	  && $(HANDOFF_PYTHON) -m pip install --quiet --disable-pip-version-check -r requirements.txt \
	  && cp requirements.txt $@; \
	fi

.PHONY: python-env
python-env: $(PYTHON_ENV_STAMP)

# Build from the final database
# With the default source, make brings the final database, views and IR analysis up to date first.
ifeq ($(HANDOFF_SRC),$(BACK_BUILD))
handoff: $(FINAL_ODB) views final-ir
endif

# Run the parts in parallel
# The hand-off reruns whole when the content of any input, script or the run label changes, and the
# parts inside one run follow file dates. -k lets every part run, so one failing check does not hide another.
HANDOFF_STAMP := $(HANDOFF_OUT)/inputs.sha256
HANDOFF_SCRIPTS := flow/handoff.mk $(wildcard flow/handoff_*.tcl scripts/handoff_*.py) \
  $(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc) flow/settings.tcl $(VARIANT_SETTINGS)
.PHONY: handoff handoff-parts handoff-self-test
handoff:
	@echo "handoff: from $(HANDOFF_SRC) into $(HANDOFF_OUT), $(HANDOFF_JOBS) jobs of $(HANDOFF_THREADS) threads"
	@mkdir -p $(HANDOFF_OUT)
	@{ sha256sum $(wildcard $(HANDOFF_INPUTS) $(HANDOFF_SIGNOFF)) $(HANDOFF_SCRIPTS); echo "label $(HANDOFF_RUN)"; } > $(HANDOFF_STAMP).new
	@if [ -f $(HANDOFF_OUT)/manifest.txt ] && cmp -s $(HANDOFF_STAMP).new $(HANDOFF_STAMP); then \
	  rm $(HANDOFF_STAMP).new; echo "handoff: inputs unchanged since the last hand-off"; \
	else \
	  find $(HANDOFF_OUT) -mindepth 1 -maxdepth 1 ! -name inputs.sha256.new -exec rm -rf {} + && \
	  $(MAKE) --no-print-directory -f $(HANDOFF_MAKEFILE) -k -j$(HANDOFF_JOBS) handoff-parts && \
	  mv $(HANDOFF_STAMP).new $(HANDOFF_STAMP); \
	fi
	@echo "handoff: complete, manifest in $(HANDOFF_OUT)/manifest.txt"

handoff-parts: $(HANDOFF_OUT)/manifest.txt

# Check the inputs
# The missing ones are named here, since back.mk already has rules for some of them.
$(HANDOFF_LOGS)/inputs.ok: $(wildcard $(HANDOFF_INPUTS))
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "handoff: input $$file missing; build it with make final views final-ir, or set HANDOFF_SRC"; missing=1; }; \
	done; [ $$missing -eq 0 ]
	@mkdir -p $(HANDOFF_LOGS) $(HANDOFF_REPORTS)
	@echo "$(HANDOFF_INPUTS)" | tr " " "\n" > $@

# Copy the sequential cells without one clock gate condition
# The kit's ICG cells put a when condition on one CLK to GCLK arc, and with it OpenSTA drops the clock at
# every gate whose test enable is held at 1: every gate in shift and the register clock gate in capture.
# Without the condition the gate passes the clock in every mode, as the cell does.
$(HANDOFF_LIBERTY)/%.lib: $(HANDOFF_KIT_LIBS)/%.lib
	@mkdir -p $(HANDOFF_LIBERTY)
	@count=$$(grep -c 'when : "(ENA) + (!ENA \* SE)";' $<); [ $$count -gt 0 ] \
	  || { echo "handoff: no clock gate condition found in $<"; exit 1; }
	@sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# Copy the layout, netlist and parasitics
# ASAP7 has one set of extraction rules, so this one SPEF serves SS and FF.
$(HANDOFF_OUT)/kirkbean_scm.%: $(HANDOFF_SRC)/6_final.% $(HANDOFF_LOGS)/inputs.ok
	@echo "handoff: copy $< to $@"
	@cp $< $@

# Check the abstract and add its grid pins
$(HANDOFF_OUT)/kirkbean_scm.lef: $(HANDOFF_SRC)/views/kirkbean_scm.lef $(HANDOFF_SRC)/6_final.def scripts/handoff_lef.py $(HANDOFF_LOGS)/inputs.ok
	@echo "handoff: abstract check, log in $(HANDOFF_LOGS)/lef.log"
	@python3 scripts/handoff_lef.py $< $(HANDOFF_SRC)/6_final.def --out-lef $@ --out $(HANDOFF_REPORTS) \
	  --tech $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef --outline $(HANDOFF_OUTLINE) > $(HANDOFF_LOGS)/lef.log 2>&1 \
	  || { rm -f $@; grep -E "^FAIL|handoff_lef" $(HANDOFF_LOGS)/lef.log; exit 1; }
	@grep -E "added|PASS" $(HANDOFF_LOGS)/lef.log

# Check the timing models and copy them
$(HANDOFF_OUT)/kirkbean_scm_slow.lib: $(HANDOFF_SRC)/views/kirkbean_scm_slow.lib $(HANDOFF_SRC)/views/kirkbean_scm_fast.lib \
  scripts/handoff_liberty.py $(HANDOFF_LOGS)/inputs.ok
	@echo "handoff: timing model check, log in $(HANDOFF_LOGS)/liberty.log"
	@python3 scripts/handoff_liberty.py $< $(HANDOFF_SRC)/views/kirkbean_scm_fast.lib --report $(HANDOFF_REPORTS)/liberty.rpt \
	  > $(HANDOFF_LOGS)/liberty.log 2>&1 || { grep -E "^FAIL" $(HANDOFF_LOGS)/liberty.log; exit 1; }
	@cp $(HANDOFF_SRC)/views/kirkbean_scm_fast.lib $(HANDOFF_OUT)/kirkbean_scm_fast.lib
	@cp $< $@
	@grep PASS $(HANDOFF_LOGS)/liberty.log

# Time each mode at each corner
# One corner per session, as sign-off loads them.
define handoff_timing
$(HANDOFF_LOGS)/timing_$(1)_$(2).log: $(HANDOFF_LOGS)/inputs.ok $(HANDOFF_GATE_LIBS) flow/handoff_timing.tcl constraints/$(1).sdc flow/settings.tcl
	@echo "handoff: timing $(1) at $(2), log in $$@"
	@HANDOFF_SRC=$(HANDOFF_SRC) HANDOFF_OUT=$(HANDOFF_REPORTS) HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
	  $(HANDOFF_OPENROAD) flow/handoff_timing.tcl > $$@.new 2>&1 || { tail -20 $$@.new; exit 1; }
	@mv $$@.new $$@
	@grep "^SLACK" $$@ | sed "s/^/handoff: timing $(1) at $(2): /"
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_timing,$(mode),$(corner)))))

$(HANDOFF_REPORTS)/timing_summary.rpt: $(HANDOFF_SESSIONS) scripts/handoff_report.py
	@echo "handoff: timing summary and clock report, log in $(HANDOFF_LOGS)/report.log"
	@python3 scripts/handoff_report.py $(HANDOFF_LOGS) --source $(HANDOFF_SRC) --label "$(HANDOFF_RUN)" --out $(HANDOFF_REPORTS) \
	  > $(HANDOFF_LOGS)/report.log 2>&1 || { rm -f $@; grep -E "^FAIL" $(HANDOFF_LOGS)/report.log; exit 1; }

# Describe the scan chains
# The register clock of every cell comes from the functional session at SS.
$(HANDOFF_OUT)/scan_chains.rpt: $(HANDOFF_SRC)/6_final.v $(HANDOFF_SRC)/chains.txt $(HANDOFF_LOGS)/timing_func_SS.log scripts/handoff_chains.py
	@echo "handoff: scan chains, log in $(HANDOFF_LOGS)/chains.log"
	@python3 scripts/handoff_chains.py $< $(HANDOFF_SRC)/chains.txt $(HANDOFF_LOGS)/timing_func_SS.log --out $(HANDOFF_OUT) \
	  --chain-spread $(HANDOFF_CHAIN_SPREAD) \
	  > $(HANDOFF_LOGS)/chains.log 2>&1 || { rm -f $@; grep -E "^FAIL" $(HANDOFF_LOGS)/chains.log; exit 1; }
	@grep PASS $(HANDOFF_LOGS)/chains.log

# Write each mode's constraints with the port budgets resolved
$(HANDOFF_OUT)/kirkbean_scm_%.sdc: $(HANDOFF_LOGS)/inputs.ok $(HANDOFF_GATE_LIBS) flow/handoff_sdc.tcl constraints/%.sdc flow/settings.tcl
	@echo "handoff: constraints of $*, log in $(HANDOFF_LOGS)/sdc_$*.log"
	@HANDOFF_SRC=$(HANDOFF_SRC) HANDOFF_MODE=$* HANDOFF_SDC=$@ HANDOFF_LIBERTY=$(HANDOFF_LIBERTY) \
	  $(HANDOFF_OPENROAD) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 || { rm -f $@; tail -20 $(HANDOFF_LOGS)/sdc_$*.log; exit 1; }

# Read each back with the netlist and Liberty alone
$(HANDOFF_LOGS)/sdc_check_%.log: $(HANDOFF_OUT)/kirkbean_scm_%.sdc $(HANDOFF_SRC)/6_final.v flow/handoff_sdc_check.tcl scripts/handoff_sdc_check.py
	@python3 scripts/handoff_sdc_check.py $* $< $(HANDOFF_SRC)/6_final.v --log $@.new --threads $(HANDOFF_THREADS) \
	  > $(HANDOFF_REPORTS)/sdc_check_$*.txt 2>&1 || { grep -E "FAIL" $(HANDOFF_REPORTS)/sdc_check_$*.txt; exit 1; }
	@mv $@.new $@
	@grep PASS $(HANDOFF_REPORTS)/sdc_check_$*.txt

# Draw the IR maps
$(HANDOFF_OUT)/ir/ir.rpt: $(HANDOFF_LOGS)/inputs.ok $(HANDOFF_SIGNOFF) scripts/handoff_ir_map.py | $(PYTHON_ENV_STAMP)
	@echo "handoff: IR maps, log in $(HANDOFF_LOGS)/ir.log"
	@$(HANDOFF_PYTHON) scripts/handoff_ir_map.py $(HANDOFF_SRC)/ir --signoff $(HANDOFF_SIGNOFF) --odb $(HANDOFF_SRC)/6_final.odb \
	  --label "$(HANDOFF_RUN)" --out $(HANDOFF_OUT)/ir > $(HANDOFF_LOGS)/ir.log 2>&1 \
	  || { rm -f $@; grep -E "FAIL" $(HANDOFF_LOGS)/ir.log; exit 1; }
	@grep -E "^handoff_ir_map: V" $(HANDOFF_LOGS)/ir.log

$(HANDOFF_SIGNOFF):
	@echo "handoff: sign-off report $@ missing; run the sign-off on this database first, or set HANDOFF_SIGNOFF"; exit 1

# List what was handed off
$(HANDOFF_OUT)/manifest.txt: $(HANDOFF_PARTS)
	@{ echo "# Generated by flow/handoff.mk from $(HANDOFF_SRC), database $$(sha256sum < $(HANDOFF_SRC)/6_final.odb | cut -c1-16)"; \
	  cd $(HANDOFF_OUT) && find . -type f ! -path "./logs/*" ! -path "./liberty/*" ! -name "manifest.txt*" | sort | xargs sha256sum; \
	  } > $@.new
	@mv $@.new $@

# Show each check failing once
# Each script is given a bad copy of its input and must fail on it.
handoff-self-test: $(HANDOFF_OUT)/kirkbean_scm_func.sdc $(HANDOFF_LOGS)/timing_func_SS.log $(PYTHON_ENV_STAMP)
	@echo "handoff-self-test: every check on a bad input, logs in $(HANDOFF_LOGS)/self_test_*.log"
	@failed=0; \
	python3 scripts/handoff_chains.py $(HANDOFF_SRC)/6_final.v $(HANDOFF_SRC)/chains.txt $(HANDOFF_LOGS)/timing_func_SS.log \
	  --out $(HANDOFF_OUT) --self-test > $(HANDOFF_LOGS)/self_test_chains.log 2>&1 || failed=$$((failed + 1)); \
	python3 scripts/handoff_lef.py $(HANDOFF_SRC)/views/kirkbean_scm.lef $(HANDOFF_SRC)/6_final.def \
	  --outline $(HANDOFF_OUTLINE) --self-test > $(HANDOFF_LOGS)/self_test_lef.log 2>&1 || failed=$$((failed + 1)); \
	python3 scripts/handoff_liberty.py $(HANDOFF_SRC)/views/kirkbean_scm_slow.lib $(HANDOFF_SRC)/views/kirkbean_scm_fast.lib \
	  --self-test > $(HANDOFF_LOGS)/self_test_liberty.log 2>&1 || failed=$$((failed + 1)); \
	python3 scripts/handoff_sdc_check.py func $< $(HANDOFF_SRC)/6_final.v --threads $(HANDOFF_THREADS) \
	  --self-test > $(HANDOFF_LOGS)/self_test_sdc.log 2>&1 || failed=$$((failed + 1)); \
	$(HANDOFF_PYTHON) scripts/handoff_ir_map.py $(HANDOFF_SRC)/ir --signoff $(HANDOFF_SIGNOFF) --odb $(HANDOFF_SRC)/6_final.odb \
	  --out $(HANDOFF_OUT)/ir --self-test > $(HANDOFF_LOGS)/self_test_ir.log 2>&1 || failed=$$((failed + 1)); \
	python3 scripts/handoff_report.py $(HANDOFF_LOGS) --source $(HANDOFF_SRC) --out $(HANDOFF_REPORTS) \
	  --self-test > $(HANDOFF_LOGS)/self_test_report.log 2>&1 || failed=$$((failed + 1)); \
	grep -h -E "self-test" $(HANDOFF_LOGS)/self_test_*.log; \
	echo "handoff-self-test: $$((6 - failed)) passed, $$failed failed"; [ $$failed -eq 0 ]
