# kirkbean_scm physical flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# Variant
# The block builds in build/. A variant builds from the block's scan netlist in build/VARIANT/, with
# its own Tcl settings (flow/settings_VARIANT.tcl) and make settings (flow/settings_VARIANT.mk).
VARIANT ?= block
FRONT_THREADS := 8
FLOW_THREADS := 8
ifeq ($(VARIANT),block)
VARIANT_ROOT := build
VARIANT_SETTINGS :=
else
VARIANT_ROOT := build/$(VARIANT)
VARIANT_SETTINGS := flow/settings_$(VARIANT).tcl flow/settings_$(VARIANT).mk
include flow/settings_$(VARIANT).mk
endif
FRONT_BUILD := build/flow
FLOW_BUILD := $(VARIANT_ROOT)/flow
FRONT_OPENROAD := env KIRKBEAN_VARIANT=block openroad -exit -no_init -threads $(FRONT_THREADS)
FLOW_OPENROAD := env KIRKBEAN_VARIANT=$(VARIANT) openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))')

# ORFS synthesis
# Bar DFFHQx4 (no scan twin) on the command line, because the platform resets DONT_USE_CELLS.
FLOW_ORFS_WORK := $(FLOW_ROOT)/$(FRONT_BUILD)/orfs
FLOW_NETLIST := $(FRONT_BUILD)/orfs/results/asap7/kirkbean_scm/base/1_2_yosys.v
SYNTH_NETLIST := $(FRONT_BUILD)/synth.v
PLACED_ODB := $(FLOW_BUILD)/placed.odb
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_ORFS_WORK) \
  NUM_CORES=$(FRONT_THREADS) KIRKBEAN_FILES="$(FLOW_FILES)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stage inputs
# Synthesis and the scan swap are shared by every variant, so their inputs leave out the variant's settings.
FRONT_SHARED := flow/flow.mk flow/settings.tcl flow/load.tcl constraints/func.sdc
FLOW_SHARED := $(FRONT_SHARED) $(VARIANT_SETTINGS)
# The file list is hashed by name, so bench settings in design.json don't rerun synthesis.
FLOW_SYNTH_INPUTS := $(FLOW_FILES) flow/config.mk
FLOW_SCAN_INPUTS := $(FLOW_NETLIST) flow/scan.tcl $(FRONT_SHARED)
FLOW_FLOORPLAN_INPUTS := $(FRONT_BUILD)/scan.odb flow/floorplan.tcl $(FLOW_SHARED)
FLOW_MACROS_INPUTS := $(FLOW_BUILD)/floorplan.odb flow/macros.tcl $(FLOW_SHARED)
FLOW_PINS_INPUTS := $(FLOW_BUILD)/macros.odb flow/pins.tcl $(FLOW_SHARED)
FLOW_TAPS_INPUTS := $(FLOW_BUILD)/pins.odb flow/taps.tcl $(FLOW_SHARED)
FLOW_GRID_INPUTS := $(FLOW_BUILD)/taps.odb flow/grid.tcl $(FLOW_SHARED)
FLOW_IR_INPUTS := $(FLOW_BUILD)/placed.odb scripts/ir_floorplan.tcl scripts/ir_floorplan.py $(FLOW_SHARED)
FLOW_GLOBAL_INPUTS := $(FLOW_BUILD)/grid.odb flow/global_place.tcl $(FLOW_SHARED)
FLOW_PLACED_INPUTS := $(FLOW_BUILD)/global.odb flow/detail_place.tcl flow/report.tcl $(FLOW_SHARED)

# Hash stamps
# A stamp is rewritten only when the content of its inputs changes, so dates alone never rerun a stage.
# The block's and a variant's make both check the shared stamps when they run side by side, so each
# writes its new stamp under a name of its own.
define flow_hash
$(1)/%.hash: flow-always
	@mkdir -p $(1)/logs
	@cd $$(FLOW_ROOT) && sha256sum $$(FLOW_$$(shell echo $$* | tr a-z A-Z)_INPUTS) > $$@.$$(VARIANT).new
	@if cmp -s $$@.$$(VARIANT).new $$@; then rm $$@.$$(VARIANT).new; else mv $$@.$$(VARIANT).new $$@; echo "inputs of $$* changed"; fi
