# the compact derivative: revision C's RTL laid out anew at 55% starting utilization, with the settings that differ
# from revision A's in flow/settings_compact; included by the Makefile, after revision C's RTL rules
COMPACT := build/compact
COMPACT_SETTINGS := flow/settings_compact
COMPACT_FLOW = $(MAKE) --no-print-directory -f flow/Makefile FLOW_BUILD=$(COMPACT) FLOW_RTL=$(REVC_RTL)/files.f \
  FLOW_VARIANT=$(COMPACT_SETTINGS)
COMPACT_SIGNOFF_CONFIG := signoff/ranging_detector_compact.toml

.PHONY: compact-layout compact-equiv compact-early compact-channels compact-route compact-checks signoff-compact

# through legal placement, held to the floorplan and scan targets, and the check's bad inputs
compact-layout: eco-rtl-revc
	$(COMPACT_FLOW) place check check-bad

# the proof of the placed netlist against revision C's RTL, and sign-off's early checks on the placed design
compact-equiv: eco-rtl-revc
	$(COMPACT_FLOW) equiv

compact-early: compact-layout
	signoff run $(COMPACT_SIGNOFF_CONFIG) --early $(COMPACT)/legal_place/$(TOP).def --out build/signoff/compact_early

# each face channel's track use at global route
compact-channels: eco-rtl-revc
	$(COMPACT_FLOW) channels

compact-route: eco-rtl-revc
	$(COMPACT_FLOW) route

# the scan flush, the reset check and the routed floorplan check on the derivative's netlist and DEF
COMPACT_LAYOUT = $(MAKE) --no-print-directory GATE_FLOW=$(COMPACT) GATE_DIR=$(COMPACT)/gate_sim \
  GATE_CHAINS=$(COMPACT)/scan_stitch/chains.txt ROUTED_DEF=$(COMPACT)/final/$(TOP).def \
  ROUTED_CHAINS=$(COMPACT)/scan_stitch/chains.txt ROUTED_DIR=$(COMPACT)/check_routed \
  ROUTED_FLOORPLAN=$(COMPACT)/floorplan/$(TOP).def "ROUTED_SETTINGS=--settings flow/settings --settings $(COMPACT_SETTINGS)"

compact-checks: compact-route
	$(COMPACT_LAYOUT) scan-flush reset-xcheck routed-layout-check

# its own verdict, after revision C's, which it never reopens
signoff-compact: compact-checks
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)

# the routed layout's picture
.PHONY: compact-picture
compact-picture: doc/layout_compact.png
doc/layout_compact.png: $(COMPACT)/final/done flow/picture.tcl
	PICTURE_DEF=$(COMPACT)/final/$(TOP).def PICTURE_PNG=$@ PICTURE_RESOLUTION=4.5 \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl > $(COMPACT)/picture.log 2>&1 \
	  || { tail -5 $(COMPACT)/picture.log; exit 1; }
