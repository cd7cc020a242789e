SIM_DIR := build/tb
SIM_RTL ?= rtl/files.f
SIM_MODELS := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.sv
SIM_BENCH := tb/ranging_detector_probes.sv tb/ranging_detector_tb.sv
SIM_TOP := ranging_detector_tb
SIM_RUNS ?= $(SIM_DIR)/runs.txt
SIM_PERIOD ?= 12.207
SIM_JOBS ?= 3

# kit cells that the RTL instantiates (clock gates), from the kit's functional models
SIM_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SIM_CELL_FLAGS := -DFUNCTIONAL -DUNIT_DELAY= -v $(SIM_CELLS)/primitives.v -v $(SIM_CELLS)/sky130_fd_sc_hd.v

# sign-off's build settings, so that the figures match
SIM_VERILATOR_FLAGS := --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(SIM_JOBS) -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  --top-module $(SIM_TOP) -o bench

SIM_SOURCES = $(wildcard $(shell cat $(SIM_RTL) 2>/dev/null)) $(SIM_MODELS) $(SIM_BENCH)

# $(1) file list, $(2) build folder
define sim_verilate
	@mkdir -p $(2)
	verilator $(SIM_VERILATOR_FLAGS) $(SIM_CELL_FLAGS) --Mdir $(2) -f $(1) $(SIM_MODELS) $(SIM_BENCH) > $(2)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(2)/build.log; echo "bench build failed, see $(2)/build.log"; exit 1; }
endef

# $(1) program, $(2) plusargs, $(3) log; prints the verdict row and fails unless the bench passed
define sim_judge
	start=$$(date +%s.%N); \
	$(1) +verilator+seed+1 $(2) +period_ns=$(SIM_PERIOD) > $(3) 2>&1; \
	code=$$?; \
	wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $(3)); \
	last=$$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$$' $(3) | tail -n 1); \
	if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' $(3); then \
	  verdict=pass; else verdict=FAIL; fi; \
	printf '%-60s %-5s cpu %6s s  wall %6.2f s\n' "$(2)" $$verdict "$${cpu:-?}" $$wall; \
	[ $$verdict = pass ] || grep -m 1 -A 3 'BENCH FAIL\|%Error\|%Fatal' $(3) | sed 's/^/    /'; \
	[ $$verdict = pass ]
endef

# the bench's runs, as design.json lists them for sign-off
$(SIM_DIR)/runs.txt: design.json
	@mkdir -p $(SIM_DIR)
	python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["plusargs"], sep="\n")' $< > $@

$(SIM_DIR)/verilator/bench: tools/sim.mk $(SIM_RTL) $(SIM_SOURCES)
	$(call sim_verilate,$(SIM_RTL),$(SIM_DIR)/verilator)

.PHONY: sim-build sim-runs sim-list sim-run sim-four-state-runs sim-cycle-match

sim-build: $(SIM_DIR)/verilator/bench

# $(1) program, $(2) list of runs, $(3) log folder; a row for each run and the total CPU time
define sim_list
	@mkdir -p $(3)
	@failed=0; total=0; \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's:/:_:g'); \
	  log=$(3)/$$name.log; \
	  ( $(call sim_judge,$(1),$$args,$$log) ) || failed=$$((failed + 1)); \
	  cpu=$$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' $$log); \
	  total=$$(awk -v a=$$total -v b=$${cpu:-0} 'BEGIN { print a + b }'); \
	done < $(2); \
	echo "runs: $$(grep -c . $(2)), failed: $$failed, cpu total $$total s"; \
	echo $$failed >> $(3)/failed
endef

# the resets case again from random start states, which sign-off's runs of the RTL do not take
SIM_RANDOM_START := +case=resets +phase=1
SIM_RANDOM_SEEDS := 2 3

