# hand-off views of the three revisions, the compact and low-power derivatives and the faster grade, and their
# read-back, from the project's root: make -f flow/views.mk views|check. Revision A comes from the flow's routed
# database, revision B from the ECO's, and revision C, the derivatives and the grade from their own flows', and
# all six are only read here
TOP := ranging_detector
VIEWS := build/views
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_MODES := func shift
FLOW_SDC := flow/constraints/ranging_detector.sdc
PORTS_SDC := flow/constraints/ranging_detector_ports.sdc
FAST_SDC := flow/constraints/ranging_detector_fast.sdc
FAST_PORTS_SDC := flow/constraints/ranging_detector_fast_ports.sdc
SCRIPTS := flow/common.tcl tools/layout_hooks.tcl tools/view_hooks.tcl
CHECK := python3 scripts/check_views.py
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef

include tools/pnr.mk

# the models' read-back passes where every port's slack through the model is within this of the flat layout's,
# which allows for the model's one capacitance standing for each input's whole port net; the written constraints
# must time every endpoint as the flow's do, within a picosecond
MODEL_TOLERANCE := 0.025
SDC_TOLERANCE := 0.001

.PHONY: views check views-route-check
.DELETE_ON_ERROR:

# the functional constraints without the input drivers, for the timing models
$(VIEWS)/model.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell ' $< > $@
	! grep -q set_driving_cell $@

# the faster grade's: its periods, then the same constraints
$(VIEWS)/fast/model.sdc: $(FAST_SDC) $(VIEWS)/model.sdc
	@mkdir -p $(@D)
	{ grep '^set ::grade_' $(FAST_SDC); cat $(VIEWS)/model.sdc; } > $@
	grep -q '^set ::grade_core_period ' $@

# offsets in um of the top pins from the block's, along the edge, in the routing check; every route turns
# one way or the other, after a jog of a few tracks up to 30 um
ROUTE_OFFSETS := -30 -15 -10 -5 5 10 15 30

# $(1) revision, $(2) its build folder, $(3) its constraints, $(4) those for the timing model, $(5) its port constraints
define revision

# GDS, streamed by the flow with the cells' and SRAMs' layouts and the pin shapes on the drawing layer
$(VIEWS)/$(1)/$(TOP).gds: $(2)/final/$(TOP).gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(VIEWS)/$(1)/raw/$(TOP).lef $(VIEWS)/$(1)/$(TOP).v $(VIEWS)/$(1)/$(TOP).pg.v &: $(2)/final/$(TOP).odb flow/views.tcl \
  $(SCRIPTS)
	$$(call run_views,views,$(2),$(VIEWS)/$(1)/log/layout.log,VIEWS_OUT=$(VIEWS)/$(1))

# the abstract as written holds the block's own wires over the pins in its obstructions, where a top route that
# turns at a pin meets them, so each pin is cut out of the obstructions on its layer
$(VIEWS)/$(1)/$(TOP).lef: $(VIEWS)/$(1)/raw/$(TOP).lef $(TECH_LEF) scripts/pin_cutouts.py
	python3 scripts/pin_cutouts.py --lef $$< --tech $(TECH_LEF) --out $$@

# extraction and timing model, one session a corner
$(VIEWS)/$(1)/$(TOP)_%.lib $(VIEWS)/$(1)/$(TOP).%.spef: $(2)/final/$(TOP).odb $(4) flow/views_corner.tcl \
  $(SCRIPTS)
	$$(call run_views,views_corner,$(2),$(VIEWS)/$(1)/log/$$*.log,VIEWS_OUT=$(VIEWS)/$(1) VIEW_CORNER=$$* \
	  FLOW_SDC=$(4))

# each mode's constraints with every value resolved, and the flow's slack at each endpoint
$(VIEWS)/$(1)/$(TOP).%.sdc $(VIEWS)/$(1)/check/%.flow.slacks: $(VIEWS)/$(1)/$(TOP).ss_100C_1v60.spef \
  $(2)/final/$(TOP).odb $(sort $(FLOW_SDC) $(3)) /opt/signoff/sdc.tcl flow/views_sdc.tcl $(SCRIPTS)
	$$(call run_views,views_sdc,$(2),$(VIEWS)/$(1)/log/$$*.log,VIEWS_OUT=$(VIEWS)/$(1) VIEW_MODE=$$* FLOW_SDC=$(3))

