# Seginus-RD ranging detector

The ranging detector serves the upstream OFDMA ranging of a cable headend receiver. It strips the preamble from the demapper's subcarriers, transforms the sums into delay profiles, tracks up to eight arrivals and reports each modem's delay, power and frequency offset to the MAC. An AXI4-Lite port loads its settings. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies. A faster grade runs revision C's function at 102.4 MHz in the same outline, and a low-power derivative runs it at 81.92 MHz with each SRAM port's clock gated in its idle cycles.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Release 1.5 is commit 20bd62f (run 041): one clean `make release` of the six configurations, each SIGNOFF PASS with the release bars, with every view read back in the same run. It holds run 040's peak tracker rule, under which bit 58 is judged against the arrival as it is reported, and the low-power derivative's insertion delay set against the new revision A. The low-power derivative draws 38.10 mW of Liberty power on the sustained workload at ss, against the goal of 54.3 mW and revision C's 62.29 mW. Every figure below comes from run 041's release build, except revision C's, which come from run 042: revision C laid out again on commit 1e535c0 with its tracker loop built to the 1.0 ns margin, and signed off with `--record` (SIGNOFF PASS). That layout is not yet in a release (see Open). Release 1.4 is commit 33b61cd (run 039), with the earlier collided rule; release 1.3.2 is commit 05ee45f (run 036), release 1.3.1 is commit 206f4d2 (run 034), release 1.3 is commit b17d894 (run 033), release 1.2 is commit e44f27c (run 029), release 1.1 is commit 87a36df (run 020) and release 1.0 is commit a2b8922 (run 014). Figures marked † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target | Limit | Revision A | Revision B | Revision C | Compact | Faster grade | Low-power |
| --- | --- | --- | --- | --- | --- | --- | --- |
| sign-off verdict | SIGNOFF PASS | PASS | PASS | PASS | PASS | PASS | PASS |
| core clock | 12.207 ns; 9.765 ns for the faster grade | 12.207 ns | 12.207 ns | 12.207 ns | 12.207 ns | 9.765 ns | 12.207 ns |
| setup at ss, 5% OCV | 0.37 ns uncertainty | +0.950 ns † | +0.940 ns † | +1.266 ns † | +0.572 ns † | +0.220 ns † | +1.113 ns † |
| hold, three corners | 50 ps uncertainty | +0.104 ns † | +0.104 ns † | +0.097 ns † | +0.110 ns † | +0.088 ns † | +0.091 ns † |
| register and shift clocks, port budgets, pins, keep-out, layers, scan, DRC, LVS, antennas | specification, clean | met | met | met | met | met | met |
| port skew; clock skew | 0.5 ns; none | 0.091; 0.592 ns | 0.092; 0.594 ns | 0.144; 0.405 ns | 0.218; 0.425 ns | 0.224; 0.370 ns | 0.121; 0.392 ns |
| mean insertion at ss, clk; s_axi_aclk | within 0.3 ns of revision A's (low-power derivative) | 4.523; 4.711 ns |  |  |  |  | 4.407; 4.774 ns |
| report latency; tracker loop slack at ss | 7,200 cycles; 1.0 ns (0.4 ns for the faster grade) | 6,522; 1.928 ns | 6,522; 1.852 ns | 6,522; 1.996 ns | 6,522; 1.834 ns | 6,438; 1.206 ns | 6,522; 1.589 ns |
| placed cells | 76,000 | 38,075, 680 of them spares | 38,252, 680 of them spares | 38,241, 680 of them spares | 39,011, 680 of them spares | 43,605, 680 of them spares | 38,868, 680 of them spares |
| outline | aspect 1.0 to 1.2; start 45% (A to C), 55% (compact); die at most 6,300,000 / 5,200,000 um² | 6,291,082 um², aspect 1.20, 44.96% | same | same, 44.98% | 5,161,150 um², aspect 1.15, 54.99% | revision A's, 46.29% | revision A's, 45.04% |
| ECO | 250 cells, clock tree frozen, equivalent |  | 196 added, 19 removed, none moved | laid out from its RTL |  |  |  |
| Liberty power at ss (power less the drop analysis's SRAM figures) | 54.3 mW (low-power derivative) |  |  | 62.29 mW † |  |  | 38.10 mW † |
| IR drop at ss | 3% per rail | 0.158% at 113.1 mW † | 0.158% at 113.1 mW † | 0.158% at 113.3 mW † | 0.191% at 113.9 mW † | 0.211% at 147.8 mW † | 0.135% at 89.1 mW † |
| mutants caught (all; control) | 85%; 70% | 27 of 30; 19 of 20 | 27 of 30; 19 of 20 | 27 of 30; 19 of 20 | 27 of 30; 19 of 20 | 27 of 30; 20 of 20 | 26 of 30; 19 of 20 |
| views read back | within 25 ps | 8.3 ps | 8.3 ps | 8.7 ps | 9.6 ps | 8.5 ps | 8.6 ps |

The tracker loop slack is the flow's extracted timing at ss. The starting utilization of the faster grade, the low-power derivative and revision C is reported, not held, since they take revision A's core. The views were built and read back by `make release` itself, and revision C's by `make views views-check` on run 042's build. The routed layouts of the compact derivative, the faster grade and the low-power derivative are `doc/layout_compact.png`, `doc/layout_fast.png` and `doc/layout_low_power.png`.

## Status

Closed: the specification, model and cases, revision A's RTL (frozen at ba36710 and changed since only for the tracker's collided rule, run 040), the testbench, the flow to GDS with spare cells, revision B's ECO, the compact derivative, the faster grade, the low-power derivative, the hand-off views and their read-back, and releases 1.0 to 1.5. Run 040 made the collided flag follow the interface's definition (bit 58 judged against the arrival as it is reported) in every tracker and in the model, and laid every configuration out again. Run 041 set the low-power derivative's insertion delay against the new revision A, and made release 1.5. Run 042 built revision C's tracker loop to its 1.0 ns margin in synthesis and laid revision C out again (1.996 ns). The floorplan check's scan chain rules, which let a chain pass through buffers and pairs of inverters, are seen failing on a chain with a single inverter at each end (`make placed-check`, commit 9053a09).

