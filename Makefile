# ranging detector: model, testbench, layout and sign-off, from the repository root
SHELL := /bin/bash
TOP := ranging_detector
SIGNOFF_CONFIG := signoff/$(TOP).toml
FLOW := $(MAKE) --no-print-directory -f flow/Makefile

include tools/sim.mk

.PHONY: test model cases cases-check sim sim-four-state cycle-match back-end-units signoff-function signoff-early \
  layout place placed-check picture synthesis counts equiv signoff clean eco-rtl sim-revb cycle-match-revb \
  eco-rtl-revc sim-revc sim-four-state-revc cycle-match-revc sim-revb-on-revc \
  eco eco-files signoff-revb-eco \
  scan-flush reset-xcheck routed-check

# what CI runs on every landing
test: model cases-check sim cycle-match back-end-units sim-revb sim-revc sim-revb-on-revc signoff-function layout equiv signoff-early placed-check \
  compact-layout compact-equiv compact-early busy-time-bad fast-sim fast-cycle-match fast-busy fast-layout fast-equiv \
  fast-early fast-units fast-units-four-state fast-survivors fast-survivors-probed low-power-sim low-power-cycle-match \
  low-power-busy trace-compare trace-compare-bad port-busy low-power-gate-check low-power-gate-check-bad low-power-layout \
  low-power-equiv low-power-early

# reference model
model:
	python3 model/test_model.py

# the committed cases equal what their generator writes now
cases:
	python3 model/gen_cases.py
	python3 model/gen_cases.py --revision B --out tests/cases/revb
	python3 model/gen_cases.py --revision C --out tests/cases/revc
	python3 model/gen_cases.py --revision C --grade fast --out tests/cases/fast
	python3 model/gen_twiddle.py

# revision C's ten cases keep revision B's stimulus, and only read expectations and reports may differ. The
# faster grade's cases keep every record and report of revision C's and add zones after them. Each comparison
# must fail on a copy with one subcarrier changed.
cases-check:
	rm -rf build/cases && mkdir -p build/cases
	python3 model/gen_cases.py --out build/cases > build/cases/log.txt
	python3 model/gen_cases.py --revision B --out build/cases/revb > build/cases/log_revb.txt
	python3 model/gen_cases.py --revision C --out build/cases/revc > build/cases/log_revc.txt
	python3 model/gen_cases.py --revision C --grade fast --out build/cases/fast > build/cases/log_fast.txt
	diff -r tests/cases build/cases --exclude 'log*.txt'
	python3 model/gen_twiddle.py --output build/cases/twiddle_rom.sv
	cmp rtl/twiddle_rom.sv build/cases/twiddle_rom.sv
	python3 model/compare_revisions.py tests/cases/revb tests/cases/revc --labels B C
	cp -r tests/cases/revc build/cases/bad
	awk '!done && substr($$0, 9, 2) == "01" { $$0 = substr($$0, 1, 31) (substr($$0, 32) == "0" ? "1" : "0"); done = 1 } 1' \
	  tests/cases/revc/kinds/stim.mem > build/cases/bad/kinds/stim.mem
	! python3 model/compare_revisions.py tests/cases/revb build/cases/bad --labels B C > build/cases/bad/log.txt
	grep -q 'FAIL kinds: stimulus record [0-9]* differs beyond a read expectation (opcode 0x01' build/cases/bad/log.txt
	python3 model/check_grade_cases.py tests/cases/revc tests/cases/fast
	cp -r tests/cases/fast build/cases/bad_fast
	awk '!done && substr($$0, 9, 2) == "01" { $$0 = substr($$0, 1, 31) (substr($$0, 32) == "0" ? "1" : "0"); done = 1 } 1' \
	  tests/cases/fast/kinds/stim.mem > build/cases/bad_fast/kinds/stim.mem
	! python3 model/check_grade_cases.py tests/cases/revc build/cases/bad_fast > build/cases/bad_fast/log.txt
	grep -q 'FAIL kinds: stimulus record [0-9]* of the base is not kept' build/cases/bad_fast/log.txt

# testbench
sim: sim-runs

sim-four-state: sim-four-state-runs

cycle-match: sim-cycle-match

# the back end's unit benches against the model, and a bounded proof of ten cycles that both tracker forms keep
# the same list
back-end-units:
	bash tests/unit/run_back_end.sh

# sign-off's function group on the sources
signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants

# layout through legal placement, with the floorplan and scan targets held to the settings
layout:
	$(FLOW) place

place: layout

synthesis:
	$(FLOW) synthesis

counts:
	$(FLOW) counts

equiv:
	$(FLOW) equiv

placed-check:
	$(FLOW) check check-bad

picture:
	$(FLOW) picture

signoff-early: layout
	signoff run $(SIGNOFF_CONFIG) --early build/flow/legal_place/$(TOP).def

# the routed netlist: every scan chain flushed end to end, and no unknown control output after the resets
scan-flush: gate-scan-flush gate-scan-flush-bad

reset-xcheck: gate-reset-xcheck gate-reset-xcheck-bad

# the floorplan and scan targets on the routed layout: the keep-out free of signal wires too, and
# signals on met1 to met4; the check must fail on a wire moved into the keep-out and one lifted to met5
ROUTED_DEF := build/flow/final/$(TOP).def
ROUTED_CHAINS := build/flow/scan_stitch/chains.txt
ROUTED_DIR := build/check_routed
SPARES_IN_USE := 0
ROUTED_SETTINGS := --settings flow/settings
ROUTED_FLOORPLAN := build/flow/floorplan/$(TOP).def
ROUTED_CHECK = python3 scripts/check_floorplan.py $(ROUTED_SETTINGS) --chains $(ROUTED_CHAINS) --routed \
  --floorplan $(ROUTED_FLOORPLAN) --spares-in-use $(SPARES_IN_USE)

.PHONY: release routed-layout-check signoff-reva signoff-revb eco-checks eco-layout-checks eco-clock-check \
  eco-clock-check-bad eco-frozen-except-bad

routed-check:
	$(FLOW) final
	$(MAKE) --no-print-directory routed-layout-check

