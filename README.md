# Prasiolite-UCI

Prasiolite-UCI is the PUSCH UCI demultiplexer and decoder of a 5G base-station baseband SoC, one instance for
each 100 MHz uplink carrier. It reads a UE's soft bits from the slot LLR buffer, passes the data LLRs on to the
LDPC decoder, and decodes the HARQ-ACK, CSI part 1 and CSI part 2 payloads multiplexed among them, with a
Reed-Muller decoder for 1 to 11 bits and a CRC-aided polar list decoder (list 8, N up to 1,024) for longer
payloads. The code tables are those of TS 38.212 (the polar sequence of Table 5.3.1.2-1 and the (32, O) basis
of Table 5.3.3.3-1), and the block decodes code words made by an independent transmitter. It also carries the
two pipeline stages of the chip's 256-bit downlink IQ bus. The block is one flat level, `prasiolite_uci`, on
ASAP7 at 800 MHz, with 18 SRAM macros.

![Routed design](runs/routed.png)

The picture is the final database of release 1.7 (run release-1.7), drawn from its GDS by the script of
`make routed-image`: M1 to M7 only (M2 light blue, M3 green, M4 orange, M5 red, M6 blue, M7 purple), with the
memories as white blocks and the IQ band's M6 wires along the south edge, over the south memory row. The
placed picture `runs/placed.png` is the same placement (release 1.7; releases 1.1 to 1.6 shared an earlier
one).

## Status

**Release 1.7 is built and tagged `v1.7` on commit 170007d (branch `release-1.7`, merged into main), and
`signoff` passes on it: SIGNOFF PASS, 27 checks passed.** `make signoff` on a clean clone with an empty build
folder built every stage from synthesis to GDS, the ECO, the views, the rules report and the project checks
(run release-1.7, `runs/release-1.7.rst`). It ran in four invocations in that folder as the release's
commits came (502c9fe, d354454, 92dcf3f, 170007d), each stage rerunning only where its inputs changed. The
block is still not done by the requirements' bar, which also asks for a clean rules report: the clock trunk
rule fails, with 2 trunk nets leaving M6 and M7 for 2.1 um, so `make signoff` exits with an error. Every
other rule, every project check and the views read-back pass. `signoff run --release` was not run, since
the pending list holds the rules report.

Release 1.7 carries an RTL change: `uci_result` raises `ue_done` in the cycle in which a UE becomes done
(interface, cause table), so that a UE done at the ports before a core reset is counted (bench run
`reset_core`). Its layout adds a clock skew session to the ECO stage, which slows the buffers of memories that arrive more than
80 ps ahead of the latest register at SS (84.8 to 75.8 ps on this layout), and a slew step that moves the
drivers of pins over 310 ps at SS to SLVT (323.3 to 305.9 ps). Both only swap threshold voltages on the
routed database.

Commits after 170007d on main change CI, checks and documents, and one flow step: commit 6672d88 ends the
resize step with `global_connect`, since the new supply check found the 35 buffers of `repair_design` without
supply connections on the placed database. Release 1.7 was built without it. Its clock-tree stage connects
those pins itself, and a scratch detailed placement with them connected gave the same DEF as the release's,
so the release layout is the one that the flow now builds up to the route stage. The route stage itself
changed after release 1.7. After the two trunk sessions it runs the router's check on the trunk wires alone
(`flow/route_trunk_check.tcl`), rewrites as `FIXED` the wire of every trunk net that the check does not
name, so that the full detailed routing cannot rip it up, and makes every trunk wire `ROUTED` again after
that routing (`flow/route_trunk_fixed.tcl`). The router skips violations between two fixed shapes, so a
trunk wire with a violation stays `ROUTED`, for the full routing to repair. `make signoff` on commit 2660497,
whose route stage fixed every trunk wire and wrote each trunk patch rectangle at the origin, fails sign-off on
lvs, drc and routing. Run trunk-check (`runs/trunk-check.rst`) built commit ea3f622 with `make signoff` in a
folder that started empty: the trunk check named 7 of 758 trunk nets in 8 violations, exactly the shorts and
routing items of that failure, and left them `ROUTED`; the full routing ended with 0 violations; sign-off
passes on it (SIGNOFF PASS, 28 checks passed; setup +6.5 ps at SS, hold +2.1 ps at FF). Its rules report
fails on 1 trunk net with 0.3 um off M6 and M7 (release 1.7: 2 nets, 2.1 um), and
`scripts/check_routed_drc.tcl` fails on its routed database with 11 metal spacing violations on M6 and M7,
each between a trunk wire and another net closer than the trunk rule's double spacing, which the full
routing did not see while the trunk wires were fixed. Both stand open below. No release is tagged from this
run. Every figure below comes from run release-1.7 unless its source says otherwise.

