Release 1.5
===========

The release commit is 84aa3d9 (tag ``v1.5``). This run, begun as closure-10, is ``make signoff`` on a clean
clone, started at 02:40:08 UTC on commit bbea39c and ended at 04:36:35 UTC (1 h 56 min 27 s). Commits 9924049 and
84aa3d9 change only the README, the run table and ``signoff/pending`` (the clock slew row taken out); they
were pulled into the clone at about 04:02, during the views, before any part of the run that reads those
files, so no stage input differs between bbea39c and 84aa3d9. The stages ran at the threads that the
Makefile pins: 8, 14 for detailed routing, 8 for the sign-off run. Small scratch sessions (2 threads) ran
beside it.

**The build folder did not start empty.** It was a copy of run closure-09's build folder, whose synthesis
to clock tree and placement report come, through runs closure-07 and closure-06, from a build of commit
e542d34 from an empty folder; those stages have the same inputs in bbea39c, and the Makefile kept them.
Every stage from global routing on ran in this run.

**Verdict: SIGNOFF PASS** (27 checks passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record). ``make signoff`` itself still exits with an error, because the rules report fails
on the clock trunk layers (below), so the block is not done by the requirements' bar. ``signoff run
--release`` was not run, since the pending list holds that row and the release bars allow nothing open.

Against release 1.4 this release routes the clock trunks first (34 trunk nets with 40.1 um off M6 and M7,
against 65 nets and 285.1 um), times the input ports on the global routes as sign-off does, and upsizes the
clock gates that drive their registers over long wires.

Changes since release 1.4
-------------------------

- Detailed routing routes the clock trunks alone first, with guides on M6 and M7 over their pins
  (commit c01d639, ``runs/closure-06.rst``, ``runs/closure-07.rst``).
- The global-route stage reads the constraints again before its second repair, so that the port budgets
  count from the mean clock arrival on the global routes, and gives the paths from the input ports 15 ps
  more hold than the rest (commits 4026bd2 and 4acb792, ``runs/closure-08.rst``, ``runs/closure-09.rst``).
- The same stage upsizes each clock gate or leaf buffer whose register clock pins read over 65 ps at SS on
  the global routes (commits bb0f4dd and bbea39c, ``runs/closure-09.rst``). In this run 13 clock gates went
  from ICGx4 to ICGx5, at 65.0 to 73.0 ps; the worst clock pin then read 50.4 ps at TT on the final
  database, against 61.5 ps in run closure-09.

Stages
------

==================================  ==========================================================
Stage                               This run
==================================  ==========================================================
Synthesis to clock tree,            kept (inputs unchanged)
placement report
Global routing (with its reports)   22 min to 03:02; 23 balancing buffers removed, 13 clock
                                    gates upsized, 504 hold buffers in the second repair;
                                    setup +24.4 ps, hold +9.5 ps, ports at least +15.4 ps;
                                    clk_core skew 72.5 ps SS and 47.2 ps FF (stage report)
Detailed routing                    44.6 min at 14 threads with the trunk pass, 22.4 GB;
                                    0 violations, 846,924 um
ECO                                 3.3 min with its extraction: setup -9.4 ps on 1 endpoint
                                    and hold +2.0 ps at FF before; 56 cells to SLVT and 1 one
                                    step slower; setup +4.7 ps, hold +16.9 ps SS and +2.0 ps
                                    FF after
Final (fill, GDS, reports)          7 min, to 03:57
Views, routed picture, rules,       about 20 min
checks, four-state check, views
read-back
Whole sign-off run                  about 23 min at 8 threads (to 04:36:35)
==================================  ==========================================================

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``::

    SIGNOFF PASS prasiolite_uci: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: setup +4.7 ps at SS in func, worst ``u_polar.u_llr_mem_5.u_macro/rdata_out[33]`` to
  ``u_polar.stage4[2][30]/D``; hold +2.0 ps at FF in func and shift, worst ``u_polar.issue_high/QN`` to
  ``u_polar.sb_pipe_high[0]/D``; hold +16.9 ps at SS; shift setup +2.14 ns.
