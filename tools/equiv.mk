# proof of the last layout netlist against the RTL by eqcheck; gatesyn writes the reference
comma := ,
empty :=
space := $(empty) $(empty)
EQUIV_DIR := $(shell realpath -m $(FLOW_BUILD))/equiv
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach s,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib)
EQUIV_LIB_LIST = [$(subst $(space),$(comma)$(space),$(patsubst %,'%',$(EQUIV_LIBS)))]
EQUIV_STAGE ?= scan_stitch
EQUIV_WALL ?= 3600

equiv: $(FLOW_BUILD)/$(EQUIV_STAGE)/done
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/inputs
	gatesyn ref --top $(TOP) -G ENGINES=$(ENGINES) --remove-port scan_out $(foreach l,$(EQUIV_LIBS),--lib $(l)) \
	  -o $(EQUIV_DIR)/inputs/reference.v $$(sed -e 's#//.*##' $(FLOW_RTL)) > $(EQUIV_DIR)/reference.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/reference.log; exit 1; }
	FLOW_BUILD=$(FLOW_BUILD) EQUIV_STAGE=$(EQUIV_STAGE) EQUIV_NETLIST=$(EQUIV_DIR)/inputs/netlist.v \
	  laypnr -threads $(FLOW_THREADS) -no_splash -exit flow/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	  || { tail -5 $(EQUIV_DIR)/netlist.log; exit 1; }
	cp -r $(FLOW_BUILD)/synthesis/stages $(EQUIV_DIR)/inputs/stages
	sed -e 's#@TOP@#$(TOP)#g' -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" \
	  -e 's#@WALL@#$(EQUIV_WALL)#' -e 's#@THREADS@#$(FLOW_THREADS)#' tools/eqcheck_job.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; code=$$?; tail -5 eqcheck.log; \
	  if [ $$code -ne 0 ]; then echo "eqcheck ended with $$code, see $(EQUIV_DIR)/eqcheck.log"; exit 1; fi
