Release 1.0
===========

The release commit is ce47577 (tag ``v1.0``). This run is ``make signoff`` on a clean clone of that commit
with an empty ``build/`` (a link to an empty folder), started at 07:48:29 UTC and ended at 12:01:00 UTC
(4 h 12 min 30 s by GNU time). Nothing else was built in that folder. The stages ran at the threads that the Makefile
pins: 8, 14 for detailed routing, 8 for the sign-off run. Beside it ran, for part of the time and in
folders of their own, the scratch runs of ``runs/clock-01.rst``, attempt 6 of ``runs/eco-01.rst`` and,
from 11:00, ``.ci/run`` on a clean clone of a later commit.

**Verdict: SIGNOFF FAIL** (22 checks passed; failed: equiv, rtl; open: slack, clocks, electrical; not
applicable: lock, frozen, antenna, rebuilt, levels, faults, record). The block is not signed off. Release 1.0 is the best routed database so far,
handed on with the misses listed below and in ``signoff/pending``. ``signoff run --release`` was not run:
it applies the release bars, under which any open item fails, so it cannot pass on this database.

Changes since run route-06
--------------------------

- The clock-gate clones are legalized before the tree is built, which gives every register its clock again
  (``runs/clock-01.rst``). The clock-pin check after the tree passes: 12,791 clock pins, 0 unconnected.
- The ECO stage is out of the chain (``runs/eco-01.rst``), so the final database is the detailed routing's.

Stages
------

==================================  ==========================================================
Stage                               This run
==================================  ==========================================================
Synthesis                           10.2 min
Floorplan and its checks            8.8 min; 51.06% (53.47% padded); drop 2.32% VDD, 2.08% VSS
                                    with 2 mW a memory; 326 of 406 M6 tracks free in the IQ band
Placement                           28.9 min (global placement 23.1 min); clk_core WNS -37.1 ps
                                    before repair (129 endpoints); identical database to route-06's
Placement report                    41.9 min, most of it a global route for congestion
Clock tree (with its reports)       10.9 min; setup +0.2 ps SS, hold +9.1 ps FF; clk_core
                                    latency up to 300.6 ps, skew 92.5 ps SS (stage report)
Global routing (with its reports)   22.7 min; setup -20.6 ps SS on 26 endpoints, hold +10.0 ps
                                    FF; clk_core skew 143.5 ps SS, 108.5 ps FF (stage report)
Detailed routing                    64.9 min at 14 threads, 19.9 GB; 0 violations, 846,486 um
Final (fill, GDS, reports)          10.3 min; setup -45.9 ps SS on 209 endpoints (TNS
                                    -2.62 ns); hold +10.5 ps SS, +2.3 ps FF
Views, image, rules, checks,        25 min (11:08 to 11:33), each part as below
four-state check, views read-back
Whole sign-off run                  about 28 min at 8 threads (its longest check, rtl, 1,838 s)
==================================  ==========================================================

The final database holds 99,962 standard cells and 18 memories, with 5,993 tap cells (fill not counted).

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``, on the release commit's
``signoff/pending``::

    SIGNOFF FAIL prasiolite_uci (not signed off): 22 passed; failed: equiv, rtl; open: slack, clocks,
    electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- equiv and rtl fail only on their pending rows: "nothing fails under the pending row prasiolite_uci:equiv:
  remove the row", and the same for rtl. Every other item of both passed, so the final netlist matches the
  synthesized netlist and the RTL, with scan held off (40 of 38,925 compare points of rtl rest on 20,000
  random cycles). The rows described route-06's unclocked registers and route-05's unmatched names, both
  gone. The commit after this record removes them.
- slack (open): setup -45.9 ps at SS in func, 209 of 39,689 endpoints, TNS -2.62 ns, worst
  ``u_polar.active[4]/QN`` to ``u_polar.stage4[7][12]/D``. Hold passes at every corner in both modes:
  +14.0 ps at SS, +10.3 ps at TT, +2.3 ps at FF.
- clocks (open): clk_core port skew 88.7 ps at SS against 62.5 ps (80.6 ps TT, 76.9 ps FF), latest
  ``u_polar.write_result[6][10]/CLK``; clk_iq port skew 122.3 ps at SS against 101.7 ps; clock slew
  114.0 ps against 60 ps at 26 of 12,134 clock pins at TT, worst ``u_iq_pipe.iq_out_valid/CLK``.
- electrical (open): data slew over 320 ps at 80 pins at SS, 46 at TT and 56 at FF, worst
  ``_154182_/B1`` at 399.8 ps.
