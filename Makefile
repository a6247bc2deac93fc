LEVEL ?= pic_engine
THREADS ?= 4
RTL_DIR ?= rtl
BUILD ?= build/$(LEVEL)

include flow/$(LEVEL)/config.mk

# the kit update's ECO: hardened blocks from build/BLOCK_eco, scaled extraction rules and wire RC
HARD_SUFFIX ?=
export LEVEL TOP BUILD THREADS RTL_FILES MACROS HARD_BLOCKS SDC_FUNC SDC_SHIFT HARD_SUFFIX RCX_RULES KIT_UPDATED
# ABC hangs on a long TMPDIR where TERM is unset, as in CI
export TMPDIR := /tmp

OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
# detailed routing takes most of a level's run time, so a level may give it more threads
ROUTE_THREADS ?= $(THREADS)
# setup.tcl sets the thread count from THREADS, so the router's count goes there too
ROUTER := env THREADS=$(ROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(ROUTE_THREADS)
PICTURE := openroad -gui -no_splash -exit
HASHES := $(BUILD)/hashes
LOGS := $(BUILD)/logs

.PHONY: synth floorplan scan pdn global_place place views ci check clean FORCE
FORCE:

synth: $(BUILD)/1_synth.v
floorplan: $(BUILD)/2_floorplan.odb
scan: $(BUILD)/2_scan.odb
pdn: $(BUILD)/3_pdn.odb
global_place: $(BUILD)/4_1_global_place.odb
views: $(BUILD)/views.txt

# A stage reruns when the content of its inputs changes: the hash file is rewritten only then,
# and the stage's database depends on the hash file, not on the inputs' dates. The new hash goes to a
# file of its own, because make signoff checks one level's stages from two makes at once.
define hash_inputs
	@mkdir -p $(@D)
	@new=$@.new$$$$; { sha256sum $(sort $(filter-out FORCE,$^)); echo '$(1)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$(@F): inputs changed"; fi
endef

# stage command with its log and run time
define run_stage
	@mkdir -p $(LOGS)
	@echo "$(1): $(LEVEL) into $(BUILD)"
	@/usr/bin/time -f '$(1) %e s %M kB' -o $(LOGS)/$(1).time $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { tail -30 $(LOGS)/$(1).log; echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; }
	@cat $(LOGS)/$(1).time
endef

HARD_VIEWS := $(foreach block,$(HARD_BLOCKS),$(foreach dir,build/$(block)$(HARD_SUFFIX),$(dir)/$(block).lef $(dir)/$(block)_slow.lib $(dir)/$(block)_fast.lib))
LEVEL_SCRIPTS := $(wildcard flow/$(LEVEL)/scan_stitch.tcl)
# the router's copy of the technology LEF, shared by every level and built whatever its date says
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
TECH_LEF := build/tech/sg13g2_tech.lef
export TECH_LEF
$(TECH_LEF): flow/common/tech_lef.tcl $(PLATFORM_DIR)/lef/sg13g2_tech.lef FORCE
	@new=$@.new$$$$; tclsh flow/common/tech_lef.tcl $$new > /dev/null && \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@ written"; fi

COMMON := flow/common/setup.tcl flow/common/layer_rc.tcl flow/common/dont_use.tcl flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/config.mk $(TECH_LEF) $(HARD_VIEWS)

$(HASHES)/synth: $(RTL_FILES) $(HARD_VIEWS) flow/common/synth.tcl flow/common/abc.script flow/common/dont_use.tcl flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/config.mk FORCE
	$(call hash_inputs,$(TOP) $(MACROS) $(HARD_BLOCKS))

$(BUILD)/1_synth.v: $(HASHES)/synth
	$(call run_stage,1_synth,yosys -c flow/common/synth.tcl)

$(HASHES)/floorplan: $(BUILD)/1_synth.v $(COMMON) flow/common/floorplan.tcl flow/common/tracks.tcl flow/$(LEVEL)/floorplan.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/2_floorplan.odb: $(HASHES)/floorplan
	$(call run_stage,2_floorplan,$(OPENROAD) flow/common/floorplan.tcl)

$(HASHES)/scan: $(BUILD)/2_floorplan.odb $(COMMON) flow/common/scan_replace.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/2_scan.odb: $(HASHES)/scan
	$(call run_stage,2_scan,$(OPENROAD) flow/common/scan_replace.tcl)

$(HASHES)/pdn: $(BUILD)/2_scan.odb $(COMMON) flow/common/pdn.tcl flow/$(LEVEL)/pdn.tcl FORCE
	$(call hash_inputs)

$(BUILD)/3_pdn.odb: $(HASHES)/pdn
	$(call run_stage,3_pdn,$(OPENROAD) flow/common/pdn.tcl)

$(HASHES)/global_place: $(BUILD)/3_pdn.odb $(COMMON) flow/common/global_place.tcl flow/common/scan_stitch.tcl $(LEVEL_SCRIPTS) $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/4_1_global_place.odb: $(HASHES)/global_place
	$(call run_stage,4_1_global_place,$(OPENROAD) flow/common/global_place.tcl)

$(HASHES)/place: $(BUILD)/4_1_global_place.odb $(COMMON) flow/common/place.tcl flow/common/rebuffer.tcl flow/common/picture.tcl $(wildcard flow/$(LEVEL)/bus_repeaters.tcl) $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/4_place.odb: $(HASHES)/place
	$(call run_stage,4_place,$(OPENROAD) flow/common/place.tcl)
	$(call run_stage,4_place_picture,env STAGE=4_place QT_QPA_PLATFORM=offscreen $(PICTURE) flow/common/picture.tcl)

# placed by hand: the set-up and layout checks as in CI, on the legal placement
place: $(BUILD)/4_place.odb
	$(call run_stage,place_func,env STAGE=4_place CHECK_SDC=$(SDC_FUNC) $(OPENROAD) flow/common/check_constraints.tcl)
	$(call run_stage,place_shift,env STAGE=4_place CHECK_SDC=$(SDC_SHIFT) $(OPENROAD) flow/common/check_constraints.tcl)
	$(call run_stage,place_layout,env STAGE=4_place $(OPENROAD) flow/common/check_layout.tcl)

# Clock tree, global and detailed routing, and the final database, DEF, netlist and GDS
.PHONY: cts global_route route finish gds

cts: $(BUILD)/5_cts.odb
global_route: $(BUILD)/5_groute.odb
route: $(BUILD)/6_route.odb
finish: $(BUILD)/6_final.odb $(BUILD)/6_final.gds $(BUILD)/6_final_timing.txt
gds: $(BUILD)/6_final.gds

LEVEL_CLOCK := $(wildcard flow/$(LEVEL)/clock.tcl)

$(HASHES)/cts: $(BUILD)/4_place.odb $(COMMON) flow/common/cts.tcl flow/common/rebuffer.tcl flow/common/clock_split.tcl $(LEVEL_CLOCK) $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/5_cts.odb: $(HASHES)/cts
	$(call run_stage,5_cts,$(OPENROAD) flow/common/cts.tcl)

$(HASHES)/global_route: $(BUILD)/5_cts.odb $(COMMON) flow/common/global_route.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/5_groute.odb: $(HASHES)/global_route
	$(call run_stage,5_groute,$(OPENROAD) flow/common/global_route.tcl)

$(HASHES)/route: $(BUILD)/5_groute.odb $(COMMON) flow/common/route.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/6_route.odb: $(HASHES)/route
	$(call run_stage,6_route,$(ROUTER) flow/common/route.tcl)

# A level whose routed database still misses timing is repaired on its extracted parasitics and routed
# again where the repair changed it, in two rounds: the second works on the first's own extraction, for
# what the first round's estimates of its new nets missed. Its config.mk then sets ROUTED_STAGE to 6_repair.
ROUTED_STAGE ?= 6_route
.PHONY: repair repair1
repair1: $(BUILD)/6_repair1.odb
repair: $(BUILD)/6_repair.odb

$(HASHES)/repair1: $(BUILD)/6_route.odb $(COMMON) flow/common/extract.tcl flow/common/spef.tcl flow/common/repair_steps.tcl flow/common/clock_split.tcl flow/common/repair.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/6_repair1.odb: $(HASHES)/repair1
	$(call run_stage,6_route_extract,env EXTRACT_STAGE=6_route $(OPENROAD) flow/common/extract.tcl)
	$(call run_stage,6_repair1,$(ROUTER) flow/common/repair.tcl)

$(HASHES)/repair: $(BUILD)/6_repair1.odb $(COMMON) flow/common/extract.tcl flow/common/spef.tcl flow/common/repair_steps.tcl flow/common/clock_split.tcl flow/common/repair2.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/6_repair.odb: $(HASHES)/repair
	$(call run_stage,6_repair1_extract,env EXTRACT_STAGE=6_repair1 $(OPENROAD) flow/common/extract.tcl)
	$(call run_stage,6_repair,$(ROUTER) flow/common/repair2.tcl)

# a third routed repair round, on the second one's extraction, for a level whose config.mk sets ROUTED_STAGE
# to 6_hold
.PHONY: repair_hold
repair_hold: $(BUILD)/6_hold.odb

$(HASHES)/hold: $(BUILD)/6_repair.odb $(COMMON) flow/common/extract.tcl flow/common/spef.tcl flow/common/repair_steps.tcl flow/common/leaf_skew.tcl flow/common/repair_hold.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs)

$(BUILD)/6_hold.odb: $(HASHES)/hold
	$(call run_stage,6_repair_extract,env EXTRACT_STAGE=6_repair $(OPENROAD) flow/common/extract.tcl)
	$(call run_stage,6_hold,$(ROUTER) flow/common/repair_hold.tcl)

$(HASHES)/finish: $(BUILD)/$(ROUTED_STAGE).odb $(COMMON) flow/common/finish.tcl $(SDC_FUNC) FORCE
	$(call hash_inputs,$(ROUTED_STAGE))

$(BUILD)/6_final.odb: $(HASHES)/finish
	$(call run_stage,6_final,env ROUTED_STAGE=$(ROUTED_STAGE) $(OPENROAD) flow/common/finish.tcl)

$(BUILD)/6_final.def $(BUILD)/6_final.v $(BUILD)/6_final.spef: $(BUILD)/6_final.odb ;

# the final timing of every mode and corner, one session each as sign-off runs them
FINAL_TIMING := $(foreach mode,func shift,$(foreach corner,slow typ fast,$(BUILD)/6_final_$(mode)_$(corner).txt))
.PHONY: final_timing
final_timing: $(BUILD)/6_final_timing.txt

$(BUILD)/6_final_%.txt: $(BUILD)/6_final.odb flow/common/final_timing.tcl $(SDC_FUNC) $(SDC_SHIFT) $(HARD_VIEWS)
	$(call run_stage,6_final_$*,env MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) $(OPENROAD) flow/common/final_timing.tcl)

