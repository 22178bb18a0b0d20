# kirkbean_scm physical flow targets

FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD := build/flow
FLOW_THREADS := 8
FLOW_OPENROAD := openroad -exit -no_init -threads $(FLOW_THREADS)
FLOW_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FLOW_ROOT)/design.json"))["files"]))')

# ORFS synthesis
# Bar DFFHQx4 (no scan twin) on the command line, because the platform resets DONT_USE_CELLS.
FLOW_ORFS_WORK := $(FLOW_ROOT)/$(FLOW_BUILD)/orfs
FLOW_NETLIST := $(FLOW_BUILD)/orfs/results/asap7/kirkbean_scm/base/1_2_yosys.v
SYNTH_NETLIST := $(FLOW_BUILD)/synth.v
PLACED_ODB := $(FLOW_BUILD)/placed.odb
FLOW_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*
FLOW_ORFS := env -u MAKEFLAGS -u MAKELEVEL $(MAKE) -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(FLOW_ROOT)/flow/config.mk WORK_HOME=$(FLOW_ORFS_WORK) \
  NUM_CORES=$(FLOW_THREADS) KIRKBEAN_FILES="$(FLOW_FILES)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)"

# Stage inputs
FLOW_SHARED := flow/flow.mk flow/settings.tcl flow/load.tcl constraints/func.sdc
# The file list is hashed by name, so bench settings in design.json don't rerun synthesis.
FLOW_SYNTH_INPUTS := $(FLOW_FILES) flow/config.mk
FLOW_SCAN_INPUTS := $(FLOW_NETLIST) flow/scan.tcl $(FLOW_SHARED)
FLOW_FLOORPLAN_INPUTS := $(FLOW_BUILD)/scan.odb flow/floorplan.tcl $(FLOW_SHARED)
FLOW_MACROS_INPUTS := $(FLOW_BUILD)/floorplan.odb flow/macros.tcl $(FLOW_SHARED)
FLOW_PINS_INPUTS := $(FLOW_BUILD)/macros.odb flow/pins.tcl $(FLOW_SHARED)
FLOW_TAPS_INPUTS := $(FLOW_BUILD)/pins.odb flow/taps.tcl $(FLOW_SHARED)
FLOW_GRID_INPUTS := $(FLOW_BUILD)/taps.odb flow/grid.tcl $(FLOW_SHARED)
FLOW_IR_INPUTS := $(FLOW_BUILD)/placed.odb scripts/ir_floorplan.tcl scripts/ir_floorplan.py $(FLOW_SHARED)
FLOW_GLOBAL_INPUTS := $(FLOW_BUILD)/grid.odb flow/global_place.tcl $(FLOW_SHARED)
FLOW_PLACED_INPUTS := $(FLOW_BUILD)/global.odb flow/detail_place.tcl flow/report.tcl $(FLOW_SHARED)

# Hash stamps
# A stamp is rewritten only when the content of its inputs changes, so dates alone never rerun a stage.
$(FLOW_BUILD)/%.hash: flow-always
	@mkdir -p $(FLOW_BUILD)/logs
	@cd $(FLOW_ROOT) && sha256sum $(FLOW_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

.PHONY: flow-always
flow-always:

$(foreach stage,SYNTH SCAN FLOORPLAN MACROS PINS TAPS GRID IR GLOBAL PLACED,$(eval $(FLOW_BUILD)/$(shell echo $(stage) | tr A-Z a-z).hash: $(FLOW_$(stage)_INPUTS)))

# Synthesis
$(FLOW_NETLIST): $(FLOW_BUILD)/synth.hash
	@echo "synth: ORFS yosys, log in $(FLOW_BUILD)/logs/synth.log"
	@cd $(FLOW_ROOT) && $(FLOW_ORFS) clean_synth > $(FLOW_BUILD)/logs/synth.log 2>&1
	@cd $(FLOW_ROOT) && $(FLOW_ORFS) synth >> $(FLOW_BUILD)/logs/synth.log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/synth.log; exit 1; }
	@grep -E "Chip area|cells$$" $(FLOW_ROOT)/$(FLOW_BUILD)/orfs/reports/asap7/kirkbean_scm/base/synth_stat.txt | tail -2

$(SYNTH_NETLIST): $(FLOW_NETLIST)
	cp $< $@

# Physical stages
define flow_stage
$(FLOW_BUILD)/$(1).odb: $(FLOW_BUILD)/$(1).hash
	@echo "$(1): $(2), log in $(FLOW_BUILD)/logs/$(1).log"
	@cd $(FLOW_ROOT) && $(FLOW_OPENROAD) $(2) > $(FLOW_BUILD)/logs/$(1).log 2>&1 || { rm -f $$@; tail -40 $(FLOW_BUILD)/logs/$(1).log; exit 1; }
	@grep -E "^(FLOW|\[ERROR)" $(FLOW_ROOT)/$(FLOW_BUILD)/logs/$(1).log || true
endef

$(eval $(call flow_stage,scan,flow/scan.tcl))
$(eval $(call flow_stage,floorplan,flow/floorplan.tcl))
$(eval $(call flow_stage,macros,flow/macros.tcl))
$(eval $(call flow_stage,pins,flow/pins.tcl))
$(eval $(call flow_stage,taps,flow/taps.tcl))
$(eval $(call flow_stage,grid,flow/grid.tcl))
$(eval $(call flow_stage,global,flow/global_place.tcl))
$(eval $(call flow_stage,placed,flow/detail_place.tcl))

# Static IR drop at floorplan
$(FLOW_BUILD)/ir/ir.rpt: $(FLOW_BUILD)/ir.hash
	@echo "ir: scripts/ir_floorplan.tcl, log in $(FLOW_BUILD)/logs/ir.log"
	@mkdir -p $(FLOW_BUILD)/ir
	@rm -f $@
	@cd $(FLOW_ROOT) && $(FLOW_OPENROAD) scripts/ir_floorplan.tcl > $(FLOW_BUILD)/logs/ir.log 2>&1 || { tail -40 $(FLOW_BUILD)/logs/ir.log; exit 1; }
	@cd $(FLOW_ROOT) && python3 scripts/ir_floorplan.py $(FLOW_BUILD)/ir || { mv $@ $@.over; exit 1; }

# Targets
.PHONY: synth floorplan place flow-place flow-ir flow-check
synth: $(SYNTH_NETLIST)
floorplan: $(FLOW_BUILD)/grid.odb
place: $(SYNTH_NETLIST) $(PLACED_ODB)
flow-place: place
flow-ir: $(FLOW_BUILD)/ir/ir.rpt
flow-check: place
	cd $(FLOW_ROOT) && python3 scripts/check_floorplan.py $(PLACED_ODB)
