# Seginus-RD ranging detector

The ranging detector serves the upstream OFDMA ranging of a cable headend receiver. It strips the preamble from the demapper's subcarriers, transforms the sums into delay profiles, tracks up to eight arrivals and reports each modem's delay, power and frequency offset to the MAC. An AXI4-Lite port loads its settings. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies. A faster grade runs revision C's function at 102.4 MHz in the same outline, and a low-power derivative runs it at 81.92 MHz with each SRAM port's clock gated in its idle cycles.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Release 1.4 is commit 33b61cd (run 039): one clean `make release` of all six configurations with the release bars, and every view built and read back in the same run. Revisions A, B and C, the compact derivative, the faster grade and the low-power derivative are SIGNOFF PASS. The low-power derivative draws 37.71 mW of Liberty power on the sustained workload at ss, against the goal of 54.3 mW and revision C's 63.94 mW (runs 037 and 038). Release 1.3.2 is commit 05ee45f (run 036), release 1.3.1 is commit 206f4d2 (run 034), release 1.3 is commit b17d894 (run 033), release 1.2 is commit e44f27c (run 029), release 1.1 is commit 87a36df (run 020) and release 1.0 is commit a2b8922 (run 014). Every figure below comes from run 039 at commit 33b61cd. Figures marked † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target | Limit | Revision A | Revision B | Revision C | Compact | Faster grade | Low-power |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars | PASS, release bars |
| core clock | 12.207 ns; 9.765 ns for the faster grade | 12.207 ns | 12.207 ns | 12.207 ns | 12.207 ns | 9.765 ns | 12.207 ns |
| setup at ss, 5% OCV | 0.37 ns uncertainty | +0.832 ns † | +0.724 ns † | +0.722 ns † | +1.417 ns † | +0.355 ns † | +0.641 ns † |
| hold, three corners | 50 ps uncertainty | +0.080 ns † | +0.080 ns † | +0.080 ns † | +0.084 ns † | +0.075 ns † | +0.066 ns † |
| register and shift clocks, port budgets, pins, keep-out, layers, scan, DRC, LVS, antennas | specification, clean | met | met | met | met | met | met |
| port skew; clock skew | 0.5 ns; none | 0.278; 0.599 ns | 0.278; 0.598 ns | 0.278; 0.597 ns | 0.137; 0.371 ns | 0.148; 0.574 ns | 0.148; 0.499 ns |
| mean insertion at ss, clk; s_axi_aclk | within 0.3 ns of revision A's (low-power derivative) | 5.008; 5.037 ns | | | | | 4.871; 5.221 ns |
| report latency; tracker loop slack at ss | 7,200 cycles; 1.0 ns (0.4 ns for the faster grade) | 6,522; 1.739 ns | 6,522; 1.715 ns | 6,522; 1.714 ns | 6,522; 1.752 ns | 6,438; 1.708 ns | 6,522; 1.336 ns |
| cells | 76,000 | 38,705 + 680 spares | 38,909 + 680 spares | B's, 33 spares used | 38,393 with 680 spares | 41,863 + 680 spares | 36,231 + 680 spares |
| outline | aspect 1.0 to 1.2; start 45% (A to C), 55% (compact); die at most 6,300,000 / 5,200,000 um² | 6,291,082 um², aspect 1.20, 44.92% | same | same | 5,153,364 um², aspect 1.15, 55.00% | revision A's, 46.22% | revision A's, 44.98% |
| ECO | 250 cells, clock tree frozen, equivalent | | 216 added, none moved | metal only, li1 to met5 held | | | |
| Liberty power at ss (power less the drop analysis's SRAM figures) | 54.3 mW (low-power derivative) | | | 63.94 mW † | | | 37.71 mW † |
| IR drop at ss | 3% per rail | 0.158% at 114.9 mW † | same | same | 0.195% at 113.8 mW † | 0.217% at 148.5 mW † | 0.134% at 88.7 mW † |
| views read back | within 25 ps | 9.5 ps | 9.6 ps | 9.6 ps | 8.9 ps | 8.5 ps | 9.2 ps |

The tracker loop slack is the flow's extracted timing at ss. The faster grade's starting utilization is reported, not held, as is the low-power derivative's. The routed layouts of the compact derivative, the faster grade and the low-power derivative are `doc/layout_compact.png`, `doc/layout_fast.png` and `doc/layout_low_power.png`.

## Status

Closed: the specification, model and cases, revision A's RTL (frozen at ba36710), the testbench, the flow to GDS with spare cells, revision B's ECO, revision C's metal-only change, the compact derivative, the faster grade (runs 030 to 036), the hand-off views of all six configurations with their read-back, the low-power derivative's measurement, first trial, RTL, layout and sign-off (runs 037 and 038), and release 1.4 (run 039), in which all six configurations are signed off. The floorplan check's scan chain rules, which let a chain pass through buffers and pairs of inverters, are seen failing on a chain with a single inverter at each end (`make placed-check`, commit 9053a09).

Open:

- Sign-off's mutant check catches 27 of 30 mutants in revisions A to C, the compact derivative and the faster grade, and 26 of 30 in the low-power derivative, one above its bar. Every survivor changes no output. The faster grade's are 8 and 18, which only the testbench's probe rules catch (`make fast-survivors-probed`), and 17, which no input reaches (run 035); those of revisions A to C and the compact derivative are in tb/README.rst. The low-power derivative keeps revision C's and adds one that opens P1's read gate in more cycles, which the project's gate check catches (`make low-power-gate-check-bad`) but sign-off's bench does not load (run 038).
- The faster grade's rtl check rests the write data registers that each engine's top product block feeds on its random runs, not on a proof. Synthesis keeps three partial-sum registers of each product that are zero by construction and that the RTL reading folds to constants (run 035). `make fast-equiv` proves the placed netlist equal to the RTL.
- The low-power derivative's eighteen SRAM gate enable registers are admitted beyond the spare clusters' 300 um reach (up to about 700 um at the die's edge), since forty clusters cannot reach them all; an ECO of a port's access changes its decode, whose registers stay within reach. Its `clk` spread at ss is 1.0 ns against revision C's 0.68 ns, and its hold margin at ff is 66 ps. Finer register gates and held multiplier operands were not tried, because the SRAM gates alone met the goal.
- The SRAM figures are estimates (typical-only views that charge an idle clock edge as much as an access), and the power counts each SRAM twice.
- Revision B's preamble case reads the reserved `IRQ_ENABLE[4]` on revision C.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C, revision B's cases on revision C and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets, then does the same for the compact derivative, the faster grade and the low-power derivative. It adds the faster grade's testbench runs, cycle match, back-end busy time, unit benches and mutant copies, and the low-power derivative's testbench runs, cycle match, busy time, its cycle-by-cycle comparison of every `mac_`, `s_axi_` and `irq` output with revision C's RTL, the SRAM ports' busy count and the check of each SRAM gate against its port's chip select. It took 16.0 minutes on a clean clone of commit 771e532 on seven cores.

| Target | What it does |
| --- | --- |
| `make signoff` | the three revisions, the compact derivative, the faster grade and the low-power derivative built, checked and signed off, each verdict its own |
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
| `make low-power-sim`, `make low-power-four-state`, `make low-power-cycle-match`, `make low-power-busy` | the low-power derivative's testbench runs in two and four states, cycle match and back-end busy time |
| `make trace-compare`, `make trace-compare-bad` | every `mac_`, `s_axi_` and `irq` output of the derivative's RTL against revision C's at every edge of every run, and the same on a copy with one gate enable a cycle late |
| `make port-busy`, `make power-units`, `make low-power-gate-check` | each SRAM port's busy edges on the sustained workload, power by unit and class from a sign-off folder, each SRAM gate against its port's chip select |
| `make low-power-place`, `make low-power-route`, `make low-power-checks`, `make low-power-feed-current`, `make low-power-trial` | the low-power derivative to placement, to GDS, its checks, its current at each feed side, and the first trial with one SRAM port gated |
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
| lowpower/ | the low-power derivative's own modules, put over revision C's RTL |
| eco/ | RTL patches and change scripts of revisions B and C |
| model/ | reference model and case generator |
| tests/ | generated cases, unit benches, the port trace monitor and the SRAM port counters and gate check |
| tb/ | testbench, SRAM models, gate-level benches |
| flow/ | constraints and layout scripts |
| scripts/ | project checks |
| signoff/, designs/, design.json | sign-off configurations, locked limits, design descriptions |
| runs/ | releases, run table and records |
| tools/ | everything that names a tool |