routed-layout-check:
	@mkdir -p $(ROUTED_DIR)
	$(ROUTED_CHECK) --def $(ROUTED_DEF) --report $(ROUTED_DIR)/report.txt
	sed -e '0,/+ ROUTED met3 ( [0-9]* [0-9]* ) ( [0-9]* \* )/s//+ ROUTED met3 ( 2000000 2400000 ) ( 2021160 * )/' \
	  -e '0,/NEW met4 ( [0-9]* [0-9]* ) ( \* [0-9]* )/s//NEW met5 ( 1000000 1000000 ) ( * 1010000 )/' \
	  $(ROUTED_DEF) > $(ROUTED_DIR)/bad.def
	! $(ROUTED_CHECK) --def $(ROUTED_DIR)/bad.def --report $(ROUTED_DIR)/bad.txt > /dev/null
	grep 'FAIL  keep-out empty: .* 1 signal wires' $(ROUTED_DIR)/bad.txt
	grep 'FAIL  signal wires: .* met5' $(ROUTED_DIR)/bad.txt

# the whole sign-off of the three revisions, the compact derivative, the faster grade and the low-power derivative,
# one after the other, each after its own checks; a failed verdict stops none of the others, and the target fails
# if any did. A release run adds the release bars, then writes every configuration's hand-off views from the same
# build and reads them back.
release:
	status=0; \
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory views views-check || { echo "views failed"; status=1; }; \
	exit $$status

signoff:
	status=0; for level in reva revb revc compact fast low-power; do \
	  $(MAKE) --no-print-directory signoff-$$level SIGNOFF_FLAGS=$(SIGNOFF_FLAGS) || { echo "signoff-$$level failed"; status=1; }; \
	done; exit $$status

signoff-reva:
	$(FLOW) route
	$(MAKE) --no-print-directory scan-flush reset-xcheck routed-check
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

signoff-revb:
	$(FLOW) final clocks
	$(MAKE) --no-print-directory eco-checks
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# revision B: the frozen RTL with eco/revb.patch applied to a copy, and its cases
ECO_DIR := build/eco
ECO_RTL := $(ECO_DIR)/rtl
ECO_CASES := tests/cases/revb
ECO_SIM := $(MAKE) --no-print-directory SIM_DIR=$(ECO_DIR)/tb SIM_RTL=$(ECO_RTL)/files.f SIM_CASES=$(ECO_CASES)

eco-rtl: $(ECO_RTL)/files.f

$(ECO_RTL)/files.f: eco/revb.patch $(wildcard rtl/*.sv rtl/*.f rtl/base/*.sv)
	rm -rf $(ECO_RTL) && mkdir -p $(ECO_DIR)
	cp -r rtl $(ECO_RTL)
	patch -p1 -d $(ECO_DIR) --fuzz=0 --no-backup-if-mismatch --quiet < eco/revb.patch
	sed -i 's#^rtl/#$(ECO_RTL)/#' $(ECO_RTL)/files.f $(ECO_RTL)/back_end.f

# the runs of the revision B design file, which must name every case
$(ECO_DIR)/runs.txt: designs/ranging_detector_revb.json
	@mkdir -p $(ECO_DIR)
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' $< > $@
	@for case in $(notdir $(patsubst %/stim.mem,%,$(wildcard $(ECO_CASES)/*/stim.mem))); do \
	  grep -q -- "+case=$$case\( \|$$\)" $@ || { echo "$< runs no +case=$$case"; rm -f $@; exit 1; }; \
	done

sim-revb: eco-rtl $(ECO_DIR)/runs.txt
	$(ECO_SIM) SIM_RUNS=$(ECO_DIR)/runs.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(ECO_CASES)" sim-runs

cycle-match-revb: eco-rtl
	$(ECO_SIM) SIM_TRACKER=$(ECO_RTL)/peak_tracker.sv SIM_TRACKER_BASE=$(ECO_RTL)/base/peak_tracker.sv sim-cycle-match

# revision C: revision B's patched copy with eco/revc.patch applied, and its cases
REVC_DIR := $(ECO_DIR)/revc
REVC_RTL := $(REVC_DIR)/rtl
REVC_CASES := tests/cases/revc
REVC_SIM := $(MAKE) --no-print-directory SIM_DIR=$(REVC_DIR)/tb SIM_RTL=$(REVC_RTL)/files.f SIM_CASES=$(REVC_CASES)

eco-rtl-revc: $(REVC_RTL)/files.f

$(REVC_RTL)/files.f: $(ECO_RTL)/files.f eco/revc.patch
	rm -rf $(REVC_RTL) && mkdir -p $(REVC_DIR)
	cp -r $(ECO_RTL) $(REVC_RTL)
	patch -p1 -d $(REVC_DIR) --fuzz=0 --no-backup-if-mismatch --quiet < eco/revc.patch
	sed -i 's#^$(ECO_RTL)/#$(REVC_RTL)/#' $(REVC_RTL)/files.f $(REVC_RTL)/back_end.f

