# the faster grade: revision C's function at 102.4 MHz in revision A's outline. Its RTL is revision C's copy with
# the grade's own modules from fast/ put over it, and its settings differ from revision A's in flow/settings_fast;
# included by the Makefile, after revision C's RTL rules
FAST := build/fast
FAST_RTL := $(FAST)/rtl
FAST_SETTINGS := flow/settings_fast
FAST_SDC := flow/constraints/ranging_detector_fast.sdc
# its pins are revision A's, copied from revision A's floorplan, which is made first
FAST_FLOW = $(MAKE) --no-print-directory -f flow/Makefile floorplan && \
  $(MAKE) --no-print-directory -f flow/Makefile FLOW_BUILD=$(FAST) FLOW_RTL=$(FAST_RTL)/files.f \
  FLOW_VARIANT=$(FAST_SETTINGS) FLOW_SDC=$(FAST_SDC) FLOW_PINS=build/flow/floorplan/$(TOP).def
FAST_SIGNOFF_CONFIG := signoff/ranging_detector_fast.toml

# the first trial: revision C's RTL as it is, at the new clocks, in revision A's outline and arrangement
FAST_TRIAL := build/fast_trial
FAST_TRIAL_FLOW = $(MAKE) --no-print-directory -f flow/Makefile FLOW_BUILD=$(FAST_TRIAL) FLOW_RTL=$(REVC_RTL)/files.f \
  FLOW_SDC=$(FAST_SDC)

# the grade's RTL: revision C's copy with each module of fast/ put over it, and the grade's base tracker, which has
# the grade's ports, for the cycle match; a module that revision C lacks goes ahead of the others in the file list
FAST_FILES ?= $(wildcard fast/*.sv)
FAST_BASE_FILES ?= $(wildcard fast/base/*.sv)
# revision C's modules that the grade's own units no longer instantiate, left out of its file list; the tracker's
# select stays, since the base tracker uses it in the cycle match
FAST_DROPPED := signed_multiplier signed_square power_compress fraction_divider cordic_phase
FAST_CASES := tests/cases/fast
FAST_PERIOD := 9.765

.PHONY: fast-rtl fast-trial fast-sim fast-four-state fast-cycle-match fast-place

fast-rtl: $(FAST_RTL)/files.f

$(FAST_RTL)/files.f: $(REVC_RTL)/files.f $(FAST_FILES) $(FAST_BASE_FILES) flow/fast.mk
	rm -rf $(FAST_RTL) && mkdir -p $(FAST)
	cp -r $(REVC_RTL) $(FAST_RTL)
	sed -i 's#^$(REVC_RTL)/#$(FAST_RTL)/#' $(FAST_RTL)/files.f
	rm $(FAST_RTL)/back_end.f
	for file in $(FAST_FILES); do \
	  name=$$(basename $$file); \
	  grep -qx '$(FAST_RTL)/'$$name $(FAST_RTL)/files.f || sed -i '1i $(FAST_RTL)/'$$name $(FAST_RTL)/files.f; \
	  cp $$file $(FAST_RTL)/$$name; \
	done
	for file in $(FAST_BASE_FILES); do cp $$file $(FAST_RTL)/base/; done
	for module in $(FAST_DROPPED); do \
	  grep -qx '$(FAST_RTL)/'$$module.sv $(FAST_RTL)/files.f || { echo "$$module is not in the file list"; exit 1; }; \
	  sed -i '\#^$(FAST_RTL)/'$$module'.sv$$#d' $(FAST_RTL)/files.f; rm $(FAST_RTL)/$$module.sv; \
	done

# the locked testbench, as it is, at the grade's clock
FAST_SIM = $(MAKE) --no-print-directory SIM_DIR=$(FAST)/tb SIM_RTL=$(FAST_RTL)/files.f SIM_CASES=$(FAST_CASES) \
  SIM_PERIOD=$(FAST_PERIOD)

# the design file's runs, then the collided case at phase 1 and with the reset synchronizers bypassed
$(FAST)/runs_all.txt: designs/ranging_detector_fast.json flow/fast.mk
	@mkdir -p $(FAST)
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' $< > $@.new
	@for case in $(notdir $(patsubst %/stim.mem,%,$(wildcard $(FAST_CASES)/*/stim.mem))); do \
	  grep -q -- "+case=$$case +cases=$(FAST_CASES)\( \|$$\)" $@.new || { echo "$< runs no +case=$$case"; exit 1; }; \
	done
	echo "+case=collided +phase=1 +cases=$(FAST_CASES)" >> $@.new
	echo "+case=collided +scan_mode +cases=$(FAST_CASES)" >> $@.new
	mv $@.new $@

