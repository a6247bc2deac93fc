# Kit update: run-time copies of the kit's extraction rules, technology LEF and layer RC, with the
# wire capacitance of Metal1 to Metal5 raised. The withdrawn cells are in the flow's don't-use list.
.PHONY: kit_update check_kit_update check_eco

KIT_UPDATE := build/kit_update
KIT_UPDATE_FILES := $(KIT_UPDATE)/rcx_patterns.rules $(KIT_UPDATE)/sg13g2_tech.lef $(KIT_UPDATE)/setRC.tcl \
  $(foreach corner,slow typ fast,$(KIT_UPDATE)/rcx_patterns_$(corner).rules)
KIT_SOURCES := $(PLATFORM_DIR)/rcx_patterns.rules $(TECH_LEF) $(PLATFORM_DIR)/setRC.tcl

kit_update: $(KIT_UPDATE_FILES)

$(KIT_UPDATE).hash: eco/make_kit_update.tcl eco/kit_update.tcl flow/common/spef.tcl $(KIT_SOURCES) FORCE
	$(call hash_inputs)

$(KIT_UPDATE_FILES) &: $(KIT_UPDATE).hash
	@rm -rf $(KIT_UPDATE).new
	tclsh eco/make_kit_update.tcl $(KIT_UPDATE).new
	@rm -rf $(KIT_UPDATE) && mv $(KIT_UPDATE).new $(KIT_UPDATE)

check_kit_update: $(KIT_UPDATE_FILES) $(TECH_LEF)
	tclsh scripts/check_kit_update.tcl $(KIT_UPDATE)

# an ECO's database against the frozen start of its level, named by LEVEL alone, since make signoff
# passes on the BUILD of the make that called it
ECO_BUILD ?= build/$(LEVEL)_eco
START_DB ?= build/$(LEVEL)/6_final.odb
FINAL_DB ?= $(ECO_BUILD)/6_final.odb

check_eco:
	env START_DB=$(START_DB) FINAL_DB=$(FINAL_DB) $(OPENROAD) scripts/check_eco.tcl