# every run of the bench, one after the other, with its CPU time as sign-off counts it (limit 40 s together)
sim-runs: $(SIM_DIR)/verilator/bench $(SIM_RUNS)
	@rm -f $(SIM_DIR)/logs/failed
	$(call sim_list,$(SIM_DIR)/verilator/bench,$(SIM_RUNS),$(SIM_DIR)/logs)
	@grep -h '^FIGURE' $(SIM_DIR)/logs/test=workload*.log || true
	@for seed in $(SIM_RANDOM_SEEDS); do \
	  echo "$(SIM_RANDOM_START) +verilator+rand+reset+2 +verilator+seed+$$seed"; done > $(SIM_DIR)/random_runs.txt
	$(call sim_list,$(SIM_DIR)/verilator/bench,$(SIM_DIR)/random_runs.txt,$(SIM_DIR)/logs)
	@! grep -qv '^0$$' $(SIM_DIR)/logs/failed

# the runs alone, without the random starts
sim-list: $(SIM_DIR)/verilator/bench $(SIM_RUNS)
	@rm -f $(SIM_DIR)/logs/failed
	$(call sim_list,$(SIM_DIR)/verilator/bench,$(SIM_RUNS),$(SIM_DIR)/logs)
	@! grep -qv '^0$$' $(SIM_DIR)/logs/failed

# one run: make sim-run RUN="+case=kinds +trace"
sim-run: $(SIM_DIR)/verilator/bench
	@mkdir -p $(SIM_DIR)/logs
	@$(call sim_judge,$(SIM_DIR)/verilator/bench,$(RUN),$(SIM_DIR)/logs/one.log)

# the same runs in Poppy, four states from an unknown start
SIM_POPPY_FLAGS := --top $(SIM_TOP) --timescale 1ns/1ps --threads 1 --seed 1 --cache $(SIM_DIR)/poppy/cache