Releases 1.0 (tag `v1.0`, commit ce47577) to 1.6 (`v1.6`, 061d789) stay available; 1.1 (`v1.1`, 544dea4),
1.2 (`v1.2`, 43053ff), 1.3 (`v1.3`, eea7ac2), 1.4 (`v1.4`, 35c8a6c) and 1.5 (`v1.5`, 84aa3d9) lie between.
Releases 1.4 to 1.6 also passed sign-off, with 65, 34 and 2 stray trunk nets. Against release 1.2, the later
releases closed setup, hold, clk_core port skew, clock slew, data slew and the core clock skew, through an
ECO stage that swaps threshold voltages on the routed database, a clock-gate clone for registers that the
sides step moved far, one balancing buffer taken off the latest clock leaves on the global routes
(`runs/closure-04.rst`), the input ports timed on the global routes as sign-off times them
(`runs/closure-08.rst`), clock gates upsized where their registers see the most clock slew
(`runs/closure-09.rst`), and the clock trunks routed in sessions of their own (`runs/closure-11.rst`).

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | +7.4 ps WNS at SS in `func` (met); -25.8 ps on 20 endpoints before the ECO stage; `shift` meets setup | release-1.7 |
| hold | met at SS and FF | +2.3 ps at FF and +20.1 ps at SS (met) | release-1.7 |
| core clock insertion delay | at most 350 ps | 277.1 ps SS, 191.6 ps FF by the project script on the final database with its SPEF | release-1.7 |
| core clock skew | at most 80 ps | 75.8 ps SS, 56.8 ps FF (met): registers 209.6 to 277.1 ps, memories 201.3 to 232.4 ps at SS; 84.8 ps before the ECO's skew session | release-1.7 |
| clock port skew, slew | signoff's bars | clk_core port skew 37.6 ps at SS against 62.5 ps; clock slew 59.19 ps against 60 ps; clk_iq and clk_apb pass | release-1.7 |
| data slew | signoff's bars | no pin over 320 ps: worst 305.9 ps at SS, 276.8 ps at FF; capacitance passes | release-1.7 |
| polar code word, N = 1,024 | at most 5,120 cycles | 4,988 at the ports for a code block that waits for no earlier code block of its UE (4,928 in the workload run); the decoder's own count is 4,909 | bench run `workload`, run polar-cycles-probe (`runs/polar-cycles-probe.rst`) |
| standard code words | decoded | 25 code words (9 from sionna, 1 segmented, 5 hand-derived polar with parity-check bits, 10 hand-derived (32, O)) decoded by the model and by bench run `standard_codes` | `runs/rtl-freeze.rst` |
| size | about 50,000 placed instances (estimate); 100,000 cells planned in the limits | 94,478 cells after synthesis, 101,984 standard cells and 18 memories in the final database (fill, decap and taps not counted) | release-1.7 |
| outline | 2:1, 52% utilization at the floorplan | 2:1 274.86 x 137.43 um, 50.51% at the floorplan, 53.54% final | release-1.7 |
| static IR drop | at most 3% per rail | 1.99% (14.0 mV) on VDD, 1.77% on VSS at TT with the workload's activity and 2 mW a memory | release-1.7 |
| power | estimate | 122.6 mW at TT on the workload (memories at their stated figures only) | release-1.7 |
| routing | clean | 0 violations, 836,381 um of wire | release-1.7 |
| DRC | no class of error beyond a stock block's | clean: 0 violations of the 258 rules run, beside the markers of the rules that stock blocks break too | release-1.7 |
| reserved M6 and M7 tracks | empty, 20% in evenly spaced groups | 129 groups, each matching the rule built from the track grids; 0 of 3,580,670 routed boxes in a group | rules report, release-1.7 |
| padding | one site each side | 0 of 29,379 padded cells without a free site | rules report, release-1.7 |
| clock trunk layers | M6 and M7 only | 2 of 758 trunk nets with 2.1 um off M6 and M7, both added by the full detailed routing (failing; release 1.6: 2 nets, 1.9 um; release 1.5: 34 nets, 40.1 um) | rules report, release-1.7 |
| SLVT share | at most 35% of cells | 15.72% of the cells | checks on release-1.7 |
| scan | 16 chains balanced within one flop, two domain changes | 16 chains of 758 to 759 flops over 12,130 flops, two domain changes through lockup latches; shift simulation passes through every chain | checks on release-1.7 |
| supply connections | every instance | 0 of 524,370 supply pins open on the final database | supply check on release-1.7, CI on the placed database |
| global routing | no overflow | 0 overflow | release-1.7 |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | release-1.7, CI |
| mutants | 85% overall, 70% in control logic | 90% overall (27 of 30), 95% in control logic | release-1.7, CI |
| final netlist matches the RTL | sign-off's `rtl` and `equiv` checks | pass | release-1.7 |

