# flat timing across the levels, one STA session a mode and corner; CORNER in a SPEF path is the session's.
# The defaults are the frozen design, flat_timing_eco takes the ECO'd hierarchy that is handed over.
FLAT_TOP_NETLIST ?= build/pic_top/6_final.v
# none serves development on an unrouted top only, with ideal clocks and no sign-off figure
FLAT_TOP_SPEF ?= build/pic_top/6_final_CORNER.spef
FLAT_ENGINE_NETLIST ?= build/pic_engine/6_final.v
FLAT_ENGINE_SPEF ?= build/pic_engine/6_final_CORNER.spef
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow fast
FLAT_OUT ?= build/flat_timing
FLAT_UNANNOTATED_LIMIT ?= 0
# below 1 it tightens every clock, to see the check fail
FLAT_PERIOD_SCALE ?= 1
FLAT_THREADS ?= 4
FLAT_MACROS := $(shell sed -n 's/^MACROS *:= *//p' flow/pic_top/config.mk flow/pic_engine/config.mk)

.PHONY: flat_timing
flat_timing:
	@mkdir -p $(FLAT_OUT)/logs
	@status=0; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  session=$${mode}_$$corner; \
	  rm -f $(FLAT_OUT)/flat_$$session.txt; \
	  echo "flat_timing: $$session"; \
	  env FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_OUT=$(FLAT_OUT) \
	    FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    FLAT_ENGINE_NETLIST=$(FLAT_ENGINE_NETLIST) FLAT_ENGINE_SPEF=$(FLAT_ENGINE_SPEF) \
	    FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) FLAT_PERIOD_SCALE=$(FLAT_PERIOD_SCALE) \
	    FLAT_MACROS='$(FLAT_MACROS)' \
	    /usr/bin/time -f "flat_$$session %e s %M kB" -o $(FLAT_OUT)/logs/flat_$$session.time \
	    sta -no_init -no_splash -exit -threads $(FLAT_THREADS) scripts/flat_timing.tcl \
	    > $(FLAT_OUT)/logs/flat_$$session.log 2>&1 || status=1; \
	  tail -n 1 $(FLAT_OUT)/logs/flat_$$session.time; \
	  grep -E '^(FAIL|DEVELOPMENT|CLOCK PERIODS)' $(FLAT_OUT)/logs/flat_$$session.log | awk '!seen[$$0]++'; \
	  if [ ! -f $(FLAT_OUT)/flat_$$session.txt ]; then \
	    status=1; tail -5 $(FLAT_OUT)/logs/flat_$$session.log; \
	    echo "flat_$$session stopped without a summary, see $(FLAT_OUT)/logs/flat_$$session.log"; \
	  fi; \
	done; done; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  cat $(FLAT_OUT)/flat_$${mode}_$$corner.txt 2>/dev/null \
	    || echo "flat timing, mode $$mode, corner $$corner: no summary"; \
	  tail -n 1 $(FLAT_OUT)/logs/flat_$${mode}_$$corner.time 2>/dev/null; echo; \
	done; done > $(FLAT_OUT)/flat_timing.txt; \
	echo "summary in $(FLAT_OUT)/flat_timing.txt"; \
	if [ $$status -ne 0 ]; then echo "flat_timing failed"; fi; \
	exit $$status

# the ECO'd netlists with their SPEF, extracted under the kit update by the ECO's own finish
.PHONY: flat_timing_eco
flat_timing_eco:
	$(MAKE) --no-print-directory flat_timing FLAT_OUT=build/flat_timing_eco \
	  FLAT_TOP_NETLIST=build/pic_top_eco/6_final.v FLAT_TOP_SPEF=build/pic_top_eco/6_final_CORNER.spef \
	  FLAT_ENGINE_NETLIST=build/pic_engine_eco/6_final.v FLAT_ENGINE_SPEF=build/pic_engine_eco/6_final_CORNER.spef
