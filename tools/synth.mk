# synthesis by gatesyn; $(1) output folder, $(2) engines
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

define run_synthesis
	@mkdir -p $(1)
	SYNTH_OUT=$(1) SYNTH_RTL=$(FLOW_RTL) SYNTH_SDC=$(FLOW_SDC) ENGINES=$(2) FLOW_THREADS=$(FLOW_THREADS) \
	  gatesyn tools/synth.tcl > $(1)/log.txt 2>&1 \
	  || { tail -20 $(1)/log.txt; echo "synthesis failed, see $(1)/log.txt"; exit 1; }
	@grep -h 'FLOW-040' $(1)/log.txt
endef
