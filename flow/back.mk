# kirkbean_scm scan, clock tree, routing and GDS targets

# ECO
# An ECO (ECO=eco1) builds from the variant's released final database in a folder of its own. Its patch
# stage writes route.odb there, so the repair, fill and view stages below serve it unchanged.
ECO ?=
RELEASE_BACK_BUILD := $(VARIANT_ROOT)/flow_back
ifeq ($(ECO),)
BACK_BUILD := $(RELEASE_BACK_BUILD)
else
BACK_BUILD := $(VARIANT_ROOT)/$(ECO)/flow_back
endif
BACK_THREADS := $(FLOW_THREADS)
BACK_OPENROAD := env KIRKBEAN_VARIANT=$(VARIANT) BACK_DIR=$(BACK_BUILD) openroad -exit -no_init -threads $(BACK_THREADS)
FINAL_ODB := $(BACK_BUILD)/6_final.odb
FINAL_GDS := $(BACK_BUILD)/6_final.gds

# Stage inputs
BACK_SETTINGS := flow/settings.tcl $(VARIANT_SETTINGS)
BACK_STITCH_INPUTS := $(PLACED_ODB) flow/stitch.tcl $(BACK_SETTINGS) constraints/shift.sdc
BACK_MODE_SDC := constraints/func.sdc constraints/shift.sdc constraints/capture.sdc
BACK_CTS_INPUTS := $(BACK_BUILD)/stitch.odb flow/cts.tcl flow/hold.tcl $(BACK_SETTINGS) $(BACK_MODE_SDC)
BACK_ROUTE_INPUTS := $(BACK_BUILD)/cts.odb flow/route.tcl $(BACK_SETTINGS) constraints/func.sdc
BACK_ECO_INPUTS := $(BACK_BUILD)/route.odb flow/eco.sh flow/extract.tcl flow/eco.tcl flow/eco_route.tcl $(BACK_SETTINGS) $(BACK_MODE_SDC)
BACK_FINAL_INPUTS := $(BACK_BUILD)/eco.odb flow/final.tcl $(BACK_SETTINGS) constraints/func.sdc
BACK_VIEWS_INPUTS := $(BACK_BUILD)/6_final.odb flow/views.tcl $(BACK_SETTINGS) constraints/model.sdc
BACK_IR_INPUTS := $(BACK_BUILD)/6_final.odb scripts/ir_floorplan.tcl scripts/ir_floorplan.py $(BACK_SETTINGS)

