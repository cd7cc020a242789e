# revision B by gatesyn, laypnr and eqcheck: the patched RTL's synthesis, the ECO on revision A's routed
# database, the proof of its netlist against the patched RTL and its clock report; the including make file sets
# ECO_DIR and ECO_RTL
ECO_SDC := flow/constraints/ranging_detector.sdc
ECO_THREADS ?= 4
ECO_ENGINES ?= 2
ECO_SYNTH_DIR := $(ECO_DIR)/synthesis
ECO_FINAL_DIR := $(ECO_DIR)/final
ECO_EQUIV_DIR := $(shell realpath -m $(ECO_DIR))/equiv
ECO_EQUIV_WALL ?= 3600
ECO_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
ECO_EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach s,$(ECO_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib)
eco_comma := ,
eco_space := $(eco_empty) $(eco_empty)
ECO_EQUIV_LIB_LIST = [$(subst $(eco_space),$(eco_comma)$(eco_space),$(patsubst %,'%',$(ECO_EQUIV_LIBS)))]

# synthesis of the patched RTL with revision A's script and the revision B settings
$(ECO_SYNTH_DIR)/done: $(ECO_RTL)/files.f tools/synth.tcl tools/synth_revb.tcl eco/synthesis.tcl \
  flow/settings/synthesis.tcl $(ECO_SDC)
	@mkdir -p $(@D)
	SYNTH_OUT=$(@D) SYNTH_RTL=$(ECO_RTL)/files.f SYNTH_SDC=$(ECO_SDC) SYNTH_SETTINGS=eco/synthesis.tcl \
	  ENGINES=$(ECO_ENGINES) FLOW_THREADS=$(ECO_THREADS) gatesyn tools/synth_revb.tcl > $(@D)/log.txt 2>&1 \
	  || { tail -20 $(@D)/log.txt; echo "revision B synthesis failed, see $(@D)/log.txt"; exit 1; }
	@grep -h 'FLOW-040' $(@D)/log.txt
	@touch $@

# the ECO on the copy of revision A's routed database
$(ECO_FINAL_DIR)/done: $(ECO_DIR)/start/done $(ECO_SYNTH_DIR)/done eco/revb.tcl flow/common.tcl tools/layout_hooks.tcl \
  $(wildcard flow/settings/*.tcl)
	@rm -rf $(@D) && mkdir -p $(@D)
	FLOW_BUILD=build/flow FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl ECO_BUILD=$(ECO_DIR) \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit eco/revb.tcl > $(@D)/log.txt 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/log.txt | tail -5; echo "ECO failed, see $(@D)/log.txt"; exit 1; }
	@grep -h '^eco: [0-9]\|^eco: worst' $(@D)/log.txt
	@touch $@

# proof of the ECO'd netlist against the patched RTL; scan_out is taken off both, and scan_en held low
$(ECO_EQUIV_DIR)/done: $(ECO_FINAL_DIR)/done tools/eqcheck_job.yaml flow/netlist.tcl
	@rm -rf $(ECO_EQUIV_DIR) && mkdir -p $(ECO_EQUIV_DIR)/inputs
	gatesyn ref --top ranging_detector -G ENGINES=$(ECO_ENGINES) --remove-port scan_out $(foreach l,$(ECO_EQUIV_LIBS),--lib $(l)) \
	  -o $(ECO_EQUIV_DIR)/inputs/reference.v $$(sed -e 's#//.*##' $(ECO_RTL)/files.f) > $(ECO_EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -5 $(ECO_EQUIV_DIR)/reference.log; exit 1; }
	FLOW_BUILD=$(ECO_DIR) EQUIV_STAGE=final EQUIV_NETLIST=$(ECO_EQUIV_DIR)/inputs/netlist.v \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit flow/netlist.tcl > $(ECO_EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(ECO_EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(ECO_SYNTH_DIR)/stages $(ECO_EQUIV_DIR)/inputs/stages
	sed -e 's#@TOP@#ranging_detector#g' -e "s#@LIBS@#$(ECO_EQUIV_LIB_LIST)#" \
	  -e 's#@WALL@#$(ECO_EQUIV_WALL)#' -e 's#@THREADS@#$(ECO_THREADS)#' tools/eqcheck_job.yaml > $(ECO_EQUIV_DIR)/job.yaml
	cd $(ECO_EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; code=$$?; tail -5 eqcheck.log; \
	  if [ $$code -ne 0 ]; then echo "eqcheck ended with $$code, see $(ECO_EQUIV_DIR)/eqcheck.log"; exit 1; fi
	@touch $@

# the clock report of the ECO's layout, by revision A's script; the stem is the corner
$(ECO_DIR)/clocks/%.summary.txt: $(ECO_FINAL_DIR)/done scripts/clock_report.tcl flow/common.tcl $(ECO_SDC)
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl CLOCK_CORNER=$* \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit scripts/clock_report.tcl > $(@D)/$*.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/$*.log | tail -5; echo "clock report failed, see $(@D)/$*.log"; exit 1; }
