# revision C by gatesyn, laypnr and eqcheck: the patched RTL's synthesis (the reference of the proof), the spliced
# layout read into a database with its netlist, the proof and the clock report; the including make file sets
# REVC_DIR, REVC_RTL and REVC_ROUTED
$(eval $(call eco_synthesis,$(REVC_DIR),$(REVC_RTL)/files.f))
$(eval $(call eco_equiv,$(REVC_DIR),$(REVC_RTL)/files.f))
$(eval $(call eco_clocks,$(REVC_DIR)))
REVC_EQUIV_DIR := $(shell realpath -m $(REVC_DIR))/equiv

# the SRAM views of revision B's copy
$(REVC_DIR)/views/done: $(ECO_DIR)/start/done
	rm -rf $(@D) && mkdir -p $(REVC_DIR)
	cp -r $(ECO_DIR)/views $(@D)
	touch $@

$(REVC_DIR)/final/done: $(REVC_ROUTED) $(REVC_DIR)/views/done eco/revc_final.tcl flow/common.tcl tools/layout_hooks.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	cp $(REVC_ROUTED) $(@D)/ranging_detector.def
	FLOW_BUILD=$(REVC_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl REVC_DEF=$(REVC_ROUTED) \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit eco/revc_final.tcl > $(@D)/log.txt 2>&1 \
	  || { grep -E 'ERROR|Error' $(@D)/log.txt | tail -5; echo "revision C's database failed, see $(@D)/log.txt"; exit 1; }
	@grep -h '^revision C:' $(@D)/log.txt
	@touch $@

# the timing figures of revision C's layout, as the flow's final stage reports them, for the views' read-back
$(REVC_DIR)/final/figures.func.txt: $(REVC_DIR)/final/done eco/revc_figures.tcl flow/common.tcl
	FLOW_BUILD=$(REVC_DIR) FLOW_THREADS=$(ECO_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl \
	  laypnr -threads $(ECO_THREADS) -no_splash -exit eco/revc_figures.tcl > $(REVC_DIR)/final/figures.log 2>&1 \
	  || { grep -E 'ERROR|Error' $(REVC_DIR)/final/figures.log | tail -5; echo "revision C's figures failed"; exit 1; }
