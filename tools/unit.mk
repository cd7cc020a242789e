# unit benches of the faster grade
UNIT_RTL := build/fast/rtl
UNIT_DIR := build/fast/units
UNIT_BAD := $(UNIT_DIR)/bad
UNIT_FLAGS := --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -j 2
UNIT_POPPY := poppy sim --threads 1 --seed 1 --cache $(UNIT_DIR)/poppy/cache

# each bench and its unit's files, then sign-off's surviving mutants, each on a copy of one file
UNIT_BENCH_window := window_wrap_tb
UNIT_BENCH_butterfly := butterfly_tb
UNIT_BENCH_power := power_pass_tb
UNIT_FILES_window := $(UNIT_RTL)/collision_window.sv $(UNIT_RTL)/wrap_window.sv
UNIT_FILES_butterfly := $(UNIT_RTL)/transform_engine.sv $(UNIT_RTL)/twiddle_rom.sv $(UNIT_RTL)/twiddle_product.sv \
  $(UNIT_RTL)/saturate16.sv
UNIT_FILES_power := $(UNIT_RTL)/power_pass.sv

UNIT_BENCH_16 := window_wrap_tb
UNIT_BENCH_17 := window_wrap_tb
UNIT_BENCH_27 := butterfly_tb
UNIT_BENCH_96 := power_pass_tb
UNIT_FILES_16 := $(UNIT_RTL)/collision_window.sv $(UNIT_BAD)/16/wrap_window.sv
UNIT_FILES_17 := $(UNIT_BAD)/17/collision_window.sv $(UNIT_RTL)/wrap_window.sv
UNIT_FILES_27 := $(filter-out %/twiddle_product.sv,$(UNIT_FILES_butterfly)) $(UNIT_BAD)/27/twiddle_product.sv
UNIT_FILES_96 := $(UNIT_BAD)/96/power_pass.sv

# a hit across the wrap beyond the window, a missed hit on a bin above in the same block, the real part of a
# rotation near negative full scale taken to saturation, and the threshold of an odd factor off its noise mean
UNIT_MESSAGE_16 = UNIT FAIL bin [0-9]*, entry [0-7] at bin [0-9]*, valid 1, window [0-9]*, wrap 1: hit 1, expected 0$$
UNIT_MESSAGE_17 = UNIT FAIL bin [0-9]*, entry [0-7] at bin [0-9]*, valid 1, window [0-9]*, wrap [01]: hit 0, expected 1$$
UNIT_MESSAGE_27 = UNIT FAIL transform [0-9]* stage [0-9] butterfly [0-9]*: .* give y' (-32768, -\?[0-9]*), expected (-[0-9]*, -\?[0-9]*)$$
UNIT_MESSAGE_96 = UNIT FAIL pass [0-9]* bin [0-9]*: over 0, expected 1 (power code [0-9a-f]*, threshold [0-9]* of code [0-9a-f]*)$$

UNIT_NAMES := window butterfly power
UNIT_SURVIVORS := 16 17 27 96

.PHONY: fast-units fast-units-run fast-units-bad fast-units-four-state

fast-units: fast-units-run fast-units-bad

# $(1) label, $(2) command, $(3) log; prints the verdict and fails unless the bench passed
define unit_judge
	start=$$(date +%s.%N); \
	$(2) > $(3) 2>&1; \
	code=$$?; \
	wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	last=$$(grep -v -e '^- ' -e '^ *$$' $(3) | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "UNIT PASS" ] && ! grep -q -e 'UNIT FAIL' -e '%Error' -e '%Fatal' $(3); then \
	  verdict=pass; else verdict=FAIL; fi; \
	printf '%-32s %-5s wall %6.2f s  %s\n' "$(1)" $$verdict $$wall \
	  "$$(grep -m 1 -e 'UNIT FAIL' -e '%Error' -e '%Fatal' -e '[Ee]rror' $(3) || grep -B 1 '^UNIT PASS$$' $(3) | head -n 1)"; \
	[ $$verdict = pass ]
endef

# $(1) name of a bench or a survivor, $(2) build folder
define unit_rule
$(2)/bench: tests/unit/$(UNIT_BENCH_$(1)).sv $(UNIT_RTL)/files.f $(UNIT_FILES_$(1)) tools/unit.mk
	@mkdir -p $(2)
	verilator $(UNIT_FLAGS) --top-module $(UNIT_BENCH_$(1)) --Mdir $(2) -o bench tests/unit/$(UNIT_BENCH_$(1)).sv \
	  $(UNIT_FILES_$(1)) > $(2)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(2)/build.log; echo "unit bench build failed, see $(2)/build.log"; exit 1; }
endef

$(foreach name,$(UNIT_NAMES),$(eval $(call unit_rule,$(name),$(UNIT_DIR)/$(name))))
$(foreach survivor,$(UNIT_SURVIVORS),$(eval $(call unit_rule,$(survivor),$(UNIT_BAD)/$(survivor))))