fast-sim: $(FAST_RTL)/files.f $(FAST)/runs_all.txt
	$(FAST_SIM) SIM_RUNS=$(FAST)/runs_all.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(FAST_CASES)" sim-runs

fast-four-state: $(FAST_RTL)/files.f $(FAST)/runs_all.txt
	$(FAST_SIM) SIM_RUNS=$(FAST)/runs_all.txt SIM_RANDOM_START="+case=resets +phase=1 +cases=$(FAST_CASES)" \
	  sim-four-state-runs

fast-cycle-match: $(FAST_RTL)/files.f
	$(FAST_SIM) SIM_TRACKER=$(FAST_RTL)/peak_tracker.sv SIM_TRACKER_BASE=$(FAST_RTL)/base/peak_tracker.sv sim-cycle-match

# the back end's busy time per zone, below the zone spacing
.PHONY: fast-busy
fast-busy: $(FAST_RTL)/files.f
	$(MAKE) --no-print-directory busy-time-bad BUSY_RTL=$(FAST_RTL)/files.f BUSY_DIR=$(FAST)/busy BUSY_PERIOD=$(FAST_PERIOD)

# through placement and its path classes
fast-place: $(FAST_RTL)/files.f
	$(FAST_FLOW) timing classes

fast-trial: eco-rtl-revc
	$(FAST_TRIAL_FLOW) timing classes


# through legal placement, held to the floorplan and scan targets and to revision A's outline, keep-out, pins and
# spare clusters; the check must fail on a copy with one pin moved
FAST_REFERENCE := build/flow/legal_place/$(TOP).def
FAST_CHECK = python3 scripts/check_floorplan.py --settings flow/settings --settings $(FAST_SETTINGS) \
  --chains $(FAST)/scan_stitch/chains.txt --floorplan $(FAST)/floorplan/$(TOP).def --reference $(FAST_REFERENCE)

.PHONY: fast-layout fast-equiv fast-early fast-route fast-checks signoff-fast fast-reference-bad

fast-layout: $(FAST_RTL)/files.f
	$(FAST_FLOW) place
	$(MAKE) --no-print-directory -f flow/Makefile place
	@mkdir -p $(FAST)/check
	$(FAST_CHECK) --def $(FAST)/legal_place/$(TOP).def --report $(FAST)/check/report.txt
	$(MAKE) --no-print-directory fast-reference-bad FAST_CHECKED=$(FAST)/legal_place/$(TOP).def

fast-reference-bad:
	@mkdir -p $(FAST)/check
	awk '/^PINS / {inside = 1} /^END PINS/ {inside = 0} inside && !moved && $$1 == "+" && $$2 == "PLACED" \
	  {$$5 += 5440; $$0 = "        " $$0; moved = 1} {print}' $(FAST_CHECKED) > $(FAST)/check/bad_pin.def
	! cmp -s $(FAST_CHECKED) $(FAST)/check/bad_pin.def
	! $(FAST_CHECK) --def $(FAST)/check/bad_pin.def --report $(FAST)/check/bad_pin.txt > /dev/null
	grep 'FAIL  pins as the reference: 1 differ' $(FAST)/check/bad_pin.txt

# the proof of the placed netlist against the grade's RTL, and sign-off's early checks on the placed design
fast-equiv: $(FAST_RTL)/files.f
	$(FAST_FLOW) equiv

