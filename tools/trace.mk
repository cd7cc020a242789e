TRACE_REFERENCE ?= build/eco/revc/rtl/files.f
TRACE_RTL ?= build/low_power/rtl/files.f
TRACE_DIR ?= build/trace
TRACE_MONITOR := tests/trace/port_trace.sv
TRACE_COMPARE := scripts/trace_compare.py
TRACE_RUNS ?= build/eco/revc/runs_all.txt
TRACE_RANDOM_START ?= +case=resets +phase=1 +cases=tests/cases/revc
TRACE_RANDOM_SEEDS ?= $(SIM_RANDOM_SEEDS)

.PHONY: trace-compare trace-compare-bad trace-always

# $(1) name, $(2) file list of the RTL; the bench with the monitor bound into the top. The list is written on
# every call and kept only if it changed, so that pointing a variable at other RTL rebuilds the bench.
define trace_bench
$(TRACE_DIR)/$(1)/files.f: $(2) $(TRACE_MONITOR) trace-always
	@mkdir -p $$(@D)
	@{ cat $(2); echo $(TRACE_MONITOR); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$$@: $(2)"; fi

$(TRACE_DIR)/$(1)/bench/bench: $(TRACE_DIR)/$(1)/files.f $(wildcard $(shell cat $(2) 2>/dev/null)) $(SIM_MODELS) $(SIM_BENCH) \
  tools/sim.mk tools/trace.mk
	$$(call sim_verilate,$(TRACE_DIR)/$(1)/files.f,$(TRACE_DIR)/$(1)/bench)
endef

trace-always:

$(eval $(call trace_bench,reference,$(TRACE_REFERENCE)))
$(eval $(call trace_bench,derivative,$(TRACE_RTL)))
$(eval $(call trace_bench,bad,$(TRACE_DIR)/bad/rtl/files.f))

# the bench's runs, and the random starts, where mac_data and s_axi_rdata count from their first valid
$(TRACE_DIR)/runs.txt: $(TRACE_RUNS) tools/trace.mk
	@mkdir -p $(@D)
	grep . $< > $@.new
	for seed in $(TRACE_RANDOM_SEEDS); do \
	  echo "$(TRACE_RANDOM_START) +verilator+rand+reset+2 +verilator+seed+$$seed +port_trace_loaded"; done >> $@.new
	mv $@.new $@

# $(1) run logs; their CPU time together
trace_cpu = cat /dev/null $(1) | sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' | awk '{ total += $$1 } END { printf "%.1f", total }'

# $(1) reference folder, $(2) derivative folder, $(3) list of runs, $(4) log folder; the two runs of a case go
# side by side, then a row for each run and the totals
define trace_list
rm -rf $(4) && mkdir -p $(4); \
differ=0; failed=0; runs=0; start=$$(date +%s.%N); \
while IFS= read -r args; do \
  [ -n "$$args" ] || continue; \
  runs=$$((runs + 1)); \
  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's:/:_:g'); \
  ( $(call sim_judge,$(1)/bench/bench,$$args +port_trace=$(4)/$$name.reference,$(4)/$$name.reference.log) ) \
    > $(4)/$$name.reference.row 2>&1 & \
  ( $(call sim_judge,$(2)/bench/bench,$$args +port_trace=$(4)/$$name.derivative,$(4)/$$name.derivative.log) ) \
    > $(4)/$$name.derivative.row 2>&1; \
  derivative_bench=$$?; \
  wait $$!; \
  reference_bench=$$?; \
  python3 $(TRACE_COMPARE) $(4)/$$name.reference $(4)/$$name.derivative --run "$$args" \
    --rtl $(1)/files.f --rtl $(2)/files.f > $(4)/$$name.compare 2>&1 || differ=$$((differ + 1)); \
  verdicts=$$([ $$reference_bench -eq 0 ] && echo pass || echo FAIL)/$$([ $$derivative_bench -eq 0 ] && echo pass || echo FAIL); \
  [ $$verdicts = pass/pass ] || failed=$$((failed + 1)); \
  printf '%-70s bench %-9s %s\n' "$$args" $$verdicts "$$(head -n 1 $(4)/$$name.compare)"; \
  tail -n +2 $(4)/$$name.compare | sed 's/^/    /'; \
  for design in reference derivative; do \
    [ $$design = reference ] && code=$$reference_bench || code=$$derivative_bench; \
    [ $$code -eq 0 ] || sed -e '1d' -e "s/^/    $$design: /" $(4)/$$name.$$design.row; \
  done; \
