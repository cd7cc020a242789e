# layout steps by laypnr, with its own options and messages from layout_hooks.tcl; $(1) stage script under
# flow/, $(2) log, $(3) more of the environment
PNR_VERSION := $(shell laypnr -version 2>/dev/null)
PNR_HOOKS := tools/layout_hooks.tcl

define run_layout
	@mkdir -p $(dir $(2))
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS) $(3) \
	  laypnr -threads $(FLOW_THREADS) -no_splash -exit flow/$(1).tcl > $(2) 2>&1 \
	  || { grep -E 'ERROR|Error' $(2) | tail -5; echo "$(1) failed, see $(2)"; exit 1; }
endef

# one corner of the clock report; $(1) corner, $(2) log
define run_clock_report
	@mkdir -p $(dir $(2))
	FLOW_BUILD=$(FLOW_BUILD) FLOW_THREADS=$(FLOW_THREADS) FLOW_HOOKS=$(PNR_HOOKS) CLOCK_CORNER=$(1) \
	  laypnr -threads $(FLOW_THREADS) -no_splash -exit scripts/clock_report.tcl > $(2) 2>&1 \
	  || { grep -E 'ERROR|Error' $(2) | tail -5; echo "clock report failed, see $(2)"; exit 1; }
endef

# one session of the hand-off views or of their read-back, run by laypnr with the views' hooks; $(1) script under
# flow/, $(2) the revision's build folder, $(3) log, $(4) more of the environment
VIEWS_THREADS ?= 4
define run_views
	@mkdir -p $(dir $(3))
	FLOW_BUILD=$(2) FLOW_THREADS=$(VIEWS_THREADS) FLOW_HOOKS=tools/view_hooks.tcl $(4) \
	  laypnr -threads $(VIEWS_THREADS) -no_splash -exit flow/$(1).tcl > $(3) 2>&1 \
	  || { grep -E 'ERROR|Error' $(3) | tail -5; echo "$(1) failed, see $(3)"; exit 1; }
endef