## What is closed and what is open

Closed:

- Specification (`doc/specification.rst`), interface (`doc/interface.rst`), integration guide
  (`doc/integration.rst`) and review table (`doc/design_review.rst`, DR-1 to DR-17).
- Bit-exact reference model (`model/`) with the code tables of TS 38.212: the polar sequence from `py3gpp`
  0.6.0, the (32, O) basis typed from the standard's table and checked against one public copy of it and by
  its structure and minimum distances (`runs/rtl-freeze.rst`). Model tests and bench run `standard_codes`
  decode code words of an independent transmitter.
- Full RTL of every unit, with `PE_PER_PATH` = 4 (`runs/synth-01.rst`). RTL freeze is declared in
  `runs/rtl-freeze.rst`, with the one change after it (the standard tables and the (32, O) decoder's
  mapping), made for a functional defect and shown by tests that failed first.
- Top-level testbench: twelve runs pass; signoff's bench, coverage and mutants checks pass and run in CI.
  DONE_COUNT and `ue_done` are expected exactly for every UE done at the ports before a core reset, in queue
  order, and run `reset_core` resets the core one to three cycles after a UE's last transfer (data last,
  record last, and five UEs ending together); it failed on the RTL before commit 502c9fe. Run `errors`
  requires `crc_fail` set while the failed record waits at a stalled result port.
  The four-state reset check (`make x-check`) passes and is part of `make signoff`.
- Constraints by mode, synthesis with every flop named after its register and arrays mapped as sign-off
  reads them (`runs/synth-02.rst`), scan-flop swap, product rules, floorplan, memory and pin placement,
  power grid, global placement, scan stitching and resizing, with the early sign-off check, the floorplan
  check, the scan chain check and the supply connection check on the placed database in CI.
- Releases 1.0 to 1.7: each the final routed database, GDS and every hand-off view from `make signoff` on a
  clean clone (releases 1.6 and 1.7 and run closure-11 from an empty build folder; releases 1.2 to 1.5 on
  build folders whose earliest stages had the same inputs), the views read back, routing, DRC, LVS by
  tracing, IR drop and power passing.
- Sign-off: SIGNOFF PASS on release 1.7 (and on releases 1.4 to 1.6), all 27 checks that apply, and on the
  build of commit ea3f622 (run trunk-check), 28 checks passed, with lvs, drc and routing clean.
- Setup and hold at SS and FF in both modes (release-1.7): the ECO stage swaps cells between SLVT, LVT and
  RVT on the extracted routed database, which moves no wire (`runs/closure-04.rst`); 119 swaps took setup
  from -25.8 to +7.4 ps, and sign-off read the same figures. The global-route stage times the input ports
  from the mean clock arrival on its routes and gives their paths 15 ps of extra hold margin
  (`runs/closure-08.rst`, `runs/closure-09.rst`).
- Core clock insertion delay and skew (277.1 ps, 75.8 ps SS), clk_core port skew and clock slew
  (release-1.7): the ECO stage's skew session slows the buffers of early memories (84.8 to 75.8 ps), clock sinks and tree buffers that a memory cuts off move to their side
  (`runs/closure-03.rst`), far registers get a clock-gate clone of their own, the latest leaves lose a
  balancing buffer on the global routes (`runs/closure-04.rst`), and clock gates whose registers see over
  65 ps of slew at SS on the global routes take the next size (`runs/closure-09.rst`).
- Data slew (release-1.4 on): the global-route stage repairs slew once more after its second setup and hold
  repair, which had left release 1.3's failing net at 289 ps against the stage's 224 ps target
  (`runs/release-1.4.rst`). A repeater placed on the routed database instead could not be routed over the
  kept wires (177 violations, `runs/closure-04.rst`).