# Hash stamps
# As in the front half, a stage reruns only when the content of one of its inputs changes.
$(BACK_BUILD)/%.hash: flow-always
	@mkdir -p $(BACK_BUILD)/logs
	@cd $(FLOW_ROOT) && sha256sum $(BACK_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(foreach stage,STITCH CTS ROUTE ECO FINAL VIEWS IR,$(eval $(BACK_BUILD)/$(shell echo $(stage) | tr A-Z a-z).hash: $(BACK_$(stage)_INPUTS)))

# Stages
define back_stage
$(BACK_BUILD)/$(1): $(BACK_BUILD)/$(2).hash
	@echo "$(2): $(3), log in $(BACK_BUILD)/logs/$(2).log"
	@cd $(FLOW_ROOT) && $(BACK_OPENROAD) $(3) > $(BACK_BUILD)/logs/$(2).log 2>&1 || { rm -f $(BACK_BUILD)/$(1); tail -40 $(BACK_BUILD)/logs/$(2).log; exit 1; }
	@grep -E "^(FLOW|\[ERROR)" $(FLOW_ROOT)/$(BACK_BUILD)/logs/$(2).log || true
endef

# The released stages up to routing, which an ECO starts after
ifeq ($(ECO),)
$(eval $(call back_stage,stitch.odb,stitch,flow/stitch.tcl))
# The tree is repaired in func, then hold is repaired in shift and capture, and func is timed again
# last, each pass in a session of its own because a session holds one mode.
$(BACK_BUILD)/cts.odb: $(BACK_BUILD)/cts.hash
	@echo "cts: flow/cts.tcl, then flow/hold.tcl in shift, capture and func, logs in $(BACK_BUILD)/logs/cts*.log"
	@cd $(FLOW_ROOT) && $(BACK_OPENROAD) flow/cts.tcl > $(BACK_BUILD)/logs/cts.log 2>&1 || { rm -f $(BACK_BUILD)/cts.odb; tail -40 $(BACK_BUILD)/logs/cts.log; exit 1; }
	@grep -E "^(FLOW|\[ERROR)" $(FLOW_ROOT)/$(BACK_BUILD)/logs/cts.log || true
	@cd $(FLOW_ROOT) && for pass in shift:cts_tree:cts_shift capture:cts_shift:cts_capture func:cts_capture:cts; do \
	  IFS=: read mode input output <<< "$$pass"; \
	  HOLD_MODE=$$mode HOLD_IN=$(BACK_BUILD)/$$input.odb HOLD_OUT=$(BACK_BUILD)/$$output.odb \
	    $(BACK_OPENROAD) flow/hold.tcl > $(BACK_BUILD)/logs/cts_hold_$$mode.log 2>&1 \
	    || { rm -f $(BACK_BUILD)/cts.odb; tail -40 $(BACK_BUILD)/logs/cts_hold_$$mode.log; exit 1; }; \
	  grep -E "^(FLOW|\[ERROR)" $(BACK_BUILD)/logs/cts_hold_$$mode.log || true; \
	done
$(eval $(call back_stage,route.odb,route,flow/route.tcl))
endif
# The ECO runs in each mode at each corner, one corner a session as sign-off times them, on
# parasitics that a session of their own extracted. A pass that changed the database has it
# extracted again for the next, and func at SS comes again last for the setup that hold buffers took.
BACK_ECO_PASSES := func:slow func:fast shift:fast capture:fast shift:slow capture:slow func:slow
$(BACK_BUILD)/eco.odb: $(BACK_BUILD)/eco.hash
	@echo "eco: flow/eco.sh in $(BACK_ECO_PASSES), logs in $(BACK_BUILD)/logs/eco*.log"
	@cd $(FLOW_ROOT) && bash flow/eco.sh $(BACK_BUILD) "$(BACK_OPENROAD)" $(BACK_ECO_PASSES) || { rm -f $(BACK_BUILD)/eco.odb; exit 1; }
$(eval $(call back_stage,6_final.odb,final,flow/final.tcl))

# GDS
# final.tcl streams the GDS with KLayout after it writes the DEF.
$(FINAL_GDS): $(FINAL_ODB)

# Targets
.PHONY: stitch cts route eco final flow-final
stitch: $(BACK_BUILD)/stitch.odb
cts: $(BACK_BUILD)/cts.odb
route: $(BACK_BUILD)/route.odb
eco: $(BACK_BUILD)/eco.odb
final: $(FINAL_GDS)
flow-final: place final

# Hand-off views
# Each corner's timing model is written in a session of its own. Views and IR rerun on the content of
# their inputs, as the stages do.
BACK_VIEWS := $(BACK_BUILD)/views
$(BACK_VIEWS)/kirkbean_scm_%.lib: $(BACK_BUILD)/views.hash
	@mkdir -p $(BACK_VIEWS)
	@echo "views: $* corner, log in $(BACK_BUILD)/logs/views_$*.log"
	@cd $(FLOW_ROOT) && VIEW_CORNER=$* $(BACK_OPENROAD) flow/views.tcl > $(BACK_BUILD)/logs/views_$*.log 2>&1 || { tail -20 $(BACK_BUILD)/logs/views_$*.log; exit 1; }

.PHONY: views
views: $(BACK_VIEWS)/kirkbean_scm_slow.lib $(BACK_VIEWS)/kirkbean_scm_fast.lib

# Static IR drop on the final database
# The same bump model as at floorplan, with the routed grid and the final cells.
BACK_IR := $(BACK_BUILD)/ir
$(BACK_IR)/ir.rpt: $(BACK_BUILD)/ir.hash
	@echo "ir: scripts/ir_floorplan.tcl on the final database, log in $(BACK_BUILD)/logs/ir.log"
	@mkdir -p $(BACK_IR)
	@rm -f $@
	@cd $(FLOW_ROOT) && IR_ODB=$(FINAL_ODB) IR_DIR=$(BACK_IR) $(BACK_OPENROAD) scripts/ir_floorplan.tcl > $(BACK_BUILD)/logs/ir.log 2>&1 || { tail -40 $(BACK_BUILD)/logs/ir.log; exit 1; }
	@cd $(FLOW_ROOT) && python3 scripts/ir_floorplan.py $(BACK_IR) || { mv $@ $@.over; exit 1; }

.PHONY: final-ir
final-ir: $(BACK_IR)/ir.rpt