$(REVC_DIR)/runs.txt: designs/ranging_detector_revc.json
	@mkdir -p $(REVC_DIR)
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' $< > $@
	@for case in $(notdir $(patsubst %/stim.mem,%,$(wildcard $(REVC_CASES)/*/stim.mem))); do \
	  grep -q -- "+case=$$case\( \|$$\)" $@ || { echo "$< runs no +case=$$case"; rm -f $@; exit 1; }; \
	done

# the design file's runs and the collided case at phase 1 and with the reset synchronizers bypassed, which
# sign-off's limit of twelve runs leaves out
$(REVC_DIR)/runs_all.txt: $(REVC_DIR)/runs.txt Makefile
	cp $< $@.new
	echo "+case=collided +phase=1 +cases=$(REVC_CASES)" >> $@.new
	echo "+case=collided +scan_mode +cases=$(REVC_CASES)" >> $@.new
	mv $@.new $@

sim-revc: eco-rtl-revc $(REVC_DIR)/runs_all.txt
	$(REVC_SIM) SIM_RUNS=$(REVC_DIR)/runs_all.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(REVC_CASES)" sim-runs

sim-four-state-revc: eco-rtl-revc $(REVC_DIR)/runs_all.txt
	$(REVC_SIM) SIM_RUNS=$(REVC_DIR)/runs_all.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(REVC_CASES)" \
	  sim-four-state-runs

cycle-match-revc: eco-rtl-revc
	$(REVC_SIM) SIM_TRACKER=$(REVC_RTL)/peak_tracker.sv SIM_TRACKER_BASE=$(REVC_RTL)/base/peak_tracker.sv sim-cycle-match

# revision B's ten cases, as they are, on revision C's RTL. All pass but the preamble case, which must stop at
# its strobe check's read of IRQ_ENABLE with only bit 4 differing, because it writes 1 to that reserved bit.
# The judgement must fail on a copy of the rows with one pass turned into a failure.
REVB_ON_REVC := $(REVC_DIR)/revb_cases
REVB_ON_REVC_JUDGE = rows=$$(grep -c . $(REVB_ON_REVC)/runs.txt); \
  passed=$$(grep -c '^+case=.* pass  *cpu' $(1)); \
  pair=$$(grep -A 1 '^+case=preamble .* FAIL  *cpu' $(1) | sed -n \
    's/^ *BENCH FAIL cycle [0-9]*: read of 000c from cycle [0-9]* gave \([0-9a-f]\{8\}\), expected \([0-9a-f]\{8\}\) under mask ffffffff$$/\1 \2/p'); \
  set -- $$pair; \
  if [ $$rows -gt 1 ] && [ $$passed -eq $$((rows - 1)) ] && [ $$\# -eq 2 ] && [ $$(( 0x$$1 ^ 0x$$2 )) -eq 16 ] \
    && [ $$(( 0x$$1 & 16 )) -eq 16 ]; then \
    echo "$(1): $$passed of $$rows pass, preamble reads IRQ_ENABLE as $$1 where revision B expects $$2"; \
  else \
    echo "$(1): FAIL, $$passed of $$rows pass and the preamble case's first failure is not IRQ_ENABLE[4]"; exit 1; \
  fi

sim-revb-on-revc: eco-rtl-revc
	@mkdir -p $(REVB_ON_REVC)
	@for case in $(notdir $(patsubst %/stim.mem,%,$(wildcard $(ECO_CASES)/*/stim.mem))); do \
	  echo "+case=$$case +cases=$(ECO_CASES)"; done > $(REVB_ON_REVC)/runs.txt
	-$(REVC_SIM) SIM_RUNS=$(REVB_ON_REVC)/runs.txt sim-list > $(REVB_ON_REVC)/rows.txt 2>&1
	@grep -v '^make' $(REVB_ON_REVC)/rows.txt
	@$(call REVB_ON_REVC_JUDGE,$(REVB_ON_REVC)/rows.txt)
	@sed '0,/ pass  *cpu/s// FAIL  cpu/' $(REVB_ON_REVC)/rows.txt > $(REVB_ON_REVC)/rows_bad.txt
	@! ( $(call REVB_ON_REVC_JUDGE,$(REVB_ON_REVC)/rows_bad.txt) ) > $(REVB_ON_REVC)/bad.txt
	@cat $(REVB_ON_REVC)/bad.txt

# the back end's busy time on every zone of the sustained workload, counted from the transform start to the back
# end's return to idle, against the 7,200-cycle zone spacing; the monitor must fail with its bound set to the
# measured maximum. BUSY_RTL, BUSY_DIR and BUSY_PERIOD let the faster grade run the same rules.
BUSY_RTL ?= $(REVC_RTL)/files.f
BUSY_DIR ?= $(REVC_DIR)/busy
BUSY_PERIOD ?= $(SIM_PERIOD)
BUSY_MONITOR := tests/unit/back_end_busy.sv
BUSY_RUN := +test=workload +case=sustained +cases=$(REVC_CASES)
BUSY_LOG := $(BUSY_DIR)/logs/sustained.log

.PHONY: busy-time busy-time-bad

$(BUSY_DIR)/files.f: $(BUSY_RTL) $(BUSY_MONITOR)
	@mkdir -p $(@D)
	{ cat $(BUSY_RTL); echo $(BUSY_MONITOR); } > $@

$(BUSY_DIR)/bench/bench: $(BUSY_DIR)/files.f $(wildcard $(shell cat $(BUSY_RTL) 2>/dev/null)) $(SIM_MODELS) $(SIM_BENCH) \
  tools/sim.mk
	$(call sim_verilate,$(BUSY_DIR)/files.f,$(BUSY_DIR)/bench)

busy-time busy-time-bad: SIM_PERIOD := $(BUSY_PERIOD)

busy-time: $(BUSY_DIR)/bench/bench
	@mkdir -p $(BUSY_DIR)/logs
	@( $(call sim_judge,$(BUSY_DIR)/bench/bench,$(BUSY_RUN),$(BUSY_LOG)) ); status=$$?; \
	grep -e '^back end zone ' -e '^FIGURE back_end_busy ' $(BUSY_LOG); \
	grep -q '^FIGURE back_end_busy [0-9][0-9]*$$' $(BUSY_LOG) || { echo "no FIGURE back_end_busy in $(BUSY_LOG)"; exit 1; }; \
	exit $$status

busy-time-bad: busy-time
	@bound=$$(sed -n 's/^FIGURE back_end_busy \([0-9][0-9]*\)$$/\1/p' $(BUSY_LOG)); \
	if ( $(call sim_judge,$(BUSY_DIR)/bench/bench,$(BUSY_RUN) +busy_bound=$$bound,$(BUSY_DIR)/logs/bad.log) ); then \
	  echo "the monitor passed with its bound at the measured maximum of $$bound cycles"; exit 1; fi; \
	grep -m 1 "back end busy $$bound cycles on zone [0-9]* (sequence [0-9]*), at or over the bound of $$bound$$" \
	  $(BUSY_DIR)/logs/bad.log

# the ECO on a copy of revision A's routed database: synthesis of the patched RTL, the patch, its GDS, its
# counts against the start, its proof against the patched RTL and the frozen table's exceptions
include tools/eco.mk
ECO_FINAL := $(ECO_FINAL_DIR)
ECO_PLATFORM := $(FLOW_HOME)/platforms/sky130hd
ECO_SIGNOFF_CONFIG := signoff/ranging_detector_revb.toml

eco: eco-rtl
	$(FLOW) final
	$(MAKE) --no-print-directory eco-files