- Reserved tracks and padding clean, and the reserved groups compared box by box with the rule built from the
  track grids (129 of 129 matching; `tests/cases/checks/reserved_groups.sh` sees a moved and a missing group
  fail).
- Project scripts for the targets that `signoff` does not measure (`make checks`, `make rules`), each seen
  to fail on a changed copy of a database (`tests/cases/checks/`, `tests/cases/views/`).

Open (each also stands in `signoff/pending`), with the attempts behind each:

- Clock trunk layers, in the rules report: 1 of 758 trunk nets with 0.3 um off M6 and M7 in run
  trunk-check; 2 of 758 trunk nets with 2.1 um in release 1.7 (2 of 943, 1.9 um in release 1.6; 34 nets, 40.1 um in release 1.5; 65 nets, 285.1 um in release 1.4). Attempts: a double-width trunk rule (route-02),
  trees on the ports' nets only at minimum width and double spacing (route-05), trunk guides lifted to M6
  and M7 (`runs/closure-02.rst`, `runs/closure-03.rst`: 1,271.1 to 245.3 um), trunk guides opened round the
  reserved groups (`runs/closure-05.rst`, `runs/closure-06.rst`: 82.9 um at best), and, in the flow since
  commit c01d639, guides on M6 and M7 over the pins with the trunks routed first (`runs/closure-06.rst`,
  `runs/closure-07.rst`), and two ways of keeping neighbouring clock cells apart, dropped (`runs/closure-08.rst`,
  `runs/closure-09.rst`: runs cts-z1 and cts-z2, the second 56 nets and 145.6 um), and, in the flow since
  commits 768d5d3 and 061d789, the trunks routed in sessions of their own with M2 to M5 blocked outside
  their pin windows, then the nets that stray again outside their own windows (`runs/closure-11.rst`: 11
  nets, 11.0 um with the first session; 2 nets, 1.9 um with both). In release 1.7 the trunk sessions left
  none; what is left is `clknet_1_0_0_clk_iq` (0.57 um on M5) and `clknet_3_4__leaf_clk_core_regs` (0.15 um
  on M5), both added by the full detailed routing after the trunk sessions. Run trunk-repair-probe
  (`runs/trunk-repair-probe.rst`) first rerouted the two nets on the routed database with every other net
  held: without blockages the result was clean but the nets strayed further (5.25 um); with M4 and M5
  blocked along them, `clknet_1_0_0_clk_iq` could not reach its buffer pin under the IQ band's M6 wires
  without shorts. Its run 10 rewrote the trunk wires as `FIXED` before the full detailed routing, which the router does not
  rip up, but put their patch rectangles at the origin, and the router does not check fixed shapes against
  each other, so its clean figures say nothing of the trunk wires. The route stage now fixes only the trunk
  wires that the router's check finds clean (above). In run trunk-check, that left 1 of 758 trunk nets
  off M6 and M7: `clknet_3_4__leaf_clk_core_regs`, 0.3 um, its first piece 0.15 um on M5. It is one of the
  7 that the check named (a V6 cut spacing and an M6 spacing violation after the trunk sessions), which
  the full routing rerouted. `clknet_1_0_0_clk_iq` stayed fixed and on M6 and M7.
- Trunk rule spacing, in run trunk-check: `scripts/check_routed_drc.tcl` on the routed database (all wires
  `ROUTED` again) finds 11 metal spacing violations on M6 and M7, each between a trunk wire and another net
  (for example `net15267` and `clknet_4_12__leaf_clk_core` at 186.68, 58.27 um on M6). The trunk rule
  asks for double spacing on M6 and M7; while the trunk wires were fixed, the full routing put other nets at
  less than that beside them and did not report it. Sign-off's routing check holds nets with a
  non-default rule to the LEF's spacing only, and passes. Not yet repaired: an
  incremental detailed routing after the trunk wires are `ROUTED` again, or a wider blockage round the fixed
  wires, are the candidates; neither was tried.
- Noticed and left: on this netlist the side moves of the clock tree re-drive the level-1 buffers of the
  register tree of clk_core from the main tree, which leaves `clkbuf_0_clk_core_regs` and `clkbuf_regs_1_`
  driving nothing (the trunk sessions and the rules report pass such a net over). The buffers are not removed.
