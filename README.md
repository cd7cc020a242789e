# Seginus-RD ranging detector

The ranging detector serves the upstream OFDMA ranging of a cable headend receiver. It strips the preamble from the demapper's subcarriers, transforms the sums into delay profiles, tracks up to eight arrivals and reports each modem's delay, power and frequency offset to the MAC. An AXI4-Lite port loads its settings. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Release 1.1 is commit 87a36df (run 020); release 1.0 is commit a2b8922 (run 014). The figures come from run 020 at commit 87a36df. The compact derivative (`ranging_detector_compact`) lays out revision C's RTL anew. Figures marked † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target | Limit | Revision A | Revision B | Revision C | Compact |
| --- | --- | --- | --- | --- | --- |
| setup at ss, 5% OCV | 12.207 ns, 0.37 ns uncertainty | +0.832 ns † | +0.724 ns † | +0.722 ns † | not yet laid out |
| hold, three corners | 50 ps uncertainty | +0.080 ns † | +0.080 ns † | +0.080 ns † | not yet laid out |
| register and shift clocks, port budgets and skew, pins, keep-out, layers, scan, cycle match, DRC, LVS, antennas | specification, clean | met | met | met | not yet laid out |
| report latency; tracker loop slack at ss | 7,200 cycles; 1.0 ns | 6,522; 1.739 ns | 6,522; 1.715 ns | 6,522; 1.714 ns | not yet laid out |
| cells | 76,000 | 38,705 + 680 spares | 38,909 + 680 spares | B's | not yet laid out |
| outline | aspect 1.0 to 1.2, 45% start, die at most 6,300,000 um² | die 6,291,082 um², aspect 1.20 | same | same | aspect 1.0 to 1.2, 55% start, die at most 5,200,000 um² |
| spare cells | 40 clusters, registers within 300 um | farthest 278 um | none used | 33 used | not yet laid out |
| ECO | 250 cells, clock tree frozen, equivalent | | 216 added, none moved | metal only | not yet laid out |
| IR drop at ss | 3% per rail | 0.158% at 114.9 mW † | same | same | not yet laid out |

## Status

Closed: the specification, model and cases, revision A's RTL (frozen at ba36710), the testbench, the flow to GDS with spare cells, revision B's ECO, revision C's metal-only change and the hand-off views, with their proofs and read-back. Revisions A and B are signed off (runs/README.rst), and doc/integration.rst gives the views and their limits.

Open:

- Revision C's li1 frozen item, a tool item that leaves it SIGNOFF OPEN, is being replaced by a frozen exception taken from the change's own net list (not yet run).
- The compact derivative is not yet laid out.
- The SRAM figures are estimates (typical-only views), and the power counts each SRAM twice.
- Sign-off's mutant check catches 27 of 30 mutants (survivors in tb/README.rst).
- Revision B's preamble case reads the reserved `IRQ_ENABLE[4]` on revision C.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C, revision B's cases on revision C and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets. It takes about ten minutes on seven cores.

| Target | What it does |
| --- | --- |
| `make signoff` | the three revisions built, checked and signed off (about 100 minutes) |
| `make release` | `make signoff` with the release bars |
| `make views`, `make views-check` | the hand-off views and their read-back |
| `make sim`, `make sim-four-state`, `make cycle-match` | the testbench in two and four states, the tracker cycle match |
| `make sim-revb`, `make cycle-match-revb`, `make sim-revc`, `make cycle-match-revc` | the same for revisions B and C |
| `make sim-revb-on-revc` | revision B's cases on revision C |
| `make eco-revc`, `make eco-revc-checks` | revision C's metal-only change and its checks |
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
