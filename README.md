# Seginus-RD ranging detector

The ranging detector is the upstream OFDMA initial and fine ranging detector of a cable headend receiver. It takes the ranging zone's subcarriers from the demapper at one a cycle, strips the known QPSK preamble, sums both preamble halves, inverse-transforms the sums into two delay profiles, tracks up to eight arrivals with collision windows, and reports each modem's delay, power and frequency offset to the MAC over a 64-bit valid/ready link. An AXI4-Lite port loads preambles, zone maps and thresholds. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Revision A is signed off: `make signoff` from a clean checkout gave SIGNOFF PASS (run 009, commit 0f7fe00, 45 minutes). Revision B, applied as an ECO to revision A's routed database, is signed off too: its whole sign-off gave SIGNOFF PASS (run 010, commit 4754ed8), run by hand because `make signoff` does not cover it yet. Figures marked with † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target (requirements) | Limit | Revision A | Run, commit |
| --- | --- | --- | --- |
| core clock setup, ss_100C_1v60, 5% OCV | 12.207 ns, 0.37 ns uncertainty | slack +1.181 ns, TNS 0 † | 009, 0f7fe00 |
| hold, ss, tt and ff, both modes | 50 ps uncertainty | slack +0.107 ns (ff_n40C_1v95) † | 009, 0f7fe00 |
| register clock, scan shift | 24.414 ns; 40 ns | met in both modes at all corners | 009, 0f7fe00 |
| port budgets and port skew | dm_ 4.9, mac_ 6.1, s_axi_ 11 ns; skew 0.5 ns | met; port skew 0.404 ns | 009, 0f7fe00 |
| tracker loop slack, revision A | at least 1.0 ns at ss | 1.43 ns | 009, 0f7fe00 |
| report latency, sustained workload | 7,200 cycles | 6,522 cycles | 007, ba36710 |
| cycle match, restructured tracker against the base | identical, cycle for cycle | identical on all ten cases, both revisions | 007, af51f16 |
| cells | about 38,000 planned, 76,000 ceiling | 28,796 synthesized (23,013 with one engine), 38,480 placed with scan, clock trees and repair | 004, 009 |
| outline | rectangle, aspect 1.0 to 1.2, 45% start | 2,288 x 2,747 um core, aspect 1.20, 43.6% at the floorplan, 46.3% routed | 009, 0f7fe00 |
| keep-out, north-east | about 6%, no cells or signal routing | 6.02%, empty of cells and wires | routed floorplan check, 0f7fe00 |
| pins | dm_ west; mac_, s_axi_, irq, scan_ south | as required | routed floorplan check, 0f7fe00 |
| modes, full scan, clock gating | func and shift | every flop on 5 chains (1,179 to 1,180 on each of four clk chains, 279 on s_axi_aclk), each flushed end to end; 5 unit clock gates | scan flush, 0f7fe00 |
| layers | signals met1 to met4, power met4 and met5 | as required | routed floorplan check, 0f7fe00 |
| static IR drop | 3% per rail | 0.13% (2.3 mV) at 119.9 mW † | 009, 0f7fe00 |
| DRC, LVS, antennas | clean | 0, 0, 0 | 009, 0f7fe00 |
| revision B ECO | at most 250 cells, clock tree frozen, signed off | 219 cells added (222 with 3 antenna diodes), none moved, clock tree unchanged but for the new flop's sink; SIGNOFF PASS, setup +1.183 ns, hold +0.107 ns, tracker loop 1.431 ns † | 008, 010, 4754ed8 |

## Status

Closed: the specification and its review, the reference model and cases, the full-size RTL of revision A with both tracker forms (frozen at ba36710), the testbench (twelve runs, passing in two-state and four-state simulation), the flow from synthesis to GDS, the scan flush and the reset check of the routed netlist, the whole sign-off of revision A, and revision B's patch, ECO and whole sign-off.

Open: `make signoff` rebuilding and signing off revision B from a clean checkout (its sign-off so far was run by hand on the build folder's ECO database); the hand-off views (LEF abstract, Liberty timing models, SDC and netlists by revision) as make targets. Each SRAM path, the SRAM power and the IR drop rest on typical-only SRAM views.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs both revisions' testbenches and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets. It takes about six minutes.

| Target | What it does |
| --- | --- |
| `make signoff` | synthesis to GDS, the scan flush, the reset check and the routed floorplan check, then the whole sign-off (about an hour) |
| `make sim`, `make sim-four-state` | the testbench's runs, two-state and four-state |
| `make cycle-match` | the restructured tracker against the base, cycle for cycle |
| `make sim-revb`, `make cycle-match-revb` | the same for revision B, from `eco/revb.patch` applied to a copy |
| `make layout`, `make synthesis`, `make counts` | the flow to legal placement, synthesis alone, and the one-engine count |
| `make -f flow/Makefile route` | the flow to GDS with the clock report; each stage reruns only when its inputs change |
| `make cases` | regenerates the cases from the model |

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), a synthesis tool, a place-and-route tool that takes OpenROAD's commands, a simulator, an equivalence checker, Verilator, OpenROAD, KLayout, Python 3 and the sky130A kit. tools/README.rst names the tools, their versions and which one runs each step. build/ should be a link to a folder outside the checkout.

## Repository

| Folder | Content |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | RTL; `files.f` gives the order, `base/` holds the base tracker |
| eco/ | revision B's RTL patch and ECO scripts |
| model/ | reference model and the case generator |
| tests/ | generated bench cases (`cases/`, `cases/revb/`) and unit benches |
| tb/ | testbench, SRAM models, scan flush and reset check benches |
| flow/ | constraints, layout scripts and their settings by stage |
| scripts/ | project checks |
| signoff/, designs/, design.json | sign-off configurations, locked limits, design descriptions |
| runs/ | run table and records |
| tools/ | everything that names a tool |