$(1)_VIEWS := $(VIEWS)/$(1)/$(TOP).gds $(VIEWS)/$(1)/$(TOP).lef $(VIEWS)/$(1)/$(TOP).v $(VIEWS)/$(1)/$(TOP).pg.v \
  $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(1)/$(TOP)_$(c).lib $(VIEWS)/$(1)/$(TOP).$(c).spef) \
  $(foreach m,$(VIEW_MODES),$(VIEWS)/$(1)/$(TOP).$(m).sdc)

# the abstract in a fresh database against the DEF; the check must fail on a pin moved to another edge, a
# supply pin lowered to met4 and the abstract before the pins were cut out
$(VIEWS)/$(1)/check/lef.txt: $(VIEWS)/$(1)/$(TOP).lef $(VIEWS)/$(1)/raw/$(TOP).lef $(2)/final/$(TOP).def \
  flow/check_lef_view.tcl scripts/check_views.py
	@mkdir -p $$(@D)
	$$(call run_views,check_lef_view,$(2),$(VIEWS)/$(1)/log/check_lef.log,VIEW_LEF=$$< VIEW_DUMP=$$(@D)/lef.dump)
	$(CHECK) lef --dump $$(@D)/lef.dump --def $(2)/final/$(TOP).def --report $$@.new
	sed -e '/^  PIN clk$$$$/,/^  END clk$$$$/s/^\( *RECT \).*/\10 100 0.485 100.14 ;/' \
	  -e '/^  PIN VDD$$$$/,/^  END VDD$$$$/s/LAYER met5 ;/LAYER met4 ;/' $$< > $$(@D)/bad.lef
	$$(call run_views,check_lef_view,$(2),$(VIEWS)/$(1)/log/check_bad_lef.log,VIEW_LEF=$$(@D)/bad.lef VIEW_DUMP=$$(@D)/bad_lef.dump)
	! $(CHECK) lef --dump $$(@D)/bad_lef.dump --def $(2)/final/$(TOP).def --report $$(@D)/bad_lef.txt > /dev/null
	grep 'FAIL  pin layers and edges: 2 differ: VDD .*clk (met2 west against met2 south)' $$(@D)/bad_lef.txt
	grep 'FAIL  supply VDD' $$(@D)/bad_lef.txt
	$$(call run_views,check_lef_view,$(2),$(VIEWS)/$(1)/log/check_raw_lef.log,VIEW_LEF=$(VIEWS)/$(1)/raw/$(TOP).lef \
	  VIEW_DUMP=$$(@D)/raw_lef.dump)
	! $(CHECK) lef --dump $$(@D)/raw_lef.dump --def $(2)/final/$(TOP).def --report $$(@D)/raw_lef.txt > /dev/null
	grep 'FAIL  pins clear of obstructions: [1-9][0-9]* pins under obstructions' $$(@D)/raw_lef.txt
	mv $$@.new $$@

# a scratch top routed to every signal pin of the abstract, once for each offset of the top pins along the
# edge; the check must fail on the abstract before the pins were cut out, where the router leaves spacing
# violations against the obstructions at the pins, and on a route with one net's wires taken out
$(VIEWS)/$(1)/route/%/routed.def: $(VIEWS)/$(1)/$(TOP).lef flow/check_route_view.tcl $(SCRIPTS)
	$$(call run_views,check_route_view,$(2),$(VIEWS)/$(1)/log/route_$$*.log,VIEW_LEF=$$< VIEW_ROUTE=$$(@D) \
	  VIEW_OFFSET=$$*)
$(VIEWS)/$(1)/raw_route/%/routed.def: $(VIEWS)/$(1)/raw/$(TOP).lef flow/check_route_view.tcl $(SCRIPTS)
	$$(call run_views,check_route_view,$(2),$(VIEWS)/$(1)/log/raw_route_$$*.log,VIEW_LEF=$$< VIEW_ROUTE=$$(@D) \
	  VIEW_OFFSET=$$*)

