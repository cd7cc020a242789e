# busy cycles of each SRAM port on the sustained workload, from a counter bound to the macro models; the
# table must fail on the counts with one port's line removed. PORT_BUSY_RTL and PORT_BUSY_DIR let another
# RTL's file list be counted the same way.
PORT_BUSY_RTL ?= build/eco/revc/rtl/files.f
PORT_BUSY_DIR ?= build/power/revc
PORT_BUSY_CASES ?= tests/cases/revc
PORT_BUSY_PERIOD ?= 12.207
PORT_BUSY_COUNTER := tests/power/port_busy.sv
PORT_BUSY_RUN = +test=workload +case=sustained +cases=$(PORT_BUSY_CASES)
PORT_BUSY_LOG = $(PORT_BUSY_DIR)/logs/sustained.log
PORT_BUSY_COUNTS = $(PORT_BUSY_DIR)/counts.txt
# the sustained case makes no register read, so the preamble memory's port 0 only writes
PORT_BUSY_IDLE ?= --may-idle u_preamble.0.reads
PORT_BUSY_TABLE = python3 scripts/port_busy.py $(PORT_BUSY_IDLE)

.PHONY: port-busy power-units

$(PORT_BUSY_DIR)/files.f: $(PORT_BUSY_RTL) $(PORT_BUSY_COUNTER)
	@mkdir -p $(@D)
	{ cat $(PORT_BUSY_RTL); echo $(PORT_BUSY_COUNTER); } > $@

$(PORT_BUSY_DIR)/bench/bench: $(PORT_BUSY_DIR)/files.f $(wildcard $(shell cat $(PORT_BUSY_RTL) 2>/dev/null)) \
  $(SIM_MODELS) $(SIM_BENCH) tools/sim.mk
	$(call sim_verilate,$(PORT_BUSY_DIR)/files.f,$(PORT_BUSY_DIR)/bench)

port-busy: SIM_PERIOD := $(PORT_BUSY_PERIOD)

port-busy: $(PORT_BUSY_DIR)/bench/bench scripts/port_busy.py
	@mkdir -p $(PORT_BUSY_DIR)/logs $(PORT_BUSY_DIR)/bad
	@rm -f $(PORT_BUSY_COUNTS)
	@$(call sim_judge,$(PORT_BUSY_DIR)/bench/bench,$(PORT_BUSY_RUN) +port_busy=$(PORT_BUSY_COUNTS),$(PORT_BUSY_LOG))
	$(PORT_BUSY_TABLE) $(PORT_BUSY_COUNTS) --table $(PORT_BUSY_DIR)/port_busy.txt --csv $(PORT_BUSY_DIR)/port_busy.csv
	sed '/u_prof_bank2\..* 1 edges /d' $(PORT_BUSY_COUNTS) > $(PORT_BUSY_DIR)/bad/counts.txt
	! $(PORT_BUSY_TABLE) $(PORT_BUSY_DIR)/bad/counts.txt > $(PORT_BUSY_DIR)/bad/log.txt
	grep '^FAIL u_prof_bank2 port 1: no count line$$' $(PORT_BUSY_DIR)/bad/log.txt

# power by unit and by class from sign-off's power of each instance; the tables must fail on a copy of the
# instances with one row cut short
POWER_SIGNOFF ?= build/signoff/ranging_detector_revc
POWER_DIR ?= build/power/revc
POWER_UNITS = python3 scripts/power_by_unit.py

power-units: scripts/power_by_unit.py
	@mkdir -p $(POWER_DIR)/bad
	$(POWER_UNITS) $(POWER_SIGNOFF) --out $(POWER_DIR)
	awk -F '\t' -v OFS='\t' '!done && $$1 ~ /^u_engine0\./ { NF = 5; done = 1 } 1' \
	  $(POWER_SIGNOFF)/power/instances.tsv > $(POWER_DIR)/bad/instances.tsv
	! $(POWER_UNITS) $(POWER_SIGNOFF) --instances $(POWER_DIR)/bad/instances.tsv --out $(POWER_DIR)/bad \
	  > $(POWER_DIR)/bad/log.txt
	grep '^FAIL instances.tsv line [0-9]*: 5 fields, expected 6' $(POWER_DIR)/bad/log.txt