done < $(3); \
wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
cpu_reference=$$($(call trace_cpu,$(4)/*.reference.log)); \
cpu_derivative=$$($(call trace_cpu,$(4)/*.derivative.log)); \
echo "runs: $$runs, traces differing: $$differ, bench failures: $$failed," \
  "cpu $$cpu_reference s reference and $$cpu_derivative s derivative, wall $$wall s"; \
[ $$runs -gt 0 ] && [ $$differ -eq 0 ] && [ $$failed -eq 0 ]
endef

# revision C and the low-power derivative, port by port at every edge of every bench run. The derivative's
# function must equal revision C's exactly, so any difference fails, even where both benches pass.
trace-compare: $(TRACE_DIR)/reference/bench/bench $(TRACE_DIR)/derivative/bench/bench $(TRACE_DIR)/runs.txt
	@$(call trace_list,$(TRACE_DIR)/reference,$(TRACE_DIR)/derivative,$(TRACE_DIR)/runs.txt,$(TRACE_DIR)/logs)

# A copy of the derivative with one SRAM port a cycle late must differ. The expression is applied to the file of
# that name in the copy, and by default it delays the read select of profile bank 0 in the bank ports.
TRACE_BAD_FILE ?= bank_ports.sv
TRACE_BAD_SED ?= s/^\( *\)assign profile_macro_read_enable\[INDEX\] = \(.*\);$$/\1logic select_late;\n\1always_ff @(posedge clk) select_late <= \2;\n\1assign profile_macro_read_enable[INDEX] = INDEX == 0 ? select_late : \2;/
TRACE_BAD_RUN ?= +case=kinds +cases=tests/cases/revc

# the bad bench leaves out the probes, which would stop it at the first late select before any port could differ
$(TRACE_DIR)/bad/bench/bench: SIM_BENCH := tb/ranging_detector_tb.sv

$(TRACE_DIR)/bad/fault.txt: trace-always
	@mkdir -p $(@D)
	@printf '%s\n' '$(TRACE_RTL)' '$(TRACE_BAD_FILE)' '$(TRACE_BAD_SED)' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TRACE_DIR)/bad/rtl/files.f: $(TRACE_RTL) $(wildcard $(shell cat $(TRACE_RTL) 2>/dev/null)) $(TRACE_DIR)/bad/fault.txt
	rm -rf $(@D) && mkdir -p $(@D)
	@! grep -v '^[^-+ ][^ ]*$$' $< || { echo "$<: only plain file names can be copied"; exit 1; }
	@! xargs -n 1 basename < $< | sort | uniq -d | grep . || { echo "$<: file names repeat"; exit 1; }
	cp $$(cat $<) $(@D)
	xargs -n 1 basename < $< | sed 's#^#$(@D)/#' > $@.new
	sed -i '$(TRACE_BAD_SED)' $(@D)/$(TRACE_BAD_FILE)
	@! cmp -s $(@D)/$(TRACE_BAD_FILE) $$(grep '/$(TRACE_BAD_FILE)$$' $<) || { echo "the expression changed nothing in $(TRACE_BAD_FILE)"; exit 1; }
	mv $@.new $@

trace-compare-bad: $(TRACE_DIR)/reference/bench/bench $(TRACE_DIR)/bad/bench/bench
	@echo "$(TRACE_BAD_RUN)" > $(TRACE_DIR)/bad/runs.txt
	@! ( $(call trace_list,$(TRACE_DIR)/reference,$(TRACE_DIR)/bad,$(TRACE_DIR)/bad/runs.txt,$(TRACE_DIR)/bad/logs) ) \
	  > $(TRACE_DIR)/bad/rows.txt 2>&1 || { cat $(TRACE_DIR)/bad/rows.txt; echo "the late select went unseen"; exit 1; }
	@cat $(TRACE_DIR)/bad/rows.txt
	grep -m 1 '^ *TRACE DIFFERS .* differs at edge [0-9]* ([0-9.]* ns[a-z ,]*): [a-z]' $(TRACE_DIR)/bad/rows.txt