$(VIEWS)/$(1)/check/route.txt: $(foreach o,$(ROUTE_OFFSETS),$(VIEWS)/$(1)/route/$(o)/routed.def \
  $(VIEWS)/$(1)/raw_route/$(o)/routed.def) $(TECH_LEF) scripts/check_views.py
	$(CHECK) route --lef $(VIEWS)/$(1)/$(TOP).lef --tech $(TECH_LEF) --offsets $(ROUTE_OFFSETS) \
	  --route $(foreach o,$(ROUTE_OFFSETS),$(VIEWS)/$(1)/route/$(o)) --report $$@.new
	! $(CHECK) route --lef $(VIEWS)/$(1)/raw/$(TOP).lef --tech $(TECH_LEF) --offsets $(ROUTE_OFFSETS) \
	  --route $(foreach o,$(ROUTE_OFFSETS),$(VIEWS)/$(1)/raw_route/$(o)) --report $$(@D)/raw_route.txt > /dev/null
	grep 'FAIL  offset .* router violations: [1-9][0-9]*: .* inst:u_block' $$(@D)/raw_route.txt
	rm -rf $$(@D)/bad_route && cp -r $(VIEWS)/$(1)/route/$(firstword $(ROUTE_OFFSETS)) $$(@D)/bad_route
	sed -i '/^    - dm_first (/,/;$$$$/{/^    - dm_first (/!d;s/$$$$/ ;/}' $$(@D)/bad_route/routed.def
	! $(CHECK) route --lef $(VIEWS)/$(1)/$(TOP).lef --tech $(TECH_LEF) --offsets $(firstword $(ROUTE_OFFSETS)) \
	  --route $$(@D)/bad_route --report $$(@D)/bad_route.txt > /dev/null
	grep 'FAIL  offset .* pins reached by wire: 2 unconnected: dm_first block, dm_first top' $$(@D)/bad_route.txt
	grep 'FAIL  offset .* nets joined pin to pin: 1 in pieces: dm_first' $$(@D)/bad_route.txt
	mv $$@.new $$@

# each model against the flat layout at its corner, port by port under the same port constraints
$(VIEWS)/$(1)/check/%.flat.slacks: $(2)/final/$(TOP).odb $(VIEWS)/$(1)/$(TOP).%.spef $(sort $(PORTS_SDC) $(5)) \
  flow/check_model_view.tcl $(SCRIPTS)
	$$(call run_views,check_model_view,$(2),$(VIEWS)/$(1)/log/check_$$*_flat.log,VIEWS_OUT=$(VIEWS)/$(1) \
	  VIEW_CORNER=$$* VIEW_SIDE=flat VIEW_PORTS_SDC=$(5))
$(VIEWS)/$(1)/check/%.model.slacks: $(VIEWS)/$(1)/$(TOP)_%.lib $(VIEWS)/$(1)/$(TOP).v $(sort $(PORTS_SDC) $(5)) \
  flow/check_model_view.tcl $(SCRIPTS)
	$$(call run_views,check_model_view,$(2),$(VIEWS)/$(1)/log/check_$$*_model.log,VIEWS_OUT=$(VIEWS)/$(1) \
	  VIEW_CORNER=$$* VIEW_SIDE=model VIEW_PORTS_SDC=$(5))

# the check must fail on the fast model compared with the slow layout
$(VIEWS)/$(1)/check/models.txt: $(foreach c,$(VIEW_CORNERS),$(VIEWS)/$(1)/check/$(c).flat.slacks \
  $(VIEWS)/$(1)/check/$(c).model.slacks) scripts/check_views.py
	$(CHECK) models --corners $(VIEW_CORNERS) --flat $(foreach c,$(VIEW_CORNERS),$$(@D)/$(c).flat.slacks) \
	  --model $(foreach c,$(VIEW_CORNERS),$$(@D)/$(c).model.slacks) --tolerance $(MODEL_TOLERANCE) --report $$@.new
	! $(CHECK) models --corners ss_100C_1v60 --flat $$(@D)/ss_100C_1v60.flat.slacks \
	  --model $$(@D)/ff_n40C_1v95.model.slacks --tolerance $(MODEL_TOLERANCE) --report $$(@D)/bad_models.txt > /dev/null
	grep 'FAIL  ss_100C_1v60 model against the flat layout' $$(@D)/bad_models.txt
	mv $$@.new $$@