$(BUILD)/6_final_timing.txt: $(FINAL_TIMING)
	@cat $^ > $@
	@cat $@

# The GDS is the DEF streamed by KLayout with the kit's layer map, and the cells' own layouts merged in.
# KLayout finds the LEFs relative to the DEF, so the technology file is a run-time copy written beside it.
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STREAM_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef) $(foreach block,$(HARD_BLOCKS),build/$(block)$(HARD_SUFFIX)/$(block).lef)
STREAM_LAYOUTS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds) \
  $(wildcard $(foreach block,$(HARD_BLOCKS),build/$(block)$(HARD_SUFFIX)/6_final.gds))
# the banks' layouts hold a few empty leaf cells
STREAM_EMPTY := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(BUILD)/6_final.gds: $(BUILD)/6_final.def $(STREAM_LAYOUTS)
	@python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/sg13g2.lyt \
	  --output $(BUILD)/klayout.lyt --lef-files $(STREAM_LEFS) --reference-dir $(BUILD) \
	  --map-files $(PLATFORM_DIR)/sg13g2.map
	$(call run_stage,6_gds,env GDS_ALLOW_EMPTY='$(STREAM_EMPTY)' klayout -zz -rd design_name=$(TOP) \
	  -rd in_def=$(BUILD)/6_final.def -rd in_files="$(STREAM_LAYOUTS)" -rd seal_file= -rd out_file=$@ \
	  -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)

