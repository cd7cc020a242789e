# from the project's root: make -f flow/Makefile TARGET
FLOW_BUILD ?= build/flow
FLOW_RTL ?= rtl/files.f
BASE_SDC := flow/constraints/ranging_detector.sdc
# a grade's constraints, which read the base file
FLOW_SDC ?= $(BASE_SDC)
export FLOW_SDC
FLOW_THREADS ?= 8
# a drop-in's pins, copied from the floorplan of the layout that it replaces
FLOW_PINS ?=
export FLOW_PINS
# a derivative's settings folder, read after flow/settings stage by stage
FLOW_VARIANT ?=
export FLOW_VARIANT
variant_settings = $(if $(FLOW_VARIANT),$(wildcard $(foreach s,$(1),$(FLOW_VARIANT)/$(s).tcl)))
CHECK_SETTINGS := --settings flow/settings $(if $(FLOW_VARIANT),--settings $(FLOW_VARIANT))
ENGINES ?= 2
TOP := ranging_detector
B := $(FLOW_BUILD)

include tools/synth.mk
include tools/pnr.mk
include tools/equiv.mk

KIT := $(PDK_ROOT)/sky130A/libs.ref
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
RTL_SOURCES = $(shell sed -e 's#//.*##' $(FLOW_RTL))
COMMON := flow/common.tcl $(sort $(BASE_SDC) $(FLOW_SDC)) /opt/signoff/sdc.tcl $(PNR_HOOKS)

.PHONY: synthesis floorplan grid scan_swap global_place spares scan_stitch place timing classes channels clock_tree global_route route_repair \
  detailed_route antenna fill final gds clocks route pictures picture counts check check-bad equiv ci-layout FORCE
.DELETE_ON_ERROR:

synthesis: $(B)/synthesis/done
floorplan: $(B)/floorplan/done
grid: $(B)/grid/done
scan_swap: $(B)/scan_swap/done
global_place: $(B)/global_place/done
spares: $(B)/spares/done
scan_stitch: $(B)/scan_stitch/done
place: $(B)/legal_place/done
timing: $(B)/placed_timing/done
channels: $(B)/channels/done
check: $(B)/check/done
clock_tree: $(B)/clock_tree/done
global_route: $(B)/global_route/done
route_repair: $(B)/route_repair/done
detailed_route: $(B)/detailed_route/done
antenna: $(B)/antenna/done
fill: $(B)/fill/done
final: $(B)/final/done
gds: $(B)/final/$(TOP).gds
clocks: $(B)/clocks/done
route: gds clocks

# a stage runs again only when the content of its inputs changes: each stamp holds their hash, and is
# rewritten only when that hash changes
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# synthesis; a derivative's settings may add constraints that synthesis alone reads
SYNTH_VARIANT = $(if $(call variant_settings,synthesis),$(call variant_settings,synthesis) flow/settings/timing.tcl flow/constraints/tracker_margin.sdc)
$(B)/stamps/synthesis: FORCE
	$(call stamp,$(FLOW_RTL) $(RTL_SOURCES) tools/synth.tcl flow/settings/synthesis.tcl $(SYNTH_VARIANT) $(sort $(BASE_SDC) $(FLOW_SDC)) /opt/signoff/sdc.tcl,$(SYNTH_VERSION) $(ENGINES))
$(B)/synthesis/done: $(B)/stamps/synthesis
	$(call run_synthesis,$(B)/synthesis,$(ENGINES))
	@sha256sum $(B)/synthesis/$(TOP).v > $(B)/synthesis/done.hash
	@touch $@

# both engine counts, once
counts: $(B)/synthesis/done
	$(call run_synthesis,$(B)/synthesis_engines1,1)

# SRAM views without the 0.04 ns slew limit on their inputs, which no cell meets, and LEFs whose input pins carry
# an antenna gate area, which the kit's lack, so that the router protects the nets into them
SRAM_ANTENNA_AREA := 0.06
$(B)/stamps/views: FORCE
	$(call stamp,$(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib $(KIT)/sky130_sram_macros/lef/$(s).lef),views $(SRAM_ANTENNA_AREA))
$(B)/views/done: $(B)/stamps/views
	@mkdir -p $(@D)
	for s in $(SRAMS); do \
	  sed -e '/max_transition *: *0.04 *;/d' $(KIT)/sky130_sram_macros/lib/$${s}_TT_1p8V_25C.lib > $(@D)/$$s.lib; \
	  sed -e 's/^\( *\)DIRECTION INPUT ;/&\n\1ANTENNAGATEAREA $(SRAM_ANTENNA_AREA) ;/' \
	    $(KIT)/sky130_sram_macros/lef/$$s.lef > $(@D)/$$s.lef; done
	@touch $@

