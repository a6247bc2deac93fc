# The kit-update ECO of a level: its frozen routed database is copied, extracted under the update and
# repaired by eco/eco.tcl, then finished (GDS, final timing, and the engine's views) in build/LEVEL_eco.
.PHONY: eco

ECO_BUILD := build/$(LEVEL)_eco
FROZEN := build/$(LEVEL)
ECO_ENV := BUILD=$(ECO_BUILD) RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules KIT_UPDATED=1 HARD_SUFFIX=_eco

$(ECO_BUILD)/6_start.odb: $(FROZEN)/6_final.odb
	@mkdir -p $(ECO_BUILD)
	cp $(FROZEN)/6_final.odb $@
	cp $(FROZEN)/1_synth.v $(FROZEN)/2_floorplan.odb $(ECO_BUILD)/

$(ECO_BUILD)/6_start_slow.spef: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_start_slow.spef: $(ECO_BUILD)/6_start.odb $(KIT_UPDATE_FILES) flow/common/extract.tcl flow/common/spef.tcl
	$(call run_stage,6_start_extract,env $(ECO_ENV) EXTRACT_STAGE=6_start $(OPENROAD) flow/common/extract.tcl)

$(ECO_BUILD)/6_eco.odb: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_eco.odb: $(ECO_BUILD)/6_start_slow.spef eco/eco.tcl eco/kit_update.tcl flow/common/repair_steps.tcl
	$(call run_stage,6_eco,env $(ECO_ENV) $(ROUTER) eco/eco.tcl)

eco: $(ECO_BUILD)/6_eco.odb
	$(MAKE) --no-print-directory finish $(if $(filter pic_engine,$(LEVEL)),views) LEVEL=$(LEVEL) \
	  $(ECO_ENV) ROUTED_STAGE=6_eco