endef
$(eval $(call flow_hash,$(FLOW_BUILD),$(FLOW_OPENROAD)))
ifneq ($(FRONT_BUILD),$(FLOW_BUILD))
$(eval $(call flow_hash,$(FRONT_BUILD)))
endif

.PHONY: flow-always
flow-always:

$(foreach stage,SYNTH SCAN,$(eval $(FRONT_BUILD)/$(shell echo $(stage) | tr A-Z a-z).hash: $(FLOW_$(stage)_INPUTS)))
$(foreach stage,FLOORPLAN MACROS PINS TAPS GRID IR GLOBAL PLACED,$(eval $(FLOW_BUILD)/$(shell echo $(stage) | tr A-Z a-z).hash: $(FLOW_$(stage)_INPUTS)))

# Synthesis
$(FLOW_NETLIST): $(FRONT_BUILD)/synth.hash
	@echo "synth: ORFS yosys, log in $(FRONT_BUILD)/logs/synth.log"
	@cd $(FLOW_ROOT) && $(FLOW_ORFS) clean_synth > $(FRONT_BUILD)/logs/synth.log 2>&1
	@cd $(FLOW_ROOT) && $(FLOW_ORFS) synth >> $(FRONT_BUILD)/logs/synth.log 2>&1 || { rm -f $@; tail -40 $(FRONT_BUILD)/logs/synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FLOW_ROOT)/$(FRONT_BUILD)/orfs/reports/asap7/kirkbean_scm/base/synth_stat.txt | tail -2

$(SYNTH_NETLIST): $(FLOW_NETLIST)
	cp $< $@.partial && mv $@.partial $@

# Physical stages
define flow_stage
$(3)/$(1).odb: $(3)/$(1).hash
	@echo "$(1): $(2), log in $(3)/logs/$(1).log"
	@cd $(FLOW_ROOT) && $(4) $(2) > $(3)/logs/$(1).log 2>&1 || { rm -f $$@; tail -40 $(3)/logs/$(1).log; exit 1; }
	@grep -E "^(FLOW|\[ERROR)" $(FLOW_ROOT)/$(3)/logs/$(1).log || true
endef

$(eval $(call flow_stage,scan,flow/scan.tcl,$(FRONT_BUILD),$(FRONT_OPENROAD)))
$(eval $(call flow_stage,floorplan,flow/floorplan.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))
$(eval $(call flow_stage,macros,flow/macros.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))
$(eval $(call flow_stage,pins,flow/pins.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))
$(eval $(call flow_stage,taps,flow/taps.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))
$(eval $(call flow_stage,grid,flow/grid.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))
$(eval $(call flow_stage,global,flow/global_place.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))
$(eval $(call flow_stage,placed,flow/detail_place.tcl,$(FLOW_BUILD),$(FLOW_OPENROAD)))

# Static IR drop at floorplan
$(FLOW_BUILD)/ir/ir.rpt: $(FLOW_BUILD)/ir.hash
	@echo "ir: scripts/ir_floorplan.tcl, log in $(FLOW_BUILD)/logs/ir.log"
	@mkdir -p $(FLOW_BUILD)/ir
	@rm -f $@
	@cd $(FLOW_ROOT) && $(FLOW_OPENROAD) scripts/ir_floorplan.tcl > $(FLOW_BUILD)/logs/ir.log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/ir.log; exit 1; }
	@cd $(FLOW_ROOT) && python3 scripts/ir_floorplan.py $(FLOW_BUILD)/ir || { mv $@ $@.over; exit 1; }

# Targets
.PHONY: synth front floorplan place flow-place flow-ir flow-check
synth: $(SYNTH_NETLIST)
front: $(SYNTH_NETLIST) $(FRONT_BUILD)/scan.odb
floorplan: $(FLOW_BUILD)/grid.odb
place: $(SYNTH_NETLIST) $(PLACED_ODB)
flow-place: place
flow-ir: $(FLOW_BUILD)/ir/ir.rpt
flow-check: place
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py --variant $(VARIANT) $(PLACED_ODB)