- Passed among others: routing (0 opens, 0 shorts, 0 violations, 846,487 um), drc (0 violations in the 79
  windows of the die's 392 that the deck ran on, 43,811 markers in 18 rules that stock blocks break too),
  lvs (metal traced to the cells' pins: the kit has no LVS deck), ir (1.99% on VDD, 1.77% on VSS), power
  (122.5 mW at TT on the workload), gatesim, bench, coverage (99.7% lines, 99.2% branches), mutants
  (90%, 95% in control logic), crossings, constrained, exceptions, corners, macros.
- lock is not applicable in this run: the clone had no lock folder beside it. CI compares the lock.

``--record`` wrote the run's figures to ``runs/signoff.csv``, committed after this record.

Rules report
------------

``make rules`` on ``6_final.odb`` (``build/flow/reports/asap7/prasiolite_uci/base/rules_report.txt``)::

    Rules report: reserved groups: 129 in the database, 129 by the rules
    Rules report: reserved tracks: 0 of 3698253 boxes in a group
    Rules report: signal layers: 0 signal boxes on M8 or M9
    Rules report: padding: 0 of 30185 cells of 345 padded masters without a free site each side
    Rules report: clock trunks: 267 nets, 4607.0 um on M6 and M7, 45 nets with 886.2 um elsewhere; 903 leaf nets
    Rules report: FAIL 45 clock trunk nets route off M6 and M7 beyond pin access
    Rules report: FAILED, 1 failures

Reserved tracks, signal layers and padding are clean; the clock trunk rule fails.

Project checks
--------------

``make checks`` on the final database with its SPEF (``build/checks/``):

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
check-clock-pins            pass: 12,791 clock pins, 0 unconnected
check-clock-tree            FAIL: clk_core skew 153.7 ps SS (registers 184.8 to 305.6 ps, memories 152.0
                            to 219.4 ps), 117.8 ps FF; insertion 305.6 ps SS and 221.6 ps FF passes; the
                            latest pin is ``u_polar.write_result[6][10]/CLK``
check-vt-mix                pass: SLVT 14.50% of the cells
check-utilization           pass: 51.06% at the floorplan, outline 2:1
check-pins                  pass
check-macros                pass
check-scan                  pass: 16 chains of 758 to 759 flops
check-scan-shift            pass: 12,132 flops in 16 chains shifted through
==========================  ==============================================================================

``make x-check`` (the four-state reset simulation) passed: 320 core cycles checked.

Views
-----

``make views`` wrote, in ``build/flow/views/``: ``prasiolite_uci.gds`` (163 MB), ``prasiolite_uci.lef``,
``prasiolite_uci.v`` and ``prasiolite_uci_pg.v``, ``prasiolite_uci_{ss,tt,ff}.lib`` (each from a session of
its own), ``prasiolite_uci_{ss,tt,ff}.spef`` and ``prasiolite_uci_{func,shift}.sdc``. ``make views-check``
read each one back and every part passed: netlist, netlist with supplies, both SDC, LEF, the three Liberty
files (872 signal pins for 872 ports each, the memory-estimate note present, nominal voltages 0.63, 0.70 and
0.77 V), the corner order of the Liberty delays, the three SPEF files and the GDS.

Comparison with the README
--------------------------

The README's figures before this run came from route-05, signoff-02 and route-06. This run against them:

- Setup -45.9 ps at SS (209 endpoints) against -54.7 ps on signoff-02 (234) and -42.6 ps on route-06's
  routed database before its ECO.
- Hold met at every corner, where signoff-02 missed by 5.5 ps at FF and route-06 by 0.0 ps.
- clk_core skew 153.7 ps at SS by the project script, against 106.6 ps on route-05 and 178.6 ps on
  route-06; insertion 305.6 ps against 284.6 and 342.3 ps.
- Clock trunks off M6 and M7: 45 of 267 nets, 886.2 um, against 53 of 715 nets and 1,253.9 um on route-05
  and 70 of 1,049 nets on route-06's routed database. Why the number of trunk nets that the report counts
  differs this much between route-06 and this run, whose trees differ only by the clones' legalization, is
  not traced.
- rtl and equiv pass on the final database for the first time (on signoff-02, 1,657 registers had no
  partner; on route-06, 22 registers had no clock).
- IR drop 1.99% / 1.77% equals signoff-02's; routing and DRC clean as on signoff-02.

The README now takes its figures from this run.