- clocks: clk_core port skew 31.8 ps at SS (at most 62.5 ps); clock slew 50.4 ps at TT (at most 60 ps),
  worst ``u_apb_regs.staging[10][30]/CLK``; clk_iq and clk_apb pass.
- electrical: no pin over 320 ps at any corner, worst 289.8 ps at FF (``_092900_/A``); capacitance passes;
  every port has a buffer.
- Among the others: routing (0 opens, 0 shorts, 0 violations, 846,925 um, 1,221,809 vias), drc (258 rules
  run, 0 violations; 42,468 markers in the rules that stock blocks break too), lvs (metal traced to the
  cells' pins: the kit has no LVS deck), ir (1.99% on VDD, 1.77% on VSS), power (123.3 mW at TT on the
  workload), rtl and equiv, gatesim, bench (4,928 cycles for a 1,024-bit code word), coverage (99.7% lines,
  99.2% branches), mutants (90%, 95% in control logic), crossings, constrained, exceptions, corners,
  macros, grid, parasitics, sdc, placement (101,429 cells, 53.68%), goals.
- lock is not applicable in this run: the clone had no lock folder beside it. CI compares the lock.

``--record`` wrote the run's figures to ``runs/signoff.csv``, committed with this record.

Rules report
------------

``make rules`` on ``6_final.odb``::

    Rules report: reserved tracks: 0 of 3600918 boxes in a group
    Rules report: padding: 0 of 30186 cells of 345 padded masters without a free site each side
    Rules report: clock trunks: 943 nets, 5018.2 um on M6 and M7, 34 nets with 40.1 um elsewhere; 917 leaf nets
    Rules report: FAIL 34 clock trunk nets route off M6 and M7 beyond pin access

Reserved tracks, signal layers and padding are clean. The 34 nets are the classes that runs closure-06 and
closure-07 list: short trunk nets between a clock gate and its first delay buffer joined on M2 or M3 over 1
to 1.7 um, pins under a reserved M6 group that rise on M5 past it, pins beside an M5 power strap and short
M5 dips in M6 runs.

Project checks
--------------

``make checks`` on the final database with its SPEF (``build/checks/``):

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
check-clock-pins            pass
check-clock-tree            pass: clk_core skew 76.3 ps SS (registers 198.5 to 267.0 ps, memories 190.7 to
                            224.3 ps) and 53.6 ps FF (registers 133.0 to 183.4 ps, memories 129.9 to
                            151.0 ps); insertion 267.0 ps SS and 183.4 ps FF (limit 350 ps)
check-vt-mix                pass: SLVT 15.18% of the cells
check-utilization           pass: 51.06% at the floorplan, outline 2:1
check-pins                  pass
check-macros                pass
check-scan                  pass
check-scan-shift            pass: 12,132 flops in 16 chains of 758 to 759 shifted through
==========================  ==============================================================================

``make x-check`` (the four-state reset simulation) passed: 320 core cycles checked.

Views
-----

``make views`` wrote the same set as the earlier releases, and ``make views-check`` read each one back:
the netlists with and without supplies, both SDC, LEF, the three Liberty files, the corner order, the three
SPEF files and the GDS passed (13 of 13).

What is left
------------

The rules report's clock trunk rule: 34 trunk nets leave M6 and M7 for 40.1 um. The requirements count the
block done when sign-off passes with the rules in force and that report is clean, so the block is not done.
Two ways to keep neighbouring clock cells apart were tried and dropped: delay chains laid straight to their
registers (run cts-z1, the balancing diverged) and chains laid back and forth over 3 um hops (run cts-z2,
56 nets and 145.6 um). Margins stay thin: setup +4.7 ps and hold +2.0 ps at the corners where they bind,
since the ECO aims at 2 ps of slack.
