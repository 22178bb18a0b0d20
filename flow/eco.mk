# kirkbean_scm ECOs

# ECO 1 adds the credit overflow status bit and the revision field. ECO 2 mends the credits after a reset
# of both domains, the register domain while reg_clk is held, and the move at STALL_THRESHOLD 0xFFFF.
# Each ECO patches the final database of the ECO before it, or the released one, and its sources carry
# the patches of every ECO up to it.
eco1_PATCHES := eco/eco1_rtl.patch eco/eco1_tb.patch
eco1_BASE :=
eco2_PATCHES := $(eco1_PATCHES) eco/eco2_rtl.patch eco/eco2_tb.patch
eco2_BASE := eco1

# Patched sources, synthesis and changed cones
# These are shared by the block and every variant. Build them once (make eco1-cones, make eco2-cones)
# before running an ECO of two layouts side by side, as make signoff does: two makes that find them out
# of date both synthesize into build/ECO/orfs.
# The released RTL, testbench and file list stay as they are. make applies the patches to a copy in
# build/ECO/src, and writes build/ECO/design.json, which lists the copy's files.
ECO_RELEASED := $(FLOW_FILES) $(sort $(wildcard tb/*.sv tb/*/*.sv tb/run.sh)) design.json
ECO_RTLIL := orfs/results/asap7/kirkbean_scm/base/1_1_yosys_canonicalize.rtlil
ECO_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
  $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

# The netlist and RTL that an ECO's cones are compared with, those of the ECO before it or the released ones
eco_base_netlist = $(if $($(1)_BASE),build/$($(1)_BASE)/synth.v,$(SYNTH_NETLIST))
eco_base_rtlil = $(if $($(1)_BASE),build/$($(1)_BASE)/$(ECO_RTLIL),$(FRONT_BUILD)/$(ECO_RTLIL))

define eco_front
$(1)_FILES := $$(addprefix build/$(1)/src/,$$(FLOW_FILES))
$(1)_NETLIST := build/$(1)/orfs/results/asap7/kirkbean_scm/base/1_2_yosys.v

build/$(1)/source.hash: flow-always
	@mkdir -p build/$(1)/logs
	@sha256sum $$($(1)_PATCHES) $$(ECO_RELEASED) scripts/eco_source.sh > $$@.$$(VARIANT).new
	@if cmp -s $$@.$$(VARIANT).new $$@ && [ -f build/$(1)/design.json ]; then rm $$@.$$(VARIANT).new; else mv $$@.$$(VARIANT).new $$@; echo "inputs of the $(1) sources changed"; fi

build/$(1)/design.json: build/$(1)/source.hash
	@bash scripts/eco_source.sh build/$(1) $$($(1)_PATCHES)

# Synthesis with the block's settings, in a work folder of its own
build/$(1)/synth.hash: build/$(1)/design.json flow-always
	@cd $$(FLOW_ROOT) && sha256sum $$($(1)_FILES) flow/config.mk > $$@.$$(VARIANT).new
	@if cmp -s $$@.$$(VARIANT).new $$@; then rm $$@.$$(VARIANT).new; else mv $$@.$$(VARIANT).new $$@; echo "inputs of the $(1) synthesis changed"; fi

$$($(1)_NETLIST): build/$(1)/synth.hash
	@echo "$(1) synth: ORFS yosys on the patched RTL, log in build/$(1)/logs/synth.log"
	@cd $$(FLOW_ROOT) && $$(call eco_orfs,$(1)) clean_synth > build/$(1)/logs/synth.log 2>&1
	@cd $$(FLOW_ROOT) && $$(call eco_orfs,$(1)) synth >> build/$(1)/logs/synth.log 2>&1 || { rm -f $$@; tail -40 build/$(1)/logs/synth.log; exit 1; }
	@grep -E "Chip area|cells$$$$" $$(FLOW_ROOT)/build/$(1)/orfs/reports/asap7/kirkbean_scm/base/synth_stat.txt | tail -2

build/$(1)/synth.v: $$($(1)_NETLIST)
	cp $$< $$@.partial && mv $$@.partial $$@

# Registers whose fan-in differs from the base netlist, with the gates to copy
build/$(1)/cones.json: $$(call eco_base_netlist,$(1)) build/$(1)/synth.v scripts/eco_cones.py
	@echo "$(1) cones: scripts/eco_cones.py, log in build/$(1)/logs/cones.log"
	@python3 scripts/eco_cones.py $$(call eco_base_netlist,$(1)) build/$(1)/synth.v \
	  --released-rtlil $$(call eco_base_rtlil,$(1)) --patched-rtlil build/$(1)/$$(ECO_RTLIL) --lef $$(ECO_LEFS) \
	  --out $$@ > build/$(1)/logs/cones.log 2>&1 || { rm -f $$@; tail -20 build/$(1)/logs/cones.log; exit 1; }
	@grep -E "cone at|new register|roots" build/$(1)/logs/cones.log

.PHONY: $(1)-source $(1)-synth $(1)-cones
$(1)-source: build/$(1)/design.json
$(1)-synth: build/$(1)/synth.v
$(1)-cones: build/$(1)/cones.json
endef

eco_orfs = env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_ROOT)/build/$(1)/orfs \
  NUM_CORES=$(FRONT_THREADS) KIRKBEAN_FILES="$($(1)_FILES)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

$(eval $(call eco_front,eco1))
$(eval $(call eco_front,eco2))

# Patch stage
# With ECO set, the base database (the variant's released one, or its previous ECO's) is brought up to
# date by a make of its own, then patched in $(VARIANT_ROOT)/ECO/flow_back. The repair, fill and view
# stages of back.mk follow.
ifneq ($(ECO),)
ECO_BASE_BUILD := $(if $($(ECO)_BASE),$(VARIANT_ROOT)/$($(ECO)_BASE)/flow_back,$(RELEASE_BACK_BUILD))
ECO_START := $(ECO_BASE_BUILD)/6_final.odb
ECO_CONES := build/$(ECO)/cones.json

# Repair passes
# The released passes end on setup at SS, and a resize there can take hold at FF. The ECO adds a last
# round of hold at FF in every mode, so no pass that can speed a path up comes after the hold repairs.
BACK_ECO_PASSES := func:slow func:fast shift:fast capture:fast shift:slow capture:slow func:slow func:fast shift:fast capture:fast

ECO_PATCH_INPUTS := $(ECO_START) $(ECO_BASE_BUILD)/chains.txt $(ECO_CONES) flow/eco_patch.sh flow/eco_patch.tcl \
  flow/eco_route.tcl $(BACK_SETTINGS) constraints/func.sdc

.PHONY: eco-base
eco-base:
	@$(MAKE) --no-print-directory final VARIANT=$(VARIANT) ECO=$($(ECO)_BASE)

$(BACK_BUILD)/patch.hash: eco-base $(ECO_CONES) flow-always
	@mkdir -p $(BACK_BUILD)/logs
	@sha256sum $(ECO_PATCH_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of the $(ECO) patch changed"; fi

$(BACK_BUILD)/route.odb: $(BACK_BUILD)/patch.hash
	@echo "$(ECO) patch: flow/eco_patch.sh, logs in $(BACK_BUILD)/logs/$(ECO)_*.log"
	@cd $(FLOW_ROOT) && bash flow/eco_patch.sh $(ECO) $(BACK_BUILD) "$(BACK_OPENROAD)" $(ECO_START) \
	  $(ECO_BASE_BUILD)/chains.txt $(ECO_CONES) || { rm -f $@; exit 1; }

.PHONY: eco-patch
eco-patch: $(BACK_BUILD)/route.odb
endif
