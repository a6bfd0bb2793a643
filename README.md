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

The picture is the final database of release 1.2 (run release-1.2), drawn from its GDS by the script of
`make routed-image`: M1 to M7 only (M2 light blue, M3 green, M4 orange, M5 red, M6 blue, M7 purple), with the
memories as white blocks and the IQ band's M6 wires along the south edge, over the south memory row. The
placed picture `runs/placed.png` is the same placement (releases 1.1 and 1.2 share it byte for byte).

## Status

**Release 1.2 is built and tagged `v1.2` on commit 43053ff, and it is not signed off.** `make signoff` on a
clean clone of that commit (run release-1.2, `runs/release-1.2.rst`, 1 h 31 min) built every stage from
global routing to GDS, the views, the rules report and the project checks, and ended with SIGNOFF FAIL: 24
checks passed; slack and clocks are open and electrical failed. Its build folder was not empty: the stages
up to the clock tree came from release attempt A, which built them from an empty folder on commit afd6591
with the same inputs (its placement is byte for byte release 1.1's), and the placement report from release
1.1; the record says how. Setup misses by 19.2 ps at the slow corner on 18 endpoints, hold by 3.4 ps at the
fast corner on 2 endpoints and by 0.7 ps at the slow corner on one scan input, the clk_core port skew is
74.0 ps against 62.5 ps, the clock slew 95.5 ps against 60 ps at 30 pins, 4 data pins see up to 376.1 ps of
slew against 320 ps, the core clock skew is 130.8 ps against 80 ps, and 66 clock trunk nets leave M6 and M7
for 245.3 um. The insertion delay (312.9 ps) is now within 350 ps. `signoff run --release` was not run,
since any open item fails it.

Releases 1.0 (tag `v1.0`, commit ce47577) and 1.1 (tag `v1.1`, commit 544dea4) stay available. Release 1.2
is ahead of 1.1 on setup (-23.0 to -19.2 ps, TNS -0.31 to -0.14 ns), clock skew (169.7 to 130.8 ps),
insertion (355.8 to 312.9 ps), clk_core port skew (111.1 to 74.0 ps), clock slew (274.6 to 95.5 ps) and
stray trunk wire (1,271.1 to 245.3 um), and behind it on hold (-2.9 to -3.4 ps at FF, +4.0 to -0.7 ps at SS)
and data slew (no pin over to 4 pins). Release 1.0 alone met hold (+2.3 ps at FF), with setup at -45.9 ps.
The clock gains come from moving clock sinks that a memory cut off from their leaf driver to a leaf on their
side, the setup gain from a second repair at the end of the global-route stage (`runs/closure-03.rst`). What
is left sits at the memories: nets from the memories' pin channels to logic beyond a memory run long.

Every figure below comes from run release-1.2 unless its source says otherwise. Commits after 43053ff
change documents, records and the pending list, except commit c564233, which extends the clock tree step:
tree buffers that a memory cuts off from their driver move to a trunk net of their clock on their side as
well. It is not in a release. Scratch run s6 built it on release 1.2's placement and routed it: on its
final database the project script reads 100.3 ps of clk_core skew at SS and 73.2 ps at FF (FF passes),
and sign-off's slack, clocks and electrical checks alone read setup -24.9 ps at SS, hold -1.9 ps at FF on
one scan input, clk_core port skew and data slew passing, and the same clock slew miss (95.5 ps at 30 pins)
(`runs/closure-03.rst`). No figure in the table comes from it; the next release run builds it.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | -19.2 ps WNS at SS in `func` (failing), 18 of 39,689 endpoints, TNS -0.14 ns, worst `u_polar.u_llr_mem_7` read data to `u_polar.stage4[7][13]`; `shift` meets setup | release-1.2 |
| hold | met at SS and FF | -0.7 ps at SS on 1 endpoint (`scan_in[7]`), -3.4 ps at FF on 2 endpoints, in both modes (failing), worst `u_rate_recovery.gen_buffer[3].u_buffer.s5_sum[3]` to `u_polar.stage8[2][22]/SI`; TT passes | release-1.2 |
| core clock insertion delay | at most 350 ps | 312.9 ps SS, 220.9 ps FF by the project script on the final database with its SPEF | release-1.2 |
| core clock skew | at most 80 ps | 130.8 ps SS, 98.8 ps FF (failing): registers 200.6 to 312.9 ps, memories 182.2 to 221.9 ps at SS; the tree stage reported 81.6 ps SS before global routing | release-1.2 |
| clock port skew, slew | signoff's bars | clk_core port skew 74.0 ps at SS and 65.4 ps at TT against 62.5 ps (failing), FF passes; clock slew 95.5 ps against 60 ps at 30 clock pins at TT (failing); clk_iq port skew and the IQ clock slew pass | release-1.2 |
| data slew | signoff's bars | 4 pins over 320 ps at SS (failing), worst 376.1 ps at `hold24433/A` on a net across `u_polar.u_llr_mem_4`; capacitance passes; release 1.1 passed | release-1.2 |
| polar code word, N = 1,024 | at most 5,120 cycles | 4,928 at the ports | bench run `workload` (release-1.2's bench check) |
| standard code words | decoded | 25 code words (9 from sionna, 1 segmented, 5 hand-derived polar with parity-check bits, 10 hand-derived (32, O)) decoded by the model and by bench run `standard_codes` | `runs/rtl-freeze.rst` |
| size | about 50,000 placed instances (estimate); 100,000 cells planned in the limits | 95,599 cells after synthesis, 101,141 standard cells and 18 memories placed (fill, decap and taps not counted) | release-1.2 |
| outline | 2:1, 52% utilization at the floorplan | 2:1 274.86 x 137.43 um, 51.06% at the floorplan, 53.63% final | release-1.2 |
| static IR drop | at most 3% per rail | 1.99% (14.0 mV) on VDD, 1.77% on VSS at TT with the workload's activity and 2 mW a memory | release-1.2 |
| power | estimate | 123.2 mW at TT on the workload (memories at their stated figures only) | release-1.2 |
| routing | clean | 0 opens, 0 shorts, 0 violations, 848,533 um of wire | release-1.2 |
| DRC | no class of error beyond a stock block's | clean: 0 violations of the 258 rules run, beside the markers of the rules that stock blocks break too | release-1.2 |
| reserved M6 and M7 tracks | empty | 0 of 3,722,189 routed boxes in a reserved group | rules report, release-1.2 |
| padding | one site each side | 0 of 30,185 padded cells without a free site | rules report, release-1.2 |
| clock trunk layers | M6 and M7 only | 66 of 973 trunk nets with 245.3 um off M6 and M7 (failing), in short jogs; release 1.1 had 75 nets with 1,271.1 um | rules report, release-1.2 |
| SLVT share | at most 35% of cells | 15.10% of the cells | checks on release-1.2 |
| scan | 16 chains balanced within one flop, two domain changes | 16 chains of 758 to 759 flops over 12,132 flops, two domain changes through lockup latches; shift simulation passes through every chain | checks on release-1.2 |
| global routing | no overflow | 0 overflow, 28.7% of the resources | release-1.2 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | release-1.2, CI |
| mutants | 85% overall, 70% in control logic | 90% overall (27 of 30), 95% in control logic | release-1.2, CI |
| final netlist matches the RTL | sign-off's `rtl` and `equiv` checks | pass: every register's clock and reset, every output and macro input proved equal | release-1.2 |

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
- Releases 1.0, 1.1 and 1.2: each the final routed database, GDS and every hand-off view from one `make
  signoff` on a clean clone (release 1.2 on a build folder whose stages up to the clock tree had the same
  inputs), the views read back, routing, DRC, LVS by tracing, IR drop and power passing.
- The final netlist matches the RTL and the synthesized netlist (sign-off's rtl and equiv pass on all three
  releases).
- Core clock insertion delay: 312.9 ps at SS by the project script (release-1.2; 355.8 ps on release 1.1),
  since clock sinks that a memory cut off from their leaf driver move to a leaf on their side
  (`runs/closure-03.rst`).
- IQ clock: the clock slew of the IQ registers and the clk_iq port skew pass since far sinks get a clock
  repeater and the clock-gate leaves are held to 20 um (release-1.1, release-1.2).
- Reserved tracks and padding clean.
- Project scripts for the targets that `signoff` does not measure (`make checks`, `make rules`), each seen
  to fail on a changed copy of a database (`tests/cases/checks/`, `tests/cases/views/`).

Open (each signoff miss also stands in `signoff/pending`), with the attempts behind each:

- Setup: -19.2 ps at SS on 18 endpoints (release-1.2). Attempts: the floorplan and read pipeline of
  route-02 to route-05 (memories facing the PE band, memory outputs buffered at the pin); the ECO stage
  (`make eco`, out of the chain, six attempts in `runs/eco-01.rst`: it repairs to within a few picoseconds on
  the extracted parasitics, but routing only the changed nets leaves shorts against wires that it may not
  move, and routing every net again lost the repair); the clock-gate leaf clusters and the repair margins on
  the global routes (`runs/clock-01.rst`, `runs/closure-02.rst`); a second repair at the end of the
  global-route stage, which keeps its 25 ps margin there (`runs/closure-03.rst`). Cause of what is left: the
  routed wires of nets from the memories' pin channels to logic beyond a memory come out longer than their
  global routes; the worst path has a 90 um read data wire from `u_llr_mem_7`'s channel.
- Hold: -3.4 ps at FF on 2 endpoints and -0.7 ps at SS on one scan input (release-1.2; release 1.1 -2.9 ps
  at FF on 5 endpoints; met on release 1.0). The worst FF path is a scan hop across `u_softbit_mem_3`; the
  other two start at scan input ports (`scan_in[11]` at FF, `scan_in[7]` at SS). A
  hold margin of 20 ps on the global routes cost 48 ps of setup there and was taken back
  (`runs/closure-03.rst`). The ECO stage's hold repair would cover these, but the stage is out of the
  chain (above).
- Data slew: 4 pins over 320 ps at SS, worst 376.1 ps (release-1.2; release 1.1 passed). The net runs from
  an SDFHx1 west of `u_llr_mem_4` to a hold buffer in the pin channel east of it. The global-route stage
  repairs slew to a 30% margin (`runs/closure-02.rst`); this net's routed wire exceeds that.
- Core clock skew 130.8 ps at SS and 98.8 ps at FF, clk_core port skew 74.0 ps, clock slew 95.5 ps at 30
  pins (release-1.2). Attempts: memory taps by arrival with a square-law wire charge (route-06, clock-01);
  clock-gate leaves within 20 um (clock-01); a rebalance on the global routes (clock-01, not in the flow);
  clock sinks moved to their side of a memory (`runs/closure-03.rst`: skew 169.7 to 130.8 ps). Cause of
  what is left: trunk nets that cross the south memory row (`clknet_4_8__leaf_clk_core` ran 300 um of guides
  for a 67 um pin box on the global routes), and long leaves in the pin channels (the worst clock slew pin is
  a register that the sides step moved 48 um); the tree stage itself reports 81.6 ps.
- Clock trunk layers: 66 of 973 trunk nets with 245.3 um off M6 and M7, in short jogs (release-1.2).
  Attempts: a double-width trunk rule (route-02), trees on the ports' nets only at minimum width and double
  spacing (route-05), and trunk guides lifted to M6 and M7 before detailed routing, in the flow since
  commit afd6591 (`runs/closure-02.rst`, `runs/closure-03.rst`: 1,271.1 to 245.3 um). What is left is short
  jogs below M6 that the detailed router adds (the longest 5.6 um); where they start was not traced.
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
CI on the landing of commit fe554cc passed in 2,516 s, on that of commit 59abb29 in 2,791 s, and on the landing of commit a81452a took 4,915 s; in run release-1.0 the placement report, with the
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

Release 1.2's views are those of run release-1.2, which rebuilt them all from commit 43053ff and read every
one back without a miss (`runs/release-1.2.rst`), as runs release-1.1 and release-1.0 did for commits 544dea4
and ce47577; they are built, not committed.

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
