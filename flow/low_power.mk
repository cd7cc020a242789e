# the low-power derivative: revision C's function at 81.92 MHz in revision A's outline, with each SRAM port's clock
# gated in its idle cycles. Its RTL is revision C's copy with the modules of lowpower/ put over it; included by the
# Makefile, after revision C's RTL rules
LOW_POWER := build/low_power
LOW_POWER_RTL := $(LOW_POWER)/rtl
LOW_POWER_FILES ?= $(wildcard lowpower/*.sv)
LOW_POWER_CASES := tests/cases/revc

.PHONY: low-power-rtl low-power-sim low-power-four-state low-power-cycle-match low-power-busy

low-power-rtl: $(LOW_POWER_RTL)/files.f

$(LOW_POWER_RTL)/files.f: $(REVC_RTL)/files.f $(LOW_POWER_FILES) flow/low_power.mk
	rm -rf $(LOW_POWER_RTL) && mkdir -p $(LOW_POWER)
	cp -r $(REVC_RTL) $(LOW_POWER_RTL)
	sed -i 's#^$(REVC_RTL)/#$(LOW_POWER_RTL)/#' $(LOW_POWER_RTL)/files.f
	rm $(LOW_POWER_RTL)/back_end.f
	for file in $(LOW_POWER_FILES); do \
	  name=$$(basename $$file); \
	  grep -qx '$(LOW_POWER_RTL)/'$$name $(LOW_POWER_RTL)/files.f || { echo "$$name is not a module of revision C"; exit 1; }; \
	  cp $$file $(LOW_POWER_RTL)/$$name; \
	done

# the locked testbench, as it is, with revision C's cases and runs
LOW_POWER_SIM = $(MAKE) --no-print-directory SIM_DIR=$(LOW_POWER)/tb SIM_RTL=$(LOW_POWER_RTL)/files.f \
  SIM_CASES=$(LOW_POWER_CASES)

low-power-sim: $(LOW_POWER_RTL)/files.f $(REVC_DIR)/runs_all.txt
	$(LOW_POWER_SIM) SIM_RUNS=$(REVC_DIR)/runs_all.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(LOW_POWER_CASES)" sim-runs

low-power-four-state: $(LOW_POWER_RTL)/files.f $(REVC_DIR)/runs_all.txt
	$(LOW_POWER_SIM) SIM_RUNS=$(REVC_DIR)/runs_all.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(LOW_POWER_CASES)" \
	  sim-four-state-runs

low-power-cycle-match: $(LOW_POWER_RTL)/files.f
	$(LOW_POWER_SIM) SIM_TRACKER=$(LOW_POWER_RTL)/peak_tracker.sv SIM_TRACKER_BASE=$(LOW_POWER_RTL)/base/peak_tracker.sv \
	  sim-cycle-match

low-power-busy: $(LOW_POWER_RTL)/files.f
	$(MAKE) --no-print-directory busy-time-bad BUSY_RTL=$(LOW_POWER_RTL)/files.f BUSY_DIR=$(LOW_POWER)/busy

# the layout: revision A's settings, with the derivative's own read after them from flow/settings_low_power; its
# pins are revision A's, copied from revision A's floorplan, which is made first
LOW_POWER_SETTINGS := flow/settings_low_power
LOW_POWER_FLOW = $(MAKE) --no-print-directory -f flow/Makefile floorplan && \
  $(MAKE) --no-print-directory -f flow/Makefile FLOW_BUILD=$(LOW_POWER) FLOW_RTL=$(LOW_POWER_RTL)/files.f \
  FLOW_VARIANT=$(LOW_POWER_SETTINGS) FLOW_PINS=build/flow/floorplan/$(TOP).def
LOW_POWER_SIGNOFF_CONFIG := signoff/ranging_detector_low_power.toml

# the first trial: revision C's function with one SRAM port gated, sum bank 0's read port, and every other gate
# held open, to see that sign-off's power follows that pin's activity. Its RTL is the derivative's, with copies
# of the wrapper whose gates are held open.
LOW_POWER_TRIAL := build/low_power_trial
LOW_POWER_TRIAL_FLOW = $(MAKE) --no-print-directory -f flow/Makefile floorplan && \
  $(MAKE) --no-print-directory -f flow/Makefile FLOW_BUILD=$(LOW_POWER_TRIAL) FLOW_RTL=$(LOW_POWER_TRIAL)/rtl/files.f \
  FLOW_VARIANT=$(LOW_POWER_SETTINGS) FLOW_PINS=build/flow/floorplan/$(TOP).def

.PHONY: low-power-trial-rtl low-power-trial low-power-trial-sim
low-power-trial-rtl: $(LOW_POWER_TRIAL)/rtl/files.f

$(LOW_POWER_TRIAL)/rtl/files.f: $(LOW_POWER_RTL)/files.f flow/low_power.mk
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(LOW_POWER_RTL)/. $(@D)
	sed -e 's/^module sram_512x32 /module sram_512x32_open /' -e 's/(write_open | rst)/(1'"'"'b1)/' \
	  -e 's/(read_open | rst)/(1'"'"'b1)/' $(LOW_POWER_RTL)/sram_512x32.sv > $(@D)/sram_512x32_open.sv
	sed -e 's/^module sram_512x32 /module sram_512x32_trial /' -e 's/(write_open | rst)/(1'"'"'b1)/' \
	  $(LOW_POWER_RTL)/sram_512x32.sv > $(@D)/sram_512x32_trial.sv
	sed -i -e 's/(port_open | port_rst)/(1'"'"'b1)/' -e 's/(read_open | rst)/(1'"'"'b1)/' $(@D)/sram_1024x8.sv
	sed -i -e 's/^  sram_512x32 u_sum_bank0 /  sram_512x32_trial u_sum_bank0 /' -e 's/^  sram_512x32 u_/  sram_512x32_open u_/' \
	  $(@D)/ranging_detector.sv
	[ $$(grep -c "\.enable *(1'b1)" $(@D)/sram_512x32_open.sv) -eq 2 ] && [ $$(grep -c "\.enable *(1'b1)" $(@D)/sram_512x32_trial.sv) -eq 1 ]
	[ $$(grep -c "\.enable *(1'b1)" $(@D)/sram_1024x8.sv) -eq 2 ]
	[ $$(grep -c '^  sram_512x32_open u_' $(@D)/ranging_detector.sv) -eq 7 ]
	[ $$(grep -c '^  sram_512x32_trial u_sum_bank0 ' $(@D)/ranging_detector.sv) -eq 1 ]
	sed -e 's#^$(LOW_POWER_RTL)/#$(@D)/#' $(LOW_POWER_RTL)/files.f | \
	  sed -e '1i $(@D)/sram_512x32_open.sv' -e '1i $(@D)/sram_512x32_trial.sv' > $@

low-power-trial-sim: $(LOW_POWER_TRIAL)/rtl/files.f $(REVC_DIR)/runs_all.txt
	$(MAKE) --no-print-directory SIM_DIR=$(LOW_POWER_TRIAL)/tb SIM_RTL=$(LOW_POWER_TRIAL)/rtl/files.f \
	  SIM_CASES=$(LOW_POWER_CASES) SIM_RUNS=$(REVC_DIR)/runs.txt sim-list

low-power-trial: $(LOW_POWER_TRIAL)/rtl/files.f
	$(LOW_POWER_TRIAL_FLOW) route

# through placement and its path classes
.PHONY: low-power-place low-power-layout low-power-equiv low-power-early low-power-route low-power-checks \
  signoff-low-power low-power-reference-bad low-power-picture low-power-feed-current
low-power-place: $(LOW_POWER_RTL)/files.f
	$(LOW_POWER_FLOW) timing classes

# through legal placement, held to the floorplan and scan targets and to revision A's outline, keep-out, pins and
# spare clusters; the check must fail on a copy with one pin moved
LOW_POWER_REFERENCE := build/flow/legal_place/$(TOP).def
LOW_POWER_CHECK = python3 scripts/check_floorplan.py --settings flow/settings --settings $(LOW_POWER_SETTINGS) \
  --chains $(LOW_POWER)/scan_stitch/chains.txt --floorplan $(LOW_POWER)/floorplan/$(TOP).def \
  --reference $(LOW_POWER_REFERENCE)

low-power-layout: $(LOW_POWER_RTL)/files.f
	$(LOW_POWER_FLOW) place
	$(MAKE) --no-print-directory -f flow/Makefile place
	@mkdir -p $(LOW_POWER)/check
	$(LOW_POWER_CHECK) --def $(LOW_POWER)/legal_place/$(TOP).def --report $(LOW_POWER)/check/report.txt
	$(MAKE) --no-print-directory low-power-reference-bad LOW_POWER_CHECKED=$(LOW_POWER)/legal_place/$(TOP).def

low-power-reference-bad:
	@mkdir -p $(LOW_POWER)/check
	awk '/^PINS / {inside = 1} /^END PINS/ {inside = 0} inside && !moved && $$1 == "+" && $$2 == "PLACED" \
	  {$$5 += 5440; $$0 = "        " $$0; moved = 1} {print}' $(LOW_POWER_CHECKED) > $(LOW_POWER)/check/bad_pin.def
	! cmp -s $(LOW_POWER_CHECKED) $(LOW_POWER)/check/bad_pin.def
	! $(LOW_POWER_CHECK) --def $(LOW_POWER)/check/bad_pin.def --report $(LOW_POWER)/check/bad_pin.txt > /dev/null
	grep 'FAIL  pins as the reference: 1 differ' $(LOW_POWER)/check/bad_pin.txt
	rm -rf $(LOW_POWER)/check/bad_settings && cp -r $(LOW_POWER_SETTINGS) $(LOW_POWER)/check/bad_settings
	sed -i 's/^set spare_admitted_count 18$$/set spare_admitted_count 19/' $(LOW_POWER)/check/bad_settings/spares.tcl
	! $(subst --settings $(LOW_POWER_SETTINGS),--settings $(LOW_POWER)/check/bad_settings,$(LOW_POWER_CHECK)) \
	  --def $(LOW_POWER_CHECKED) --report $(LOW_POWER)/check/bad_admitted.txt > /dev/null
	grep 'FAIL  registers admitted at the SRAM gates: 18 of 19 planned' $(LOW_POWER)/check/bad_admitted.txt

# the proof of the placed netlist against the derivative's RTL, and sign-off's early checks on the placed design
low-power-equiv: $(LOW_POWER_RTL)/files.f
	$(LOW_POWER_FLOW) equiv

low-power-early: low-power-layout
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) --early $(LOW_POWER)/legal_place/$(TOP).def --out build/signoff/low_power_early

low-power-route: $(LOW_POWER_RTL)/files.f
	$(LOW_POWER_FLOW) route

# the scan flush, the reset check and the routed floorplan check on the derivative's netlist and DEF, with
# revision A's outline, keep-out, pins and spare clusters
# the reset check's bad copy holds arready's register, which synthesis names for its synchronous clear here
LOW_POWER_LAYOUT = $(MAKE) --no-print-directory GATE_FLOW=$(LOW_POWER) GATE_DIR=$(LOW_POWER)/gate_sim \
  'GATE_HELD_FLOP=u_axi.s_axi_arready$$$$_SDFF_PP0_' \
  GATE_CHAINS=$(LOW_POWER)/scan_stitch/chains.txt ROUTED_DEF=$(LOW_POWER)/final/$(TOP).def \
  ROUTED_CHAINS=$(LOW_POWER)/scan_stitch/chains.txt ROUTED_DIR=$(LOW_POWER)/check_routed \
  ROUTED_FLOORPLAN=$(LOW_POWER)/floorplan/$(TOP).def \
  "ROUTED_SETTINGS=--settings flow/settings --settings $(LOW_POWER_SETTINGS) --reference build/flow/final/$(TOP).def"

low-power-checks: low-power-route
	$(MAKE) --no-print-directory -f flow/Makefile final
	$(LOW_POWER_LAYOUT) scan-flush reset-xcheck routed-layout-check
	$(MAKE) --no-print-directory low-power-reference-bad LOW_POWER_CHECKED=$(LOW_POWER)/final/$(TOP).def \
	  LOW_POWER_REFERENCE=build/flow/final/$(TOP).def
	$(MAKE) --no-print-directory low-power-busy

# its own verdict, after the faster grade's, which it never reopens
signoff-low-power: low-power-checks
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# the routed layout's picture
low-power-picture: doc/layout_low_power.png
doc/layout_low_power.png: $(LOW_POWER)/final/done flow/picture.tcl
	PICTURE_DEF=$(LOW_POWER)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=4.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(LOW_POWER)/picture.log 2>&1 \
	  || { tail -5 $(LOW_POWER)/picture.log; exit 1; }

# each supply's current at the west and east feed points, from the derivative's sign-off IR analysis
LOW_POWER_FEED = python3 scripts/feed_current.py --ir build/signoff/ranging_detector_low_power/ir
low-power-feed-current:
	@mkdir -p $(LOW_POWER)/feed
	$(LOW_POWER_FEED) --config $(LOW_POWER_SIGNOFF_CONFIG) --report $(LOW_POWER)/feed/current.txt
	sed '0,/\["met5", 2.00, 38.08\]/s//["met5", 3.00, 38.08]/' $(LOW_POWER_SIGNOFF_CONFIG) > $(LOW_POWER)/feed/bad.toml
	! $(LOW_POWER_FEED) --config $(LOW_POWER)/feed/bad.toml --report $(LOW_POWER)/feed/bad.txt > /dev/null
	grep 'FAIL  VDD: 1 sources without a met5 segment' $(LOW_POWER)/feed/bad.txt

# the comparison of every mac_, s_axi_ and irq output with revision C's RTL must fail on a copy whose profile
# bank 0 read port gets its gate enable a cycle late
TRACE_BAD_FILE := ranging_detector.sv
TRACE_BAD_SED := s/^  sram_512x32 u_prof_bank0 (/  logic read_next_late;\n  always_ff @(posedge clk) read_next_late <= profile_macro_read_next[0];\n\n&/;s/^\( *\)\.read_next    (profile_macro_read_next\[0\]),/\1.read_next    (read_next_late),/

# each SRAM port's gate against its chip select on every edge of every run (tests/power/gate_check.sv): the
# locked testbench sees a gate only when it stops an access, and this check also sees one that opens with none.
# It must fail on a copy whose P1 read gate opens for the back end's reads of P0 as well, as sign-off's
# surviving mutant 11 of run 038 does, while the testbench passes that copy.
LOW_POWER_GATES := $(LOW_POWER)/gate_check
GATE_CHECK_MONITOR := tests/power/gate_check.sv
GATE_CHECK_BAD_SED := s/(prof_rd_en \& ((^prof_rd_bin) == bank\[0\]))/(prof_rd_en \& (((^prof_rd_bin) | (INDEX == 1)) == bank[0]))/

.PHONY: low-power-gate-check low-power-gate-check-bad

$(LOW_POWER_GATES)/files.f: $(LOW_POWER_RTL)/files.f $(GATE_CHECK_MONITOR)
	@mkdir -p $(@D)
	{ cat $<; echo $(GATE_CHECK_MONITOR); } > $@

$(LOW_POWER_GATES)/bench/bench: $(LOW_POWER_GATES)/files.f $(wildcard $(shell cat $(LOW_POWER_RTL)/files.f 2>/dev/null)) \
  $(SIM_MODELS) $(SIM_BENCH) tools/sim.mk
	$(call sim_verilate,$(LOW_POWER_GATES)/files.f,$(LOW_POWER_GATES)/bench)

low-power-gate-check: $(LOW_POWER_GATES)/bench/bench $(REVC_DIR)/runs_all.txt
	@rm -f $(LOW_POWER_GATES)/logs/failed
	$(call sim_list,$(LOW_POWER_GATES)/bench/bench,$(REVC_DIR)/runs_all.txt,$(LOW_POWER_GATES)/logs)
	@! grep -qv '^0$$' $(LOW_POWER_GATES)/logs/failed
	@for log in $(LOW_POWER_GATES)/logs/*.log; do \
	  grep -q '^FIGURE gate_check 18 ports, [1-9][0-9]* clock edges, 0 failures$$' $$log \
	    || { echo "$$log: no clean gate check"; grep -m 3 'GATE' $$log; exit 1; }; \
	done
	@grep -h '^FIGURE gate_check' $(LOW_POWER_GATES)/logs/*.log | sort | uniq -c

low-power-gate-check-bad: $(LOW_POWER_GATES)/bench/bench
	rm -rf $(LOW_POWER_GATES)/bad && mkdir -p $(LOW_POWER_GATES)/bad && cp -r $(LOW_POWER_RTL) $(LOW_POWER_GATES)/bad/rtl
	sed -i 's#^$(LOW_POWER_RTL)/#$(LOW_POWER_GATES)/bad/rtl/#' $(LOW_POWER_GATES)/bad/rtl/files.f
	sed -i '$(GATE_CHECK_BAD_SED)' $(LOW_POWER_GATES)/bad/rtl/bank_ports.sv
	! cmp -s $(LOW_POWER_RTL)/bank_ports.sv $(LOW_POWER_GATES)/bad/rtl/bank_ports.sv
	{ cat $(LOW_POWER_GATES)/bad/rtl/files.f; echo $(GATE_CHECK_MONITOR); } > $(LOW_POWER_GATES)/bad/files.f
	$(call sim_verilate,$(LOW_POWER_GATES)/bad/files.f,$(LOW_POWER_GATES)/bad/bench)
	@$(call sim_judge,$(LOW_POWER_GATES)/bad/bench/bench,+case=kinds +cases=$(LOW_POWER_CASES),$(LOW_POWER_GATES)/bad/kinds.log)
	grep -m 1 'GATE FAIL [0-9]*: .*u_prof_bank1\.u_gate_check\.u_read, read gate open with no access' \
	  $(LOW_POWER_GATES)/bad/kinds.log
