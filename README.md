# Seginus-RD ranging detector

The ranging detector is the upstream OFDMA initial and fine ranging detector of a cable headend receiver. It takes the ranging zone's subcarriers from the demapper at one a cycle, strips the known QPSK preamble, sums both preamble halves, inverse-transforms the sums into two delay profiles, tracks up to eight arrivals with collision windows, and reports each modem's delay, power and frequency offset to the MAC over a 64-bit valid/ready link. An AXI4-Lite port loads preambles, zone maps and thresholds. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

The head of main is not signed off: release 1.1 adds spare cells to revision A's layout and a metal-only revision C, so revision A's layout is rebuilt and all three revisions must pass sign-off again from one clean run. The figures below are release 1.0's, from commit a2b8922.

Release 1.0 is commit a2b8922. `make release` (the whole of `make signoff` with sign-off's release bars) ran once from a clean checkout of that commit and gave SIGNOFF PASS for both configurations, `ranging_detector` (revision A) and `ranging_detector_revb` (revision B, an ECO on revision A's routed database), with the project's own checks on both layouts (run 014, 52 minutes, 12.4 GB peak). Figures marked with † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target (requirements) | Limit | Revision A | Revision B |
| --- | --- | --- | --- |
| core clock setup, ss_100C_1v60, 5% OCV | 12.207 ns, 0.37 ns uncertainty | slack +0.880 ns, TNS 0 † | slack +0.828 ns, TNS 0 † |
| hold, ss, tt and ff, both modes | 50 ps uncertainty | slack +0.049 ns (ff_n40C_1v95) † | slack +0.049 ns (ff_n40C_1v95) † |
| register clock, scan shift | 24.414 ns; 40 ns | met in both modes at all corners | met in both modes at all corners |
| port budgets and port skew | dm_ 4.9, mac_ 6.1, s_axi_ 11 ns; skew 0.5 ns | met; port skew 0.391 ns | met; port skew 0.392 ns |
| clock insertion at ss (clk mean, spread; s_axi_aclk mean) | no limit | 4.75 ns, 0.89 ns; 4.87 ns | within 10 ps of revision A |
| tracker loop slack | at least 1.0 ns at ss in revision A | 1.837 ns | 1.589 ns |
| report latency, sustained workload | 7,200 cycles | 6,522 cycles | 6,522 cycles |
| cycle match, restructured tracker against the base | identical, cycle for cycle | identical on all ten cases | identical on all ten cases |
| cells | about 38,000 planned, 76,000 ceiling | 28,796 synthesized (23,013 with one engine), 38,246 placed | 28,833 synthesized, 38,451 placed |
| outline | rectangle, aspect 1.0 to 1.2, 45% start, die at most 6,300,000 um² | core 2,255.38 x 2,706.40 um, aspect 1.2000, 44.92% at the floorplan; die 6,291,082 um² | same outline |
| keep-out, north-east | about 6%, no cells or signal routing | 6.0%, empty of cells and wires | 6.0%, empty of cells and wires |
| pins | dm_ west; mac_, s_axi_, irq, scan_ south | as required | as required |
| modes, full scan, clock gating | func and shift | every flop on 5 chains (1,179 to 1,180 on each of four clk chains, 279 on s_axi_aclk), each flushed end to end; 5 unit clock gates | the new flop in the s_axi_aclk chain (280), each chain flushed |
| layers | signals met1 to met4, power met4 and met5 | as required | as required |
| static IR drop at ss_100C_1v60 | 3% per rail | 0.158% (2.53 mV) at 114.9 mW † | 0.158% (2.53 mV) at 114.9 mW † |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0, 0, 0 |
| ECO | at most 250 cells added or moved, clock tree frozen, proved equal to the patched RTL | | 220 cells added (216 by sign-off's count, which leaves out 4 antenna diodes), none moved; no clock cell changed, one new sink on an existing s_axi_aclk leaf; equivalent |

The power figure is conservative. Sign-off adds the requirements' 6 mW for each 512x32 SRAM and 3 mW for the 1024x8 (51 mW) on top of the SRAMs' own Liberty power (38.8 mW), so the SRAMs are counted twice, and the IR drop rests on that total. Of revision A's 114.9 mW, the standard cells take 17.7 mW (8.0 sequential, 9.7 combinational), the clock network 7.5 mW, and the SRAMs 89.8 mW (38.8 Liberty, 51.0 stated).

| Run | What it decided |
| --- | --- |
| 011 | the outline at 45% and the face channels' measured track use |
| 012 | the designed clock structure against the stock tree, per clock and corner |
| 013 | the ECO rehearsed and counted on the new routed database, and revision B inside `make signoff` |
| 014 | release 1.0: one clean `make release` for both revisions |
| 015 | a metal-only change's nets routed on met1 to met3 with every other wire held, on revision B's database |

## Status

Closed at release 1.0: the specification, its two review rounds and the outline review, the reference model and cases, the RTL of revision A (frozen at ba36710) with both tracker forms, the testbench with its clock-gate and memory-port checks, the flow from synthesis to GDS on the 45% outline with the designed clock structure, the scan flush, the four-state reset check and the routed floorplan check on both layouts, revision B's patch, ECO and proof inside `make signoff`, the whole sign-off of both revisions, and the hand-off views (`make views`) with their read-back (`make views-check`), but for the miss below.

Open:

- Every SRAM path, the SRAM power and the IR drop rest on the SRAMs' typical-only views and are estimates; the power counts each SRAM's power twice, as above.
- Sign-off's mutant check keeps three survivors that only the testbench's probes can see (engine 0's clock gate enable stuck at 1, engine 1's busy term inverted, the estimator's read request stuck at 1): sign-off's bench may not reach inside the design, so its figure stays at 27 of 30 and 19 of 20. The project's own simulations (`make sim`) catch all three. The fourth survivor (bit 0 of a zero bin's compressed power) cannot reach the ports (tb/README.rst).
- Hold slack at the fast corner is 0.049 ns and port skew 0.391 of 0.5 ns with the designed clock structure; the stock tree gave 0.130 ns and 0.235 ns but 0.5 ns less setup slack (run 012).
- `make views-check` fails at the ss timing models: at `dm_zone_end`, the most heavily loaded input, the model differs from the flat layout by 37.5 ps against the read-back's 25 ps bound (tt 20 ps and ff 14 ps pass, and every other read-back passes, the abstract's top-level routing included). The models hold no power and no shift mode (doc/integration.rst lists the views' limits).
- The model is not cycle-accurate in the back end; the cases keep 500-cycle margins from back-end timing.
- The transform's rotated-path saturation cannot be reached from the ports and has no bench case.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets. It takes about six minutes.

| Target | What it does |
| --- | --- |
| `make signoff` | revision A from synthesis to GDS, its scan flush, reset check and routed floorplan check and its whole sign-off; then revision B's patch, the ECO on revision A's routed database, its proof, frozen exceptions and clock comparison, the same checks on its layout and its whole sign-off (about an hour) |
| `make release` | `make signoff` with sign-off's release bars |
| `make views`, `make views-check` | the hand-off views of both revisions (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) in `build/views/`, and their read-back |
| `make sim`, `make sim-four-state` | the testbench's runs, two-state and four-state |
| `make cycle-match` | the restructured tracker against the base, cycle for cycle |
| `make sim-revb`, `make cycle-match-revb` | the same for revision B, from `eco/revb.patch` applied to a copy |
| `make sim-revc`, `make cycle-match-revc` | the same for revision C, from `eco/revc.patch` applied to revision B's copy |
| `make sim-revb-on-revc` | revision B's cases on revision C's RTL, which must differ only in the preamble case's read of `IRQ_ENABLE[4]` |
| `make layout`, `make synthesis`, `make counts` | the flow to legal placement, synthesis alone, and the one-engine count |
| `make -f flow/Makefile route` | the flow to GDS with the clock report; each stage reruns only when its inputs change |
| `make cases` | regenerates the cases from the model |
| `make metal-route-test` | a metal-only change's routing on revision B's routed database (`build/eco/final`, so after `make eco`, or `METAL_START` and `METAL_BUILD`): 20 nets stripped and two gate inputs rewired, each routed on met1 to met3, spliced and read back, and the checks' bad inputs (under a minute) |

The nets of a metal-only change are routed by `make -f tools/metal_route.mk ROUTE_DEF=patched.def ROUTE_NETS=nets.txt ROUTE_OUT=folder`, with one changed net a line, spelled as in the DEF. The patched DEF carries the change's connectivity, and the changed nets may have no wiring or stale wiring. The spliced layout is `ROUTE_OUT/ranging_detector.def`, with the splice check in `splice.txt` and the changed nets' wire length by layer in `lengths.txt`. tools/README.rst gives the other variables.

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), a synthesis tool, a place-and-route tool that takes OpenROAD's commands, a simulator, an equivalence checker, Verilator, OpenROAD, KLayout, Python 3 and the sky130A kit. tools/README.rst names the tools, their versions and which one runs each step. build/ should be a link to a folder outside the checkout.

## Repository

| Folder | Content |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | RTL; `files.f` gives the order, `base/` holds the base tracker |
| eco/ | revision B's RTL patch and ECO scripts, revision C's RTL patch |
| model/ | reference model and the case generator |
| tests/ | generated bench cases (`cases/`, `cases/revb/`, `cases/revc/`) and unit benches |
| tb/ | testbench, SRAM models, scan flush and reset check benches |
| flow/ | constraints, layout scripts and their settings by stage |
| scripts/ | project checks |
| signoff/, designs/, design.json | sign-off configurations, locked limits, design descriptions |
| runs/ | run table and records |
| tools/ | everything that names a tool |