fast-early: fast-layout
	signoff run $(FAST_SIGNOFF_CONFIG) --early $(FAST)/legal_place/$(TOP).def --out build/signoff/fast_early

fast-route: $(FAST_RTL)/files.f
	$(FAST_FLOW) route

# the scan flush, the reset check and the routed floorplan check on the grade's netlist and DEF, with revision A's
# outline, keep-out, pins and spare clusters
FAST_LAYOUT = $(MAKE) --no-print-directory GATE_FLOW=$(FAST) GATE_DIR=$(FAST)/gate_sim \
  GATE_CHAINS=$(FAST)/scan_stitch/chains.txt ROUTED_DEF=$(FAST)/final/$(TOP).def \
  ROUTED_CHAINS=$(FAST)/scan_stitch/chains.txt ROUTED_DIR=$(FAST)/check_routed \
  ROUTED_FLOORPLAN=$(FAST)/floorplan/$(TOP).def \
  "ROUTED_SETTINGS=--settings flow/settings --settings $(FAST_SETTINGS) --reference build/flow/final/$(TOP).def"

fast-checks: fast-route
	$(MAKE) --no-print-directory -f flow/Makefile final
	$(FAST_LAYOUT) scan-flush reset-xcheck routed-layout-check
	$(MAKE) --no-print-directory fast-reference-bad FAST_CHECKED=$(FAST)/final/$(TOP).def \
	  FAST_REFERENCE=build/flow/final/$(TOP).def
	$(MAKE) --no-print-directory fast-busy

# its own verdict, after the compact derivative's, which it never reopens
signoff-fast: fast-checks
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# the routed layout's picture
.PHONY: fast-picture
fast-picture: doc/layout_fast.png
doc/layout_fast.png: $(FAST)/final/done flow/picture.tcl
	PICTURE_DEF=$(FAST)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=4.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(FAST)/picture.log 2>&1 \
	  || { tail -5 $(FAST)/picture.log; exit 1; }

# each supply's current at the west and east feed points, from the grade's sign-off IR analysis; the script must
# fail on a configuration with a source moved off the grid
FAST_FEED = python3 scripts/feed_current.py --ir build/signoff/ranging_detector_fast/ir
.PHONY: fast-feed-current
fast-feed-current:
	@mkdir -p $(FAST)/feed
	$(FAST_FEED) --config $(FAST_SIGNOFF_CONFIG) --report $(FAST)/feed/current.txt
	sed '0,/\["met5", 2.00, 38.08\]/s//["met5", 3.00, 38.08]/' $(FAST_SIGNOFF_CONFIG) > $(FAST)/feed/bad.toml
	! $(FAST_FEED) --config $(FAST)/feed/bad.toml --report $(FAST)/feed/bad.txt > /dev/null
	grep 'FAIL  VDD: 1 sources without a met5 segment' $(FAST)/feed/bad.txt

# Sign-off's surviving mutants of run 032 that a case reaches, each on a copy of the grade's RTL in which only
# the mutated instance changes: 16 in the tracker's tail window, 27 in the second engine's product and 96 in the
# threshold's addend. The locked testbench, without the probe rules, must fail the case that holds the survivor's
# zone, at a report of that zone, and pass the same case from revision C's folder, which lacks the zone.
FAST_SURVIVORS := build/fast/survivors
FAST_SURVIVOR_SIM = $(MAKE) --no-print-directory SIM_DIR=$(FAST_SURVIVORS)/$(1)/tb \
  SIM_RTL=$(FAST_SURVIVORS)/$(1)/rtl/files.f SIM_BENCH=tb/ranging_detector_tb.sv SIM_PERIOD=$(FAST_PERIOD)
FAST_SURVIVOR_CASE_16 := early
FAST_SURVIVOR_CASE_27 := fullscale
FAST_SURVIVOR_CASE_96 := kinds
# the first report of each zone, counted from 1, and the reports of the case
FAST_SURVIVOR_FROM_16 := 54
FAST_SURVIVOR_FROM_27 := 16
FAST_SURVIVOR_FROM_96 := 9