eco-files: $(ECO_FINAL)/$(TOP).gds $(ECO_FINAL)/counts.txt $(ECO_EQUIV_DIR)/done $(ECO_FINAL)/frozen_except.toml

# the checks of revision B's layout that sign-off does not make, once revision A's clock report is there
eco-checks: eco-files eco-frozen-except-bad eco-clock-check eco-clock-check-bad eco-layout-checks

$(ECO_DIR)/start/done: build/flow/final/done
	rm -rf $(@D) $(ECO_DIR)/views && mkdir -p $(@D)
	cp build/flow/final/$(TOP).odb build/flow/final/$(TOP).def $(@D)/
	cp -r build/flow/views $(ECO_DIR)/views
	touch $@

$(ECO_FINAL)/$(TOP).gds: $(ECO_FINAL)/done flow/stream.py
	klayout -zz -r flow/stream.py -rd layout_def=$(ECO_FINAL)/$(TOP).def -rd out=$@ \
	  -rd lefs="$(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(ECO_SRAMS),$(abspath $(ECO_DIR))/views/$(m).lef)" \
	  -rd gds="$(ECO_PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach m,$(ECO_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)" \
	  -rd tech=$(ECO_PLATFORM)/sky130hd.lyt > $(ECO_FINAL)/stream.log 2>&1 || { tail -5 $(ECO_FINAL)/stream.log; exit 1; }
	@tail -3 $(ECO_FINAL)/stream.log

# cells added or moved may not pass 250
$(ECO_FINAL)/counts.txt: $(ECO_FINAL)/done scripts/eco_counts.py
	python3 scripts/eco_counts.py --start $(ECO_DIR)/start/$(TOP).def --final $(ECO_FINAL)/$(TOP).def --report $@.new
	mv $@.new $@

# the frozen table's exceptions, which sign-off includes from the build folder: what the ECO's record says it
# removed, added as a flop or changed, held against the counts; a record short of one removed cell must fail
$(ECO_FINAL)/frozen_except.toml: $(ECO_FINAL)/counts.txt scripts/frozen_except.py
	python3 scripts/frozen_except.py --record $(ECO_FINAL)/patch.txt --counts $(ECO_FINAL)/counts.txt --out $@

eco-frozen-except-bad: $(ECO_FINAL)/counts.txt
	@mkdir -p $(ECO_DIR)/bad_record
	sed '0,/^removed /{//d}' $(ECO_FINAL)/patch.txt > $(ECO_DIR)/bad_record/patch.txt
	! python3 scripts/frozen_except.py --record $(ECO_DIR)/bad_record/patch.txt --counts $(ECO_FINAL)/counts.txt \
	  --out $(ECO_DIR)/bad_record/frozen_except.toml > $(ECO_DIR)/bad_record/log.txt
	grep 'removed in the layouts, not in the record' $(ECO_DIR)/bad_record/log.txt

# the clock report before and after the ECO: at every corner the same sinks but one more on s_axi_aclk for each
# new flop, and every insertion figure and the spread within 10 ps; the comparison must fail on a changed spread
ECO_CLOCK_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
ECO_CLOCKS := $(foreach corner,$(ECO_CLOCK_CORNERS),$(ECO_DIR)/clocks/$(corner).summary.txt)
ECO_CLOCK_COMPARE = python3 scripts/clock_compare.py --before build/flow/clocks --corners $(ECO_CLOCK_CORNERS) \
  --new-sinks s_axi_aclk=$$(grep -c '^clock_sink_added ' $(ECO_FINAL)/counts.txt)

eco-clock-check: build/flow/clocks/done $(ECO_CLOCKS) $(ECO_FINAL)/counts.txt
	$(ECO_CLOCK_COMPARE) --after $(ECO_DIR)/clocks

eco-clock-check-bad: build/flow/clocks/done $(ECO_CLOCKS) $(ECO_FINAL)/counts.txt
	@rm -rf $(ECO_DIR)/bad_clocks && mkdir -p $(ECO_DIR)/bad_clocks
	cp $(ECO_CLOCKS) $(ECO_DIR)/bad_clocks/
	sed -i '/ clk /s/spread [0-9.]* ns/spread 9.999 ns/' $(ECO_DIR)/bad_clocks/$(firstword $(ECO_CLOCK_CORNERS)).summary.txt
	! $(ECO_CLOCK_COMPARE) --after $(ECO_DIR)/bad_clocks > $(ECO_DIR)/bad_clocks/log.txt
	grep 'FAIL .* clk: spread' $(ECO_DIR)/bad_clocks/log.txt

# the scan flush, the reset check and the routed floorplan check on the ECO's netlist, chains and DEF
ECO_LAYOUT = $(MAKE) --no-print-directory GATE_FLOW=$(ECO_DIR) GATE_DIR=$(ECO_DIR)/gate_sim GATE_CHAINS=$(ECO_FINAL)/chains.txt \
  ROUTED_DEF=$(ECO_FINAL)/$(TOP).def ROUTED_CHAINS=$(ECO_FINAL)/chains.txt ROUTED_DIR=$(ECO_DIR)/check_routed

eco-layout-checks: eco-files
	$(ECO_LAYOUT) scan-flush reset-xcheck routed-layout-check

# sign-off of the ECO's layout: the frozen table, the proof and timing
signoff-revb-eco: eco
	signoff run $(ECO_SIGNOFF_CONFIG) --only frozen,equiv,slack --out build/signoff/revb_eco

# revision C, a metal-only change on revision B's routed database: the nets of revision B that its logic taps,
# found by function; the spares that carry it, nearest the nets they join; the changed nets routed on met1 to met3
# with every other wire held; the database, its proof and its checks
REVC_START := $(ECO_FINAL)/$(TOP).def
REVC_PLAN := $(REVC_DIR)/plan
REVC_ROUTE := $(REVC_DIR)/route
REVC_ROUTED := $(REVC_ROUTE)/$(TOP).def
REVC_FINAL := $(REVC_DIR)/final
REVC_SIGNOFF_CONFIG := signoff/ranging_detector_revc.toml
REVC_LIBERTY := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
# the address bits above the register block's are 1 in one pattern of eight, so that its decodes are seen
REVC_RARE := --rare 'u_axi\.(aw|ar)_word\[([2-9]|10)\]' --rare scan_mode

