# kirkbean_scm ECO 1: credit overflow status bit and revision field

# The patched sources, their synthesis and the changed cones below are shared by the block and every
# variant. Build them once (make eco1-cones) before running the ECO of two layouts side by side, as
# make signoff does: two makes that find them out of date both synthesize into build/eco1/orfs.

# Patched sources
# The released RTL, testbench and file list stay as they are. make applies the patches in eco/ to a
# copy in build/eco1/src, and writes build/eco1/design.json, which lists the copy's files.
ECO1_ROOT := build/eco1
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
ECO1_RELEASED := $(FLOW_FILES) $(sort $(wildcard tb/*.sv tb/*/*.sv tb/run.sh)) design.json
ECO1_DESIGN := $(ECO1_ROOT)/design.json
ECO1_FILES := $(addprefix $(ECO1_ROOT)/src/,$(FLOW_FILES))
ECO1_SYNTH := $(ECO1_ROOT)/synth.v
ECO1_CONES := $(ECO1_ROOT)/cones.json

$(ECO1_ROOT)/source.hash: flow-always
	@mkdir -p $(ECO1_ROOT)/logs
	@sha256sum $(ECO1_PATCHES) $(ECO1_RELEASED) scripts/eco_source.sh > $@.$(VARIANT).new
	@if cmp -s $@.$(VARIANT).new $@ && [ -f $(ECO1_DESIGN) ]; then rm $@.$(VARIANT).new; else mv $@.$(VARIANT).new $@; echo "inputs of the ECO 1 sources changed"; fi

$(ECO1_DESIGN): $(ECO1_ROOT)/source.hash
	@bash scripts/eco_source.sh $(ECO1_ROOT) $(ECO1_PATCHES)

# Synthesis of the patched RTL
# The block's synthesis settings, in a work folder of its own.
ECO1_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_ROOT)/$(ECO1_ROOT)/orfs \
  NUM_CORES=$(FRONT_THREADS) KIRKBEAN_FILES="$(ECO1_FILES)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"
ECO1_NETLIST := $(ECO1_ROOT)/orfs/results/asap7/kirkbean_scm/base/1_2_yosys.v

$(ECO1_ROOT)/synth.hash: $(ECO1_DESIGN) flow-always
	@cd $(FLOW_ROOT) && sha256sum $(ECO1_FILES) flow/config.mk > $@.$(VARIANT).new
	@if cmp -s $@.$(VARIANT).new $@; then rm $@.$(VARIANT).new; else mv $@.$(VARIANT).new $@; echo "inputs of the ECO 1 synthesis changed"; fi

$(ECO1_NETLIST): $(ECO1_ROOT)/synth.hash
	@echo "eco1 synth: ORFS yosys on the patched RTL, log in $(ECO1_ROOT)/logs/synth.log"
	@cd $(FLOW_ROOT) && $(ECO1_ORFS) clean_synth > $(ECO1_ROOT)/logs/synth.log 2>&1
	@cd $(FLOW_ROOT) && $(ECO1_ORFS) synth >> $(ECO1_ROOT)/logs/synth.log 2>&1 || { rm -f $@; tail -40 $(ECO1_ROOT)/logs/synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FLOW_ROOT)/$(ECO1_ROOT)/orfs/reports/asap7/kirkbean_scm/base/synth_stat.txt | tail -2

$(ECO1_SYNTH): $(ECO1_NETLIST)
	cp $< $@.partial && mv $@.partial $@

# Changed cones
# Registers whose fan-in differs between the released and the patched netlist, with the gates to copy.
ECO1_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
ECO1_RTLIL := orfs/results/asap7/kirkbean_scm/base/1_1_yosys_canonicalize.rtlil
$(ECO1_CONES): $(SYNTH_NETLIST) $(ECO1_SYNTH) scripts/eco_cones.py
	@echo "eco1 cones: scripts/eco_cones.py, log in $(ECO1_ROOT)/logs/cones.log"
	@python3 scripts/eco_cones.py $(SYNTH_NETLIST) $(ECO1_SYNTH) --released-rtlil $(FRONT_BUILD)/$(ECO1_RTLIL) \
	  --patched-rtlil $(ECO1_ROOT)/$(ECO1_RTLIL) --lef $(ECO1_LEFS) --out $@ > $(ECO1_ROOT)/logs/cones.log 2>&1 \
	  || { rm -f $@; tail -20 $(ECO1_ROOT)/logs/cones.log; exit 1; }
	@grep -E "cone at|new register|roots" $(ECO1_ROOT)/logs/cones.log

.PHONY: eco1-source eco1-synth eco1-cones
eco1-source: $(ECO1_DESIGN)
eco1-synth: $(ECO1_SYNTH)
eco1-cones: $(ECO1_CONES)

# Patch stage
# With ECO=eco1, the variant's released final database is brought up to date by a make of its own,
# then patched in $(VARIANT_ROOT)/eco1/flow_back. The repair, fill and view stages of back.mk follow.
ifeq ($(ECO),eco1)
ECO1_START := $(RELEASE_BACK_BUILD)/6_final.odb

# Repair passes
# The released passes end on setup at SS, and a resize there can take hold at FF. The ECO adds a last
# round of hold at FF in every mode, so no pass that can speed a path up comes after the hold repairs.
BACK_ECO_PASSES := func:slow func:fast shift:fast capture:fast shift:slow capture:slow func:slow func:fast shift:fast capture:fast

ECO1_PATCH_INPUTS := $(ECO1_START) $(RELEASE_BACK_BUILD)/chains.txt $(ECO1_CONES) flow/eco1.sh flow/eco1.tcl \
  flow/eco_route.tcl $(BACK_SETTINGS) constraints/func.sdc

.PHONY: eco1-released
eco1-released:
	@$(MAKE) --no-print-directory final VARIANT=$(VARIANT) ECO=

$(BACK_BUILD)/patch.hash: eco1-released $(ECO1_CONES) flow-always
	@mkdir -p $(BACK_BUILD)/logs
	@sha256sum $(ECO1_PATCH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the ECO 1 patch changed"; fi

$(BACK_BUILD)/route.odb: $(BACK_BUILD)/patch.hash
	@echo "eco1 patch: flow/eco1.sh, logs in $(BACK_BUILD)/logs/eco1_*.log"
	@cd $(FLOW_ROOT) && bash flow/eco1.sh $(BACK_BUILD) "$(BACK_OPENROAD)" $(ECO1_START) $(RELEASE_BACK_BUILD)/chains.txt $(ECO1_CONES) \
	  || { rm -f $@; exit 1; }

.PHONY: eco1-patch
eco1-patch: $(BACK_BUILD)/route.odb
endif
