# Seginus-RD ranging detector

The ranging detector serves the upstream OFDMA ranging of a cable headend receiver. It strips the preamble from the demapper's subcarriers, transforms the sums into delay profiles, tracks up to eight arrivals and reports each modem's delay, power and frequency offset to the MAC. An AXI4-Lite port loads its settings. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies. A faster grade runs revision C's function at 102.4 MHz in the same outline.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Release 1.3.2 is commit 05ee45f (run 036): one clean `make release` of all five configurations with the release bars, and every view built and read back in the same run. Revisions A, B and C, the compact derivative and the faster grade are SIGNOFF PASS. The faster grade's bench now reads a case folder of its own, revision C's cases with three zones added, so that sign-off's mutant check catches 27 of its 30 mutants (run 035). Release 1.3.1 is commit 206f4d2 (run 034), in which the grade failed only that check, then pending. Release 1.3 is commit b17d894 (run 033), release 1.2 is commit e44f27c (run 029), release 1.1 is commit 87a36df (run 020) and release 1.0 is commit a2b8922 (run 014). Every figure below comes from run 036 at commit 05ee45f. Figures marked † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target | Limit | Revision A | Revision B | Revision C | Compact | Faster grade |
| --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars |
| core clock | 12.207 ns; 9.765 ns for the faster grade | 12.207 ns | 12.207 ns | 12.207 ns | 12.207 ns | 9.765 ns |
| setup at ss, 5% OCV | 0.37 ns uncertainty | +0.832 ns † | +0.724 ns † | +0.722 ns † | +1.417 ns † | +0.355 ns † |
| hold, three corners | 50 ps uncertainty | +0.080 ns † | +0.080 ns † | +0.080 ns † | +0.084 ns † | +0.075 ns † |
| register and shift clocks, port budgets, pins, keep-out, layers, scan, DRC, LVS, antennas | specification, clean | met | met | met | met | met |
| port skew; clock skew | 0.5 ns; none | 0.278; 0.599 ns | 0.278; 0.598 ns | 0.278; 0.597 ns | 0.137; 0.371 ns | 0.148; 0.574 ns |
| report latency; tracker loop slack at ss | 7,200 cycles; 1.0 ns (0.4 ns for the faster grade) | 6,522; 1.739 ns | 6,522; 1.715 ns | 6,522; 1.714 ns | 6,522; 1.752 ns | 6,438; 1.708 ns |
| cells | 76,000 | 38,705 + 680 spares | 38,909 + 680 spares | B's, 33 spares used | 38,393 with 680 spares | 41,863 + 680 spares |
| outline | aspect 1.0 to 1.2; start 45% (A to C), 55% (compact); die at most 6,300,000 / 5,200,000 um² | 6,291,082 um², aspect 1.20, 44.92% | same | same | 5,153,364 um², aspect 1.15, 55.00% | revision A's, 46.22% |
| ECO | 250 cells, clock tree frozen, equivalent | | 216 added, none moved | metal only, li1 to met5 held | | |
| IR drop at ss | 3% per rail | 0.158% at 114.9 mW † | same | same | 0.195% at 113.8 mW † | 0.217% at 148.5 mW † |
| views read back | within 25 ps | 9.5 ps | 9.6 ps | 9.6 ps | 8.9 ps | 8.5 ps |

The tracker loop slack is the flow's extracted timing at ss. The faster grade's starting utilization is reported, not held, and its routed layout is `doc/layout_fast.png`. The compact derivative's is `doc/layout_compact.png`.

## Status

Closed: the specification, model and cases, revision A's RTL (frozen at ba36710), the testbench, the flow to GDS with spare cells, revision B's ECO, revision C's metal-only change, the compact derivative, the faster grade's RTL, layout and checks (runs 030 to 033), the hand-off views of all five configurations with their read-back, the faster grade's own cases, which answer three of its mutants, and the true cause of its retimed entry (run 035), and release 1.3.2 (run 036), in which all five configurations are signed off. The floorplan check's scan chain rules, which let a chain pass through buffers and pairs of inverters, are seen failing on a chain with a single inverter at each end (`make placed-check`, commit 9053a09).