.PHONY: eco-revc eco-revc-files eco-revc-checks signoff-revc revc-masks-bad revc-frozen-except-bad

$(REVC_DIR)/match.txt: $(ECO_FINAL)/done eco/revc_targets.txt scripts/eco_match.py
	@mkdir -p $(@D)
	python3 scripts/eco_match.py --netlist $(ECO_FINAL)/$(TOP).v --liberty $(REVC_LIBERTY) --targets eco/revc_targets.txt \
	  $(REVC_RARE) --report $@.new > $(REVC_DIR)/match.log
	@tail -1 $(REVC_DIR)/match.log
	mv $@.new $@

$(REVC_PLAN)/done: $(REVC_DIR)/match.txt eco/revc.eco scripts/spare_plan.py
	@rm -rf $(@D) && mkdir -p $(@D)
	python3 scripts/spare_plan.py --def $(REVC_START) --change eco/revc.eco --matches $< \
	  --out $(@D)/patched.def --nets $(@D)/nets.txt --record $(@D)/record.txt
	@touch $@

$(REVC_ROUTED): $(REVC_PLAN)/done
	$(MAKE) --no-print-directory -f tools/metal_route.mk ROUTE_DEF=$(REVC_PLAN)/patched.def ROUTE_NETS=$(REVC_PLAN)/nets.txt \
	  ROUTE_OUT=$(REVC_ROUTE) ROUTE_START=$(REVC_START) ROUTE_BEFORE=$(REVC_START) ROUTE_BUILD=$(ECO_DIR)

include tools/revc.mk
include flow/compact.mk
include flow/fast.mk
include flow/low_power.mk
include tools/trace.mk
include tools/unit.mk
include scripts/power.mk

$(REVC_FINAL)/$(TOP).gds: $(REVC_FINAL)/done flow/stream.py
	klayout -zz -r flow/stream.py -rd layout_def=$(REVC_FINAL)/$(TOP).def -rd out=$@ \
	  -rd lefs="$(ECO_PLATFORM)/lef/sky130_fd_sc_hd.tlef $(ECO_PLATFORM)/lef/sky130_fd_sc_hd_merged.lef $(foreach m,$(ECO_SRAMS),$(abspath $(REVC_DIR))/views/$(m).lef)" \
	  -rd gds="$(ECO_PLATFORM)/gds/sky130_fd_sc_hd.gds $(foreach m,$(ECO_SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(m).gds)" \
	  -rd tech=$(ECO_PLATFORM)/sky130hd.lyt > $(REVC_FINAL)/stream.log 2>&1 || { tail -5 $(REVC_FINAL)/stream.log; exit 1; }
	@tail -3 $(REVC_FINAL)/stream.log

# no cell added, removed, resized or moved against revision B
$(REVC_FINAL)/counts.txt: $(REVC_FINAL)/done scripts/eco_counts.py
	python3 scripts/eco_counts.py --start $(REVC_START) --final $(REVC_FINAL)/$(TOP).def --report $@.new
	grep -qx 'added_or_moved 0 (limit 250)' $@.new || { cat $@.new; echo "revision C added or moved cells"; exit 1; }
	mv $@.new $@

# every mask of revision C against revision B's GDS: li1, via3, met4, via4 and met5 must be equal; the comparison
# must fail on a copy with one li1 rectangle more, in the keep-out where nothing else lies
REVC_HELD_MASKS := li1 via3 met4 via4 met5
$(REVC_DIR)/masks/report.txt: $(REVC_FINAL)/$(TOP).gds $(ECO_FINAL)/$(TOP).gds scripts/mask_compare.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/mask_compare.py --before $(ECO_FINAL)/$(TOP).gds --after $< --held $(REVC_HELD_MASKS) \
	  --report $@.new
	mv $@.new $@

revc-masks-bad: $(REVC_FINAL)/$(TOP).gds
	@mkdir -p $(REVC_DIR)/masks
	$(PYTHON_EXE) -c 'import klayout.db as db, sys; l = db.Layout(); l.read(sys.argv[1]); \
	  l.top_cell().shapes(l.layer(67, 20)).insert(db.DBox(2250, 2650, 2251, 2651)); l.write(sys.argv[2])' \
	  $< $(REVC_DIR)/masks/bad.gds
	! $(PYTHON_EXE) scripts/mask_compare.py --before $< --after $(REVC_DIR)/masks/bad.gds --held li1 --masks li1 \
	  --report $(REVC_DIR)/masks/bad.txt > /dev/null
	grep 'FAIL  li1   held, changed: 1 differing polygons' $(REVC_DIR)/masks/bad.txt

# the frozen table's exceptions, which sign-off includes from the build folder: the nets of the change's own list
# whose mcon vias are added or removed. A list with a port net or a clock net added, or a layout with a scan input
# of a listed net left open, must be refused, and the earlier file must not outlive the refusal.
REVC_EXCEPT = python3 scripts/change_except.py --start $(REVC_START)
REVC_EXCEPT_BAD := $(REVC_DIR)/bad_except

$(REVC_FINAL)/frozen_except.toml: $(REVC_FINAL)/done scripts/change_except.py
	$(REVC_EXCEPT) --nets $(REVC_PLAN)/nets.txt --routed $(REVC_FINAL)/$(TOP).def --out $@

