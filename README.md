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

The picture is the routed database of run route-05, drawn from its GDS by the script of `make routed-image`:
M1 to M7 only (M2 light blue, M3 green, M4 orange, M5 red, M6 blue, M7 purple), with the memories as white
blocks and the IQ band's M6 wires along the south edge, over the south memory row. The placed picture of run
place-06 is `runs/placed.png`.

## Status

The block is routed but **not signed off**, and **release 1.0 is not built**. The last whole sign-off run
is still run signoff-02 on the routed database of run route-05 (the RTL with the standard code tables, rtl
tree 058fcf6), whose open checks were rtl, slack, clocks and electrical, each in `signoff/pending` with its
figure; routing and DRC were clean.

Since then, synthesis maps arrays and keeps don't-care bits as sign-off reads the RTL, and sign-off's `rtl`
check, which found 1,657 registers without a partner on route-05, passes on the synthesized netlist (run
synth-02). On run route-06's routed database the same check finds a partner for every register, but 22
registers of the APB descriptor queue's entry 2 have no clock there: the clock-gate clone that drives them
has its clock pin unconnected after the tree step (equiv fails on them too). Which step left it so is not
traced yet, and a new clock-pin check now stops the flow after the tree when it happens.

The ECO stage now repairs setup, hold, slew and clock-pin slew on the extracted routed database, and routes
only the changed nets over the others' wires, after two faults were found and fixed (run eco-01). Its
routing still leaves shorts on M2 between the new cells' nets and wires it may not move, so it is out of the
chain to the final database.

A release run (`make signoff` on a clean clone of commit f201784 with an empty `build/`, run route-06) went
through detailed routing with no violation and was stopped in the ECO stage, whose routing stood at 54
violations after eight passes of 9 minutes and 45 GB each. On that routed database setup is -42.6 ps at the
slow corner (98 endpoints) and hold -0.0 ps at the fast corner; the clock tree is worse than route-05's
(skew 178.6 ps, insertion 342.3 ps at the slow corner, by the project script).