# Abstract and timing views of a hardened level for the level above, one corner a session. VIEW_STAGE
# names the database that they come from, the routed one unless a placed stand-in is asked for, and
# views.txt records it.
VIEW_STAGE ?= 6_final

$(HASHES)/views: $(BUILD)/$(VIEW_STAGE).odb flow/common/views.tcl flow/common/spef.tcl flow/$(LEVEL)/settings.tcl flow/$(LEVEL)/config.mk $(SDC_FUNC) FORCE
	$(call hash_inputs,$(VIEW_STAGE))

$(BUILD)/views.txt: $(HASHES)/views
	$(call run_stage,views_lef,env VIEW=lef VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,views_slow,env VIEW=slow VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,views_typ,env VIEW=typ VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/common/views.tcl)
	$(call run_stage,views_fast,env VIEW=fast VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/common/views.tcl)
	@{ echo "$(TOP).lef, $(TOP)_slow.lib, $(TOP)_typ.lib and $(TOP)_fast.lib come from $(VIEW_STAGE).odb."; \
	  case "$(VIEW_STAGE)" in [1-4]_*) \
	    echo "That database is placed but not routed and has no clock tree: the timing views rest on"; \
	    echo "placement estimates of the parasitics and ideal clocks, so every figure from them is an estimate.";; \
	  esac; } > $@
	@cat $@