.PHONY: fast-survivors
fast-survivors: $(foreach n,16 27 96,$(FAST_SURVIVORS)/$(n)/rtl/files.f)
	@for n in 16 27 96; do \
	  case $$n in 16) c=$(FAST_SURVIVOR_CASE_16); f=$(FAST_SURVIVOR_FROM_16);; \
	    27) c=$(FAST_SURVIVOR_CASE_27); f=$(FAST_SURVIVOR_FROM_27);; 96) c=$(FAST_SURVIVOR_CASE_96); f=$(FAST_SURVIVOR_FROM_96);; esac; \
	  dir=$(FAST_SURVIVORS)/$$n; \
	  echo "+case=$$c +cases=$(FAST_CASES)" > $$dir/fast_run.txt; \
	  echo "+case=$$c +cases=$(REVC_CASES)" > $$dir/revc_run.txt; \
	  echo "mutant $$n, case $$c with the zone (must fail):"; \
	  if $(call FAST_SURVIVOR_SIM,$$n) SIM_RUNS=$$dir/fast_run.txt sim-list; then \
	    echo "mutant $$n passed the case with its zone"; exit 1; fi; \
	  log=$$dir/tb/logs/case=$$c,cases=tests_cases_fast.log; \
	  report=$$(sed -n 's/^BENCH FAIL cycle [0-9]*: report \([0-9]*\) of [0-9]* differs.*/\1/p' $$log | head -n 1); \
	  [ -n "$$report" ] && [ $$report -ge $$f ] || { echo "mutant $$n: no differing report of the new zone in $$log"; exit 1; }; \
	  echo "mutant $$n, case $$c of revision C (must pass):"; \
	  $(call FAST_SURVIVOR_SIM,$$n) SIM_RUNS=$$dir/revc_run.txt sim-list || exit 1; \
	done

# each copy must differ from the grade's RTL where the survivor lies, and nowhere else
$(FAST_SURVIVORS)/16/rtl/files.f: $(FAST_RTL)/files.f flow/fast.mk
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(FAST_RTL)/. $(@D)
	sed -e 's/^module wrap_window/module wrap_window_tail/' -e "28s/~reach\[4\]/1'b1/" $(FAST_RTL)/wrap_window.sv \
	  > $(@D)/wrap_window_tail.sv
	sed -e 's/^module collision_window/module collision_window_tail/' -e 's/wrap_window u_wrap/wrap_window_tail u_wrap/' \
	  $(FAST_RTL)/collision_window.sv > $(@D)/collision_window_tail.sv
	sed -i 's/collision_window u_tail_window/collision_window_tail u_tail_window/' $(@D)/peak_tracker.sv
	grep -q "1'b1 & ({1'b0, entry_offset" $(@D)/wrap_window_tail.sv
	grep -q 'wrap_window_tail u_wrap' $(@D)/collision_window_tail.sv
	grep -q 'collision_window_tail u_tail_window' $(@D)/peak_tracker.sv
	sed -e 's#^$(FAST_RTL)/#$(@D)/#' $(FAST_RTL)/files.f | sed -e '1i $(@D)/wrap_window_tail.sv' -e '1i $(@D)/collision_window_tail.sv' > $@

$(FAST_SURVIVORS)/27/rtl/files.f: $(FAST_RTL)/files.f flow/fast.mk
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(FAST_RTL)/. $(@D)
	sed -e 's/^module twiddle_product/module twiddle_product_one/' \
	  -e "181s/1'b0)};$$/1'b0)} \& ~(10'(part == 0 \&\& j == 4) << 5);/" $(FAST_RTL)/twiddle_product.sv \
	  > $(@D)/twiddle_product_one.sv
	sed -e 's/^module transform_engine/module transform_engine_one/' -e 's/twiddle_product u_product/twiddle_product_one u_product/' \
	  $(FAST_RTL)/transform_engine.sv > $(@D)/transform_engine_one.sv
	sed -i '/u_engine1_gate/,/u_engine1 (/s/transform_engine #(/transform_engine_one #(/' $(@D)/ranging_detector.sv
	grep -q "j == 4) << 5);" $(@D)/twiddle_product_one.sv
	grep -q 'twiddle_product_one u_product' $(@D)/transform_engine_one.sv
	[ $$(grep -c 'transform_engine_one #(' $(@D)/ranging_detector.sv) -eq 1 ]
	sed -e 's#^$(FAST_RTL)/#$(@D)/#' $(FAST_RTL)/files.f | sed -e '1i $(@D)/twiddle_product_one.sv' -e '1i $(@D)/transform_engine_one.sv' > $@

