# Seginus-RD ranging detector

The ranging detector is the upstream OFDMA initial and fine ranging detector of a cable headend receiver. It takes the ranging zone's subcarriers from the demapper at one a cycle, strips the known QPSK preamble, sums both preamble halves, inverse-transforms the sums into two delay profiles, tracks up to eight arrivals with collision windows, and reports each modem's delay, power and frequency offset to the MAC over a 64-bit valid/ready link. An AXI4-Lite port loads preambles, zone maps and thresholds. It is one flat sky130hd block at 81.92 MHz with nine SRAM macros, and the chip carries two copies.

<img src="doc/layout_routed.png" width="300" alt="routed layout of revision A">

## Targets and results

Release 1.1 is commit 87a36df: spare cells in revision A's layout and revision C as a metal-only change on them. Its one clean `make release` run, from a fresh clone on a new machine, gave SIGNOFF PASS for revisions A and B with the release bars, and revision C failed only the tool item below (run 020). Every figure in the table comes from that run and equals, to the last digit, the figures of runs 017 and 018 on the build of commit 728ccf3. Release 1.0 is commit a2b8922 (run 014) and stands for the layouts without spare cells. Later commits change only the reference model, the testbench and its cases, the documents, and a rehearsal rule with its checks and sign-off that reads revision C's layout without changing it (runs 021 to 025). One of them lets revision C's database script write another folder. Run again at commit 4430e08, it gave revision C's database, netlist, DEF, cell counts and timing figures byte for byte as before, and a GDS that differs only in the timestamps of its 532 library and cell headers.

At commit 87a36df, revision A (`ranging_detector`) and revision B (`ranging_detector_revb`) give SIGNOFF PASS, and revision C (`ranging_detector_revc`) gives SIGNOFF OPEN, with one item open as a tool item (see Status), and so FAIL under the release bars. Figures marked with † pass through the SRAMs, whose timing and power views are typical-corner only, and are estimates.