revc-frozen-except-bad: $(REVC_FINAL)/frozen_except.toml
	rm -rf $(REVC_EXCEPT_BAD) && mkdir -p $(REVC_EXCEPT_BAD)
	{ cat $(REVC_PLAN)/nets.txt; echo irq; } > $(REVC_EXCEPT_BAD)/port.txt
	{ cat $(REVC_PLAN)/nets.txt; awk '/^NETS / {inside = 1} inside && $$1 == "-" && / CLK \)/ {print $$2; exit}' \
	  $(REVC_FINAL)/$(TOP).def; } > $(REVC_EXCEPT_BAD)/clock.txt
	awk 'NR == FNR {chosen[$$1] = 1; next} /^NETS / {inside = 1} \
	  inside && !cut && $$1 == "-" && ($$2 in chosen) && / SCD \)/ {sub(/ \( [^ ]+ SCD \)/, ""); cut = 1} {print}' \
	  $(REVC_PLAN)/nets.txt $(REVC_FINAL)/$(TOP).def > $(REVC_EXCEPT_BAD)/open_scan.def
	for case in port clock open_scan; do \
	  nets=$(REVC_EXCEPT_BAD)/$$case.txt; routed=$(REVC_FINAL)/$(TOP).def; \
	  [ $$case = open_scan ] && nets=$(REVC_PLAN)/nets.txt routed=$(REVC_EXCEPT_BAD)/open_scan.def; \
	  cp $< $(REVC_EXCEPT_BAD)/$$case.toml; \
	  ! $(REVC_EXCEPT) --nets $$nets --routed $$routed --out $(REVC_EXCEPT_BAD)/$$case.toml \
	    > $(REVC_EXCEPT_BAD)/$$case.log || exit 1; \
	  test ! -e $(REVC_EXCEPT_BAD)/$$case.toml || exit 1; \
	done
	grep -x 'change except: port nets in the list (1): irq' $(REVC_EXCEPT_BAD)/port.log
	grep 'change except: clock nets in the list (1): ' $(REVC_EXCEPT_BAD)/clock.log
	grep 'change except: scan chain links changed (1): ' $(REVC_EXCEPT_BAD)/open_scan.log

eco-revc: eco-rtl-revc eco-files
	$(MAKE) --no-print-directory eco-revc-files

eco-revc-files: $(REVC_FINAL)/$(TOP).gds $(REVC_FINAL)/counts.txt $(REVC_EQUIV_DIR)/done $(REVC_FINAL)/figures.func.txt \
  $(REVC_FINAL)/frozen_except.toml

# the clock report against revision B's (no new sink), and the scan flush, reset check and routed floorplan
# check on revision C's netlist and DEF, with the spares that the change uses
REVC_CLOCKS := $(foreach corner,$(ECO_CLOCK_CORNERS),$(REVC_DIR)/clocks/$(corner).summary.txt)
REVC_LAYOUT = $(MAKE) --no-print-directory GATE_FLOW=$(REVC_DIR) GATE_DIR=$(REVC_DIR)/gate_sim GATE_CHAINS=$(ECO_FINAL)/chains.txt \
  ROUTED_DEF=$(REVC_FINAL)/$(TOP).def ROUTED_CHAINS=$(ECO_FINAL)/chains.txt ROUTED_DIR=$(REVC_DIR)/check_routed \
  SPARES_IN_USE=$$(grep -c '^spare ' $(REVC_PLAN)/record.txt)

eco-revc-checks: eco-revc-files $(ECO_CLOCKS) $(REVC_CLOCKS) $(REVC_DIR)/masks/report.txt revc-masks-bad \
  revc-frozen-except-bad
	python3 scripts/clock_compare.py --before $(ECO_DIR)/clocks --corners $(ECO_CLOCK_CORNERS) --after $(REVC_DIR)/clocks
	$(REVC_LAYOUT) scan-flush reset-xcheck routed-layout-check

# revision C laid out from its RTL with revision A's settings, core and pins: the tracker's collided rule took
# every configuration's layout anew (run 040), and the nets of revision B that the metal-only change taps above
# were no longer there to tap, so eco-revc and eco-revc-checks stay as they ran at 2e39385, outside the sign-off
REVC_BUILD := build/revc
REVC_FLOW = $(MAKE) --no-print-directory -f flow/Makefile floorplan && \
  $(MAKE) --no-print-directory -f flow/Makefile FLOW_BUILD=$(REVC_BUILD) FLOW_RTL=$(REVC_RTL)/files.f \
  FLOW_VARIANT=flow/settings_revc FLOW_PINS=build/flow/floorplan/$(TOP).def
REVC_CHECKS = $(MAKE) --no-print-directory GATE_FLOW=$(REVC_BUILD) GATE_DIR=$(REVC_BUILD)/gate_sim \
  GATE_CHAINS=$(REVC_BUILD)/scan_stitch/chains.txt ROUTED_DEF=$(REVC_BUILD)/final/$(TOP).def \
  ROUTED_CHAINS=$(REVC_BUILD)/scan_stitch/chains.txt ROUTED_DIR=$(REVC_BUILD)/check_routed \
  ROUTED_FLOORPLAN=$(REVC_BUILD)/floorplan/$(TOP).def \
  "ROUTED_SETTINGS=--settings flow/settings --settings flow/settings_revc --reference build/flow/final/$(TOP).def"

.PHONY: revc-route revc-checks revc-equiv
revc-route: eco-rtl-revc
	$(REVC_FLOW) route

revc-checks: revc-route
	$(MAKE) --no-print-directory -f flow/Makefile final
	$(REVC_CHECKS) scan-flush reset-xcheck routed-layout-check
	$(MAKE) --no-print-directory revc-equiv

# the proof of the placed netlist against revision C's RTL
revc-equiv: eco-rtl-revc
	$(REVC_FLOW) equiv

