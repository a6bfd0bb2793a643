Release 1.1
===========

The release commit is 544dea4 (tag ``v1.1``). This run is ``make signoff`` on a clean clone of that commit
with an empty ``build/`` (a link to an empty folder), started at 14:28:49 UTC and ended at 18:40:06 UTC (4 h 11 min 17 s).
Nothing else was built in that folder. The stages ran at the threads that the Makefile pins: 8, 14 for
detailed routing, 8 for the sign-off run. Beside it ran, in folders of their own, the scratch runs of
``runs/closure-02.rst`` (global routing and clock-only routing probes, 3 to 7 threads) and, from 16:55, a
detailed routing of this run's global-route database with lifted trunk guides (7 threads).

**Verdict: SIGNOFF FAIL** (24 checks passed; failed: electrical; open: slack, clocks; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record). The block is not signed off. electrical fails only on its
pending row: every slew and capacitance item passes, so the row is removed after this record.
``signoff run --release`` was not run, since any open item fails it.

Against release 1.0 this run gains on setup (-45.9 to -23.0 ps, 209 to 51 endpoints, TNS -2.62 to
-0.31 ns), data slew (80 pins over to none), IQ clock slew and clk_iq port skew (both pass now), and loses
on hold at FF (+2.3 to -2.9 ps on 5 endpoints), clk_core skew and insertion (153.7 to 169.7 ps, and 305.6 to
355.8 ps against a limit of 350 ps), clk_core port skew (88.7 to 111.1 ps) and clock slew at one
clk_core leaf (274.6 ps). The losses come from one cause, clock leaf nets that the global router detours
on M2 and M3 in the polar core (``runs/closure-02.rst``); neither release dominates the other.

Changes since release 1.0
-------------------------

- The tree builder clusters the clock gates' clock pins within 20 um, and the memory taps are charged by the
  square of their wire length (commit 84034de, ``runs/clock-01.rst``).
- Clock nets whose register or clock-gate sinks lie more than 50 um from their driver get one buffer
  halfway (commit 342101b, ``runs/closure-02.rst``).
- Repair on the global routes works to a setup margin of 25 ps and a slew margin of 30% (commits 342101b
  and 544dea4, ``runs/closure-02.rst``).
- The placement report is a stage of its own (commit c00a585); the placed database is the same as release
  1.0's (same size, 53,502,391 bytes, as route-06's).

Stages
------

==================================  ==========================================================
Stage                               This run
==================================  ==========================================================
Synthesis                           8.3 min
Floorplan and its checks            7.3 min
Placement                           23.9 min (global placement 18.0 min)
Clock tree (with its reports)       13.0 min; setup +0.4 ps SS, hold +19.7 ps SS and +8.8 ps
                                    FF; clk_core latency up to 321.2 ps, skew 81.6 ps SS and
                                    56.1 ps FF (stage report); two clock repeaters
Global routing (with its reports)   28.4 min; setup +21.8 ps SS, hold +16.9 ps SS and +9.4 ps
                                    FF; clk_core latency up to 412.2 ps, skew 172.2 ps SS and
                                    146.2 ps FF (stage report); slew repair 246 buffers on 144
                                    nets; setup and hold repair 965 s
Detailed routing                    61.2 min at 14 threads; 0 violations
Final (fill, GDS, reports)          10.2 min; setup -23.0 ps SS on 51 endpoints (TNS -0.31 ns);
                                    hold +15.6 ps SS, -2.9 ps FF on 5 endpoints (TNS -6.1 ps);
                                    clk_core latency up to 383.8 ps SS, skew 169.8 ps SS and
                                    138.0 ps FF (flow report)
Views                               9.6 min
Placement report                    ran after the views (17:10 to about 17:55)
Rules, checks, four-state check,    about 10 min (17:55 to 18:05)
views read-back
Whole sign-off run                  35 min at 8 threads (its longest check, rtl, 2,136 s)
==================================  ==========================================================

