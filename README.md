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

The picture is the final database of release 1.1 (run release-1.1), drawn from its GDS by the script of
`make routed-image`: M1 to M7 only (M2 light blue, M3 green, M4 orange, M5 red, M6 blue, M7 purple), with the
memories as white blocks and the IQ band's M6 wires along the south edge, over the south memory row. The
placed picture of the same run is `runs/placed.png`.

## Status

**Release 1.1 is built and tagged `v1.1` on commit 544dea4, and it is not signed off.** `make signoff` on a
clean clone of that commit with an empty `build/` (run release-1.1, `runs/release-1.1.rst`, 4 h 11 min)
built every stage to GDS, the views, the rules report and the project checks, and ended with SIGNOFF FAIL:
24 checks passed; electrical failed only because the release commit still listed it in `signoff/pending`
(every slew and capacitance item passes; the row is removed since); slack and clocks are open. Setup misses
by 23.0 ps at the slow corner on 51 endpoints, hold misses by 2.9 ps at the fast corner on 5 endpoints, the
core clock skew is 169.7 ps against 80 ps and its insertion delay 355.8 ps against 350 ps, and 75 clock
trunk nets leave M6 and M7. `signoff run --release` was not run, since any open item fails it.

Release 1.0 (tag `v1.0`, commit ce47577, `runs/release-1.0.rst`) stays available. Neither release
dominates: 1.1 gains on setup (-45.9 to -23.0 ps, TNS -2.62 to -0.31 ns), data slew (80 pins over to none),
the IQ clock slew and the clk_iq port skew, and loses on hold at FF (+2.3 to -2.9 ps), core clock skew and
insertion (153.7 to 169.7 ps, 305.6 to 355.8 ps), clk_core port skew and the clock slew of one leaf. The
losses have one cause: clock leaf nets that the global router detours on M2 and M3 in the polar core, worst
a leaf of ten registers within 28 x 8 um whose global route runs 317 um (`runs/closure-02.rst`).

