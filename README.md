# Seginus-RD ranging detector

The ranging detector serves the upstream OFDMA ranging of a cable headend receiver. It strips the preamble from the demapper's subcarriers, transforms the sums into delay profiles, tracks up to eight arrivals and reports each modem's delay, power and frequency offset to the MAC. An AXI4-Lite port loads its settings. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Release 1.2 is commit e44f27c (run 029): one clean `make release` of all four configurations, each SIGNOFF PASS with the release bars, and every view read back. Release 1.1 is commit 87a36df (run 020) and release 1.0 is commit a2b8922 (run 014). Every figure below comes from run 029 at commit e44f27c. Figures marked † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target | Limit | Revision A | Revision B | Revision C | Compact |
| --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars |
| setup at ss, 5% OCV | 12.207 ns, 0.37 ns uncertainty | +0.832 ns † | +0.724 ns † | +0.722 ns † | +1.417 ns † |
| hold, three corners | 50 ps uncertainty | +0.080 ns † | +0.080 ns † | +0.080 ns † | +0.084 ns † |
| register and shift clocks, port budgets, pins, keep-out, layers, scan, DRC, LVS, antennas | specification, clean | met | met | met | met |
| port skew; clock skew | 0.5 ns; none | 0.278; 0.599 ns | 0.278; 0.598 ns | 0.278; 0.597 ns | 0.137; 0.371 ns |
| report latency; tracker loop slack at ss | 7,200 cycles; 1.0 ns | 6,522; 1.739 ns | 6,522; 1.715 ns | 6,522; 1.714 ns | 6,522; 1.752 ns |
| cells | 76,000 | 38,705 + 680 spares | 38,909 + 680 spares | B's, 33 spares used | 38,393 with 680 spares |
| outline | aspect 1.0 to 1.2; start 45% (A to C), 55% (compact); die at most 6,300,000 / 5,200,000 um² | 6,291,082 um², aspect 1.20, 44.92% | same | same | 5,153,364 um², aspect 1.15, 55.00% |
| ECO | 250 cells, clock tree frozen, equivalent | | 216 added, none moved | metal only, li1 to met5 held | |
| IR drop at ss | 3% per rail | 0.158% at 114.9 mW † | same | same | 0.195% at 113.8 mW † |
| views read back | within 25 ps | 9.5 ps | 9.6 ps | 9.6 ps | 8.9 ps |

The views were made and read back on the release run's own build (run 029).

## Status

Closed: the specification, model and cases, revision A's RTL (frozen at ba36710), the testbench, the flow to GDS with spare cells, revision B's ECO, revision C's metal-only change with its frozen exception taken from the change's own net list (run 026), the compact derivative's arrangement, layout, checks and sign-off (runs 027 and 028), the hand-off views of all four with their read-back, and release 1.2 (run 029).

Open:

- In release 1.2's run, sign-off's lock item found no locked files beside the clone for revisions A and B; it passed when run alone on the same clone, and in the runs of revision C and the derivative (run 029).
- The views are not part of `make release`: release 1.2's were made by `make views views-check` on the release run's build.
- The SRAM figures are estimates (typical-only views), and the power counts each SRAM twice.
- Sign-off's mutant check catches 27 of 30 mutants in every configuration (survivors in tb/README.rst).
- Revision B's preamble case reads the reserved `IRQ_ENABLE[4]` on revision C.

The compact derivative's routed layout is `doc/layout_compact.png`.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C, revision B's cases on revision C and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets, then does the same for the compact derivative. It took 10 minutes on a clean clone of commit e44f27c (run 029).

| Target | What it does |
| --- | --- |
| `make signoff` | the three revisions and the compact derivative built, checked and signed off, each verdict its own |
| `make release` | `make signoff` with the release bars |
| `make views`, `make views-check` | the hand-off views and their read-back |
| `make sim`, `make sim-four-state`, `make cycle-match` | the testbench in two and four states, the tracker cycle match |
| `make sim-revb`, `make cycle-match-revb`, `make sim-revc`, `make cycle-match-revc` | the same for revisions B and C |
| `make sim-revb-on-revc` | revision B's cases on revision C |
| `make eco-revc`, `make eco-revc-checks` | revision C's metal-only change and its checks |
| `make compact-route`, `make compact-checks`, `make compact-channels` | the compact derivative to GDS, its checks, and its channels' track use at global route |
| `make layout`, `make synthesis`, `make counts` | the flow to legal placement, synthesis, the one-engine count |
| `make -f flow/Makefile route` | the flow to GDS |
| `make cases` | the cases from the model |
| `make metal-route-test` | metal-only routing on revision B's layout |
| `make spare-rehearsal` | a spare delay cell and diode wired on revision C's layout |

## Tools

The project needs the sign-off command `signoff`, where only SIGNOFF PASS is signed off, plus synthesis, place and route, a simulator, an equivalence checker and the open tools (Verilator, OpenROAD, KLayout, Python 3, the sky130A kit). tools/README.rst names each tool, its version and its steps. build/ should link to a folder outside the checkout.

## Repository

| Folder | Content |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | RTL (`files.f` gives the order, `base/` the base tracker) |
| eco/ | RTL patches and change scripts of revisions B and C |
| model/ | reference model and case generator |
| tests/ | generated cases and unit benches |
| tb/ | testbench, SRAM models, gate-level benches |
| flow/ | constraints and layout scripts |
| scripts/ | project checks |
| signoff/, designs/, design.json | sign-off configurations, locked limits, design descriptions |
| runs/ | releases, run table and records |
| tools/ | everything that names a tool |
