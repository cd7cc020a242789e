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

# synthesis of a patched RTL with revision A's script and the revision B settings; $(1) build folder, $(2) RTL list
define eco_synthesis
$(1)/synthesis/done: $(2) tools/synth.tcl tools/synth_revb.tcl eco/synthesis.tcl flow/settings/synthesis.tcl $(ECO_SDC)
	@mkdir -p $$(@D)
	SYNTH_OUT=$$(@D) SYNTH_RTL=$(2) SYNTH_SDC=$(ECO_SDC) SYNTH_SETTINGS=eco/synthesis.tcl \
	  ENGINES=$(ECO_ENGINES) FLOW_THREADS=$(ECO_THREADS) gatesyn tools/synth_revb.tcl > $$(@D)/log.txt 2>&1 \
	  || { tail -20 $$(@D)/log.txt; echo "synthesis of $(2) failed, see $$(@D)/log.txt"; exit 1; }
	@grep -h 'FLOW-040' $$(@D)/log.txt
	@touch $$@
endef
$(eval $(call eco_synthesis,$(ECO_DIR),$(ECO_RTL)/files.f))

# the ECO on the copy of revision A's routed database
$(ECO_FINAL_DIR)/done: $(ECO_DIR)/start/done $(ECO_SYNTH_DIR)/done eco/revb.tcl flow/common.tcl tools/layout_hooks.tcl \
  $(wildcard flow/settings/*.tcl)
	@rm -rf $(@D) && mkdir -p $(@D)
	FLOW_BUILD=build/flow FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl ECO_BUILD=$(ECO_DIR) \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit eco/revb.tcl > $(@D)/log.txt 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/log.txt | tail -5; echo "ECO failed, see $(@D)/log.txt"; exit 1; }
	@grep -h '^eco: [0-9]\|^eco: worst' $(@D)/log.txt
	@touch $@

# proof of a revision's layout netlist against its patched RTL; scan_out is taken off both, and scan_en held low;
# $(1) build folder with final/ and synthesis/, $(2) RTL list; the proof runs in the folder's real path, since
# eqcheck refuses a path through a link
define eco_equiv
$(shell realpath -m $(1))/equiv/done: $(1)/final/done $(1)/synthesis/done $(2) tools/eqcheck_job.yaml flow/netlist.tcl
	@rm -rf $$(@D) && mkdir -p $$(@D)/inputs
	gatesyn ref --top ranging_detector -G ENGINES=$(ECO_ENGINES) --remove-port scan_out $(foreach l,$(ECO_EQUIV_LIBS),--lib $(l)) \
	  -o $$(@D)/inputs/reference.v $$$$(sed -e 's#//.*##' $(2)) > $$(@D)/reference.log 2>&1 \
	  || { tail -5 $$(@D)/reference.log; exit 1; }
	FLOW_BUILD=$(1) EQUIV_STAGE=final EQUIV_NETLIST=$$(@D)/inputs/netlist.v \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit flow/netlist.tcl > $$(@D)/netlist.log 2>&1 \
	  || { tail -5 $$(@D)/netlist.log; exit 1; }
	cp -r $(1)/synthesis/stages $$(@D)/inputs/stages
	sed -e 's#@TOP@#ranging_detector#g' -e "s#@LIBS@#$(ECO_EQUIV_LIB_LIST)#" \
	  -e 's#@WALL@#$(ECO_EQUIV_WALL)#' -e 's#@THREADS@#$(ECO_THREADS)#' tools/eqcheck_job.yaml > $$(@D)/job.yaml
	cd $$(@D) && eqcheck --config job.yaml > eqcheck.log 2>&1; code=$$$$?; tail -5 eqcheck.log; \
	  if [ $$$$code -ne 0 ]; then echo "eqcheck ended with $$$$code, see $$(@D)/eqcheck.log"; exit 1; fi
	@touch $$@
endef
$(eval $(call eco_equiv,$(ECO_DIR),$(ECO_RTL)/files.f))

# the clock report of a revision's layout, by revision A's script; $(1) build folder, the stem is the corner
define eco_clocks
$(1)/clocks/%.summary.txt: $(1)/final/done scripts/clock_report.tcl flow/common.tcl $(ECO_SDC)
	@mkdir -p $$(@D)
	FLOW_BUILD=$(1) FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl CLOCK_CORNER=$$* \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit scripts/clock_report.tcl > $$(@D)/$$*.log 2>&1 \
	  || { grep -E 'ERROR|Error' $$(@D)/$$*.log | tail -5; echo "clock report failed, see $$(@D)/$$*.log"; exit 1; }
endef
$(eval $(call eco_clocks,$(ECO_DIR)))
