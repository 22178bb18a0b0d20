# kirkbean_scm scan, clock tree, routing and GDS targets

BACK_BUILD := build/flow_back
BACK_THREADS := 8
BACK_OPENROAD := openroad -exit -no_init -threads $(BACK_THREADS)
FINAL_ODB := $(BACK_BUILD)/6_final.odb
FINAL_GDS := $(BACK_BUILD)/6_final.gds

# Stage inputs
BACK_STITCH_INPUTS := $(PLACED_ODB) flow/stitch.tcl flow/settings.tcl
BACK_CTS_INPUTS := $(BACK_BUILD)/stitch.odb flow/cts.tcl flow/settings.tcl constraints/func.sdc
BACK_ROUTE_INPUTS := $(BACK_BUILD)/cts.odb flow/route.tcl flow/settings.tcl constraints/func.sdc
BACK_FINAL_INPUTS := $(BACK_BUILD)/route.odb flow/final.tcl flow/settings.tcl constraints/func.sdc

# Hash stamps
# As in the front half, a stage reruns only when the content of one of its inputs changes.
$(BACK_BUILD)/%.hash: flow-always
	@mkdir -p $(BACK_BUILD)/logs
	@cd $(FLOW_ROOT) && sha256sum $(BACK_$(shell echo $* | tr a-z A-Z)_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $* changed"; fi

$(foreach stage,STITCH CTS ROUTE FINAL,$(eval $(BACK_BUILD)/$(shell echo $(stage) | tr A-Z a-z).hash: $(BACK_$(stage)_INPUTS)))

# Stages
define back_stage
$(BACK_BUILD)/$(1): $(BACK_BUILD)/$(2).hash
	@echo "$(2): $(3), log in $(BACK_BUILD)/logs/$(2).log"
	@cd $(FLOW_ROOT) && $(BACK_OPENROAD) $(3) > $(BACK_BUILD)/logs/$(2).log 2>&1 || { rm -f $(BACK_BUILD)/$(1); tail -40 $(BACK_BUILD)/logs/$(2).log; exit 1; }
	@grep -E "^(FLOW|\[ERROR)" $(FLOW_ROOT)/$(BACK_BUILD)/logs/$(2).log || true
endef

$(eval $(call back_stage,stitch.odb,stitch,flow/stitch.tcl))
$(eval $(call back_stage,cts.odb,cts,flow/cts.tcl))
$(eval $(call back_stage,route.odb,route,flow/route.tcl))
$(eval $(call back_stage,6_final.odb,final,flow/final.tcl))

# GDS
# final.tcl streams the GDS with KLayout after it writes the DEF.
$(FINAL_GDS): $(FINAL_ODB)

# Targets
.PHONY: stitch cts route final flow-final
stitch: $(BACK_BUILD)/stitch.odb
cts: $(BACK_BUILD)/cts.odb
route: $(BACK_BUILD)/route.odb
final: $(FINAL_GDS)
flow-final: place final
