# Hand-off views of the ECO'd design for chip integration, gathered in build/handoff. The engine's
# views come from its ECO build, the top's LEF is written here, and the RAKE-edge pin order is generated
# again from the ECO'd top.
.PHONY: handoff

HANDOFF := build/handoff
HANDOFF_LEVELS := pic_engine pic_top
CORNERS := slow typ fast

handoff:
	@for level in $(HANDOFF_LEVELS); do \
	  test -f build/$${level}_eco/6_final.gds || { echo "handoff: build/$${level}_eco/6_final.gds missing, run make eco LEVEL=$$level"; exit 1; }; \
	done
	$(MAKE) --no-print-directory views_lef LEVEL=pic_top BUILD=build/pic_top_eco VIEW_STAGE=6_final
	$(MAKE) --no-print-directory pin_order LEVEL=pic_top BUILD=build/pic_top_eco
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)
	@for level in $(HANDOFF_LEVELS); do \
	  source=build/$${level}_eco; \
	  cp $$source/6_final.gds $(HANDOFF)/$$level.gds; \
	  cp $$source/6_final.v $(HANDOFF)/$$level.v; \
	  cp $$source/$$level.lef $(HANDOFF)/$$level.lef; \
	  for corner in $(CORNERS); do cp $$source/6_final_$$corner.spef $(HANDOFF)/$${level}_$$corner.spef; done; \
	  for mode in func shift; do cp constraints/$$level.$$mode.sdc $(HANDOFF)/$$level.$$mode.sdc; done; \
	done
	@for corner in $(CORNERS); do cp build/pic_engine_eco/pic_engine_$$corner.lib $(HANDOFF)/; done
	@cp doc/rake_pin_order.rst $(HANDOFF)/
	@ls -l $(HANDOFF)

# the abstract alone, for a level whose timing is not modelled
.PHONY: views_lef
views_lef:
	$(call run_stage,views_lef,env VIEW=lef VIEW_STAGE=$(VIEW_STAGE) $(OPENROAD) flow/common/views.tcl)
