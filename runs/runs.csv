run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,instances,note
synth-01,e73f464,synth,,,,,,17586,101343,first synthesis with RTL edits on top of the commit; outline sized from it
floorplan-01,e73f464,floorplan,,,,,,18729,,utilization 52.01% (54.33% padded); memory drop VDD 2.12% VSS 1.33%; 326 of 406 M6 tracks free in the IQ band
place-01,e73f464,global place,-0.058,-10.676,-0.009,,,19054,108606,clk_core goal met; legalization with padding failed (DPL-0036) on non-soft channel blockages
place-02,c855e8a,global place,-0.065,-17.272,-0.010,0,,19282,109874,fresh synthesis (101802 cells); legal with padding; global route without overflow; drop with cells 27.6% (default activity) in the IQ band
place-03,8487fbf,global place + resize,-0.073,-25.561,-0.009,0,,19287,109902,RTL of c855e8a with scan chains stitched; figures after repair_design with func.sdc and scan_hops.sdc read afresh; drop with cells 38.5% (default activity)
mutants-01,12786a0,function,,,,,,,,mutants 28 of 30 overall and 19 of 20 in control logic; three survivors change nothing at the ports
place-04,7b6d82a,global place + resize,-0.088,-6.761,-0.009,0,,18763,105611,CI on a clean checkout (3099 s); polar select registered ahead; 99378 cells after synthesis; drop with cells 22.2% VDD (default activity)
place-05,6e614f0,global place + resize,-0.038,-2.161,-0.007,0,,18369,99458,one-hot polar select copied per lane pair; scan flops may upsize; grid from a working copy of pdn.tcl (drop 4.99% VDD / 4.33% VSS)
mutants-02,6e614f0,function,,,,,,,,coverage 99.7% lines 99.2% branches in CI from now; mutants 28 of 30 and 19 of 20; survivors 19 21 97 are those of mutants-01 renumbered
pdn-01,6e614f0,power grid,,,,0,,,,wide M5 pairs over the IQ band; drop by the sign-off method on a placed copy 1.52% VDD 1.40% VSS (was 2.80% 2.06%); place-report method 6.18% 6.89% at default activity
route-01,6e614f0,clock tree + global route,-0.191,-61.093,-0.002,0,,,,first trees: clk_core insertion 483.6 ps slow (limit 350) skew 64.5 ps; after global route skew 93.5 ps; hold repair only at global route; memories clocked about 100 ps after their readers
place-06,5e49437,global place + resize,-0.015,-0.226,-0.006,0,,18374,99527,CI on a clean checkout (3128 s) with the grid of pdn-01 and coverage in the function checks
route-03,5143497,clock tree + global route,-0.161,-59.590,0.010,0,,,,no nested clock gates: insertion 357.5 ps slow after the tree (was 457.6) skew 73.5; after global route 392.6 ps and 106.3 ps; hold repair only at global route
route-03b,7289413,clock tree + global route,-0.153,-55.497,0.008,0,,,,memories tap a tree net within 60 um: insertion 347.5 ps after the tree but skew 93.1 ps (four memories left early); after global route 408.6 ps and 148.0 ps
route-02,3c621e9,clock tree + routing + final,-0.291,-111.463,-0.016,0,2,15071,111109,first routed GDS from an empty build: insertion 476.4 ps slow skew 119.4 ps; LLR memories clocked 117 ps after their readers; 2 M4 spacing markers at stacked memories; rules report fails on 671 trunk nets off M6 and M7
signoff-01,3c621e9,whole signoff run,-0.291,,-0.016,,509,15071,111109,make signoff on route-02: every miss in signoff/pending; IR 1.52% at 128.9 mW; DRC 509 width markers on M6 and M7; rtl check unproved registers from names lost in synthesis
cts-exp-01,3a3ecb8,clock tree,-0.0001,-0.0001,,,,,,trees on the clock ports' nets only with clock gate clones: insertion 315.7 ps slow (was 359.0) skew 82.4 ps; judged after the tree at 4 threads on the placement of route-05
place-07,40fb3c4,global place + resize,-0.051,-3.158,-0.010,0,,18413,100158,CI on a clean checkout (2841 s: sign-off groups 308 s beside the flow 2808 s); standard tables; IQ registers fixed at the pins; memory outputs buffered; same placement as route-05
route-05,60cac5d,clock tree + routing + final,-0.050,-1.689,-0.017,0,0,19135,,
signoff-02,60cac5d,whole signoff run,-0.055,-3.689,-0.006,,0,19135,,route-05 after the memory-buffer net rename: routing and DRC clean; open rtl (1657 registers unmatched) slack clocks (IQ clock slew) electrical (127 slew pins); IR 1.99%
synth-02,f714f4b,synthesis + rtl check,,,,,,17216,95617,arrays mapped to registers as sign-off reads them and don't-care bits kept: sign-off rtl on the synthesized netlist passes (1657 RTL registers without partner on signoff-02; 23 with the arrays mapped alone)
eco-01,f201784,ECO on route-05 copies,0.0007,,,,,,,"six attempts (the sixth on route-06: every net rerouted, clean, setup -74.9 ps after); five on copies of the route-05 routed database: extraction in the ECO session made routing read 1.7 million violations; in its own session 30 shorts remain after repair (setup -50.1 to +0.7 ps on the SPEF; 445 hold buffers); rerouting neighbour nets not converged and not in the flow"
route-06,f201784,synthesis to detailed routing + ECO (stopped),-0.0426,,-0.0000,0,0,19310,100780,release attempt: make signoff on a clean clone stopped in the ECO stage (54 routing violations after eight passes at 45 GB); detailed routing clean (850397 um); placement report global route 33 overflows; clock skew 178.6 ps and insertion 342.3 ps slow by the project script; ECO repair to -6.1 ps on the SPEF
clock-01,84034de,clock tree + global routing (scratch; route-06 placement),-0.0008,,0.0095,,,,,clone legalization before the tree (the open clone CLK of route-06 reproduced and gone); clock-gate leaves within 20 um and square-law memory tap charge: clk_core skew at global routing 143.5 -> 118.1 ps slow; setup -20.6 -> -0.8 ps; balance on the global routes tried and left out (EST-0104)
release-1.0,ce47577,make signoff on a clean clone (synthesis to sign-off),-0.0459,-2.621,0.0023,0,0,,99962,"SIGNOFF FAIL: equiv and rtl fail only on stale pending rows (both pass otherwise); open slack (setup -45.9 ps SS 209 endpoints; hold met), clocks (port skew, IQ clock slew 114 ps TT), electrical (80 slew pins SS); clock skew 153.7 ps SS by the project script; rules: 45 trunk nets off M6/M7; views read back; 4 h 12 min"
closure-02,544dea4,clock tree + global routing (scratch c3 on clock-01's tree) + clock-only detailed routing probes,0.0127,0.0,0.0087,,,,,setup margin 25 ps and slew margin 20% at global routing: setup -0.8 -> +12.7 ps slow (hold +8.7 ps fast); clock repeaters on far sinks (IQ clock pins 81-87 -> 28-36 ps est.); trunk guides lifted to M6/M7: clock-only routing 1471.6 -> 257.8 um off M6/M7 (not in the flow)
release-1.1,544dea4,make signoff on a clean clone (synthesis to sign-off),-0.0230,-0.310,-0.0029,0,0,,101122,"SIGNOFF FAIL: electrical fails only on its stale pending row (every slew item passes); open slack (setup -23.0 ps SS 51 endpoints; hold -2.9 ps FF 5 endpoints) and clocks (clk_core port skew 111.1 ps; clock slew 274.6 ps at one detoured leaf); clock skew 169.7 ps SS and insertion 355.8 ps by the project script; rules: 75 of 969 trunk nets off M6/M7 (67 nets 268.5 um with lifted guides, scratch); views read back; 4 h 11 min"
closure-03,43053ff,clock tree + global routing on release-1.1's placement (scratch s1; release attempts A and B) + global-route repair probes (s4; s5),0.0253,0.0,0.0100,0,,,,clock sinks cut off by a memory moved to a leaf on their side (67 sinks): clk_core skew at global routing 172.2 -> 116.8 ps SS and latency max 412.2 -> 354.4 ps; hold margin 20 ps at global routing: 7824 endpoints and 7554 hold buffers and setup +25.2 -> -22.9 ps (taken back); a second repair after the stage's last legalization: -2.3 -> +25.3 ps (s5); figures of the first columns are s5's
release-1.2,43053ff,make signoff on a clean clone (global routing to sign-off; earlier stages kept from release attempt A with the same inputs),-0.0192,-0.139,-0.0034,0,0,,101141,SIGNOFF FAIL: open slack (setup -19.2 ps SS 18 endpoints; hold -3.4 ps FF 2 endpoints and -0.7 ps SS on one scan input) and clocks (clk_core port skew 74.0 ps; clock slew 95.5 ps at 30 pins); electrical fails (data slew 376.1 ps at 4 pins); clock skew 130.8 ps SS and insertion 312.9 ps (passes) by the project script; rules: 66 of 973 trunk nets 245.3 um off M6/M7; views read back; 1 h 31 min
closure-03-s6,c564233,"scratch: tree with tree buffers moved to their side of a memory + global and detailed routing + final stage on release 1.2 placement; signoff --only slack,clocks,electrical",-0.0249,-0.190,-0.0019,0,,,,"clk_core skew 100.3 ps SS / 73.2 ps FF (FF passes), insertion 297.8 ps by the project script; port skew and data slew pass; clock slew 95.5 ps at 30 pins TT; not a release"
closure-04-e1,f15a8a1,"scratch: threshold-voltage ECO on scratch run s6's routed database + final stage; signoff --only slack,clocks,electrical",0.0066,0.0,0.0017,,,,,"150 cells swapped (149 to SLVT, 1 LVT to RVT): setup -24.9 -> +6.6 ps SS, hold -1.9 -> +1.7 ps FF; slack and electrical pass; clock slew 95.5 ps at 30 pins TT unchanged"
closure-04-s7,16f69de,"scratch: clock tree (gate clone for far registers) + global routing (latest leaves trimmed) on release 1.2 placement",0.0244,0.0,0.0077,0,,,,"1 gate clone for 9 registers; 23 delay buffers removed; clk_core skew at global routing 85.9 -> 72.5 ps SS and 61.8 -> 47.2 ps FF, latency max 332.7 -> 318.9 ps; not routed"
release-1.3,eea7ac2,make signoff on a clean clone (clock tree to sign-off; synthesis to placement kept from release 1.2's build folder with the same inputs),0.0021,0.0,0.0021,0,0,,100963,"SIGNOFF FAIL on electrical only (data slew 344.8 ps SS at 10 pins of one net); slack passes (setup +2.1 ps SS after the threshold-voltage ECO's 235 swaps, -32.2 ps before; hold +2.1 ps FF); clocks pass (clk_core port skew 34.0 ps SS, clock slew 55.8 ps TT); clock skew 75.8 ps SS / 52.6 ps FF and insertion 273.0 ps by the project script (pass); rules: 68 of 943 trunk nets 319.5 um off M6/M7; views read back; 1 h 38 min"
closure-04-e2,8209fac,"scratch: slew repeaters (2 buffers) on release 1.3's routed database, 29 nets routed again over the kept wires",,,,,177,,,"DRT-1231 on an untouched net's pin, then 177 violations from the second pass to the 13th (89 shorts); not in the flow"
release-1.4,35c8a6c,make signoff on a clean clone (global routing to sign-off; synthesis to clock tree kept from release 1.3's build folder with the same inputs; clone moved from 3b0434e to 35c8a6c during detailed routing; pending list only),0.0021,0.0,0.0014,0,0,,100966,"SIGNOFF PASS (27 checks); slew repaired again after the global-route stage's second repair (3 buffers): data slew 285.6 ps SS, no pin over; setup +2.1 ps SS after 162 ECO swaps (-35.3 ps before); hold +1.4 ps FF; clk_core port skew 34.0 ps, clock slew 57.1 ps; clock skew 75.8 ps SS / 49.9 ps FF, insertion 272.8 ps (project script, pass); rules report fails: 65 of 943 trunk nets 285.1 um off M6/M7; views read back; 1 h 30 min"
closure-05,37370e9,"probe of release-1.4 routed database; scratch detailed routing d1/d2 on release-1.4 global routes; make place on a new machine",,,,,0,,,"stray trunk wire 285.1 um: 134 um at reserved-group crossings, 63 um in M6 group rows, 44 um in M7 group columns, 37 um elsewhere (groups 0.608 um against a 0.57 um routing cell); d1 (trunk guides on M6/M7 and pin stacks on M4-M7 one cell wider): 0 violations, 89 nets 139.0 um; d2 not finished; make place rebuilt in 25 min 50 s; not a release"
closure-06,e542d34,"make global-route on a new machine; scratch detailed routing d2, d3, d3b, d4, d5 of its global routes at 7 threads",,,,0,0,,,"global-route stage figures as release 1.4 (setup +24.4 ps SS, hold +7.7 ps FF, clk_core skew 72.5/47.2 ps); rules report trunk layers: d2 (guides opened one cell) 52 nets 82.9 um; d3 (trunks routed first, other nets special) signal 11 writing access points; d3b (pin_access first) 49 nets 72.1 um; d4 stopped; d5 (M1-M5 guides at pins only, M6/M7 over the pins' box) trunk pass alone 33 nets 38.8 um, full routing stopped; d5 set-up into the flow in c01d639; not a release"
closure-07,c01d639,make signoff on a clean clone (placement report and detailed routing to sign-off; synthesis to global routing kept from closure-06's build folder with the same inputs),0.0028,0.0,-0.000528,0,0,,,"SIGNOFF FAIL on slack only: hold -0.528 ps at FF (scan_in[5] to u_rate_recovery.bank[199]/SI, two RVT buffers, no ECO move); trunks routed first with M6/M7 guides over the pins: rules report 34 of 943 trunk nets 40.5 um off M6/M7 (release 1.4: 65 nets 285.1 um); detailed routing 38.7 min at 14 threads, 0 violations; ECO 27 to SLVT, 7 slower; setup +2.8 ps SS; clock tree 77.6 ps SS / 53.8 ps FF skew; views read back; not a release"
closure-07-h,c1b665f,"scratch: global-route stage with its second repair at a 15 ps hold margin (change not in the flow), in closure-07's clone",,,,,,,,"second repair found 2,739 endpoints under 15 ps (342 under 10 ps in the first) and inserted 2,296 hold buffers in 2,560 iterations (+0.9% area) with the worst held at 10.4 ps on u_iq_pipe.stage1_data[7]/SI; stopped before detailed routing as not converging"
closure-08,4026bd2,make signoff on a clean clone (global routing to sign-off; synthesis to clock tree and the placement report kept from closure-07's build folder with the same inputs),0.0034,0.0,-0.000675,0,0,,,"SIGNOFF OPEN on slack only (pending hold row): hold -0.675 ps at FF, scan_in[11] to u_rm_decoder.gen_word[0].stored[48]/SI; input ports repaired to 20 ps of hold on the global routes against the tree stage's port reference (192 hold buffers, ports at least +14.8 ps), which read about 16 ps later than sign-off's; detailed routing 0 violations, 845,124 um; ECO 51 to SLVT, 3 slower; setup +3.4 ps SS; clock tree 76.6 ps SS / 52.9 ps FF skew; rules report 34 of 943 trunk nets 44.1 um off M6/M7; not a release"
cts-z1,8f3bab7,"scratch: clock-tree stage with each delay chain laid straight from its driver to its registers' centre, 3 um a hop at least (not in the flow)",,,,,,,,"balancing diverged: latest leaf 345.5 to 748.7 ps in four passes, 10,323 delay buffers against 899; stopped in the tree stage"
closure-09,4acb792,make signoff on a clean clone (global routing to sign-off; synthesis to clock tree and the placement report kept from closure-07's build folder with the same inputs; clone moved to 3392831 (records and pending list) before the sign-off run),0.0030,0.0,0.00225,0,0,,,"SIGNOFF FAIL on clocks only: clock slew 61.5 ps at TT at 7 pins behind two ICGx4 clock-gate clones (at most 60); hold met (+2.25 ps FF, +16.4 ps SS) with the constraints read again on the global routes and 15 ps of extra port hold margin (498 hold buffers in the second repair); setup +3.0 ps SS after 19 ECO swaps (-14.5 ps before); detailed routing 0 violations, 847,000 um; clock tree 76.5 ps SS / 51.8 ps FF skew; rules report 34 of 943 trunk nets 40.5 um off M6/M7; final report hold agrees with sign-off; not a release"
cts-z2,f84fdfc,"scratch: clock tree with each balancing chain laid back and forth over one 3 um hop from its driver (branch, not in the flow), then global and detailed routing with the flow of 4acb792",,,,0,0,,,"tree stage as the flow (881 delay buffers, clk_core skew 77.5 ps SS on estimates); global routes: clk_core skew 80.1 ps SS / 63.4 ps FF (flow: 72.5 / 47.2), setup +21.6 ps, hold +8.7 ps; detailed routing 0 violations, 848,719 um; rules report on the routed database 56 of 945 trunk nets 145.6 um off M6/M7 (flow: 34 nets 40.5 um); dropped"
closure-10a,bb0f4dd,make signoff on a clean clone (global routing on; earlier stages kept from closure-09's build folder),,,,,,,,"stopped in the global-route stage: 13 clock gates upsized (ICGx4 to ICGx5, 65.0 to 73.0 ps at SS on the global routes), then the second repair stopped with EST-0104 (inconsistent parasitics state) on the swapped cells' nets; a scratch session on closure-09's global routes repeated the error and passed with a placement estimate before the global-route one (commit bbea39c)"
release-1.5,84aa3d9,make signoff on a clean clone (global routing to sign-off; synthesis to clock tree and the placement report kept from closure-09's build folder with the same inputs; clone moved from bbea39c to 84aa3d9 (README, run table, pending list) before the sign-off run),0.0047,0.0,0.0020,0,0,13913.6,101429,"SIGNOFF PASS (27 checks), begun as closure-10; 13 clock gates upsized on the global routes: clock slew 50.4 ps TT (closure-09: 61.5); hold +2.0 ps FF, +16.9 ps SS; setup +4.7 ps SS after 57 ECO swaps (-9.4 ps before); clk_core port skew 31.8 ps; clock tree 76.3 ps SS / 53.6 ps FF skew, insertion 267.0 ps; rules report fails: 34 of 943 trunk nets 40.1 um off M6/M7; views read back; 1 h 56 min"
closure-11-scratch,768d5d3,"scratch: the trunk pass alone on release 1.5's global routes with blockages on M2 to M5 outside windows round the trunk pins, several window sizes (runs/closure-11.rst)",,,,,,,,"blockages made after the router's first call in a session are ignored (33 nets, 38.8 um as without); made before it: 0.5 um windows 20 nets 22.8 um, 0.3 um 13 nets 14.0 um, 0.3 along and 0.5 across 10 nets 10.5 um (taken into the flow), 0.15 along 5 nets 4.8 um with 45 violations against real shapes"
closure-11,768d5d3,make signoff on a clean clone from an empty build folder,0.0021,0.0,0.00216,0,0,,101429,"SIGNOFF PASS (27 checks), not a release; trunk session in a session of its own with M2 to M5 blocked outside the trunk pin windows; rules report fails: 11 of 943 trunk nets 11.0 um off M6/M7 (release 1.5: 34, 40.1 um); detailed routing 0 violations, 847,015 um; ECO 58 swaps; clock tree 76.6 ps SS / 53.1 ps FF skew; 2 h 54 min"
closure-11-strays,061d789,"scratch: the second trunk session (flow/route_trunk_strays.tcl) on closure-11's trunk database, 4 threads",,,,,,,,"10 stray trunk nets 10.5 um to 1 net 1.4 um; 900 violations left, 3 against real shapes (the same as before it); run twice with the same figures"
release-1.6,061d789,make signoff on a clean clone from an empty build folder,0.0021,0.0,0.00215,0,0,,101429,"SIGNOFF PASS (27 checks); both trunk sessions in the route stage; rules report fails: 2 of 943 trunk nets 1.9 um off M6/M7; setup +2.1 ps SS after 69 ECO swaps (-16.8 ps before); hold +2.1 ps FF, +17.2 ps SS; clock slew 50.75 ps TT; clk_core port skew 31.9 ps; clock tree 76.7 ps SS / 53.0 ps FF skew, insertion 267.7 ps; views read back; .ci/run passed on the same commit (1,578 s); 2 h 56 min"
polar-cycles-probe,502c9fe,"scratch: top-level testbench with scratch cases of one N = 1,024 code block",,,,,,,,"polar1024_cycles 4,988 on consecutive beats (workload 4,928 in the same build); 5,271 to 13,152 with a HARQ-ACK placed after CSI part 1"
push-timing-probe,502c9fe,"scratch: apb_regs and the reset synchronizers in a scratch bench, and the top-level testbench at 9 clock phases",,,,,,,,"accepted PUSH 7 clk_apb cycles in every trial; latest end edge 13 after a core reset; APB reset flush ends at edge 6, rejection at edge 8"
release-1.7,170007d,"make signoff on a clean clone from an empty build folder, in four invocations as the release's commits came",0.0074,0.0,0.00225,0,0,,101984,"SIGNOFF PASS (27 checks); ue_done RTL change; ECO skew session 84.8 to 75.8 ps and slew step 323.3 to 305.9 ps; setup +7.4 ps SS after 121 swaps (-25.8 ps before); hold +2.3 ps FF; clock slew 59.19 ps; clk_core port skew 37.6 ps; rules report fails: 2 of 758 trunk nets 2.1 um off M6/M7; views read back"
trunk-repair-probe,170007d,"scratch: runs/probes/trunk_repair.tcl on 5_2_route_drt.odb of run release-1.7, nine settings",,,,,,,,"2 stray trunk nets (2.12 um by the probe's measure): no blockage gives 0 violations and 5.25 um; M4/M5 blocked along the nets gives 0 strays and 11 shorts or spacing violations at one clk_iq buffer pin; not in the flow; scripts/check_routed_drc.tcl 0 violations on the same database, FAIL on a changed copy"
trunk-repair-probe-10,170007d,"scratch: trunk wires of release 1.7's trunk database rewritten FIXED, then do-5_2_route with the configuration of 170007d, 12 threads",,,,0,0,,,"0 of 758 trunk nets off M6/M7 (2 nets, 2.12 um in release 1.7); 8 iterations; 836,430 um of wire; scripts/check_routed_drc.tcl PASS; not a clean result: the rewrite put every trunk patch at the origin and the router does not check fixed against fixed shapes; no ECO, final, rules or sign-off run on it"
trunk-check,ea3f622,"make signoff in a folder that started empty (synthesis to global routing on 2660497, same inputs); after the final stage the remaining targets run side by side",0.0065,0.0,0.0021,0,0,,,"trunk check named 7 of 758 trunk nets in 8 violations (the shorts and routing items of the failed build of 2660497), 751 fixed; full routing 14 iterations to 0 violations, 836,289 um; rules report fails: 1 trunk net 0.3 um off M6/M7; check_routed_drc FAIL: 11 M6/M7 spacing violations next to trunk wires; ECO setup +6.5 ps SS, hold +2.1 ps FF (ECO timing); skew 76.7 ps SS; SIGNOFF PASS (28 checks), setup +6.5 ps SS and hold +2.1 ps FF by sign-off"
trunk-spacing-repair,abdc52e,"route-repair stage versions on 5_2_route_drt.odb of run trunk-check, 14 threads: 1 (uncommitted) the router again with the trunk sessions' guides; 2 (abdc52e) trunk guides along the wires; 4 (scratch clone, not on main) trunk wires FIXED with obstructions grown by 32 units on M6/M7",,,,,,,,"1: 11 violations through 3 iterations, then vector::_M_fill_insert in the guide tiles repair; 2: 0 violations after 6 iterations (28 min 47 s), routed-drc PASS, 17 trunk wires changed, rules report 2 nets 1.8 um off M6/M7, not taken further; 4: 2,707 violations after the first iteration, stopped"
trunk-spacing,7e09326,"make route-repair then make signoff in the build folder of run trunk-check (synthesis to route kept, same inputs)",0.0065,0.0,0.0021,0,0,,,"route-repair: check names 11 violations, wires of 11 other nets removed and routed anew: 94, 12, 5, 1, 1, 0 violations (29 min 3 s); routed-drc PASS (0 violations); 17 trunk wires changed; rules report FAIL 2 trunk nets 1.8 um off M6/M7 (trunk-check 1 net 0.3 um); ECO setup +6.5 ps SS, hold +2.1 ps FF; skew 76.7 ps SS; SIGNOFF PASS (28 checks), setup +6.5 ps SS and hold +2.1 ps FF by sign-off; 836,292 um"
