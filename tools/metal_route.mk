# the nets of a metal-only change routed by laypnr on met1 to met3 in a scratch session that holds every other
# net's wiring, spliced into the patched DEF, checked, and read back whole; from the project's root:
#   make -f tools/metal_route.mk ROUTE_DEF=patched.def ROUTE_NETS=nets.txt ROUTE_OUT=folder
# ROUTE_START names the database the change starts from, whose li1 and met4 upwards must stay as they are;
# ROUTE_BEFORE the DEF whose lengths of the changed nets are the before; ROUTE_BUILD the build folder whose views/
# holds the SRAM views
TOP := ranging_detector
ROUTE_BUILD ?= build/eco
ROUTE_START ?=
ROUTE_BEFORE ?= $(ROUTE_DEF)
ROUTE_THREADS := 4
ROUTE_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
ROUTE_HOOKS := tools/metal_route_hooks.tcl
ROUTE_SCRIPTS := flow/common.tcl $(wildcard flow/settings/*.tcl) tools/layout_hooks.tcl $(ROUTE_HOOKS)
ROUTE_TIME := /usr/bin/time -f 'wall %e s, peak %M kB'

ifeq ($(and $(ROUTE_DEF),$(ROUTE_NETS),$(ROUTE_OUT)),)
$(error give ROUTE_DEF, ROUTE_NETS and ROUTE_OUT)
endif

.PHONY: metal-route
.DELETE_ON_ERROR:

metal-route: $(ROUTE_OUT)/lengths.txt

# one laypnr session; $(1) script under flow/, $(2) log, $(3) more of the environment
define run_route_session
	@mkdir -p $(dir $(2))
	FLOW_BUILD=$(ROUTE_BUILD) FLOW_THREADS=$(ROUTE_THREADS) FLOW_HOOKS=$(ROUTE_HOOKS) ROUTE_NETS=$(ROUTE_NETS) $(3) \
	  $(ROUTE_TIME) -o $(dir $(2))time.txt laypnr -threads $(ROUTE_THREADS) -no_splash -exit flow/$(1).tcl > $(2) 2>&1 \
	  || { grep -E 'ERROR|Error' $(2) | tail -5; echo "$(1) failed, see $(2)"; exit 1; }
	@cat $(dir $(2))time.txt
endef

$(ROUTE_OUT)/scratch/routed.def: $(ROUTE_DEF) $(ROUTE_NETS) flow/metal_route.tcl $(ROUTE_SCRIPTS)
	$(call run_route_session,metal_route,$(@D)/log.txt,ROUTE_DEF=$(ROUTE_DEF) ROUTE_OUT=$(@D))
	@grep -H . $(@D)/summary.txt

$(ROUTE_OUT)/$(TOP).def: $(ROUTE_OUT)/scratch/routed.def scripts/splice_routes.py
	/usr/bin/time -f 'splice: wall %e s, peak %M kB' python3 scripts/splice_routes.py --patched $(ROUTE_DEF) \
	  --routed $< --nets $(ROUTE_NETS) --tech-lef $(ROUTE_TECH_LEF) $(if $(ROUTE_START),--held-from $(ROUTE_START)) \
	  --out $@ --report $(ROUTE_OUT)/splice.txt || { rm -f $@; exit 1; }

# the spliced layout read back whole: no rule violation and no open anywhere
$(ROUTE_OUT)/after/summary.txt: $(ROUTE_OUT)/$(TOP).def flow/metal_route_check.tcl $(ROUTE_SCRIPTS)
	$(call run_route_session,metal_route_check,$(@D)/log.txt,CHECK_DEF=$< CHECK_OUT=$(@D))
	grep -qx 'router violations: 0' $@ && grep -qx 'opens: 0' $@ \
	  || { cat $@; echo "the spliced layout is not clean, see $(@D)"; mv $@ $@.failed; exit 1; }

$(ROUTE_OUT)/before/summary.txt: $(ROUTE_BEFORE) $(ROUTE_NETS) flow/metal_route_check.tcl $(ROUTE_SCRIPTS)
	$(call run_route_session,metal_route_check,$(@D)/log.txt,CHECK_DEF=$(ROUTE_BEFORE) CHECK_OUT=$(@D) CHECK_NEW_NETS=1)

$(ROUTE_OUT)/lengths.txt: $(ROUTE_OUT)/before/summary.txt $(ROUTE_OUT)/after/summary.txt scripts/route_lengths.py
	python3 scripts/route_lengths.py --before $(ROUTE_OUT)/before/lengths.txt --after $(ROUTE_OUT)/after/lengths.txt \
	  --out $@
