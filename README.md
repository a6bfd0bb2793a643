# Prasiolite-UCI

Prasiolite-UCI is the PUSCH UCI demultiplexer and decoder of a 5G base-station baseband SoC, one instance for
each 100 MHz uplink carrier. It reads a UE's soft bits from the slot LLR buffer, passes the data LLRs on to the
LDPC decoder, and decodes the HARQ-ACK, CSI part 1 and CSI part 2 payloads multiplexed among them, with a
Reed-Muller decoder for 1 to 11 bits and a CRC-aided polar list decoder (list 8, N up to 1,024) for longer
payloads. The code tables are those of TS 38.212 (the polar sequence of Table 5.3.1.2-1 and the (32, O) basis
of Table 5.3.3.3-1), and the block decodes code words made by an independent transmitter. It also carries the
two pipeline stages of the chip's 256-bit downlink IQ bus. The block is one flat level, `prasiolite_uci`, on
ASAP7 at 800 MHz, with 18 SRAM macros.

![Routed design](runs/trunk-spacing-routed.png)

The picture is the final database of run trunk-spacing (commit 7e09326), drawn from its GDS by the script of
`make routed-image`: M1 to M7 only (M2 light blue, M3 green, M4 orange, M5 red, M6 blue, M7 purple), with
the memories as white blocks and the IQ band's M6 wires along the south edge, over the south memory row.
Release 1.7's is `runs/routed.png`. The placed picture `runs/placed.png` is the placement of release 1.7,
which every run since has kept (releases 1.1 to 1.6 shared an earlier one).

## Status

**`make signoff` on commit 7e09326 (run trunk-spacing, `runs/trunk-spacing.rst`) ends on SIGNOFF PASS,
28 checks passed.** Every figure below comes from that run unless its source says otherwise. The block is
still not done by the requirements' bar, which also asks for a clean rules report: the clock trunk layer
rule fails on 2 of 758 trunk nets with 1.8 um off M6 and M7, one more net than before the route-repair
stage, so `make signoff` exits with an error. The trunk rule's double spacing is met. Every other
rule, every project check and the views read-back pass. No release is tagged from this run, and `signoff run
--release` was not run, since the pending list holds the rules report.

The last release is 1.7 (tag `v1.7`, commit 170007d, branch `release-1.7`, merged into main), which passed
sign-off (SIGNOFF PASS, 27 checks passed) with the same clock trunk rule failing on 2 nets with 2.1 um
(`runs/release-1.7.rst`). Release 1.7 carries an RTL change: `uci_result` raises `ue_done` in the cycle in
which a UE becomes done (interface, cause table), so that a UE done at the ports before a core reset is
counted (bench run `reset_core`). Its layout adds a clock skew session to the ECO stage, which slows the
buffers of memories that arrive more than 80 ps ahead of the latest register at SS, and a slew step that
moves the drivers of pins over 310 ps at SS to SLVT. Both only swap threshold voltages on the routed
database.