Every figure below comes from run release-1.1 unless its source says otherwise. Commits after 544dea4
change documents, records and the pending list only.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | -23.0 ps WNS at SS in `func` (failing), 51 of 39,689 endpoints, TNS -0.31 ns, worst `u_polar.u_llr_mem_7` read data to `u_polar.stage8[3][46]`; `shift` meets setup | release-1.1 |
| hold | met at SS and FF | +4.0 ps at SS, +6.6 ps at TT, -2.9 ps at FF on 5 endpoints in both modes (failing), worst `u_polar.psum_store` to `u_polar.u_psum_mem_1` | release-1.1 |
| core clock insertion delay | at most 350 ps | 355.8 ps SS (failing), 263.1 ps FF by the project script on the final database with its SPEF | release-1.1 |
| core clock skew | at most 80 ps | 169.7 ps SS, 138.5 ps FF (failing): registers 205.1 to 355.8 ps, memories 186.1 to 231.2 ps at SS; the tree stage reported 81.6 ps SS before global routing | release-1.1 |
| clock port skew, slew | signoff's bars | clk_core port skew 111.1 ps against 62.5 ps at SS (failing); clock slew 274.6 ps against 60 ps at 15 clock pins at TT (failing), latest and worst at one detoured leaf; clk_iq port skew and the IQ clock slew pass | release-1.1 |
| data slew | signoff's bars | pass at every corner | release-1.1 |
| polar code word, N = 1,024 | at most 5,120 cycles | 4,928 at the ports | bench run `workload` (release-1.1's bench check) |
| standard code words | decoded | 25 code words (9 from sionna, 1 segmented, 5 hand-derived polar with parity-check bits, 10 hand-derived (32, O)) decoded by the model and by bench run `standard_codes` | `runs/rtl-freeze.rst` |
| size | about 50,000 placed instances (estimate); 100,000 cells planned in the limits | 95,599 cells after synthesis, 101,122 standard cells and 18 memories placed (fill, decap and taps not counted) | release-1.1 |
| outline | 2:1, 52% utilization at the floorplan | 2:1 274.86 x 137.43 um, 51.06% at the floorplan, 53.62% final | release-1.1 |
| static IR drop | at most 3% per rail | 1.99% (14.0 mV) on VDD, 1.77% on VSS at TT with the workload's activity and 2 mW a memory | release-1.1 |
| power | estimate | 123.3 mW at TT on the workload (memories at their stated figures only) | release-1.1 |
| routing | clean | 0 opens, 0 shorts, 0 violations, 848,429 um of wire | release-1.1 |
| DRC | no class of error beyond a stock block's | clean: 0 violations of the 258 rules run, beside the markers of the rules that stock blocks break too | release-1.1 |
| reserved M6 and M7 tracks | empty | 0 of 3,716,975 routed boxes in a reserved group | rules report, release-1.1 |
| padding | one site each side | 0 of 30,185 padded cells without a free site | rules report, release-1.1 |
| clock trunk layers | M6 and M7 only | 75 of 969 trunk nets with 1,271.1 um off M6 and M7 (failing); 67 nets with 268.5 um when the same global routes were routed with the trunk guides lifted (scratch, not in the flow) | rules report, release-1.1 |
| SLVT share | at most 35% of cells | 15.08% of the cells | checks on release-1.1 |
| scan | 16 chains balanced within one flop, two domain changes | 16 chains of 758 to 759 flops over 12,132 flops, two domain changes through lockup latches; shift simulation passes through every chain | checks on release-1.1 |
| global routing | no overflow | 0 overflow, 28.7% of the resources | release-1.1 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | release-1.1, CI |
| mutants | 85% overall, 70% in control logic | 90% overall (27 of 30), 95% in control logic | release-1.1, CI |
| final netlist matches the RTL | sign-off's `rtl` and `equiv` checks | pass: every register, output and macro input proved equal | release-1.1 |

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
  The four-state reset check (`make x-check`) passes and is part of `make signoff`.
- Constraints by mode, synthesis with every flop named after its register and arrays mapped as sign-off
  reads them (`runs/synth-02.rst`), scan-flop swap, product rules, floorplan, memory and pin placement,
  power grid, global placement, scan stitching and resizing, with the early sign-off check and the
  floorplan check in CI.
- Releases 1.0 and 1.1: each the final routed database, GDS and every hand-off view from one `make signoff`
  on a clean clone, the views read back, routing, DRC, LVS by tracing, IR drop and power passing.
- The final netlist matches the RTL and the synthesized netlist (sign-off's rtl and equiv pass on both
  releases).
- Data slew: every pin within 320 ps at every corner since the global-route stage repairs slew to a 30%
  margin (release-1.1; 80 pins over on release 1.0).
- IQ clock: the clock slew of the IQ registers and the clk_iq port skew pass since far sinks get a clock
  repeater and the clock-gate leaves are held to 20 um (release-1.1).
- Reserved tracks and padding clean.
- Project scripts for the targets that `signoff` does not measure (`make checks`, `make rules`), each seen
  to fail on a changed copy of a database (`tests/cases/checks/`, `tests/cases/views/`).

Open (each signoff miss also stands in `signoff/pending`), with the attempts behind each:

- Setup: -23.0 ps at SS on 51 endpoints (release-1.1). Attempts: the floorplan and read pipeline of
  route-02 to route-05 (memories facing the PE band, memory outputs buffered at the pin); the ECO stage
  (`make eco`, out of the chain, six attempts in `runs/eco-01.rst`: it repairs to within a few picoseconds on
  the extracted parasitics, but routing only the changed nets leaves shorts against wires that it may not
  move, and routing every net again lost the repair); the clock-gate leaf clusters and the repair margins on
  the global routes (`runs/clock-01.rst`, `runs/closure-02.rst`), which halved the miss. Cause of what is
  left: routed parasitics above the global-route estimate, and late clock leaves.
- Hold at FF: -2.9 ps on 5 endpoints (release-1.1; met on release 1.0). Cause: capture clocks up to 84 ps
  late behind detoured clock leaves. The ECO stage's hold repair would cover it, but the stage is out of the
  chain (above).
- Core clock skew 169.7 ps and insertion 355.8 ps at SS, clk_core port skew, and the clock slew of one leaf
  (release-1.1). Attempts: memory taps by arrival with a square-law wire charge (route-06, clock-01);
  clock-gate leaves within 20 um (clock-01: skew at global routing 143.5 to 118.1 ps on route-06's
  placement); a rebalance on the global routes (clock-01, not in the flow: hold could not be repaired after
  it, EST-0104). Cause: leaf clock nets are routed on the signal layers among the polar core's data nets,
  and the global router detours them (`runs/closure-02.rst`); the tree stage itself reports 81.6 ps.
- Clock trunk layers: 75 of 969 trunk nets with 1,271.1 um off M6 and M7 (release-1.1). Attempts: a
  double-width trunk rule (route-02), trees on the ports' nets only at minimum width and double spacing
  (route-05), and trunk guides lifted to M6 and M7 before detailed routing (`runs/closure-02.rst`,
  `runs/release-1.1.rst`: 67 nets and 268.5 um on the release's global routes, 0 routing violations, timing
  not read, so not in the flow). Cause: the global router leaves trunk segments on M4 and M5 although M6
  and M7 are the nets' layer range and are 22% and 6% used.
- The cell count is above the requirement's estimate of 50,000 placed instances. `PE_PER_PATH` = 2 would
  save only 4.5% and miss the cycle requirement, so 4 stays (`runs/synth-01.rst`).

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it has installed what it needs (Debian packages and,
in a virtual environment under `build/`, the PyPI package `py3gpp` 0.6.0, from which the table generator takes
the polar sequence). It runs the model tests, checks that `tests/cases/` matches its generator, and then runs
`signoff` on the sources (lock, design, bench, coverage, mutants) beside the flow through global placement,
which it holds to the early sign-off check and to the floorplan targets.

`.ci/run` passed in 2,585 s on a clean clone of commit 1c224fa, run on 2026-12-21 beside the release
run's final stages and sign-off run, against an aim of about 20 minutes. Its parts: installing `py3gpp`,
the model tests and the case check 35 s; synthesis 7.7 min; floorplan and its checks 6.5 min; placement
26.2 min, of which global placement took 21.0 min at 8 threads; the floorplan check and the early sign-off
1.8 min. The sign-off groups (lock, design, bench, coverage, mutants) ran beside the flow and took 292 s.
CI on the landing of commit 59abb29 passed in 2,791 s, and on the landing of commit a81452a took 4,915 s; in run release-1.0 the placement report, with the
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
| `make eco` | the ECO stage on the routed database, into a database of its own: extraction in a session of its own, clock-pin and data slew, setup and hold repair on the extracted parasitics, legalization of the new and resized cells only, routing of the changed nets; out of the chain to `make final` (see Open) |
| `make final` | fill, GDS and the final report, one corner a session |
| `make views`, `make views-check` | the hand-off views, and their read-back with the tools that consume them |
| `make rules` | the rules report (clock trunk layers, padding, reserved tracks) |
| `make routed-image` | the picture of the routed metal layers, from the GDS |
| `make checks` | the project scripts for the targets that `signoff` does not measure (`tests/cases/checks/README.rst`) |
| `make signoff` | everything above but `make eco`, from a clean checkout to GDS, then the rules report, the checks on the routed database, the four-state check, the views read-back and the whole `signoff run --record`; a failing part does not stop the others |
| `make ci` | model tests, case check, function sign-off beside the placement, early sign-off and floorplan check |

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

Release 1.1's views are those of run release-1.1, which rebuilt them all from commit 544dea4 and read every
one back without a miss (`runs/release-1.1.rst`), as run release-1.0 did for commit ce47577; they are
built, not committed.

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