fast-units-run: $(foreach name,$(UNIT_NAMES),$(UNIT_DIR)/$(name)/bench)
	@failed=0; \
	for name in $(UNIT_NAMES); do \
	  ( $(call unit_judge,$$name,$(UNIT_DIR)/$$name/bench,$(UNIT_DIR)/$$name/run.log) ) || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# the mutants, by sed; a copy that sed left unchanged stops the rule
$(UNIT_BAD)/16/wrap_window.sv: $(UNIT_RTL)/wrap_window.sv tools/unit.mk
	@mkdir -p $(@D)
	sed "28s/~reach\[4\]/1'b1/" $< > $@
	! cmp -s $< $@

$(UNIT_BAD)/17/collision_window.sv: $(UNIT_RTL)/collision_window.sv tools/unit.mk
	@mkdir -p $(@D)
	sed "33s/(same_block\[i\] & ~offset_below\[i\]\[4\])/1'b0/" $< > $@
	! cmp -s $< $@

# bit 0 of the top block's sum with a carry in, on the real output alone
$(UNIT_BAD)/27/twiddle_product.sv: $(UNIT_RTL)/twiddle_product.sv tools/unit.mk
	@mkdir -p $(@D)
	sed "181s/1'b0)};$$/1'b0)} \& ~(10'(part == 0 \&\& j == 4) << 5);/" $< > $@
	! cmp -s $< $@

$(UNIT_BAD)/96/power_pass.sv: $(UNIT_RTL)/power_pass.sv tools/unit.mk
	@mkdir -p $(@D)
	sed "423s/state == MEAN/state != MEAN/" $< > $@
	! cmp -s $< $@

fast-units-bad: $(foreach survivor,$(UNIT_SURVIVORS),$(UNIT_BAD)/$(survivor)/bench)
	@for survivor in $(UNIT_SURVIVORS); do \
	  if ( $(call unit_judge,mutant $$survivor (must fail),$(UNIT_BAD)/$$survivor/bench,$(UNIT_BAD)/$$survivor/run.log) ); then \
	    echo "mutant $$survivor: the bench passed on the mutated copy"; exit 1; fi; \
	done
	grep -m 1 "$(UNIT_MESSAGE_16)" $(UNIT_BAD)/16/run.log
	grep -m 1 "$(UNIT_MESSAGE_17)" $(UNIT_BAD)/17/run.log
	grep -m 1 "$(UNIT_MESSAGE_27)" $(UNIT_BAD)/27/run.log
	grep -m 1 "$(UNIT_MESSAGE_96)" $(UNIT_BAD)/96/run.log

# the same benches and mutants in Poppy
UNIT_POPPY_RUN = $(UNIT_POPPY) --top $(UNIT_BENCH_$(1)) tests/unit/$(UNIT_BENCH_$(1)).sv $(UNIT_FILES_$(1))

fast-units-four-state: $(UNIT_RTL)/files.f $(foreach name,$(UNIT_NAMES) $(UNIT_SURVIVORS),$(UNIT_FILES_$(name)))
	@mkdir -p $(UNIT_DIR)/poppy
	@( $(call unit_judge,window four-state,$(call UNIT_POPPY_RUN,window),$(UNIT_DIR)/poppy/window.log) )
	@( $(call unit_judge,butterfly four-state,$(call UNIT_POPPY_RUN,butterfly),$(UNIT_DIR)/poppy/butterfly.log) )
	@( $(call unit_judge,power four-state,$(call UNIT_POPPY_RUN,power),$(UNIT_DIR)/poppy/power.log) )
	@! ( $(call unit_judge,mutant 16 four-state (must fail),$(call UNIT_POPPY_RUN,16),$(UNIT_DIR)/poppy/16.log) )
	@! ( $(call unit_judge,mutant 17 four-state (must fail),$(call UNIT_POPPY_RUN,17),$(UNIT_DIR)/poppy/17.log) )
	@! ( $(call unit_judge,mutant 27 four-state (must fail),$(call UNIT_POPPY_RUN,27),$(UNIT_DIR)/poppy/27.log) )
	@! ( $(call unit_judge,mutant 96 four-state (must fail),$(call UNIT_POPPY_RUN,96),$(UNIT_DIR)/poppy/96.log) )
	grep -m 1 "$(UNIT_MESSAGE_16)" $(UNIT_DIR)/poppy/16.log
	grep -m 1 "$(UNIT_MESSAGE_17)" $(UNIT_DIR)/poppy/17.log
	grep -m 1 "$(UNIT_MESSAGE_27)" $(UNIT_DIR)/poppy/27.log
	grep -m 1 "$(UNIT_MESSAGE_96)" $(UNIT_DIR)/poppy/96.log
