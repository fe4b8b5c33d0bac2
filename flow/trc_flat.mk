# Flat timing and clock reports of trc_top with its four partition copies

FLAT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
TOP_BUILD ?= $(FLAT_ROOT)/build/top
CHANNEL_BUILD ?= build/channel

# inputs, report folder and threads of each session; make -j runs sessions side by side
FLAT_TOP_NETLIST ?= $(TOP_BUILD)/final.v
FLAT_TOP_SPEF ?= $(TOP_BUILD)/final.spef
FLAT_CHANNEL_NETLIST ?= $(CHANNEL_BUILD)/views/trc_channel.v
FLAT_CHANNEL_SPEF ?= $(CHANNEL_BUILD)/views/trc_channel.spef
FLAT_REPORTS ?= $(TOP_BUILD)/reports/flat
FLAT_THREADS ?= 1
FLAT_INPUTS := $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_CHANNEL_NETLIST) $(FLAT_CHANNEL_SPEF) \
  $(FLAT_ROOT)/scripts/top_clock_session.tcl $(FLAT_ROOT)/constraints/trc_top_func.sdc \
  $(FLAT_ROOT)/constraints/trc_top_shift.sdc

FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(mode)_$(corner)))
FLAT_TIMING_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_REPORTS)/flat_timing_$(session).rpt)
FLAT_CLOCK_REPORTS := $(foreach report,top_clock_tree top_clock_cross_ratio, \
  $(foreach session,$(FLAT_SESSIONS),$(FLAT_REPORTS)/$(report)_$(session).rpt))

# Run one script for the mode and corner in the stem (func_SS). The report keeps its name only when the
# script exits cleanly on a PASS line; otherwise it stays as .log and make stops.
define flat_session
	@mkdir -p $(@D) && rm -f $@
	@cd $(FLAT_ROOT) && FLOW_HOME=$(FLOW_HOME) FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) \
	  FLAT_CHANNEL_NETLIST=$(FLAT_CHANNEL_NETLIST) FLAT_CHANNEL_SPEF=$(FLAT_CHANNEL_SPEF) FLAT_WORK=$(FLAT_REPORTS)/work \
	  sta -no_splash -threads $(FLAT_THREADS) -exit scripts/$(1).tcl > $@.log 2>&1; status=$$?; \
	  summary=$$(tail -n 1 $@.log); echo "$$summary"; \
	  if [ $$status -ne 0 ] || ! echo "$$summary" | grep -q '^$(1) .*: PASS'; then \
	    echo "FAIL $(1) $*: see $@.log"; exit 1; fi; \
	  mv $@.log $@
endef

.PHONY: flat-timing flat-clock-report flat-all

flat-timing: $(FLAT_TIMING_REPORTS)
flat-clock-report: $(FLAT_CLOCK_REPORTS)
flat-all: flat-timing flat-clock-report

$(FLAT_REPORTS)/flat_timing_%.rpt: $(FLAT_INPUTS) $(FLAT_ROOT)/scripts/flat_timing.tcl
	$(call flat_session,flat_timing)

$(FLAT_REPORTS)/top_clock_tree_%.rpt: $(FLAT_INPUTS) $(FLAT_ROOT)/scripts/top_clock_tree.tcl
	$(call flat_session,top_clock_tree)

$(FLAT_REPORTS)/top_clock_cross_ratio_%.rpt: $(FLAT_INPUTS) $(FLAT_ROOT)/scripts/top_clock_cross_ratio.tcl
	$(call flat_session,top_clock_cross_ratio)