Sources of the figures: runs route-05 and signoff-02 (the last final database and its whole sign-off run),
route-06 (the new synthesis through detailed routing), synth-02 and eco-01, and `.ci/run` on clean
checkouts of commit 40fb3c4 (run place-07, 2,841 s) and of commit 73985b3 (2,764 s). On HEAD, `make
signoff` rebuilds route-06's stages and stops after the clock tree at the new clock-pin check; no final
database of the new synthesis exists yet.

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 800 MHz at SS, 0.63 V, 100 C | routed: -50.1 ps WNS, 117 endpoints, -1.69 ns TNS at SS by the final report (failing); sign-off: -54.7 ps at SS in `func`, 234 of 39,303 endpoints, worst from LLR memory read data into `u_polar.stage8`; with the new synthesis, routed: -42.6 ps at SS on 98 endpoints (SPEF in every corner, before the ECO stage) | route-05, signoff-02, route-06 |
| hold | met at SS and FF | routed: -17.4 ps at SS and -13.0 ps at FF, one endpoint each, by the final report (failing); sign-off: -3.9 ps at SS and -2.0 ps at TT (one endpoint, from `scan_in[15]`), -5.5 ps at FF (21 endpoints, worst `iq_in_valid` to an IQ clock gate clone) in both modes; with the new synthesis, routed: +10.3 ps at SS, -0.0 ps at FF (one endpoint) | route-05, signoff-02, route-06 |
| core clock insertion delay | at most 350 ps | 284.6 ps SS, 201.7 ps FF by the project script on the routed database, one corner a session; 342.3 ps SS with the new synthesis | checks on route-05 and route-06 |
| core clock skew | at most 80 ps | 106.6 ps SS, 82.3 ps FF (failing): registers from 202.8 to 284.6 ps, memories from 177.9 to 231.2 ps at SS; 178.6 ps SS with the new synthesis, 72 registers behind balancing delay buffers late | checks on route-05 and route-06 |
| clock port skew, slew | signoff's bars | port skew passes; clock slew 72.7 ps against 60 ps at 5 IQ pipeline clock pins at TT (failing) | signoff-02 |
| polar code word, N = 1,024 | at most 5,120 cycles | 4,928 at the ports | bench run `workload` |
| standard code words | decoded | 25 code words (9 from sionna, 1 segmented, 5 hand-derived polar with parity-check bits, 10 hand-derived (32, O)) decoded by the model and by bench run `standard_codes` | `runs/rtl-freeze.rst` |
| size | about 50,000 placed instances (estimate); 100,000 cells planned in the limits | 95,617 cells after synthesis with the current script (94,993 on route-05), 100,158 placed instances on route-05 | synth-02, route-05 |
| outline | 2:1, 52% utilization at the floorplan | 2:1 274.86 x 137.43 um, 50.84% at the floorplan, 53.14% routed | checks on route-05 |
| static IR drop | at most 3% per rail | 1.99% (14.0 mV) on VDD, 1.77% on VSS at TT with the workload's activity and 2 mW a memory | signoff-02 |
| routing | clean | 0 detailed-routing violations, 819,080 um of wire (route-06: 0, 850,397 um) | route-05, route-06 |
| DRC | no class of error beyond a stock block's | clean: no marker beyond the 17 rules that stock blocks break too, in the 79 windows checked | signoff-02 |
| reserved M6 and M7 tracks | empty | 0 of 3,643,600 routed boxes in a reserved group | rules report, route-05 |
| padding | one site each side | 0 of 30,066 padded cells without a free site | rules report, route-05 |
| clock trunk layers | M6 and M7 only | 53 of 715 trunk nets with 1,253.9 um off M6 and M7 (failing); route-06: 70 of 1,049 nets, 1,247.2 um | rules report, route-05, route-06 |
| SLVT share | at most 35% of cells | 14.17% of the cells | checks on route-05 |
| scan | 16 chains balanced within one flop, two domain changes | 16 chains over 11,996 flops, two domain changes through lockup latches; shift simulation passes through every chain (after the net rename) | checks on route-05 |
| global routing | no overflow | 0 overflow, 27.6% of the resources | route-05 |
| coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | place-07 (CI) |
| mutants | 85% overall, 70% in control logic | 90% overall (27 of 30), 95% in control logic | place-07 (CI) |
| final netlist matches the RTL | sign-off's `rtl` check | on route-05's final database 1,657 registers without a partner (failing); passes on the synthesized netlist of the current script; on route-06's routed database every register has a partner, 22 registers' clocks differ (failing) | signoff-02, synth-02, route-06 |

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
  reads them (`runs/synth-02.rst`), scan-flop swap, product rules,
  floorplan, memory and pin placement, power grid, global placement, scan stitching and resizing, with the
  early sign-off check and the floorplan check in CI.
- A routed GDS of the RTL with the standard tables with no detailed-routing violation (run route-05), the
  rules report (reserved tracks and padding clean), the project checks, and the whole `signoff run` on it
  (run signoff-02).