Main has the RTL of release 1.7. Its flow differs in one placement step, where commit 6672d88 ends the
resize step with `global_connect` (a scratch detailed placement with those pins connected gave the same DEF
as the release's), and in the route stage, which the specification describes (section "Power grid, clock
tree and product rules"): the clock trunks are routed in sessions of their own, the router's check of their
wires decides which are held `FIXED` through the full detailed routing, every trunk wire is `ROUTED` again
after it, and the route-repair stage routes anew the other nets that the router's check then finds closer
to a trunk wire than the trunk rule's double spacing, repairing what else it finds and rerouting trunk
nets where it must, after which the router's own check of the routed database must find no violation
(`make routed-drc`). Run trunk-spacing kept synthesis to the full detailed
routing from run trunk-check (`runs/trunk-check.rst`), whose inputs are the same by content.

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
| core clock | 800 MHz at SS, 0.63 V, 100 C | +6.5 ps WNS at SS in `func` (met); -23.4 ps on 17 endpoints before the ECO stage; `shift` meets setup (+2.15 ns) | trunk-spacing |
| hold | met at SS and FF | +2.1 ps at FF and +20.1 ps at SS (met) | trunk-spacing |
| core clock insertion delay | at most 350 ps | 276.4 ps SS, 190.9 ps FF by the project script on the final database with its SPEF | trunk-spacing |
| core clock skew | at most 80 ps | 76.7 ps SS, 60.0 ps FF (met): registers 209.6 to 276.4 ps, memories 199.7 to 232.2 ps at SS; 84.1 ps before the ECO's skew session | trunk-spacing |
| clock port skew, slew | signoff's bars | clk_core port skew 36.9 ps at SS against 62.5 ps; clock slew 59.19 ps against 60 ps; clk_iq and clk_apb pass | trunk-spacing |
| data slew | signoff's bars | no pin over 320 ps: worst 305.9 ps at SS, 277.5 ps at FF; capacitance passes | trunk-spacing |
| polar code word, N = 1,024 | at most 5,120 cycles | 4,988 at the ports for a code block that waits for no earlier code block of its UE (4,928 in the workload run); the decoder's own count is 4,909 | bench run `workload`, run polar-cycles-probe (`runs/polar-cycles-probe.rst`) |
| standard code words | decoded | 25 code words (9 from sionna, 1 segmented, 5 hand-derived polar with parity-check bits, 10 hand-derived (32, O)) decoded by the model and by bench run `standard_codes` | `runs/rtl-freeze.rst` |
| size | about 50,000 placed instances (estimate); 100,000 cells planned in the limits | 94,478 cells after synthesis, 101,984 standard cells and 18 memories in the final database (fill, decap and taps not counted) | trunk-spacing |
| outline | 2:1, 52% utilization at the floorplan | 2:1 274.86 x 137.43 um, 50.51% at the floorplan, 53.54% final | trunk-spacing |
| static IR drop | at most 3% per rail | 1.99% (14.0 mV) on VDD, 1.77% on VSS at TT with the workload's activity and 2 mW a memory | trunk-spacing |
| power | estimate | 122.6 mW at TT on the workload (memories at their stated figures only) | trunk-spacing |
| routing | clean | 0 violations, 836,292 um of wire | trunk-spacing |
| trunk rule spacing | double spacing on M6 and M7 | 0 violations by the router's own check with every wire `ROUTED` | `make routed-drc`, trunk-spacing |
| DRC | no class of error beyond a stock block's | clean: 0 violations of the 258 rules run, beside the markers of the rules that stock blocks break too | trunk-spacing |
| reserved M6 and M7 tracks | empty, 20% in evenly spaced groups | 129 groups, each matching the rule built from the track grids; 0 of 3,580,308 routed boxes in a group | rules report, trunk-spacing |
| padding | one site each side | 0 of 29,379 padded cells without a free site | rules report, trunk-spacing |
| clock trunk layers | M6 and M7 only | 2 of 758 trunk nets with 1.8 um off M6 and M7, one rerouted by the full detailed routing and one by the route-repair stage (failing; 1 net, 0.3 um before the route-repair stage in run trunk-check; release 1.7: 2 nets, 2.1 um) | rules report, trunk-spacing |
| SLVT share | at most 35% of cells | 15.70% of the cells | checks on trunk-spacing |
| scan | 16 chains balanced within one flop, two domain changes | 16 chains of 758 to 759 flops over 12,130 flops, two domain changes through lockup latches; shift simulation passes through every chain | checks on trunk-spacing |
| supply connections | every instance | 0 of 524,370 supply pins open on the final database | supply check on trunk-spacing, CI on the placed database |
| global routing | no overflow | 0 overflow | trunk-check's global routing, kept by trunk-spacing |
| coverage | 90% of lines and branches | 99.6% lines, 99.1% branches | trunk-spacing, CI |
| mutants | 85% overall, 70% in control logic | 90% overall (27 of 30), 95% in control logic | trunk-spacing, CI |
| final netlist matches the RTL | sign-off's `rtl` and `equiv` checks | pass | trunk-spacing |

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
- Sign-off: SIGNOFF PASS on the build of commit 7e09326 (run trunk-spacing), 28 checks passed, with lvs,
  drc and routing clean; on release 1.7 (and on releases 1.4 to 1.6), all 27 checks that apply.
- Setup and hold at SS and FF in both modes (run trunk-spacing): the ECO stage swaps cells between SLVT,
  LVT and RVT on the extracted routed database, which moves no wire (`runs/closure-04.rst`); 100 swaps took
  setup from -23.4 to +6.5 ps, and sign-off read the same figures. The global-route stage times the input ports
  from the mean clock arrival on its routes and gives their paths 15 ps of extra hold margin
  (`runs/closure-08.rst`, `runs/closure-09.rst`).
- Core clock insertion delay and skew (276.4 ps, 76.7 ps SS), clk_core port skew and clock slew
  (run trunk-spacing): the ECO stage's skew session slows the buffers of early memories (84.1 to 76.7 ps),
  clock sinks and tree buffers that a memory cuts off move to their side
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
- Trunk rule spacing (run trunk-spacing): the router's own check of the routed database, every wire
  `ROUTED` and the trunk rule applied (`make routed-drc`), finds 0 violations, and the route stage fails on
  any (`runs/trunk-spacing.rst`).
- Project scripts for the targets that `signoff` does not measure (`make checks`, `make rules`), each seen
  to fail on a changed copy of a database (`tests/cases/checks/`, `tests/cases/views/`).

Open (each also stands in `signoff/pending`), with the attempts behind each:

- Clock trunk layers, in the rules report: 2 of 758 trunk nets with 1.8 um off M6 and M7 in run
  trunk-spacing. `clknet_3_4__leaf_clk_core_regs` has 0.15 um on M5 (and 0.3 um in all): it is one of the 7
  trunk nets that the route stage's trunk check named and left `ROUTED`, and the full detailed routing
  rerouted it. `clknet_3_5__leaf_clk_core_regs` has M3, M4 and M5 wire in place of an M7 jog (first piece
  0.18 um on M5): the route-repair stage rerouted it where its jog stood too close to `net14447`. Before
  the route-repair stage (run trunk-check, on the same full routing) it was 1 net with 0.3 um; releases 1.7,
  1.6, 1.5 and 1.4 had 2 nets with 2.1 um, 2 with 1.9 um, 34 with 40.1 um and 65 with 285.1 um. Attempts: a
  double-width trunk rule (route-02), trees on the ports' nets only at minimum width and double spacing
  (route-05), trunk guides lifted to M6 and M7 (`runs/closure-02.rst`, `runs/closure-03.rst`: 1,271.1 to
  245.3 um), trunk guides opened round the reserved groups (`runs/closure-05.rst`, `runs/closure-06.rst`:
  82.9 um at best), guides on M6 and M7 over the pins with the trunks routed first (in the flow since commit
  c01d639; `runs/closure-06.rst`, `runs/closure-07.rst`), two ways of keeping neighbouring clock cells apart,
  dropped (`runs/closure-08.rst`, `runs/closure-09.rst`: the second 56 nets and 145.6 um), the trunks routed
  in sessions of their own with M2 to M5 blocked outside their pin windows, then the nets that stray again
  (in the flow since commits 768d5d3 and 061d789; `runs/closure-11.rst`: 2 nets, 1.9 um), rerouting the
  stray nets on the routed database with every other net held (run trunk-repair-probe,
  `runs/trunk-repair-probe.rst`: clean but 5.25 um, or shorts under the IQ band with M4 and M5 blocked), the
  clean trunk wires held `FIXED` through the full routing (in the flow since commit ea3f622; run trunk-check:
  1 net, 0.3 um), and, for the route-repair stage, five versions (`runs/trunk-spacing.rst`): the version in
  the flow and one that let the router reroute trunk nets both left 2 nets with 1.8 um, two that kept the
  trunk sessions' guides stopped in the router's repair in guide tiles (`vector::_M_fill_insert`), and one
  that held the trunk wires `FIXED` with obstructions for the trunk rule's spacing round them met 2,707
  violations in its first iteration and was stopped.
- Noticed and left: on this netlist the side moves of the clock tree re-drive the level-1 buffers of the
  register tree of clk_core from the main tree, which leaves `clkbuf_0_clk_core_regs` and `clkbuf_regs_1_`
  driving nothing (the trunk sessions and the rules report pass such a net over). The buffers are not removed.
- Noticed and left: the router's stand-alone `check_drc` command reports 580 violations on the routed
  database of release 1.7, where its check inside detailed routing and the project's
  `scripts/check_routed_drc.tcl` report 0 and sign-off's DRC passes (`runs/trunk-repair-probe.rst`). Not
  traced.
- Weakness of a project check: `scripts/check_routed_drc.tcl` runs the router's own check, which skips
  violations between two fixed shapes. It rewrites every `FIXED` signal wire as `ROUTED` first, so only
  violations among supply straps, blockages and pins go unchecked by it (`tests/cases/checks/README.rst`).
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
- Margins are thin: hold +2.1 ps at FF, since the ECO aims at 2 ps of slack, and the clock slew is 59.19 ps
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
`.ci/run` on a clean clone of commit 3fc2f3c (run trunk-spacing's records, with the route-repair stage of 7e09326) passed in 2,894 s on 2026-12-26, for its first half beside a scratch detailed-routing session at 14 threads (version 5 in `runs/trunk-spacing.rst`). `.ci/run` on a clean clone of commit cb99a02 (the route stage's `FIXED` trunk wires) passed in 1,803 s on 2026-12-24 with nothing beside it. `.ci/run` on a clean clone of commit 20b46bd (the trunk repair probe and the routed DRC check) passed in 2,116 s on 2026-12-24, beside run 10 of that probe (12 threads of detailed routing). `.ci/run` on a clean clone of commit 67225ab (the release 1.7 records) passed in 1,563 s on 2026-12-24 with nothing beside it. `.ci/run` on a clean clone of commit 5d27744 (the scan chain and supply checks in CI, with the RTL of release 1.7) passed in 1,819 s on 2026-12-24, beside the release run's last detailed-routing iterations, ECO and final stages. `.ci/run` on a clean clone of commit 75698f4 (the release 1.6 records) passed in 1,516 s on 2026-12-23 with nothing beside it. `.ci/run` on a clean clone of commit 061d789 (release 1.6) passed in 1,578 s on 2026-12-23, beside the release run's last minutes of detailed routing, its ECO, final stage and views. `.ci/run` on a clean clone of commit 93a00b5 passed in 1,632 s, beside another run's global routing. CI on the landing of commit fe554cc passed in 2,516 s, on that of commit 59abb29 in 2,791 s, on that of commit 1314cae in 1,530 s, `.ci/run` on a clean clone of commit ceae4ed in 1,429 s, and on the landing of commit a81452a took 4,915 s; in run release-1.0 the placement report, with the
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
| `make cts`, `make global-route`, `make route` | clock trees, global routing, and detailed routing up to the full routing with every trunk wire `ROUTED` again |
| `make route-repair` | the router's check of that database, then the router once more, which routes anew the other nets that the check names beside trunk wires and repairs what else it finds, then `make routed-drc` on its result, then the filler cells |
| `make routed-drc` | the router's own check of a routed database (`ROUTED_DRC_DB`, `5_2_route.odb` by default) with every signal wire `ROUTED`; fails on any violation or unrouted net |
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