- Noticed and left: the router's stand-alone `check_drc` command reports 580 violations on the routed
  database of release 1.7, where its check inside detailed routing and the project's
  `scripts/check_routed_drc.tcl` report 0 and sign-off's DRC passes (`runs/trunk-repair-probe.rst`). Not
  traced.
- Weakness of a project check: `scripts/check_routed_drc.tcl` runs the router's own check, which skips
  violations between two fixed shapes (supply straps, blockages, pins and `FIXED` wires). On the routed
  database that the route stage leaves, whose signal wires are all `ROUTED`, only violations among straps,
  blockages and pins go unchecked by it (`tests/cases/checks/README.rst`).
- The cell count is above the requirement's estimate of 50,000 placed instances. `PE_PER_PATH` = 2 would
  save only 4.5% and miss the cycle requirement, so 4 stays (`runs/synth-01.rst`).
- Not traced: the IQ clock's latency on the global routes rose by about 44 ps between scratch runs s6 and s7
  with the same IQ tree; its skew and port skew pass (`runs/closure-04.rst`).
- Found by a probe (run polar-cycles-probe): records keep their order, so a code block waits for an earlier
  code block of its UE that is still being filled or still being decoded. A HARQ-ACK placed after CSI part 1
  in the slot is still being filled, and the count at the ports then exceeds 5,120 cycles (5,271 with an
  8-bit HARQ-ACK on 40 REs). A polar HARQ-ACK placed before CSI part 1 can still be in the decoder when
  CSI part 1's last beat is accepted, with the same effect. The decoder's own count is not affected, and the
  workload's figure, which sign-off reads, is 4,928.
- Margins are thin: hold +2.3 ps at FF, since the ECO aims at 2 ps of slack, and the clock slew is 59.19 ps
  against 60 ps (release 1.6: 50.75 ps), not traced.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it has installed what it needs (Debian packages and,
in a virtual environment under `build/`, the PyPI package `py3gpp` 0.6.0, from which the table generator takes
the polar sequence). It runs the model tests, checks that `tests/cases/` matches its generator, and then runs
`signoff` on the sources (lock, design, bench, coverage, mutants) beside the flow through global placement,
which it holds to the early sign-off check, to the floorplan targets and to the scan chain and supply
connection checks (`make checks-placed`).