- Clock tree: insertion delay within 350 ps at both corners on the routed database (clock gate clones, trees
  on the clock ports' nets only).
- Hand-off views from `make views`, read back by `make views-check`.
- Project scripts for the targets that `signoff` does not measure (`make checks`, `make rules`), each seen
  to fail on a changed copy of a database (`tests/cases/checks/`, `tests/cases/views/`).

Open (each signoff miss also stands in `signoff/pending`):

- Setup: -50.1 ps at the slow corner on 117 endpoints by route-05's final report; -42.6 ps on 98 endpoints
  on route-06's routed database. The worst paths are in the polar decoder's compare-and-select logic.
- Hold: -17.4 ps at SS and -13.0 ps at FF by route-05's final report; -0.0 ps at FF on route-06.
- ECO stage: out of the chain to the final database. Its repair closes setup to -6.1 ps on one endpoint
  and hold on the extracted parasitics of route-06, but the routing of the changed nets leaves shorts on
  M2 against wires that it may not move (54 violations after eight passes on route-06, 30 on route-05's
  database), at up to 45 GB. Routing the nets over the new cells as well (8,383 more) had not converged
  when it was stopped (`runs/eco-01.rst`). The stage now stops after 12 passes.
- Clock skew: 106.6 ps at SS on route-05, 178.6 ps on route-06, where 72 registers behind the balancing
  step's delay buffers arrive up to 60 ps after the rest once routed. The memories are clocked early, since
  the tap step charges their clock wires for routing that did not cost it.
- Clock trunk layers: 53 trunk nets still run 1,253.9 um off M6 and M7 beyond pin access on route-05;
  detailed routing takes no layer range per net.
- Sign-off's `rtl` and `equiv` checks: on route-06's routed database 22 registers of
  `u_apb_regs.u_queue.g_entry[2].data` have a clock or edge that differs from the RTL and from the
  synthesized netlist: their clock-gate clone (`u_apb_regs.u_queue.g_entry[2].u_gate.u_icg_clone13`) has
  its CLK pin unconnected, a functional fault of the flow; the step that left it so is not traced yet.
  A new check (`scripts/check_clock_pins.tcl`, in `make checks` and after the clock tree stage) fails on
  any unconnected clock pin: it fails on route-06's tree database and passes on route-05's, so the flow
  now stops at the tree on this netlist until the cause is fixed.
  Every register has a partner by name now (`runs/synth-02.rst`).
- Data slew over 320 ps at 127 pins at the slow corner, and clock slew of 72.7 ps at 5 IQ clock pins
  (signoff-02); the ECO stage repairs both, out of the chain.
- The placement of the new synthesis is more congested (the placement report's global route left 33
  overflows, where route-05's left none); the global routing stage ends without overflow.
- The cell count is above the requirement's estimate of 50,000 placed instances. `PE_PER_PATH` = 2 would
  save only 4.5% and miss the cycle requirement, so 4 stays (`runs/synth-01.rst`).
- Release 1.0 is not built: the release run (route-06) was stopped in the ECO stage; no tag.

## Building and testing

The test command is `make ci`, which `.ci/run` calls after it has installed what it needs (Debian packages and,
in a virtual environment under `build/`, the PyPI package `py3gpp` 0.6.0, from which the table generator takes
the polar sequence). It runs the model tests, checks that `tests/cases/` matches its generator, and then runs
`signoff` on the sources (lock, design, bench, coverage, mutants) beside the flow through global placement,
which it holds to the early sign-off check and to the floorplan targets.

`.ci/run` passed in 2,841 s on a clean checkout of commit 40fb3c4 (run place-07) and in 2,764 s on commit
73985b3, against an aim of 20 minutes. A clean-clone `.ci/run` of commit f528d68 (the new synthesis) was
started on 2026-12-21: its sign-off groups passed in 296 s, and its flow stages have the same input hashes
as run route-06's, whose placement, placement report, floorplan check and early sign-off passed; it had not
ended when this was written. Its placement report will take longer than before, since the global route
for congestion needed 45 extra passes on route-06 (33 min beside other runs) against 16 on route-05. The sign-off groups took 308 s at 10 threads (design 9 s, bench 38 s, coverage 44 s, mutants 306 s)
beside the flow, which bounds the time at 2,808 s: synthesis 7.3 min, floorplan and its checks 6.4 min,
placement 21.3 min (global placement 17 min), the placement report 9.8 min (a global route for congestion
and a drop estimate) and the early sign-off and floorplan checks 2 min. Before, the same checks ran one
after the other in 3,703 s. The rest cannot be shortened without dropping the flow through global
placement from CI, which the requirements place there.

| target | what it does |
|---|---|
| `make model-test` | model tests |
| `make bench-own` | the top-level bench in Verilator, outside signoff |
| `make unit-tests` | the unit benches of each RTL unit against the model |
| `make x-check` | the four-state simulation in Icarus, which checks that no control output is unknown after reset |
| `make synth`, `make floorplan`, `make place` | the flow through global placement, in `build/flow` |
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