signoff-revc: revc-checks
	signoff run $(REVC_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

clean:
	rm -rf build/*

# hand-off views of both revisions, and their read-back
.PHONY: views views-check
views:
	$(MAKE) --no-print-directory -f flow/views.mk views

views-check:
	$(MAKE) --no-print-directory -f flow/views.mk check views-route-check

# the nets of a metal-only change routed on met1 to met3 with every other wire held, on revision B's routed
# database: 20 nets of the AXI register block stripped of their wiring, and two gate inputs moved to other nets
# with the four nets' stale wiring kept. The splice check must fail on a met4 wire of a changed net and on another
# net's wire moved, the route must refuse a net to an SRAM data pin, which lies on met4 alone, and the read-back
# must find the 20 stripped nets open.
.PHONY: metal-route-test
METAL_START ?= $(ECO_FINAL)/$(TOP).def
METAL_BUILD ?= $(ECO_DIR)
METAL_DIR := build/metal_route
METAL_TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
METAL_CASE = python3 scripts/metal_route_case.py --def $(METAL_START) --tech-lef $(METAL_TECH_LEF)
METAL_ROUTE = $(MAKE) --no-print-directory -f tools/metal_route.mk ROUTE_BUILD=$(METAL_BUILD) ROUTE_START=$(METAL_START) \
  ROUTE_BEFORE=$(METAL_START)
METAL_STRIP := ROUTE_DEF=$(METAL_DIR)/strip/patched.def ROUTE_NETS=$(METAL_DIR)/strip/nets.txt
METAL_SPLICE = python3 scripts/splice_routes.py --patched $(METAL_DIR)/strip/patched.def \
  --nets $(METAL_DIR)/strip/nets.txt --tech-lef $(METAL_TECH_LEF)

metal-route-test:
	rm -rf $(METAL_DIR) && mkdir -p $(METAL_DIR)/strip $(METAL_DIR)/rewire $(METAL_DIR)/bad
	$(METAL_CASE) --kind strip --count 20 --out $(METAL_DIR)/strip/patched.def --nets $(METAL_DIR)/strip/nets.txt
	$(METAL_ROUTE) $(METAL_STRIP) ROUTE_OUT=$(METAL_DIR)/strip/route
	$(METAL_CASE) --kind rewire --count 2 --out $(METAL_DIR)/rewire/patched.def --nets $(METAL_DIR)/rewire/nets.txt
	$(METAL_ROUTE) ROUTE_DEF=$(METAL_DIR)/rewire/patched.def ROUTE_NETS=$(METAL_DIR)/rewire/nets.txt \
	  ROUTE_OUT=$(METAL_DIR)/rewire/route
	sed '0,/+ ROUTED met[123] \(( [0-9]* [0-9]* ) ( [0-9*]* [0-9*]* )\)$$/s//+ ROUTED met4 \1/' \
	  $(METAL_DIR)/strip/route/scratch/routed.def > $(METAL_DIR)/bad/routed_met4.def
	! $(METAL_SPLICE) --routed $(METAL_DIR)/bad/routed_met4.def --out $(METAL_DIR)/bad/met4.def \
	  --report $(METAL_DIR)/bad/met4.txt > /dev/null
	grep 'FAIL  changed nets.*: wire met4 on' $(METAL_DIR)/bad/met4.txt
	awk -v changed="$$(tr '\n' ' ' < $(METAL_DIR)/strip/nets.txt)" \
	  'BEGIN {split(changed, names, " "); for (i in names) skip[names[i]] = 1} /^NETS / {inside = 1} /^END NETS/ {inside = 0} \
	  inside && /^ *- / {net = $$2} inside && !moved && !(net in skip) && $$1 == "NEW" && $$2 == "met1" && $$9 == "*" \
	  {$$5 += 340; $$0 = "      " $$0; moved = 1} {print}' $(METAL_DIR)/strip/route/$(TOP).def > $(METAL_DIR)/bad/moved.def
	! $(METAL_SPLICE) --check $(METAL_DIR)/bad/moved.def --report $(METAL_DIR)/bad/moved.txt > /dev/null
	grep 'FAIL  other nets byte-identical' $(METAL_DIR)/bad/moved.txt
	awk '/^NETS / {inside = 1} inside && /^ *- / && /u_macro din0\[/ {print $$2; exit}' $(METAL_START) \
	  > $(METAL_DIR)/bad/sram_nets.txt
	! $(METAL_ROUTE) ROUTE_DEF=$(METAL_START) ROUTE_NETS=$(METAL_DIR)/bad/sram_nets.txt ROUTE_OUT=$(METAL_DIR)/bad/sram \
	  $(METAL_DIR)/bad/sram/scratch/routed.def > /dev/null
	grep 'pins of the changed nets lie above met3' $(METAL_DIR)/bad/sram/scratch/log.txt
	$(METAL_ROUTE) $(METAL_STRIP) ROUTE_OUT=$(METAL_DIR)/bad/open ROUTE_BEFORE=$(METAL_DIR)/strip/patched.def \
	  $(METAL_DIR)/bad/open/before/summary.txt
	grep -x 'opens: 20' $(METAL_DIR)/bad/open/before/summary.txt

# revision C's routed database with the two spare kinds that it left unused: a spare delay cell put in series with
# a register's data input, and a spare diode joined to a long net, routed on met1 to met3 with every other wire
# held, spliced, read back and proved equivalent to revision C's netlist. At the fast corner the register's hold
# slack must grow by about the delay cell's delay, the worst setup and hold slack of the design may lose at most
# SPARE_BOUND (in ns), and the slew on the diode's net must stay within its max transition. The read-back must find
# an open on a copy with the delay cell's output net stripped of its wiring, the splice check must fail on a diode
# joined to a net whose wiring reaches met4, which loses its held shapes, the timing check must fail on figures past
# the bound and the max transition, and the proof must fail with the register's data input on the diode's net.
.PHONY: spare-rehearsal
SPARE_START ?= $(REVC_FINAL)/$(TOP).def
SPARE_BUILD ?= $(REVC_DIR)
SPARE_DIR := build/spare_rehearsal
SPARE_CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
SPARE_CASE = python3 scripts/metal_route_case.py --def $(SPARE_START) --tech-lef $(METAL_TECH_LEF) \
  --cell-lef $(SPARE_CELL_LEF)
SPARE_ROUTE = $(MAKE) --no-print-directory -f tools/metal_route.mk ROUTE_BUILD=$(SPARE_BUILD) ROUTE_START=$(SPARE_START) \
  ROUTE_BEFORE=$(SPARE_START) ROUTE_DEF=$(SPARE_DIR)/patched.def ROUTE_NETS=$(SPARE_DIR)/nets.txt
# the timing sessions before and after run side by side on two threads each, which takes 60 s where one after the
# other on four threads took 110 s
SPARE_TIMING_THREADS := 2
SPARE_TIMING = env FLOW_BUILD=$(SPARE_BUILD) FLOW_THREADS=$(SPARE_TIMING_THREADS) TIMING_DEF=$$def \
  TIMING_OUT=$(SPARE_DIR)/timing/$$side "TIMING_PIN=$$pin" TIMING_NET=$$net \
  openroad -threads $(SPARE_TIMING_THREADS) -no_splash -exit flow/spare_timing.tcl
SPARE_BOUND := 0.010
SPARE_GOLDEN ?= $(SPARE_BUILD)/equiv/inputs/netlist.v
SPARE_EQUIV = $(MAKE) --no-print-directory -f tools/layout_equiv.mk EQUIV_BUILD=$(SPARE_BUILD) EQUIV_GOLDEN=$(SPARE_GOLDEN)
SPARE_FIGURES = python3 scripts/spare_figures.py --before $(SPARE_DIR)/timing/before/figures.txt \
  --hold-report $(SPARE_DIR)/timing/after/hold.rpt --bound $(SPARE_BOUND)

spare-rehearsal:
	rm -rf $(SPARE_DIR) && mkdir -p $(SPARE_DIR)/bad $(SPARE_DIR)/timing
	$(SPARE_CASE) --kind held-diode --out $(SPARE_DIR)/bad/held.def --nets $(SPARE_DIR)/bad/held_nets.txt \
	  > $(SPARE_DIR)/bad/held_case.txt & held=$$!; \
	$(SPARE_CASE) --kind spares --out $(SPARE_DIR)/patched.def --nets $(SPARE_DIR)/nets.txt > $(SPARE_DIR)/case.txt \
	  && wait $$held
	@cat $(SPARE_DIR)/case.txt $(SPARE_DIR)/bad/held_case.txt
	$(SPARE_ROUTE) ROUTE_OUT=$(SPARE_DIR)/route
	grep -x 'splice check: PASS (0 failed)' $(SPARE_DIR)/route/splice.txt
	$(SPARE_EQUIV) EQUIV_DEF=$(SPARE_DIR)/route/$(TOP).def EQUIV_OUT=$(SPARE_DIR)/equiv
	pin="$$(sed -n 's/^spares: \(.*\) D from .*/\1/p' $(SPARE_DIR)/case.txt)/D"; \
	net=$$(sed -n 's/^spares: .* DIODE from .* to //p' $(SPARE_DIR)/case.txt); \
	sessions=; for side in before after; do \
	  def=$(SPARE_START); [ $$side = after ] && def=$(SPARE_DIR)/route/$(TOP).def; \
	  $(SPARE_TIMING) > $(SPARE_DIR)/timing/$$side.log 2>&1 & sessions="$$sessions $$!:$$side"; \
	done; \
	for session in $$sessions; do \
	  wait $${session%:*} || { tail -5 $(SPARE_DIR)/timing/$${session#*:}.log; exit 1; }; \
	done
	$(SPARE_FIGURES) --after $(SPARE_DIR)/timing/after/figures.txt > $(SPARE_DIR)/timing/summary.txt \
	  || { cat $(SPARE_DIR)/timing/summary.txt; exit 1; }
	@cat $(SPARE_DIR)/timing/summary.txt
	net=$$(sed -n 's/^spares: .* X from nothing to //p' $(SPARE_DIR)/case.txt); \
	awk -v net=$$net 'skip {skip = !/;$$/; next} $$1 == "-" && $$2 == net {sub(/ +$$/, ""); print $$0 " ;"; skip = 1; next} \
	  {print}' $(SPARE_DIR)/route/$(TOP).def > $(SPARE_DIR)/bad/open.def
	$(SPARE_ROUTE) ROUTE_OUT=$(SPARE_DIR)/bad/open ROUTE_BEFORE=$(SPARE_DIR)/bad/open.def \
	  $(SPARE_DIR)/bad/open/before/summary.txt
	grep -x 'opens: 1' $(SPARE_DIR)/bad/open/before/summary.txt
	! $(SPARE_ROUTE) ROUTE_DEF=$(SPARE_DIR)/bad/held.def ROUTE_NETS=$(SPARE_DIR)/bad/held_nets.txt \
	  ROUTE_OUT=$(SPARE_DIR)/bad/held $(SPARE_DIR)/bad/held/$(TOP).def > /dev/null
	grep 'FAIL  li1, via3, met4, via4 and met5 in NETS as in the start database: .* [1-9][0-9]* lost' \
	  $(SPARE_DIR)/bad/held/splice.txt
	awk -F': ' 'NR == FNR {if ($$1 == "worst setup slack") worst = $$2; next} \
	  $$1 == "worst setup slack" {$$0 = sprintf("%s: %.3f", $$1, worst - $(SPARE_BOUND) - 0.001)} {print}' \
	  $(SPARE_DIR)/timing/before/figures.txt $(SPARE_DIR)/timing/after/figures.txt > $(SPARE_DIR)/bad/worse.txt
	! $(SPARE_FIGURES) --after $(SPARE_DIR)/bad/worse.txt > $(SPARE_DIR)/bad/worse.log
	grep 'FAIL  worst setup slack' $(SPARE_DIR)/bad/worse.log
	sed -e 's/^net slew: .*/net slew: 1.001/' -e 's/^net slew slack: .*/net slew slack: -0.001/' \
	  $(SPARE_DIR)/timing/after/figures.txt > $(SPARE_DIR)/bad/slew.txt
	! $(SPARE_FIGURES) --after $(SPARE_DIR)/bad/slew.txt > $(SPARE_DIR)/bad/slew.log
	grep 'FAIL  slew on' $(SPARE_DIR)/bad/slew.log
	item="( $$(sed -n 's/^spares: \(.*\) D from .*/\1/p' $(SPARE_DIR)/case.txt) D )" \
	delayed=$$(sed -n 's/^spares: .* X from nothing to //p' $(SPARE_DIR)/case.txt) \
	net=$$(sed -n 's/^spares: .* DIODE from .* to //p' $(SPARE_DIR)/case.txt) \
	awk 'BEGIN {item = ENVIRON["item"]; delayed = ENVIRON["delayed"]; net = ENVIRON["net"]} \
	  $$1 == "-" && $$2 == delayed {at = index($$0, " " item); $$0 = substr($$0, 1, at - 1) substr($$0, at + 1 + length(item))} \
	  $$1 == "-" && $$2 == net {at = index($$0, "- " net " ") + length(net) + 2; \
	  $$0 = substr($$0, 1, at) item " " substr($$0, at + 1)} {print}' \
	  $(SPARE_DIR)/route/$(TOP).def > $(SPARE_DIR)/bad/wrong_net.def
	! $(SPARE_EQUIV) EQUIV_DEF=$(SPARE_DIR)/bad/wrong_net.def EQUIV_OUT=$(SPARE_DIR)/bad/equiv > /dev/null
	grep -x 'proof: not equivalent' $(SPARE_DIR)/bad/equiv/proof.txt