sim-four-state-runs: $(SIM_RUNS)
	@mkdir -p $(SIM_DIR)/poppy/logs
	@failed=0; \
	while IFS= read -r args; do \
	  [ -n "$$args" ] || continue; \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g' -e 's:/:_:g'); \
	  log=$(SIM_DIR)/poppy/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  poppy sim $(SIM_POPPY_FLAGS) $(SIM_CELL_FLAGS) -f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $$args +period_ns=$(SIM_PERIOD) > $$log 2> $$log.err; \
	  code=$$?; \
	  wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { print b - a }'); \
	  last=$$(grep -v -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-60s %-5s wall %7.2f s\n' "$$args" $$verdict $$wall; \
	  [ $$verdict = pass ] || grep -h -m 1 -A 3 -i 'BENCH FAIL\|error' $$log $$log.err | sed 's/^/    /'; \
	done < $(SIM_RUNS); \
	for seed in $(SIM_RANDOM_SEEDS); do \
	  log=$(SIM_DIR)/poppy/logs/random_start_$$seed.log; \
	  poppy sim $(SIM_POPPY_FLAGS) $(SIM_CELL_FLAGS) --two-state=random:$$seed --two-state-module ranging_detector \
	    -f $(SIM_RTL) $(SIM_MODELS) $(SIM_BENCH) $(SIM_RANDOM_START) +period_ns=$(SIM_PERIOD) > $$log 2> $$log.err; \
	  code=$$?; \
	  last=$$(grep -v -e '^FIGURE ' -e '^ *$$' $$log | tail -n 1); \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then verdict=pass; else verdict=FAIL; failed=$$((failed + 1)); fi; \
	  printf '%-60s %-5s\n' "$(SIM_RANDOM_START), random start $$seed" $$verdict; \
	done; \
	[ $$failed -eq 0 ]

# reports of the restructured tracker against the base tracker, cycle for cycle: the sustained workload, then the other cases
SIM_TRACKER := rtl/peak_tracker.sv
SIM_TRACKER_BASE ?= rtl/base/peak_tracker.sv
SIM_MATCH := $(SIM_DIR)/match
SIM_CASES ?= tests/cases
SIM_MATCH_CASES ?= sustained $(filter-out sustained,$(notdir $(patsubst %/stim.mem,%,$(wildcard $(SIM_CASES)/*/stim.mem))))

sim-cycle-match: $(SIM_RTL) $(SIM_SOURCES) $(SIM_TRACKER_BASE)
	@grep -qx '$(SIM_TRACKER)' $(SIM_RTL) || { echo "$(SIM_RTL) does not list $(SIM_TRACKER)"; exit 1; }
	@mkdir -p $(SIM_MATCH)
	sed 's#^$(SIM_TRACKER)$$#$(SIM_TRACKER_BASE)#' $(SIM_RTL) > $(SIM_MATCH)/base.f
	$(call sim_verilate,$(SIM_RTL),$(SIM_MATCH)/tracker)
	$(call sim_verilate,$(SIM_MATCH)/base.f,$(SIM_MATCH)/base)
	@differ=0; \
	for case in $(SIM_MATCH_CASES); do \
	  for build in tracker base; do \
	    $(SIM_MATCH)/$$build/bench +verilator+seed+1 +cases=$(SIM_CASES) +case=$$case +trace +keep_going +period_ns=$(SIM_PERIOD) \
	      > $(SIM_MATCH)/$$build.$$case.log 2>&1; \
	    grep '^TRACE ' $(SIM_MATCH)/$$build.$$case.log > $(SIM_MATCH)/$$build.$$case.trace; \
	  done; \
	  if [ -s $(SIM_MATCH)/tracker.$$case.trace ] && cmp -s $(SIM_MATCH)/tracker.$$case.trace $(SIM_MATCH)/base.$$case.trace; then \
	    echo "$$case: $$(grep -c . $(SIM_MATCH)/tracker.$$case.trace) reports equal, cycle for cycle"; \
	  else \
	    differ=$$((differ + 1)); \
	    echo "$$case: cycle match FAILED against $(SIM_TRACKER_BASE), first difference:"; \
	    awk 'NR == FNR { a[FNR] = $$0; n = FNR; next } \
	      { b[FNR] = $$0; m = FNR } \
	      END { for (i = 1; i <= (n > m ? n : m); i++) if (a[i] != b[i]) { \
	        printf "  report %d\n    tracker: %s\n    base:    %s\n", i, a[i] ? a[i] : "none", b[i] ? b[i] : "none"; exit } }' \
	      $(SIM_MATCH)/tracker.$$case.trace $(SIM_MATCH)/base.$$case.trace; \
	    grep -h -m 1 '%Error' $(SIM_MATCH)/tracker.$$case.log $(SIM_MATCH)/base.$$case.log | sed 's/^/    /'; \
	  fi; \
	done; \
	[ $$differ -eq 0 ]

# the routed netlist in the four-state simulator: scan flush and reset check
GATE_FLOW ?= build/flow
GATE_DIR := build/gate_sim
GATE_NETLIST := $(GATE_DIR)/netlist.v
GATE_CHAINS := $(GATE_FLOW)/scan_stitch/chains.txt
GATE_POPPY = poppy sim --top $(1) --timescale 1ns/1ps --threads 1 --seed 1 --cache $(GATE_DIR)/cache -nospecify \
  $(SIM_CELL_FLAGS) $(2) $(SIM_MODELS) tb/$(1).sv

# logic cells of the final layout, written by laypnr
$(GATE_NETLIST): $(GATE_FLOW)/final/done scripts/gate_netlist.tcl
	@mkdir -p $(@D)
	FLOW_BUILD=$(GATE_FLOW) FLOW_THREADS=2 GATE_NETLIST=$@ laypnr -threads 2 -no_splash -exit scripts/gate_netlist.tcl \
	  > $(GATE_DIR)/netlist.log 2>&1 || { tail -5 $(GATE_DIR)/netlist.log; echo "netlist failed, see $(GATE_DIR)/netlist.log"; exit 1; }

.PHONY: gate-scan-flush gate-scan-flush-bad gate-reset-xcheck gate-reset-xcheck-bad

# $(1) netlist, $(2) log
define gate_scan_flush
python3 scripts/scan_flush.py --chains $(GATE_CHAINS) --netlist $(1) --log $(2) -- $(call GATE_POPPY,scan_flush_tb,$(1))
endef

gate-scan-flush: $(GATE_NETLIST) $(GATE_CHAINS)
	$(call gate_scan_flush,$(GATE_NETLIST),$(GATE_DIR)/scan_flush.log)

# the flush must fail, one shift short, when chain 2 skips its flop at position 600
GATE_SKIPPED = $(shell awk '$$1 == 2 && $$2 == 600 { print $$4 }' $(GATE_CHAINS))
GATE_SKIP_FROM = $(shell awk '$$1 == 2 && $$2 == 601 { print $$4 }' $(GATE_CHAINS))
gate-scan-flush-bad: $(GATE_NETLIST) $(GATE_CHAINS)
	@mkdir -p $(GATE_DIR)/bad
	python3 scripts/netlist_fault.py $(GATE_NETLIST) $(GATE_DIR)/bad/scan.v --connect '$(GATE_SKIP_FROM)/SCD=$(GATE_SKIPPED)/SCD'
	! $(call gate_scan_flush,$(GATE_DIR)/bad/scan.v,$(GATE_DIR)/bad/scan_flush.log)
	awk '/^CHAIN 2 / { found = 1; short = $$10 == $$4 - 1 && $$11 == "FAILED" } END { exit !(found && short) }' \
	  $(GATE_DIR)/bad/scan_flush.log

# $(1) netlist, $(2) log folder; both phases of the reset edges against s_axi_aclk
define gate_reset_xcheck
mkdir -p $(2); \
failed=0; \
for phase in 0 1; do \
  log=$(2)/phase$$phase.log; \
  start=$$(date +%s.%N); \
  $(call GATE_POPPY,reset_xcheck_tb,$(1)) +phase=$$phase > $$log 2>&1; \
  code=$$?; \
  wall=$$(awk -v a=$$start -v b=$$(date +%s.%N) 'BEGIN { printf "%.1f", b - a }'); \
  if [ $$code -eq 0 ] && grep -q '^RESET XCHECK PASS$$' $$log && ! grep -q 'FAIL' $$log; then verdict=pass; \
  else verdict=FAIL; failed=$$((failed + 1)); fi; \
  echo "reset xcheck, phase $$phase: $$verdict, exit code $$code, wall $$wall s," \
    "$$(grep -h '^resets low\|^watched' $$log | tr '\n' ' ')"; \
  [ $$verdict = pass ] || grep -h -m 4 'FAIL\|rror' $$log | sed 's/^/    /'; \
done; \
[ $$failed -eq 0 ]
endef

gate-reset-xcheck: $(GATE_NETLIST)
	@$(call gate_reset_xcheck,$(GATE_NETLIST),$(GATE_DIR)/reset_xcheck)

# the check must fail when arready's register never leaves its unknown start
GATE_HELD_FLOP := u_axi.s_axi_arready$$_DFF_P_
gate-reset-xcheck-bad: $(GATE_NETLIST)
	@mkdir -p $(GATE_DIR)/bad
	python3 scripts/netlist_fault.py $(GATE_NETLIST) $(GATE_DIR)/bad/reset.v --connect '$(GATE_HELD_FLOP)/D=$(GATE_HELD_FLOP)/Q'
	@! ( $(call gate_reset_xcheck,$(GATE_DIR)/bad/reset.v,$(GATE_DIR)/bad/reset_xcheck) )
	grep -h -m 1 'arready .* are 00x000 during the register reset' $(GATE_DIR)/bad/reset_xcheck/phase0.log