| Target (requirements) | Limit | Revision A | Revision B | Revision C |
| --- | --- | --- | --- | --- |
| core clock setup, ss_100C_1v60, 5% OCV | 12.207 ns, 0.37 ns uncertainty | slack +0.832 ns, TNS 0 † | +0.724 ns, TNS 0 † | +0.722 ns, TNS 0 † |
| hold, ss, tt and ff, both modes | 50 ps uncertainty | slack +0.080 ns (ff) † | +0.080 ns (ff) † | +0.080 ns (ff) † |
| register clock, scan shift | 24.414 ns; 40 ns | met in both modes at all corners | met | met |
| port budgets and port skew | dm_ 4.9, mac_ 6.1, s_axi_ 11 ns; skew 0.5 ns | met; port skew 0.278 ns | met; 0.278 ns | met; 0.278 ns |
| clock skew (sign-off); clk insertion at ss, mean and spread | no limit | 0.599 ns; 5.01 ns, 0.68 ns | 0.598 ns; within 10 ps of A | 0.597 ns; within 10 ps of B |
| tracker loop slack (flow's extracted timing) | at least 1.0 ns at ss in revision A | 1.739 ns | 1.715 ns | 1.714 ns |
| report latency, sustained workload | 7,200 cycles | 6,522 cycles | 6,522 cycles | 6,522 cycles |
| cycle match, restructured tracker against the base | identical | identical on every case | identical | identical on all eleven cases |
| cells | about 38,000 planned, 76,000 ceiling | 28,796 synthesized (23,013 with one engine); 38,705 placed and 680 spares | 28,833 synthesized; 38,909 placed and 680 spares | revision B's cells, 33 spares in use |
| outline | rectangle, aspect 1.0 to 1.2, 45% start, die at most 6,300,000 um² | core 2,255.38 x 2,706.40 um, aspect 1.2000, 44.92% at the floorplan (spares not counted); die 6,291,082 um² | same | same |
| spare cells | 40 clusters by region, every register within 300 um | 40 clusters of 17 cells, farthest register 278 um | the same, none used | 33 used; no cell added, removed, resized or moved |
| keep-out, north-east | about 6%, no cells or signal routing | 6.0%, empty | empty | empty |
| pins | dm_ west; mac_, s_axi_, irq, scan_ south | as required | as required | as required |
| modes, full scan, clock gating | func and shift | every flop on 5 chains (1,188, 1,188, 1,188 and 1,189 on clk, 285 on s_axi_aclk), each flushed; 5 unit clock gates | the new flop in the s_axi_aclk chain (286), each flushed | revision B's chains, each flushed |
| layers | signals met1 to met4, power met4 and met5 | as required | as required | against revision B only met1 to met3, mcon, via and via2 changed |
| static IR drop at ss_100C_1v60 | 3% per rail | 0.158% (2.52 mV) at 114.9 mW † | 0.158% at 114.9 mW † | 0.158% at 114.9 mW † |
| DRC, LVS, antennas | clean | 0, 0, 0 | 0, 0, 0 | 0, 0, 0 |
| ECO | at most 250 cells added or moved, clock tree frozen, proved equal to the patched RTL | | 216 added (219 with diodes), none moved, one new sink; equivalent | none added or moved; equivalent; li1, via3, met4, via4 and met5 masks equal to revision B's |

The power figure is conservative. Sign-off adds the requirements' 6 mW for each 512x32 SRAM and 3 mW for the 1024x8 (51 mW) on top of the SRAMs' own Liberty power (38.8 mW), so the SRAMs are counted twice, and the IR drop rests on that total. Of revision A's 114.9 mW, the standard cells take 17.8 mW (8.1 sequential, 9.7 combinational), the clock network 7.3 mW and the SRAMs 89.8 mW.

| Run | What it decided |
| --- | --- |
| 011 | the outline at 45% and the face channels' measured track use |
| 012 | the designed clock structure against the stock tree, and what the clock report's setup skew is |
| 013 | the ECO rehearsed and counted on the 45% database |
| 014 | release 1.0: one clean `make release` for revisions A and B |
| 015 | a metal-only change's nets routed on met1 to met3 with every other wire held |
| 016 | a buffer at each input pin whose loads lie far away, so that the timing models read back within bounds |
| 017 | spare cells in revision A's layout; revisions A and B signed off again and the ECO counted again |
| 018 | revision C on spare cells: the spares used, nets and wire, masks and timing |
| 019 | release 1.1's first clean run: revision A PASS with the release bars, revisions B and C not finished |
| 020 | release 1.1: one clean `make release` of the three revisions on a new machine, A and B PASS, C only the li1 tool item |
| 021 | revision B's wrap term caught on every tracker entry: sign-off's function checks of B and C again |
| 022 | a spare delay cell and a spare diode used in a metal-only rehearsal on revision C's layout |
| 023 | the rehearsal's checks: a diode on a met4 net refused, the result proved equivalent, the whole design timed with wire loads, a second run byte-identical |
| 024 | sign-off's function checks of revision C on the grown `collided` case |
| 025 | sign-off of the spare rehearsal's layout: OPEN on revision C's li1 tool item alone, with DRC, LVS and antennas clean |

## Status

Closed: the specification, its review rounds, the reference model and cases, the RTL of revision A (frozen at ba36710), the testbench, the flow from synthesis to GDS with the designed clock structure and the spare cells, the scan flush, the four-state reset check and the routed floorplan check on all three layouts, revision B's ECO and revision C's metal-only change with their proofs inside `make signoff`, and the hand-off views of the three revisions with their read-back (`make views-check` passes for all three: every timing model within 9.6 ps of its flat layout at every corner, the abstract routed from a scratch top without violation or open).

Open:

- Revision C is not signed off, so release 1.1 holds two signed-off configurations and revision C's layout with its one open item.
- Revision C is SIGNOFF OPEN on one item, `frozen:layer/li1`, listed in `signoff/pending` as a tool item: sign-off's frozen check counts each new mcon via (L1M1_PR) as a li1 change, because the via carries a li1 pad, while the plan holds li1 and lets mcon change. The pads lie inside the cells' li1 pins, and `scripts/mask_compare.py` (in `make eco-revc-checks`) finds revision C's li1 mask equal to revision B's over the whole die; it fails on a copy with one li1 rectangle added. Sign-off 1.6d gives the same 59 items, so the row stays.
- Every SRAM path, the SRAM power and the IR drop rest on the SRAMs' typical-only views and are estimates; the power counts each SRAM's power twice, as above.
- Sign-off's mutant check keeps three survivors that only the testbench's probes can see (engine 0's clock gate enable stuck at 1, engine 1's busy term inverted, the estimator's read request stuck at 1); sign-off's bench may not reach inside the design, so its figure stays at 27 of 30 for revision A. `make sim` catches all three. The fourth survivor cannot reach the ports (tb/README.rst). Revisions B and C caught 26 of 30 in run 020, with one more survivor, the wrap term of tracker entry 2; revision B's `early` case now reaches every entry's wrap term, and both catch 27 of 30 (run 021).
- Revision B's cases cannot all run unchanged on revision C: the preamble case writes 1 to the reserved `IRQ_ENABLE[4]` and expects 0, which is how software tells revision C apart. `make sim-revb-on-revc` passes only on exactly that difference.
- Revision C's bench places core resets, register resets and race writes against a collided take at the edges that decide them, and `make sim-revc` also runs the `collided` case at phase 1 and with `+scan_mode`. Only a pair of RTL changes was found that fails first at the core reset placed at an aligned take's own edge, and no change that fails first at the one three edges after it. Register resets placed with the event at the second or third clearing edge catch no fault that the other placements miss (tb/README.rst).
- The spare diodes and delay cells were not needed by revision C. A rehearsal on revision C's layout (`make spare-rehearsal`, runs 022 and 023) puts a spare delay cell in series with one register's data input (hold slack at ff from 0.330 to 0.696 ns) and a spare diode on a 1,048 um net, routed on met1 to met3 with every other wire held, and proves the result equivalent to revision C's netlist. Its own timing step runs at ff alone. Sign-off of the rehearsal's layout (`make spare-rehearsal-final`, run 025) passes DRC, LVS, antennas and timing at all three corners, with setup at ss and hold at ff equal to revision C's, and leaves only revision C's li1 tool item open. A whole run with that item in `signoff/pending` gives SIGNOFF OPEN, so the rehearsal's layout is not signed off. The spare placement has been tried against one real change only. Run 022's figures (0.288 to 0.637 ns) were taken without wire loads.
- The models hold no power and no shift mode (doc/integration.rst lists the views' limits). The model is not cycle-accurate in the back end; the transform's rotated-path saturation cannot be reached from the ports.

## Use

The test command, which CI runs:

    make test

It runs the model's checks, regenerates the cases and compares them, runs the testbenches of revisions A, B and C, revision B's cases on revision C and the tracker cycle match, runs sign-off's lock, design, bench, coverage and mutant checks, builds the layout through legal placement, proves the layout netlist equal to the RTL, runs sign-off's early checks on the placed design and holds it to the floorplan and scan targets. It takes about ten minutes on seven cores.

| Target | What it does |
| --- | --- |
| `make signoff` | revision A from synthesis to GDS, its scan flush, reset check and routed floorplan check and its whole sign-off; then revision B's patch, the ECO on revision A's routed database, its proof, frozen exceptions and clock comparison, the same checks and its whole sign-off; then revision C's metal-only change on revision B's database, its proof, mask comparison, clock comparison, the same checks and its whole sign-off (about 100 minutes) |
| `make release` | `make signoff` with sign-off's release bars |
| `make views`, `make views-check` | the hand-off views of the three revisions (GDS, LEF, Liberty at three corners, netlists, SPEF, SDC) in `build/views/`, and their read-back |
| `make sim`, `make sim-four-state` | the testbench's runs, two-state and four-state |
| `make cycle-match` | the restructured tracker against the base, cycle for cycle |
| `make sim-revb`, `make cycle-match-revb` | the same for revision B, from `eco/revb.patch` applied to a copy |
| `make sim-revc`, `make cycle-match-revc` | the same for revision C, from `eco/revc.patch` applied to revision B's copy |
| `make eco-revc`, `make eco-revc-checks` | revision C's metal-only change on revision B's routed database, and its checks (mask comparison, clock comparison, scan flush, reset check, routed floorplan check with the spares in use) |
| `make sim-revb-on-revc` | revision B's cases on revision C's RTL, which must differ only in the preamble case's read of `IRQ_ENABLE[4]` |
| `make layout`, `make synthesis`, `make counts` | the flow to legal placement, synthesis alone, and the one-engine count |
| `make -f flow/Makefile route` | the flow to GDS with the clock report; each stage reruns only when its inputs change |
| `make cases` | regenerates the cases from the model |
| `make metal-route-test` | a metal-only change's routing on revision B's routed database (`build/eco/final`, so after `make eco`, or `METAL_START` and `METAL_BUILD`): 20 nets stripped and two gate inputs rewired, each routed on met1 to met3, spliced and read back, and the checks' bad inputs (under a minute) |
| `make spare-rehearsal` | a spare delay cell put in series with a register's data input and a spare diode joined to a long net on revision C's routed database (`build/eco/revc/final`, or `SPARE_START` and `SPARE_BUILD`), routed on met1 to met3, spliced, read back and proved equivalent to revision C's netlist; at the fast corner the register's hold and setup slack, the design's worst slack (at most 10 ps lost) and the diode net's slew before and after; and five bad inputs that must fail: an open, a diode on a net with met4 wiring, two figures past their bounds and a register input on the wrong net (about three minutes) |
| `make spare-rehearsal-final` | the spare rehearsal's spliced DEF (`build/spare_rehearsal/route`, so after `make spare-rehearsal`) made into a database, netlist and GDS in `build/spare_rehearsal/final` as revision C's are, with every mask compared to revision C's GDS, for `signoff/ranging_detector_spare.toml` (about nine minutes) |

The nets of a metal-only change are routed by `make -f tools/metal_route.mk ROUTE_DEF=patched.def ROUTE_NETS=nets.txt ROUTE_OUT=folder`, with one changed net a line, spelled as in the DEF. The patched DEF carries the change's connectivity, and the changed nets may have no wiring or stale wiring. The spliced layout is `ROUTE_OUT/ranging_detector.def`, with the splice check in `splice.txt` and the changed nets' wire length by layer in `lengths.txt`. tools/README.rst gives the other variables.

## Tools

The project needs the sign-off command `signoff` (only SIGNOFF PASS is signed off), a synthesis tool, a place-and-route tool that takes OpenROAD's commands, a simulator, an equivalence checker, Verilator, OpenROAD, KLayout, Python 3 and the sky130A kit. tools/README.rst names the tools, their versions and which one runs each step. build/ should be a link to a folder outside the checkout.

## Repository

| Folder | Content |
| --- | --- |
| doc/ | specification, interface, integration notes, design review |
| rtl/ | RTL; `files.f` gives the order, `base/` holds the base tracker |
| eco/ | revision B's RTL patch and ECO scripts; revision C's RTL patch, its change on spare cells (`revc.eco`) and the functions it taps (`revc_targets.txt`) |
| model/ | reference model and the case generator |
| tests/ | generated bench cases (`cases/`, `cases/revb/`, `cases/revc/`) and unit benches |
| tb/ | testbench, SRAM models, scan flush and reset check benches |
| flow/ | constraints, layout scripts and their settings by stage |
| scripts/ | project checks |
| signoff/, designs/, design.json | sign-off configurations, locked limits, design descriptions |
| runs/ | run table and records |
| tools/ | everything that names a tool |