Revision C is now laid out from its RTL in revision A's core (`make revc-route`), and its synthesis alone gives the tracker's registers the period less the 1.0 ns margin (`flow/constraints/tracker_margin.sdc`). The metal-only change that made it on revision B's routed database through release 1.4 (`make eco-revc`, `make eco-revc-checks`, `make spare-rehearsal`, `eco/revc.eco`) runs as it stands at commit 2e39385 and is outside the sign-off, the release and CI, because three of the nets that it taps are not on met1 to met3 in the new layouts. Revision B is still made by its ECO on revision A's routed database.

Open:

- Release 1.5's revision C keeps 0.905 ns on the tracker loop, a miss of the 1.0 ns target. Revision C's layout of run 042 meets it (1.996 ns) and is signed off, but no release holds it yet.
- Revision C's metal-only change does not run on the new layouts (three tapped nets are gone); revision C is laid out from its RTL, so revisions B and C no longer share their base layers.
- Sign-off's mutant check catches 27 of 30 mutants in revisions A, B and C and 26 of 30 in the low-power derivative, one above its bar; the compact derivative's and the faster grade's are in the table. Every survivor changes no output: the estimator's read request held high, a zero power's code bit and engine 0's gate enable held high (tb/README.rst), and engine 1's busy term in control logic. The low-power derivative's fourth opens P1's read gate in more cycles, which the project's gate check catches (`make low-power-gate-check-bad`) but sign-off's bench does not load (run 038).
- Sign-off's rtl check is not a full proof in any configuration. It rests 429 to 580 of about 15,800 compare points (engine 1's product bits) in revisions A, B and C and the two derivatives, and 33 of 22,081 in the faster grade (each engine's write data), on 20,000 random cycles (runs 041 and 042). The project's own proofs cover each placed netlist against its RTL: `make equiv`, revision B's ECO proof, `make revc-equiv`, `make compact-equiv`, `make fast-equiv` and `make low-power-equiv`. `make revc-equiv` was added after release 1.5 and run on its build and in run 042.
- The low-power derivative's eighteen SRAM gate enable registers are admitted beyond the spare clusters' 300 um reach. Finer register gates and held multiplier operands were not tried.
- The SRAM figures are estimates (typical-only views that charge an idle clock edge as much as an access), and the power counts each SRAM twice.
- Revision B's preamble case reads the reserved `IRQ_ENABLE[4]` on revision C.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C, revision B's cases on revision C, the tracker cycle match, the back end's unit benches and a bounded proof of ten cycles that both tracker forms keep the same list, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets, then does the same for the compact derivative, the faster grade and the low-power derivative. It adds the faster grade's testbench runs, cycle match, back-end busy time, unit benches and mutant copies, and the low-power derivative's testbench runs, cycle match, busy time, its cycle-by-cycle comparison of every `mac_`, `s_axi_` and `irq` output with revision C's RTL, the SRAM ports' busy count and the check of each SRAM gate against its port's chip select. It took 17 minutes on a clean clone of commit a0fc51c on seven cores, with the hand-off views being built on eight others for part of that time.

| Target | What it does |
| --- | --- |
| `make signoff` | the three revisions, the compact derivative, the faster grade and the low-power derivative built, checked and signed off, each verdict its own |
| `make release` | `make signoff` with the release bars, then every configuration's views and their read-back |
| `make views`, `make views-check` | the hand-off views and their read-back |
| `make sim`, `make sim-four-state`, `make cycle-match`, `make back-end-units` | the testbench in two and four states, the tracker cycle match, the back end's unit benches and the tracker forms' bounded proof |
| `make sim-revb`, `make cycle-match-revb`, `make sim-revc`, `make cycle-match-revc` | the same for revisions B and C |
| `make sim-revb-on-revc` | revision B's cases on revision C |
| `make revc-route`, `make revc-checks`, `make revc-equiv` | revision C to GDS from its RTL, its checks, and the proof of its placed netlist against its RTL |
| `make eco-revc`, `make eco-revc-checks` | revision C's metal-only change and its checks, which run at 2e39385 |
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
| `make spare-rehearsal` | a spare delay cell and diode wired on revision C's metal-only layout, which runs at 2e39385 |

A release run must stand where sign-off finds the locked limits from its start, so that the lock item runs in every configuration's sign-off.

## Tools

The project needs the sign-off command `signoff`, where only SIGNOFF PASS is signed off, plus synthesis, place and route, a simulator, an equivalence checker and the open tools (Verilator, OpenROAD, KLayout, SymbiYosys with ABC, Python 3, the sky130A kit). tools/README.rst names each tool, its version and its steps. build/ should link to a folder outside the checkout.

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
