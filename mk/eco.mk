# The kit-update ECO of a level: its frozen routed database is copied, extracted under the update and
# repaired by eco/eco.tcl, then twice more extracted and repaired by eco/eco_next.tcl where misses remain,
# then finished (GDS, final timing, and the engine's views) in build/LEVEL_eco.
# Like the flow's stages, each step reruns when the content of its inputs changes.
.PHONY: eco

ECO_BUILD := build/$(LEVEL)_eco
ECO_HASHES := $(ECO_BUILD)/hashes
FROZEN := build/$(LEVEL)
ECO_ENV := BUILD=$(ECO_BUILD) RCX_RULES=$(KIT_UPDATE)/rcx_patterns.rules KIT_UPDATED=1 HARD_SUFFIX=_eco

$(ECO_HASHES)/start: $(FROZEN)/6_final.odb $(FROZEN)/1_synth.v $(FROZEN)/2_floorplan.odb FORCE
	$(call hash_inputs)

$(ECO_BUILD)/6_start.odb: $(ECO_HASHES)/start
	cp $(FROZEN)/6_final.odb $@
	cp $(FROZEN)/1_synth.v $(FROZEN)/2_floorplan.odb $(ECO_BUILD)/

$(ECO_HASHES)/start_extract: $(ECO_BUILD)/6_start.odb $(KIT_UPDATE_FILES) $(TECH_LEF) flow/common/extract.tcl flow/common/spef.tcl FORCE
	$(call hash_inputs)

$(ECO_BUILD)/6_start_slow.spef: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_start_slow.spef: $(ECO_HASHES)/start_extract
	$(call run_stage,6_start_extract,env $(ECO_ENV) EXTRACT_STAGE=6_start $(OPENROAD) flow/common/extract.tcl)

# the hardened blocks' views are their ECO's, which that level's make eco writes first
ECO_INPUTS := flow/common/setup.tcl $(TECH_LEF) flow/common/layer_rc.tcl flow/common/dont_use.tcl flow/$(LEVEL)/settings.tcl \
  flow/$(LEVEL)/config.mk $(foreach block,$(HARD_BLOCKS),$(foreach dir,build/$(block)_eco,$(dir)/$(block).lef \
  $(dir)/$(block)_slow.lib $(dir)/$(block)_fast.lib))

$(ECO_HASHES)/eco: $(ECO_BUILD)/6_start_slow.spef $(ECO_INPUTS) eco/eco.tcl eco/eco_round.tcl eco/kit_update.tcl flow/common/repair_steps.tcl flow/common/clock_split.tcl \
  flow/common/leaf_skew.tcl FORCE
	$(call hash_inputs)

$(ECO_BUILD)/6_eco.odb: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_eco.odb: $(ECO_HASHES)/eco
	$(call run_stage,6_eco,env $(ECO_ENV) $(ROUTER) eco/eco.tcl)

# the second and third rounds, each on the previous round's own extraction
ECO_NEXT_INPUTS := $(ECO_INPUTS) $(KIT_UPDATE_FILES) flow/common/extract.tcl flow/common/spef.tcl eco/eco_next.tcl \
  eco/eco_round.tcl eco/kit_update.tcl flow/common/repair_steps.tcl flow/common/clock_split.tcl flow/common/leaf_skew.tcl

$(ECO_HASHES)/eco2: $(ECO_BUILD)/6_eco.odb $(ECO_NEXT_INPUTS) FORCE
	$(call hash_inputs)

$(ECO_HASHES)/eco3: $(ECO_BUILD)/6_eco2.odb $(ECO_NEXT_INPUTS) FORCE
	$(call hash_inputs)

$(ECO_BUILD)/6_eco2.odb $(ECO_BUILD)/6_eco3.odb: LOGS := $(ECO_BUILD)/logs
$(ECO_BUILD)/6_eco2.odb: $(ECO_HASHES)/eco2
	$(call run_stage,6_eco_extract,env $(ECO_ENV) EXTRACT_STAGE=6_eco $(OPENROAD) flow/common/extract.tcl)
	$(call run_stage,6_eco2,env $(ECO_ENV) ROUND=2 $(ROUTER) eco/eco_next.tcl)

$(ECO_BUILD)/6_eco3.odb: $(ECO_HASHES)/eco3
	$(call run_stage,6_eco2_extract,env $(ECO_ENV) EXTRACT_STAGE=6_eco2 $(OPENROAD) flow/common/extract.tcl)
	$(call run_stage,6_eco3,env $(ECO_ENV) ROUND=3 $(ROUTER) eco/eco_next.tcl)

eco: $(ECO_BUILD)/6_eco3.odb
	$(MAKE) --no-print-directory finish $(if $(filter pic_engine,$(LEVEL)),views) LEVEL=$(LEVEL) \
	  $(ECO_ENV) ROUTED_STAGE=6_eco3
