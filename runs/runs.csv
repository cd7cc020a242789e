run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
001-scan-port-budgets,2026-12-23,uncommitted,placed (stand-in),-,-,-,-,-,-
002-first-placement,2026-12-23,uncommitted,placed timing,-0.040,-0.040,0.242,-,-,332933
003-checks-seen-failing,2026-12-23,uncommitted,placed timing,-,-,-,-,-,-
004-placement,2026-12-23,uncommitted,placed timing,0.179,0.000,0.248,-,-,319256
005-first-routed-layout,2026-12-23,uncommitted,sign-off (routed),1.063,0.000,0.077,0,0,358521
006-signoff-misses,2026-12-23,uncommitted,sign-off (routed),1.181,0.000,0.107,0,0,371635
007-function-checks-and-ci,2026-12-23,af51f16,function checks and CI,-,-,-,-,-,-
008-eco-rehearsal,2026-12-23,uncommitted,ECO on routed rev A (frozen equiv slack),1.183,0.000,0.107,0,-,373188
009-clean-signoff,2026-12-23,0f7fe00,sign-off PASS (routed; clean make signoff),1.181,0.000,0.107,0,0,371635
010-revb-signoff,2026-12-23,4754ed8,sign-off PASS revision B (ECO on run 006's database),1.183,0.000,0.107,0,0,373188
011-outline-45,2026-12-23,d3a1c1f,routed (stock tree; flow timing),0.367,0.000,0.533,0,0,-
012-clock-structure,2026-12-23,a6fcb48,routed (designed clock structure; sign-off slack),0.880,0.000,0.049,0,0,-
013-eco-on-45,2026-12-23,a6fcb48,ECO on routed rev A (ECO's own timing),0.425,0.000,0.265,0,0,-
014-release-1.0,2026-12-23,a2b8922,sign-off PASS both revisions (clean make release),0.880,0.000,0.049,0,0,365780
015-metal-route,2026-12-23,5c1af61,metal-only route on routed rev B (20 stripped and 4 rewired nets),-,-,-,0,0,-
016-model-input,2026-12-23,f73552f,views read-back on layouts without spares (sign-off slack and clocks),0.771,0.000,0.090,0,0,-
017-spare-cells,2026-12-23,75b2b01,sign-off PASS rev A and rev B with 40 spare clusters (--record),0.832,0.000,0.080,0,0,370059
018-revision-c,2026-12-23,728ccf3,sign-off OPEN rev C (li1 tool item) with --record; metal-only on spares,0.722,0.000,0.080,0,0,371573
019-release-1.1-clean-run,2026-12-23,6b8d4cf,clean make release: rev A SIGNOFF PASS with release bars; rev B and C not finished,0.832,0.000,0.080,0,0,370059
020-release-1.1,2026-12-24,87a36df,clean make release on a new machine: rev A and rev B SIGNOFF PASS with release bars; rev C fails only the li1 tool item,0.832,0.000,0.080,0,0,370059
021-wrap-survivor,2026-12-24,e1eeeea,sign-off bench/coverage/gatesim/mutants rev B and rev C: wrap survivor caught (27 of 30),-,-,-,-,-,-
022-spare-rehearsal,2026-12-24,bc3638b,metal-only change on rev C: spare delay cell and diode routed on met1-met3; register hold at ff 0.288 to 0.637 ns,-,-,-,-,0,-
023-spare-checks,2026-12-24,d98a539,rev C spare rehearsal checks: diode on a met4 net refused by the splice check; proof equivalent to rev C; timing with wire loads (worst hold at ff +0.077 ns; register hold 0.330 to 0.696 ns); second run byte-identical,-,-,0.077,-,0,-
024-collided-signoff,2026-12-24,7b71b3d,sign-off bench/coverage/gatesim/mutants rev C on the grown collided case: all pass (27 of 30),-,-,-,-,-,-
025-spare-signoff,2026-12-24,428d345,sign-off FAIL of the rev C spare rehearsal's layout with --record: only frozen li1 (the tool item; open with --only frozen once in the pending list); DRC LVS and antennas clean; timing as rev C,0.722,0.000,0.080,-,0,371573
025-spare-signoff,2026-12-24,5b91b6a,whole sign-off of the rev C spare rehearsal's layout with the li1 tool item pending: SIGNOFF OPEN (30 passed; record compared),0.722,0.000,0.080,-,0,371573
026-revc-frozen-except,2026-12-24,4aedf64,sign-off frozen only rev C with the exception from the change's net list: PASS (59 li1 changes allowed; no unmatched name); bad net lists with a port or clock net and an open scan input refused,-,-,-,-,-,-
027-compact-arrangements,2026-12-24,b7e20e8,compact derivative: three arrangements judged at placement and global route; the third (aspect 1.15 no engine guides padded placement aimed at 80% of tracks) routes with no overflow and no DRC violation; die 5153364 um2 at 55.00%,1.385,0.000,0.303,0,0,336305
026-revc-frozen-except,2026-12-24,7a42724,whole sign-off of rev C with the frozen exception: SIGNOFF PASS (31 passed; record compared; 27 of 30 mutants),0.722,0.000,0.080,0,0,371573
028-compact-signoff,2026-12-24,b7e20e8,whole sign-off of the compact derivative with --record: SIGNOFF PASS (29 passed; die 5153364 um2 at 55.00%); views read back (8.9 ps),1.417,0.000,0.084,0,0,371357
029-release-1.2,2026-12-24,e44f27c,clean make release of rev A rev B rev C and the compact derivative: all four SIGNOFF PASS with release bars (worst setup and hold of the four; cell area of rev A); views of all four read back on the same build (largest 9.6 ps),0.722,0.000,0.080,0,0,370059
030-fast-trial,2026-12-24,6bb6a41,trial of rev C RTL at 102.4 MHz: placement and global route (rev A settings),-0.309,-8.921,-,-,-,349405
031-fast-rtl-layout,2026-12-24,840dbbb,faster grade: RTL by class and first routed layout (rev A core pins arrangement; flow's own extracted timing),0.318,0.000,0.340,0,0,-
032-fast-first-signoff,2026-12-24,c5372ba,faster grade: first whole sign-off with --record on the first layout: SIGNOFF FAIL (mutants 25 of 30; rtl reading of the engines' last high product blocks; 41 tracker cells outside their region); figures not recorded,0.362,0.000,0.086,0,0,-
033-release-1.3,2026-12-25,b17d894,clean make release of rev A rev B rev C the compact derivative and the faster grade with release bars: four SIGNOFF PASS (figures as run 029); faster grade FAIL on mutants (pending) and record (no row yet) then OPEN with its row recorded; views of all five read back (largest 9.6 ps); figures of the faster grade,0.355,0.000,0.075,0,0,467590
034-release-1.3.1,2026-12-25,206f4d2,clean make release of rev A rev B rev C the compact derivative and the faster grade with release bars: four SIGNOFF PASS; faster grade FAIL on mutants alone (pending); every figure and final DEF equal to run 033; views of all five read back (largest 9.6 ps); figures of the faster grade,0.355,0.000,0.075,0,0,467590
035-fast-cases,2026-12-25,9665a14,faster grade: own case folder (rev C's cases plus a zone each in early fullscale kinds) and sign-off's mutant check alone: 27 of 30 and 20 of 20 caught; pending row removed; retimed entry's cause found (three tied partial-sum registers),-,-,-,-,-,-
036-release-1.3.2,2026-12-25,05ee45f,clean make release of rev A rev B rev C the compact derivative and the faster grade with release bars: all five SIGNOFF PASS (faster grade mutants 27 of 30 and 20 of 20); figures equal to run 034; views of all five read back (largest 9.6 ps); figures of the faster grade,0.355,0.000,0.075,0,0,467590
037-low-power-trial,2026-12-25,uncommitted,low-power derivative: rev C power by unit and class and SRAM busy cycles; first trial with sum bank 0's read port gated and sign-off's power alone: the pin at 8.6% of the clock's transitions and 2.07 mW less (power_mw 112.58),-,-,-,-,-,-
038-low-power-signoff,2026-12-25,20aca88,low-power derivative: RTL with 18 SRAM port gates and layout in rev A's outline: SIGNOFF PASS with --record (liberty power 37.71 mW; mutants 26 of 30),0.641,0.000,0.066,0,0,356179
039-release-1.4,2026-12-25,33b61cd,clean make release of rev A rev B rev C the compact derivative the faster grade and the low-power derivative with release bars: all six SIGNOFF PASS; the five earlier configurations' netlists and final DEFs equal run 036's; views of all six read back (largest 9.6 ps); figures of the low-power derivative,0.641,0.000,0.066,0,0,356179
040-collided-rule,2026-12-26,bb0cce4,collided flag judged against the reported arrival in every tracker; every configuration laid out again (rev A placement as the derivatives' and cover at 290 um; rev B ECO name and window-border fixes; rev C laid out from its RTL; low-power and rev C on rev A's core); sign-offs with --record; figures of revision A,0.950,0.000,0.104,0,0,363101
041-release-1.5,2026-12-26,20bd62f,low-power root delay target 3.10 ns against the new revision A (insertion within 0.12 ns of revision A's) and its sign-off with --record; clean make release of all six configurations with release bars: all SIGNOFF PASS; views of all six read back (largest 9.6 ps); figures of the low-power derivative,1.113,0.000,0.091,0,0,373750
042-revc-tracker-margin,2026-12-26,1e535c0,rev C synthesis gives the tracker's registers the period less the 1.0 ns margin (synthesis-only constraint); rev C laid out once and signed off with --record: SIGNOFF PASS; tracker loop 1.996 ns (0.905 before); views read back (8.7 ps); figures of revision C,1.266,0.000,0.097,0,0,363978
