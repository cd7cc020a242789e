# a layout's netlist, written by laypnr from its DEF, proved by eqcheck equal to a netlist of the same design register
# by register; from the project's root:
#   make -f tools/layout_equiv.mk EQUIV_DEF=layout.def EQUIV_GOLDEN=netlist.v EQUIV_OUT=folder
# EQUIV_BUILD names the build folder whose views/ holds the SRAM views
TOP := ranging_detector
EQUIV_BUILD ?= build/eco/revc
EQUIV_THREADS := 4
EQUIV_WALL := 600
EQUIV_SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
EQUIV_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $(foreach s,$(EQUIV_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(s)_TT_1p8V_25C.lib)
equiv_comma := ,
equiv_space := $(equiv_empty) $(equiv_empty)
EQUIV_LIB_LIST = [$(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(patsubst %,'%',$(EQUIV_LIBS)))]

ifeq ($(and $(EQUIV_DEF),$(EQUIV_GOLDEN),$(EQUIV_OUT)),)
$(error give EQUIV_DEF, EQUIV_GOLDEN and EQUIV_OUT)
endif

# eqcheck refuses a path through a link, so the proof runs in the folder's real path
EQUIV_REAL := $(shell realpath -m $(EQUIV_OUT))

.PHONY: layout-equiv
.DELETE_ON_ERROR:

layout-equiv: $(EQUIV_REAL)/result.txt

# exit 0 is equivalent and 1 a difference found; any other end is no answer, which fails as well
$(EQUIV_REAL)/result.txt: $(EQUIV_DEF) $(EQUIV_GOLDEN) flow/layout_netlist.tcl flow/common.tcl tools/eqcheck_layout.yaml
	@rm -rf $(@D) && mkdir -p $(@D)/inputs
	cp $(EQUIV_GOLDEN) $(@D)/inputs/golden.v
	FLOW_BUILD=$(EQUIV_BUILD) FLOW_THREADS=$(EQUIV_THREADS) EQUIV_DEF=$(EQUIV_DEF) EQUIV_NETLIST=$(@D)/inputs/netlist.v \
	  laypnr -threads $(EQUIV_THREADS) -no_splash -exit flow/layout_netlist.tcl > $(@D)/netlist.log 2>&1 \
	  || { tail -5 $(@D)/netlist.log; echo "the netlist of $(EQUIV_DEF) failed, see $(@D)/netlist.log"; exit 1; }
	sed -e 's#@TOP@#$(TOP)#g' -e "s#@LIBS@#$(EQUIV_LIB_LIST)#" \
	  -e 's#@WALL@#$(EQUIV_WALL)#' -e 's#@THREADS@#$(EQUIV_THREADS)#' tools/eqcheck_layout.yaml > $(@D)/job.yaml
	cd $(@D) && /usr/bin/time -f 'wall %e s, peak %M kB' -o time.txt eqcheck --config job.yaml > eqcheck.log 2>&1; \
	  code=$$?; grep -h 'Verdict' $(@D)/eqcheck.log; cat $(@D)/time.txt; \
	  case $$code in 0) echo 'proof: equivalent' ;; 1) echo 'proof: not equivalent' ;; *) echo "proof: no answer ($$code)" ;; esac \
	  > $(@D)/proof.txt; cat $(@D)/proof.txt; [ $$code -eq 0 ] || { echo "see $(@D)/eqcheck.log"; exit 1; }
	mv $(@D)/proof.txt $@