$(BUILD)/$(TOP).lef $(BUILD)/$(TOP)_slow.lib $(BUILD)/$(TOP)_typ.lib $(BUILD)/$(TOP)_fast.lib: $(BUILD)/views.txt ;

# a hardened block's views come from a make of its own level
ifneq ($(HARD_BLOCKS),)
.PHONY: hard_views
$(HARD_VIEWS): hard_views ;
hard_views:
	@$(foreach block,$(HARD_BLOCKS),$(MAKE) --no-print-directory LEVEL=$(block) BUILD=build/$(block)$(HARD_SUFFIX) \
	  $(if $(HARD_SUFFIX),ROUTED_STAGE=6_eco3) views &&) true
endif

# CI: through global placement, then the set-up, placement and supply checks and the floorplan targets
ci: $(BUILD)/4_1_global_place.odb
	$(call run_stage,ci_func,env STAGE=4_1_global_place CHECK_SDC=$(SDC_FUNC) $(OPENROAD) flow/common/check_constraints.tcl)
	$(call run_stage,ci_shift,env STAGE=4_1_global_place CHECK_SDC=$(SDC_SHIFT) $(OPENROAD) flow/common/check_constraints.tcl)
	$(call run_stage,ci_layout,env STAGE=4_1_global_place $(OPENROAD) flow/common/check_layout.tcl)
	$(call run_stage,ci_floorplan,env START_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/4_1_global_place.odb $(OPENROAD) scripts/check_floorplan.tcl)

check: $(BUILD)/4_place.odb
	$(call run_stage,check_floorplan,env START_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/4_place.odb $(OPENROAD) scripts/check_floorplan.tcl)

clean:
	rm -rf $(BUILD)

# CI's test command: model tests, the sign-off groups that need no layout, the engine through global
# placement with its checks, and the early constraint checks of both levels. The top's early check runs
# on its synthesized netlist, whose engine views come from the placed engine.
.PHONY: test
SIGNOFF_CORES ?= 8
test:
	python3 -m pytest -q model
	signoff run signoff/pic_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/test_pic_top
	signoff run signoff/pic_engine.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/test_pic_engine
	$(MAKE) ci LEVEL=pic_engine BUILD=build/pic_engine
	signoff run signoff/pic_engine.toml --early build/pic_engine/4_1_global_place.odb -j $(SIGNOFF_CORES)
	$(MAKE) synth LEVEL=pic_top BUILD=build/pic_top VIEW_STAGE=4_place
	signoff run signoff/pic_top.toml --early build/pic_top/1_synth.v -j $(SIGNOFF_CORES)

# the project's own checks beside sign-off
include mk/sim_checks.mk
include mk/target_checks.mk
include mk/flat_timing.mk
include mk/latency.mk
include mk/kit_update.mk

# Sign-off of every level from its sources: the engine to GDS and its views, the top on them, the sign-off
# command and the project's own checks; then the kit-update ECO of both levels, its sign-off and checks,
# and the hand-off views. Steps whose inputs stand run side by side (scripts/make_signoff.sh), every step
# runs, and the target fails if any of them failed.
.PHONY: signoff
signoff:
	bash scripts/make_signoff.sh
include mk/eco.mk
include mk/handoff.mk