$(FAST_SURVIVORS)/96/rtl/files.f: $(FAST_RTL)/files.f flow/fast.mk
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(FAST_RTL)/. $(@D)
	sed -i "424s/^\( *product <= {33'd0, thresh_factor};\)$$/\1 end if (state != MEAN) begin/" $(@D)/power_pass.sv
	grep -q 'end if (state != MEAN) begin' $(@D)/power_pass.sv
	sed -e 's#^$(FAST_RTL)/#$(@D)/#' $(FAST_RTL)/files.f > $@

# Survivors 8 and 18 change no report, read or interrupt: they only read the profile banks and clock engine 0
# where no unit needs it. The probe rules, which sign-off's bench does not load, must fail on each from cycle 3.
FAST_PROBED_MESSAGE_8 := BENCH FAIL cycle 3: profile banks 0 and 2 are read with no power pass or estimator running
FAST_PROBED_MESSAGE_18 := BENCH FAIL cycle 5: engine 0's clock gate is open in cycle 3, where no transform runs

.PHONY: fast-survivors-probed
fast-survivors-probed: $(FAST_SURVIVORS)/8/rtl/files.f $(FAST_SURVIVORS)/18/rtl/files.f
	@for n in 8 18; do \
	  dir=$(FAST_SURVIVORS)/$$n; \
	  echo "+case=kinds +cases=$(FAST_CASES)" > $$dir/fast_run.txt; \
	  echo "mutant $$n with the probe rules (must fail):"; \
	  if $(MAKE) --no-print-directory SIM_DIR=$$dir/tb SIM_RTL=$$dir/rtl/files.f SIM_PERIOD=$(FAST_PERIOD) \
	    SIM_RUNS=$$dir/fast_run.txt sim-list; then echo "mutant $$n passed the probe rules"; exit 1; fi; \
	done
	grep -q "^$(FAST_PROBED_MESSAGE_8)$$" $(FAST_SURVIVORS)/8/tb/logs/case=kinds,cases=tests_cases_fast.log
	grep -q "^$(FAST_PROBED_MESSAGE_18)$$" $(FAST_SURVIVORS)/18/tb/logs/case=kinds,cases=tests_cases_fast.log

$(FAST_SURVIVORS)/8/rtl/files.f: $(FAST_RTL)/files.f flow/fast.mk
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(FAST_RTL)/. $(@D)
	sed -i "197s/pass_rd_en | estimator_rd_en;/pass_rd_en | 1'b1;/" $(@D)/back_end.sv
	grep -q "assign prof_rd_en = pass_rd_en | 1'b1;" $(@D)/back_end.sv
	sed -e 's#^$(FAST_RTL)/#$(@D)/#' $(FAST_RTL)/files.f > $@

$(FAST_SURVIVORS)/18/rtl/files.f: $(FAST_RTL)/files.f flow/fast.mk
	rm -rf $(@D) && mkdir -p $(@D) && cp -r $(FAST_RTL)/. $(@D)
	sed -i '/clock_gate u_engine0_gate/,/);/s/\.enable *(.*),/.enable     (1'"'"'b1),/' $(@D)/ranging_detector.sv
	[ $$(diff $(FAST_RTL)/ranging_detector.sv $(@D)/ranging_detector.sv | grep -c "^>") -eq 1 ]
	sed -e 's#^$(FAST_RTL)/#$(@D)/#' $(FAST_RTL)/files.f > $@
