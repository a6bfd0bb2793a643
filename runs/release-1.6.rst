Release 1.6
===========

The release commit is 061d789 (tag ``v1.6``). This run is ``make signoff`` on a clean clone of 061d789 with an
empty build folder (a link to a new folder under ``/var/cache``; only the ``py3gpp`` virtual environment was
made in it first, as ``.ci/run`` makes it). It started at 09:31:50 UTC on 2026-12-23 and ended at 12:28:24
(2 h 56 min 34 s). The stages ran at the threads that the Makefile pins: 8, 14 for the trunk sessions and
detailed routing, 8 for the sign-off run. Beside it ran the last 1 h 27 min of run closure-11 (the same flow
on commit 768d5d3, to 10:58), and ``.ci/run`` on a clean clone of 061d789 from 11:18 to 11:45 (passed,
1,578 s). Every stage ran in this run, from synthesis on.

**Verdict: SIGNOFF PASS** (27 checks passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults, record). ``make signoff`` itself exits with an error, because the rules report still fails on the
clock trunk layers, now with 2 nets and 1.9 um (release 1.5: 34 nets, 40.1 um), so the block is not done by
the requirements' bar. ``signoff run --release`` was not run, since the pending list holds that row and the
release bars allow nothing open.

Changes since release 1.5
-------------------------

- The route stage routes the clock trunks in a session of their own with M2 to M5 blocked outside a window
  round each trunk pin, since the detailed router reads a session's blockages once, at its first call
  (commit 768d5d3, ``runs/closure-11.rst``).
- A second trunk session reroutes the trunk nets that still leave M6 and M7, each with M2 to M5 blocked
  round it outside its own pin windows (commit 061d789, ``runs/closure-11.rst``).

Synthesis, floorplan, placement, clock tree and global routing have the same inputs as in release 1.5: the
clock-tree and global-route databases of this run are byte for byte those of run closure-11 (SHA-1
``1bc7a02ee7e5...`` and ``1338b6dc9103...``), and the clock-tree database is the one of release 1.5's build.

Stages
------

==================================  ==========================================================
Stage                               This run
==================================  ==========================================================
Synthesis                           to 09:38:03
Floorplan                           to 09:43:07
Placement                           to 09:58:14
Clock tree                          to 10:07:44
Global routing (with its reports)   to 10:28:48; setup +24.4 ps, hold +9.5 ps; clk_core skew
                                    72.5 ps SS and 47.2 ps FF (stage report)
Route: first trunk session          to 10:38:37; M2 to M5 blocked outside 2,213 windows
                                    (10,788, 7,938, 10,788 and 7,938 blockages); 862, 116 and
                                    62 violations in its three iterations; 10 trunk nets,
                                    10.5 um below M6 beyond pin access
Route: second trunk session         to 10:45:43; 10 nets rerouted; 1 net, 1.4 um left
Route: detailed routing             36.8 min to 11:22:31; 0 violations, 847,008 um,
                                    1,223,852 vias; peak 19.7 GB
ECO                                 to 11:25:48; setup -16.8 ps on 8 endpoints and hold +1.1 ps
                                    at FF before; 68 cells to SLVT and 1 one step slower;
                                    setup +2.1 ps SS, hold +2.1 ps FF and +17.2 ps SS after
Final (fill, GDS, reports)          to 11:32:25
Views, routed picture, rules,       to about 12:02 (the place report, with its congestion route,
checks, four-state check, views     to 12:02:12)
read-back
Whole sign-off run                  to 12:28:24, at 8 threads
==================================  ==========================================================

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``::

    SIGNOFF PASS prasiolite_uci: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: setup +2.1 ps at SS in func, worst ``u_polar.active[3]/QN`` to ``u_polar.stage4[4][1]/D``; hold
  +2.1 ps at FF in func and shift, worst ``u_polar.issue_high/QN`` to ``u_polar.sb_pipe_high[0]/D``; hold
  +17.2 ps at SS; shift setup +2.14 ns.
- clocks: clk_core port skew 31.9 ps at SS (at most 62.5 ps); clock slew 50.75 ps at TT (at most 60 ps),
  worst ``u_polar.sb_high[43]/CLK``; clk_iq and clk_apb pass.
- electrical: no pin over 320 ps at any corner, worst 294.4 ps at FF (``_092900_/A``); capacitance passes;
  every port has a buffer.
- Among the others: routing (0 opens, 0 shorts, 0 violations, 847,009 um, 1,223,852 vias), drc (258 rules
  run, 0 violations; 42,644 markers in the rules that stock blocks break too), lvs (metal traced to the
  cells' pins: the kit has no LVS deck), ir (1.99% on VDD, 1.77% on VSS), power (123.3 mW at TT on the
  workload), rtl and equiv, gatesim, bench (4,928 cycles for a 1,024-bit code word), coverage (99.7% lines,
  99.2% branches), mutants (90%, 95% in control logic), crossings, constrained, exceptions, corners,
  macros, grid, parasitics, sdc, placement (101,429 cells), goals.
- lock is not applicable in this run: the clone had no lock folder beside it. CI compares the lock.

``--record`` wrote the run's figures to ``runs/signoff.csv``, committed with this record.

Rules report
------------

``make rules`` on ``6_final.odb``::

    Rules report: reserved tracks: 0 of 3606744 boxes in a group
    Rules report: padding: 0 of 30186 cells of 345 padded masters without a free site each side
    Rules report: trunk wire off M6 and M7: clknet_1_0_0_clk_iq M4 0.18 um
    Rules report: trunk wire off M6 and M7: clkdelay_net_68019812 M3 1.37 um
    Rules report: clock trunks: 943 nets, 5350.7 um on M6 and M7, 2 nets with 1.9 um elsewhere; 917 leaf nets
    Rules report: FAIL 2 clock trunk nets route off M6 and M7 beyond pin access

Reserved tracks, signal layers and padding are clean. Of the two nets, ``clkdelay_net_68019812`` is the one
that the second trunk session left (two delay buffers 1.35 um apart, one over the other, joined by one M3
wire of 1.37 um, ``runs/closure-11.rst``); ``clknet_1_0_0_clk_iq`` was routed clean by the trunk sessions and
got a 0.18 um piece on M4 from the full detailed routing, in this run as in run closure-11.

Project checks
--------------

``make checks`` on the final database with its SPEF (``build/checks/``):

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
check-clock-pins            pass
check-clock-tree            pass: clk_core skew 76.7 ps SS (registers 198.7 to 267.7 ps, memories 191.0 to
                            224.3 ps) and 53.0 ps FF (registers 133.2 to 183.2 ps, memories 130.1 to
                            151.1 ps); insertion 267.7 ps SS and 183.2 ps FF (limit 350 ps)
check-vt-mix                pass: SLVT 15.19% of the cells
check-utilization           pass: 51.06% at the floorplan, 53.68% final, outline 2:1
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

The rules report's clock trunk rule: 2 trunk nets leave M6 and M7 for 1.9 um. The requirements count the
block done when sign-off passes with the rules in force and that report is clean, so the block is not done.
Margins stay thin: setup +2.1 ps and hold +2.1 ps at the corners where they bind, since the ECO aims at 2 ps
of slack.
