# These read what is there and build nothing, so a missing database or sign-off folder fails the check.
.PHONY: check_final check_ir check_latency pin_order check_skew_buffers hold_buffers

SIGNOFF_OUT ?= build/signoff

check_final:
	$(call run_stage,check_final,env START_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_floorplan.tcl)

# the IR-drop limit is shared between the levels, so both folders are read together
SIGNOFF_ENGINE ?= $(SIGNOFF_OUT)/pic_engine
SIGNOFF_TOP ?= $(SIGNOFF_OUT)/pic_top

check_ir:
	$(call run_stage,check_ir,tclsh scripts/check_targets.tcl ir $(SIGNOFF_ENGINE) $(SIGNOFF_TOP))

# turnaround from the sign-off testbench logs, update latency from the log of update_latency
check_latency:
	$(call run_stage,check_latency,tclsh scripts/check_targets.tcl latency $(SIGNOFF_OUT)/$(LEVEL)/bench \
	  $(UPDATE_LATENCY_OUT)/update_latency.log)

# RAKE pin order for chip integration, from the top's final database once it meets its floorplan targets
PIN_ORDER_DB ?= $(BUILD)/6_final.odb
PIN_ORDER_FILE ?= $(BUILD)/rake_pin_order.txt
PIN_ORDER_DOC ?= doc/rake_pin_order.rst

pin_order:
	$(call run_stage,pin_order,env START_DB=$(BUILD)/2_floorplan.odb PLACED_DB=$(PIN_ORDER_DB) \
	  PIN_ORDER=$(PIN_ORDER_FILE) PIN_ORDER_DOC=$(PIN_ORDER_DOC) $(OPENROAD) scripts/check_floorplan.tcl)

# no useful-skew buffer ahead of a register on a port path, which the port-skew limit holds to the mean
check_skew_buffers:
	$(call run_stage,check_skew_buffers,env CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/check_skew_buffers.tcl)

# hold buffers by what they feed, a report without a limit
hold_buffers:
	$(call run_stage,hold_buffers,env CHECK_DB=$(BUILD)/6_final.odb $(OPENROAD) scripts/hold_buffers.tcl)
	@grep -A6 '^hold buffers' $(LOGS)/hold_buffers.log