# layout stages; $(1) stage, $(2) the stage before, $(3) settings
define layout_stage
$(B)/stamps/$(1): $(B)/$(2)/done $(B)/views/done FORCE
	$$(call stamp,$(B)/$(2)/done.hash $(B)/views/*.lib $(B)/views/*.lef $(COMMON) flow/$(1).tcl $(foreach s,$(3),flow/settings/$(s).tcl) $(call variant_settings,$(3)) $(if $(filter floorplan,$(1)),$(FLOW_PINS)),$(PNR_VERSION))
$(B)/$(1)/done: $(B)/stamps/$(1)
	$$(call run_layout,$(1),$(B)/$(1)/log.txt)
	@sha256sum $(B)/$(1)/$(TOP).def > $(B)/$(1)/done.hash
	@touch $$@
endef

$(eval $(call layout_stage,floorplan,synthesis,floorplan grid))
$(eval $(call layout_stage,grid,floorplan,grid))
$(eval $(call layout_stage,scan_swap,grid,scan))
$(eval $(call layout_stage,global_place,scan_swap,floorplan place))
$(eval $(call layout_stage,spares,global_place,floorplan scan spares))
$(eval $(call layout_stage,scan_stitch,spares,scan))
$(eval $(call layout_stage,legal_place,scan_stitch,floorplan place))
$(eval $(call layout_stage,clock_tree,legal_place,floorplan place clock_tree timing))
$(eval $(call layout_stage,global_route,clock_tree,floorplan clock_tree route timing))
$(eval $(call layout_stage,route_repair,global_route,floorplan place clock_tree route timing))
$(eval $(call layout_stage,detailed_route,route_repair,floorplan clock_tree route))
$(eval $(call layout_stage,antenna,detailed_route,floorplan clock_tree route))
$(eval $(call layout_stage,fill,antenna,route))
$(eval $(call layout_stage,final,fill,floorplan timing route))

# placed timing in both modes
$(B)/stamps/placed_timing: $(B)/legal_place/done FORCE
	$(call stamp,$(B)/legal_place/done.hash $(B)/views/*.lib $(COMMON) flow/placed_timing.tcl flow/settings/timing.tcl flow/settings/floorplan.tcl $(call variant_settings,timing floorplan),$(PNR_VERSION))
$(B)/placed_timing/done: $(B)/stamps/placed_timing
	$(call run_layout,placed_timing,$(B)/placed_timing/func.log,TIMING_MODE=func)
	$(call run_layout,placed_timing,$(B)/placed_timing/shift.log,TIMING_MODE=shift)
	@cat $(B)/placed_timing/*.summary.txt
	@touch $@

# failing and nearly failing endpoints by path class, with the tracker loop by its endpoint groups, at placement
# or at a later stage
CLASSES_STAGE ?= legal_place
$(B)/path_classes/$(CLASSES_STAGE).done: $(B)/$(CLASSES_STAGE)/done flow/path_classes.tcl $(COMMON)
	$(call run_layout,path_classes,$(B)/path_classes/$(CLASSES_STAGE).log,CLASSES_STAGE=$(CLASSES_STAGE))
	@touch $@
classes: $(B)/path_classes/$(CLASSES_STAGE).done

# each face channel's met1 and met3 use in a global route of the clock tree stage's database, overflow allowed,
# against the tracks that its height holds
$(B)/channels/done: $(B)/clock_tree/done flow/channel_use.tcl
	$(call run_layout,channel_use,$(B)/channels/log.txt)
	@cat $(B)/channels/channels.txt
	@touch $@

# floorplan and scan targets held against the placed design
$(B)/check/done: $(B)/legal_place/done scripts/check_floorplan.py $(wildcard flow/settings/*.tcl $(FLOW_VARIANT)/*.tcl)
	@mkdir -p $(@D)
	python3 scripts/check_floorplan.py --def $(B)/legal_place/$(TOP).def --floorplan $(B)/floorplan/$(TOP).def \
	  $(CHECK_SETTINGS) --chains $(B)/scan_stitch/chains.txt --report $(@D)/report.txt
	@touch $@

# the check must fail on a west macro turned the wrong way, a tap moved into the keep-out, a layout without the
# face channels' spare clusters, and a floorplan whose netlist lacks 3,000 cells, which starts below 45%; and its scan
# chain rules must fail on chain 0 with a single inverter at each end, and on nothing else
check-bad: $(B)/legal_place/done
	@mkdir -p $(B)/check
	sed -e '/ u_sum_bank0.u_macro sky130_sram/s/) FN ;/) N ;/' \
	  -e '0,/\(TAP_TAPCELL_ROW_0_[0-9]* .* FIXED\) ( [0-9]* [0-9]* )/s//\1 ( 2000000 2400000 )/' \
	  -e '/^ *- spare_channel_[0-9a-z_]* sky130_fd_sc_hd__/d' \
	  $(B)/legal_place/$(TOP).def > $(B)/check/bad.def
	awk '/^COMPONENTS/ {inside = 1} inside && /^ *- .*sky130_fd_sc_hd__/ && !/tapvpwrvgnd/ && dropped < 3000 {dropped++; next} {print}' \
	  $(B)/floorplan/$(TOP).def > $(B)/check/bad_floorplan.def
	! python3 scripts/check_floorplan.py --def $(B)/check/bad.def --floorplan $(B)/check/bad_floorplan.def \
	  $(CHECK_SETTINGS) --chains $(B)/scan_stitch/chains.txt --report $(B)/check/bad.txt > /dev/null
	grep 'FAIL  macro u_sum_bank0' $(B)/check/bad.txt
	grep 'FAIL  keep-out empty' $(B)/check/bad.txt
	grep 'FAIL  starting utilization' $(B)/check/bad.txt
	grep 'FAIL  spare clusters in face channels: none in' $(B)/check/bad.txt
	awk -f scripts/invert_scan_ends.awk $(B)/legal_place/$(TOP).def $(B)/legal_place/$(TOP).def > $(B)/check/bad_scan.def
	! python3 scripts/check_floorplan.py --def $(B)/check/bad_scan.def --floorplan $(B)/floorplan/$(TOP).def \
	  $(CHECK_SETTINGS) --chains $(B)/scan_stitch/chains.txt --report $(B)/check/bad_scan.txt > /dev/null
	grep -x 'FAIL  chain 0: scan_in does not reach the first flop; scan_out is not driven from the last flop' $(B)/check/bad_scan.txt
	test "$$(grep -c '^FAIL' $(B)/check/bad_scan.txt)" = 1

# the layout streamed with the cells' and SRAMs' own GDS
GDS_INPUTS := $(FLOW_HOME)/platforms/sky130hd/gds/sky130_fd_sc_hd.gds \
  $(foreach s,$(SRAMS),$(KIT)/sky130_sram_macros/gds/$(s).gds)
$(B)/final/$(TOP).gds: $(B)/final/done flow/stream.py
	klayout -zz -r flow/stream.py -rd layout_def=$(B)/final/$(TOP).def -rd out=$@ \
	  -rd lefs="$(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach s,$(SRAMS),$(abspath $(B))/views/$(s).lef)" \
	  -rd gds="$(GDS_INPUTS)" -rd tech=$(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt > $(B)/final/stream.log 2>&1 \
	  || { tail -5 $(B)/final/stream.log; exit 1; }
	@tail -3 $(B)/final/stream.log

# clock skew and insertion delay of each clock at each corner
CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
$(B)/clocks/%.summary.txt: $(B)/final/done scripts/clock_report.tcl $(COMMON)
	$(call run_clock_report,$*,$(B)/clocks/$*.log)
$(B)/clocks/done: $(foreach c,$(CLOCK_CORNERS),$(B)/clocks/$(c).summary.txt)
	@cat $^
	@touch $@

# the routed layout for the README, and the congestion of the global routes
pictures: doc/layout_routed.png runs/congestion.png
doc/layout_routed.png: $(B)/final/done flow/picture.tcl
	PICTURE_DEF=$(B)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=4.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(B)/picture_routed.log 2>&1 \
	  || { tail -5 $(B)/picture_routed.log; exit 1; }
runs/congestion.png: $(B)/global_route/done flow/congestion_picture.tcl flow/settings/route.tcl
	PICTURE_DEF=$(B)/global_route/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=6 FLOW_BUILD=$(FLOW_BUILD) \
	  QT_QPA_PLATFORM=offscreen openroad -threads $(FLOW_THREADS) -no_splash -exit flow/congestion_picture.tcl \
	  > $(B)/picture_congestion.log 2>&1 || { tail -5 $(B)/picture_congestion.log; exit 1; }

# the placed layout for the README
picture: $(B)/legal_place/done
	PICTURE_DEF=$(B)/legal_place/$(TOP).def PICTURE_PNG=doc/layout_placed.png PICTURE_RESOLUTION=2 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(B)/picture.log 2>&1 \
	  || { tail -5 $(B)/picture.log; exit 1; }

# what CI runs: the flow through global placement and the stitched chains, and the proof of that netlist
ci-layout: $(B)/scan_stitch/done equiv

FORCE:
