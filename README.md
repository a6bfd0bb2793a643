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

The picture is the final database of release 1.0 (run release-1.0), drawn from its GDS by the script of
`make routed-image`: M1 to M7 only (M2 light blue, M3 green, M4 orange, M5 red, M6 blue, M7 purple), with the
memories as white blocks and the IQ band's M6 wires along the south edge, over the south memory row. The
placed picture of the same run is `runs/placed.png`.

## Status

**Release 1.0 is built and tagged `v1.0` on commit ce47577, and it is not signed off.** `make signoff` on a
clean clone of that commit with an empty `build/` (run release-1.0, `runs/release-1.0.rst`, 4 h 12 min) built
every stage to GDS, the views, the rules report and the project checks, and ended with SIGNOFF FAIL: 22
checks passed; equiv and rtl failed only because the release commit still listed them in `signoff/pending`
(each passes on every other item; the rows are removed since); slack, clocks and electrical are open. Hold is
met at every corner. Setup misses by 45.9 ps at the slow corner, the core clock skew is 153.7 ps against
80 ps, and 45 clock trunk nets leave M6 and M7. `signoff run --release` was not run, since any open item
fails it.

Every figure below comes from run release-1.0 unless its source says otherwise. Later commits change the
clock tree stage (commit 84034de, judged at global routing in run clock-01, not yet routed), the placement
report's place in CI (which changes the placement stage's input hash), and documents; on HEAD `make
signoff` therefore rebuilds from placement on, and no routed database of HEAD exists yet.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | -45.9 ps WNS at SS in `func` (failing), 209 of 39,689 endpoints, TNS -2.62 ns, worst `u_polar.active[4]` to `u_polar.stage4[7][12]`; `shift` meets setup | release-1.0 |
| hold | met at SS and FF | met: +14.0 ps at SS, +10.3 ps at TT, +2.3 ps at FF, both modes | release-1.0 |
| core clock insertion delay | at most 350 ps | 305.6 ps SS, 221.6 ps FF by the project script on the final database with its SPEF | release-1.0 |
| core clock skew | at most 80 ps | 153.7 ps SS, 117.8 ps FF (failing): registers 184.8 to 305.6 ps, memories 152.0 to 219.4 ps at SS; at global routing commit 84034de takes the stage report's skew from 143.5 to 118.1 ps SS | release-1.0, clock-01 |
| clock port skew, slew | signoff's bars | clk_core port skew 88.7 ps against 62.5 ps at SS, clk_iq 122.3 ps against 101.7 ps; clock slew 114.0 ps against 60 ps at 26 IQ clock pins at TT (failing) | release-1.0 |
| data slew | signoff's bars | over 320 ps at 80 pins at SS, worst 399.8 ps (failing) | release-1.0 |
| polar code word, N = 1,024 | at most 5,120 cycles | 4,928 at the ports | bench run `workload` (release-1.0's bench check) |
| standard code words | decoded | 25 code words (9 from sionna, 1 segmented, 5 hand-derived polar with parity-check bits, 10 hand-derived (32, O)) decoded by the model and by bench run `standard_codes` | `runs/rtl-freeze.rst` |
| size | about 50,000 placed instances (estimate); 100,000 cells planned in the limits | 95,599 cells after synthesis, 99,962 standard cells and 18 memories placed (5,993 tap cells, fill not counted) | release-1.0 |
| outline | 2:1, 52% utilization at the floorplan | 2:1 274.86 x 137.43 um, 51.06% at the floorplan, 53.0% in sign-off's placement check | release-1.0 |
| static IR drop | at most 3% per rail | 1.99% (14.0 mV) on VDD, 1.77% on VSS at TT with the workload's activity and 2 mW a memory | release-1.0 |
| power | estimate | 122.5 mW at TT on the workload (memories at their stated figures only) | release-1.0 |
| routing | clean | 0 opens, 0 shorts, 0 violations, 846,487 um of wire | release-1.0 |
| DRC | no class of error beyond a stock block's | clean: no marker beyond the 18 rules that stock blocks break too, in the 79 windows checked | release-1.0 |
| reserved M6 and M7 tracks | empty | 0 of 3,698,253 routed boxes in a reserved group | rules report, release-1.0 |
| padding | one site each side | 0 of 30,185 padded cells without a free site | rules report, release-1.0 |
| clock trunk layers | M6 and M7 only | 45 of 267 trunk nets with 886.2 um off M6 and M7 (failing) | rules report, release-1.0 |
| SLVT share | at most 35% of cells | 14.50% of the cells | checks on release-1.0 |
| scan | 16 chains balanced within one flop, two domain changes | 16 chains of 758 to 759 flops over 12,132 flops, two domain changes through lockup latches; shift simulation passes through every chain | checks on release-1.0 |
| global routing | no overflow | 0 overflow, 28.5% of the resources | release-1.0 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | release-1.0, CI |
| mutants | 85% overall, 70% in control logic | 90% overall (27 of 30), 95% in control logic | release-1.0, CI |
| final netlist matches the RTL | sign-off's `rtl` and `equiv` checks | every item passes on the final database; both reported FAIL only on their stale pending rows, removed since | release-1.0 |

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
- Release 1.0 (run release-1.0): the final routed database, GDS and every hand-off view from one `make
  signoff` on a clean clone, the views read back, routing, DRC, LVS by tracing, IR drop and power passing.
- Hold: met at every corner in both modes.
- The final netlist matches the RTL and the synthesized netlist (sign-off's rtl and equiv items all pass on
  release-1.0). The clock-gate clone that had lost its clock in route-06 is fixed at its cause: the tree
  builder merged two sinks at one pin location, and the clones are now legalized first
  (`runs/clock-01.rst`); a check after the tree fails on any open clock pin.
- Core clock insertion delay within 350 ps at both corners.
- Reserved tracks and padding clean.
- Project scripts for the targets that `signoff` does not measure (`make checks`, `make rules`), each seen
  to fail on a changed copy of a database (`tests/cases/checks/`, `tests/cases/views/`).

Open (each signoff miss also stands in `signoff/pending`):

- Setup: -45.9 ps at SS on 209 endpoints (release-1.0). The ECO stage (`make eco`, out of the chain)
  repairs setup on the extracted parasitics to within a few picoseconds, but routing only the changed nets
  leaves shorts against wires that it may not move, and routing every net again lost the repair (setup
  -74.9 ps after it, `runs/eco-01.rst` attempt 6).
- Core clock skew: 153.7 ps at SS on release-1.0. Commit 84034de holds the clock-gate leaf clusters to
  20 um and charges the memory taps by the square of their wire length, which brings the skew at global
  routing from 143.5 to 118.1 ps and setup there from -20.6 to -0.8 ps; it is not yet routed. The latest
  leaves then sit behind clock-gate input nets that the global router detours (`runs/clock-01.rst`). A
  rebalancing step on the global routes brought the latest leaf 33 ps earlier but could not repair hold
  after it (EST-0104) and is not in the flow.
- Clock port skew and IQ clock slew (114.0 ps at TT at 26 pins), data slew (80 pins at SS).
- Clock trunk layers: 45 trunk nets with 886.2 um off M6 and M7 beyond pin access; detailed routing takes no
  layer range per net.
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
CI on the previous landing (commit a81452a) took 4,915 s; in the release run the placement report, with the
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

Release 1.0's views are those of run release-1.0, which rebuilt them all from commit ce47577 and read every
one back without a miss (`runs/release-1.0.rst`); they are built, not committed.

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