The final database holds 101,122 standard cells and 18 memories (sign-off's placement figure; fill, decap
and tap cells left out by the project's Vt count), 53.62% utilization.

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``, on the release commit's
``signoff/pending``::

    SIGNOFF FAIL prasiolite_uci (not signed off): 24 passed; failed: electrical; open: slack, clocks; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack (open): setup -23.0 ps at SS in func, 51 of 39,689 endpoints (TNS -0.31 ns), worst
  ``u_polar.u_llr_mem_7.u_macro/rdata_out[17]`` to ``u_polar.stage8[3][46]/D``; shift meets setup. Hold
  +4.0 ps at SS, +6.6 ps at TT and -2.9 ps at FF on 5 endpoints in both modes (TNS -6.1 ps), worst
  ``u_polar.psum_store/QN`` to ``u_polar.u_psum_mem_1.u_macro/wen_in``. The flow's final report read the same
  figures (-23.0 ps, 51 endpoints; -2.9 ps, 5 endpoints).
- clocks (open): clk_core port skew 111.1 ps at SS against 62.5 ps (109 of 9,693 port registers over),
  102.7 ps at TT, 98.7 ps at FF; clock slew 274.6 ps against 60 ps at 15 of 12,134 clock pins at TT in both
  modes. The latest and worst pin of both is ``u_polar.write_result[4][25]/CLK``. clk_iq port skew and the
  IQ clock slew pass.
- electrical (failed on its pending row only): no data slew or capacitance item fails.
- Passed among others: routing (0 opens, 0 shorts, 0 violations, 848,429 um), drc (258 rules run, 0
  violations; 44,000 markers in the rules that stock blocks break too), lvs (metal traced to the cells'
  pins: the kit has no LVS deck), ir (1.99% on VDD, 1.77% on VSS), power (123.3 mW at TT on the workload),
  rtl and equiv (every register, output and macro input proved equal), gatesim, bench, coverage (99.7% lines,
  99.2% branches), mutants (90%, 95% in control logic), crossings, constrained, exceptions, corners, macros.
- lock is not applicable in this run: the clone had no lock folder beside it. CI compares the lock.

``--record`` wrote the run's figures to ``runs/signoff.csv``, committed with this record.

Rules report
------------

``make rules`` on ``6_final.odb``::

    Rules report: clock trunks: 969 nets, 3946.3 um on M6 and M7, 75 nets with 1271.1 um elsewhere; 915 leaf nets
    Rules report: FAIL 75 clock trunk nets route off M6 and M7 beyond pin access
    Rules report: FAILED, 1 failures

Reserved tracks (0 boxes in a group), signal layers and padding are clean; the clock trunk rule fails. The
report counts 969 trunk nets where release 1.0 counted 267: the trunk includes every net that drives only
tree buffers, so the delay buffers of the leaf balancing count, and this tree has more of them (900 inserted
by the balancing step against 195 on release 1.0's tree, and as many trunk nets at double spacing in the
detailed routing log: 969 against 267). The per-net figure is what compares.

Project checks
--------------

``make checks`` on the final database with its SPEF (``build/checks/``):

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
check-clock-pins            pass: 12,791 clock pins, 0 unconnected
check-clock-tree            FAIL: clk_core skew 169.7 ps SS (registers 205.1 to 355.8 ps, memories 186.1
                            to 231.2 ps), 138.5 ps FF; insertion 355.8 ps SS fails (limit 350 ps), 263.1 ps
                            FF passes; the latest pin is ``u_polar.write_result[4][25]/CLK``
check-vt-mix                pass: SLVT 15.08% of the cells
check-utilization           pass: 51.06% at the floorplan, 53.62% final, outline 2:1
check-pins                  pass
check-macros                pass
check-scan                  pass: 16 chains of 758 to 759 flops, 2 domain changes
check-scan-shift            pass: 12,132 flops in 16 chains shifted through
==========================  ==============================================================================

``make x-check`` (the four-state reset simulation) passed: 320 core cycles checked.

Views
-----

``make views`` wrote the same set as release 1.0 (GDS, LEF, netlist with and without supplies, Liberty for
SS, TT and FF each from a session of its own, SPEF for each corner, ``func`` and ``shift`` SDC), and ``make
views-check`` read each one back and every part passed: netlist, netlist with supplies, both SDC, LEF, the
three Liberty files, the corner order, the three SPEF files (106 unannotated drivers without a load, listed
in the check's folder, as on release 1.0) and the GDS.

The trunk guide lift on this run's global routes
------------------------------------------------

Beside the release run, its own global-route database was routed in full once more (7 threads, 1 h 44 min,
18.9 GB) with the trunk guides lifted to M6 and M7 before detailed routing, by a scratch hook that runs
``flow/route_pre_detail.tcl`` and then the lift of ``runs/closure-02.rst`` (711 guide boxes). It ended with 0
violations. The rules report (``scripts/rules_report.tcl`` on that routed database, with the global-route
SDC)::

    clock trunks: 969 nets, 4963.0 um on M6 and M7, 67 nets with 268.5 um elsewhere; 915 leaf nets
    FAIL 67 clock trunk nets route off M6 and M7 beyond pin access

against 75 nets and 1,271.1 um on the release's own routing of the same global routes. Its timing was not
extracted or read, so the lift stays out of the flow until a run shows that it costs no slack; the rest
off M6 and M7 sits in the stacks between the pins and the trunk, where the rule's reach of 1 um from a pin
is shorter than a stack's cell.