`.ci/run` passed in 2,585 s on a clean clone of commit 1c224fa, run on 2026-12-21 beside the release
run's final stages and sign-off run, against an aim of about 20 minutes. Its parts: installing `py3gpp`,
the model tests and the case check 35 s; synthesis 7.7 min; floorplan and its checks 6.5 min; placement
26.2 min, of which global placement took 21.0 min at 8 threads; the floorplan check and the early sign-off
1.8 min. The sign-off groups (lock, design, bench, coverage, mutants) ran beside the flow and took 292 s.
`.ci/run` on a clean clone of commit cb99a02 (the route stage's `FIXED` trunk wires) passed in 1,803 s on 2026-12-24 with nothing beside it. `.ci/run` on a clean clone of commit 20b46bd (the trunk repair probe and the routed DRC check) passed in 2,116 s on 2026-12-24, beside run 10 of that probe (12 threads of detailed routing). `.ci/run` on a clean clone of commit 67225ab (the release 1.7 records) passed in 1,563 s on 2026-12-24 with nothing beside it. `.ci/run` on a clean clone of commit 5d27744 (the scan chain and supply checks in CI, with the RTL of release 1.7) passed in 1,819 s on 2026-12-24, beside the release run's last detailed-routing iterations, ECO and final stages. `.ci/run` on a clean clone of commit 75698f4 (the release 1.6 records) passed in 1,516 s on 2026-12-23 with nothing beside it. `.ci/run` on a clean clone of commit 061d789 (release 1.6) passed in 1,578 s on 2026-12-23, beside the release run's last minutes of detailed routing, its ECO, final stage and views. `.ci/run` on a clean clone of commit 93a00b5 passed in 1,632 s, beside another run's global routing. CI on the landing of commit fe554cc passed in 2,516 s, on that of commit 59abb29 in 2,791 s, on that of commit 1314cae in 1,530 s, `.ci/run` on a clean clone of commit ceae4ed in 1,429 s, and on the landing of commit a81452a took 4,915 s; in run release-1.0 the placement report, with the
same inputs, took 41.9 min, most of it a global route for congestion that no CI check reads. Since commit
c00a585 the report is a stage of its own (`make place-report`), which `make signoff` runs and CI does not. What is left is the flow through
global placement, which the requirements place in CI; its threads are part of the stage hashes (8), and
synthesis runs on one core.

| target | what it does |
|---|---|
| `make model-test` | model tests |
| `make bench-own` | the top-level bench in Verilator, outside signoff |
| `make unit-tests` | the unit benches of each RTL unit against the model |
| `make x-check` | the four-state simulation in Icarus, which checks that no control output is unknown after reset |
| `make synth`, `make floorplan`, `make place` | the flow through global placement, in `build/flow` |
| `make place-report` | the placement report: timing, a global route for congestion, the drop estimate and the placed picture |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | the floorplan and placement targets that `signoff` does not measure |
| `make cts`, `make global-route`, `make route` | clock trees, global and detailed routing |
| `make eco` | the ECO stage on the routed database: extraction in a session of its own, then setup and hold repair by threshold-voltage swaps only, on the extracted parasitics with the constraints read on the routed tree; `make final` takes its database |
| `make final` | fill, GDS and the final report, one corner a session |
| `make views`, `make views-check` | the hand-off views, and their read-back with the tools that consume them |
| `make rules`, `make rules-groups` | the rules report (reserved groups compared box by box with the rule built from the track grids, routes in the groups, padding, clock trunk layers); its group comparison alone, on any database (`RULES_GROUPS_DB`, the floorplan by default) |
| `make routed-image` | the picture of the routed metal layers, from the GDS |
| `make checks` | the project scripts for the targets that `signoff` does not measure (`tests/cases/checks/README.rst`) |
| `make signoff` | everything above, from a clean checkout to GDS, then the rules report, the checks on the routed database, the four-state check, the views read-back and the whole `signoff run --record`; a failing part does not stop the others |
| `make ci` | model tests, case check, function sign-off beside the placement, early sign-off, floorplan check, and the scan and supply checks on the placed database |

A stage reruns only when the content of its inputs changes, with paths taken relative to the checkout.
The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`FLOW_HOME`), Yosys, OpenROAD, Verilator, Icarus
Verilog, KLayout's Python module (`PYTHON_EXE`), Python 3 with `py3gpp` 0.6.0, and the `signoff` command, which
is the project's sign-off. Only SIGNOFF PASS from `signoff run signoff/prasiolite_uci.toml` is signed off.

The code words of the independent transmitter in `tests/cases/standard_tx/` are made by
`model/gen_standard_tx.py` with `sionna-no-rt` 1.2.2 (polar code words with A of 20 or more) in a virtual
environment of its own, outside CI; the (32, O) and short polar words with parity-check bits are derived by
hand from the standard's figures, since no installable implementation has them.

## Hand-off views

`make views` writes the views of the final routed database to `build/flow/views/`:

- the GDS, with the memories as empty cells for integration to merge;
- the LEF abstract, with M1 to M5 and M8 covered, the reserved M6 and M7 tracks open, and VDD and VSS on M9;
- a Liberty model for each of SS, TT and FF, each written in its own session;
- the netlist with and without supply connections;
- the SPEF under each corner's name (the kit has one set of extraction rules);
- the `func` and `shift` SDC.

Release 1.6's views are those of run release-1.6, which rebuilt them all and read every one back without a
miss (`runs/release-1.6.rst`), as the runs of releases 1.0 to 1.5 did for their commits; they are built, not committed.

`make views-check` reads each view back with OpenSTA, OpenROAD or KLayout and fails on any unmatched object;
`tests/cases/views/` holds the bad inputs that it was seen to fail on. `doc/integration.rst` is the
integrator's guide.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; memories, clock gates and synchronizers behind wrappers |
| `models/` | behavioural models of the memory masters and of the clock-gate cell |
| `model/` | reference model, table generator, case generator and the independent transmitter's generator |
| `tests/cases/` | generated stimulus and expected files, bad inputs for the project's checks |
| `tb/` | top-level testbench, unit benches in `tb/unit/`, the four-state check bench |
| `constraints/` | SDC for the modes `func` and `shift`, by clock and interface |
| `flow/` | ORFS configuration and the project's hooks |
| `scripts/` | product rules, scan stitching, floorplan, scan, views and X checks, rules report |
| `signoff/` | sign-off configuration, locked limits, pending list |
| `doc/` | specification, interface, integration guide, design review |
| `runs/` | run table and records |