Open:

- Sign-off's mutant check catches 27 of 30 mutants in every configuration. The faster grade's survivors are 8 and 18, which change only the profile banks' read enables and engine 0's clock while idle and which the testbench's probe rules catch (`make fast-survivors-probed`) but sign-off's bench does not load, and 17, which no input reaches (run 035). Those of revisions A to C and the compact derivative are in tb/README.rst.
- The faster grade's rtl check rests the write data registers that each engine's top product block feeds on its random runs, not on a proof. Synthesis keeps three partial-sum registers of each product that are zero by construction and that the RTL reading folds to constants (run 035). `make fast-equiv` proves the placed netlist equal to the RTL.
- The SRAM figures are estimates (typical-only views), and the power counts each SRAM twice.
- Revision B's preamble case reads the reserved `IRQ_ENABLE[4]` on revision C.
- The low-power derivative, whose limits are in `signoff/ranging_detector_low_power.limits.toml`, is not started: no configuration, RTL or layout of it exists yet.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C, revision B's cases on revision C and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets, then does the same for the compact derivative and the faster grade, whose testbench runs, cycle match, back-end busy time, unit benches and mutant copies it adds. It took 12.5 minutes on a clean clone of commit 05ee45f on seven cores, beside a release run.

| Target | What it does |
| --- | --- |
| `make signoff` | the three revisions, the compact derivative and the faster grade built, checked and signed off, each verdict its own |
| `make release` | `make signoff` with the release bars, then every configuration's views and their read-back |
| `make views`, `make views-check` | the hand-off views and their read-back |
| `make sim`, `make sim-four-state`, `make cycle-match` | the testbench in two and four states, the tracker cycle match |
| `make sim-revb`, `make cycle-match-revb`, `make sim-revc`, `make cycle-match-revc` | the same for revisions B and C |
| `make sim-revb-on-revc` | revision B's cases on revision C |
| `make eco-revc`, `make eco-revc-checks` | revision C's metal-only change and its checks |
| `make compact-route`, `make compact-checks`, `make compact-channels` | the compact derivative to GDS, its checks, and its channels' track use at global route |
| `make fast-sim`, `make fast-cycle-match`, `make fast-busy`, `make fast-units` | the faster grade's testbench runs, cycle match, back-end busy time and unit benches |
| `make fast-survivors`, `make fast-survivors-probed` | the faster grade's mutants that its cases catch, each on a copy of its RTL, and the two that only the probe rules catch |
| `make fast-place`, `make fast-route`, `make fast-checks`, `make fast-feed-current` | the faster grade to placement with its path classes, to GDS, its checks, and its current at each feed side from its sign-off |
| `make layout`, `make synthesis`, `make counts` | the flow to legal placement, synthesis, the one-engine count |
| `make -f flow/Makefile route` | the flow to GDS |
| `make cases` | the cases from the model |
| `make metal-route-test` | metal-only routing on revision B's layout |
| `make spare-rehearsal` | a spare delay cell and diode wired on revision C's layout |

A release run must stand where sign-off finds the locked limits from its start, so that the lock item runs in every configuration's sign-off.

## Tools

The project needs the sign-off command `signoff`, where only SIGNOFF PASS is signed off, plus synthesis, place and route, a simulator, an equivalence checker and the open tools (Verilator, OpenROAD, KLayout, Python 3, the sky130A kit). tools/README.rst names each tool, its version and its steps. build/ should link to a folder outside the checkout.

## Repository

| Folder | Content |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | RTL (`files.f` gives the order, `base/` the base tracker) |
| fast/ | the faster grade's own modules, put over revision C's RTL (`base/` its base tracker) |
| eco/ | RTL patches and change scripts of revisions B and C |
| model/ | reference model and case generator |
| tests/ | generated cases and unit benches |
| tb/ | testbench, SRAM models, gate-level benches |
| flow/ | constraints and layout scripts |
| scripts/ | project checks |
| signoff/, designs/, design.json | sign-off configurations, locked limits, design descriptions |
| runs/ | releases, run table and records |
| tools/ | everything that names a tool |