# the netlist timed with each written SDC alone against the flow's slack at every endpoint, and functional mode
# against the flow's final figures; the check must fail on the functional SDC without the core clock's tree
$(VIEWS)/$(1)/check/%.netlist.slacks: $(VIEWS)/$(1)/$(TOP).%.sdc $(VIEWS)/$(1)/$(TOP).v \
  $(VIEWS)/$(1)/$(TOP).ss_100C_1v60.spef flow/check_sdc_view.tcl $(SCRIPTS)
	$$(call run_views,check_sdc_view,$(2),$(VIEWS)/$(1)/log/check_$$*_sdc.log,VIEWS_OUT=$(VIEWS)/$(1) \
	  VIEW_SDC=$$< VIEW_SLACKS=$$@)

$(VIEWS)/$(1)/check/constraints.txt: $(foreach m,$(VIEW_MODES),$(VIEWS)/$(1)/check/$(m).flow.slacks \
  $(VIEWS)/$(1)/check/$(m).netlist.slacks) $(2)/final/figures.func.txt scripts/check_views.py
	$(CHECK) constraints --modes $(VIEW_MODES) --flow $(foreach m,$(VIEW_MODES),$$(@D)/$(m).flow.slacks) \
	  --netlist $(foreach m,$(VIEW_MODES),$$(@D)/$(m).netlist.slacks) --figures $(2)/final/figures.func.txt \
	  --tolerance $(SDC_TOLERANCE) --report $$@.new
	sed -e '/^set_propagated_clock \[get_clocks {clk}\]$$$$/d' $(VIEWS)/$(1)/$(TOP).func.sdc > $$(@D)/bad_func.sdc
	! cmp -s $$(@D)/bad_func.sdc $(VIEWS)/$(1)/$(TOP).func.sdc
	$$(call run_views,check_sdc_view,$(2),$(VIEWS)/$(1)/log/check_bad_sdc.log,VIEWS_OUT=$(VIEWS)/$(1) \
	  VIEW_SDC=$$(@D)/bad_func.sdc VIEW_SLACKS=$$(@D)/bad_func.netlist.slacks)
	! $(CHECK) constraints --modes func --flow $$(@D)/func.flow.slacks --netlist $$(@D)/bad_func.netlist.slacks \
	  --tolerance $(SDC_TOLERANCE) --report $$(@D)/bad_constraints.txt > /dev/null
	grep 'FAIL  func slack at every endpoint' $$(@D)/bad_constraints.txt
	mv $$@.new $$@

$(1)_CHECKS := $(foreach c,lef models constraints,$(VIEWS)/$(1)/check/$(c).txt)
endef

$(eval $(call revision,reva,build/flow,$(FLOW_SDC),$(VIEWS)/model.sdc,$(PORTS_SDC)))
$(eval $(call revision,revb,build/eco,$(FLOW_SDC),$(VIEWS)/model.sdc,$(PORTS_SDC)))
$(eval $(call revision,revc,build/revc,$(FLOW_SDC),$(VIEWS)/model.sdc,$(PORTS_SDC)))
$(eval $(call revision,compact,build/compact,$(FLOW_SDC),$(VIEWS)/model.sdc,$(PORTS_SDC)))
$(eval $(call revision,fast,build/fast,$(FAST_SDC),$(VIEWS)/fast/model.sdc,$(FAST_PORTS_SDC)))
$(eval $(call revision,low_power,build/low_power,$(FLOW_SDC),$(VIEWS)/model.sdc,$(PORTS_SDC)))
REVISIONS := reva revb revc compact fast low_power

# one configuration's views and read-back: make -f flow/views.mk views-fast check-fast
define one_revision
.PHONY: views-$(1) check-$(1)
views-$(1): $$($(1)_VIEWS)
check-$(1): $$($(1)_CHECKS) $(VIEWS)/$(1)/check/route.txt
	@for report in $$^; do echo "$$$$report: $$$$(tail -1 $$$$report)"; done
endef
$(foreach r,$(REVISIONS),$(eval $(call one_revision,$(r))))

views: $(foreach r,$(REVISIONS),$($(r)_VIEWS))

check: $(foreach r,$(REVISIONS),$($(r)_CHECKS))
	@for report in $^; do echo "$$report: $$(tail -1 $$report)"; done

views-route-check: $(foreach r,$(REVISIONS),$(VIEWS)/$(r)/check/route.txt)
	@for report in $^; do echo "$$report: $$(tail -1 $$report)"; done
