Release 1.7
===========

The release commit is 170007d (tag ``v1.7``, branch ``release-1.7``, merged into main). It holds the RTL
change of 502c9fe (``ue_done`` raised in the cycle of a UE's last acceptance), the route-stage fix of
d354454 and the two ECO sessions of 92dcf3f and 170007d. This run is ``make signoff`` on a clean clone with
an empty build folder (a link to a new folder under ``/var/cache``; only the ``py3gpp`` virtual environment
was made in it first, as ``.ci/run`` makes it), run four times in the same build folder as the commits
came:

=====================  ==========  ==================================================================
Invocation             Commit      What it ran
=====================  ==========  ==================================================================
22:24:23, 2026-12-23   502c9fe     synthesis to global routing; the first trunk session stopped:
                                   ``[ERROR DRT-0222] Pin clkbuf_0_clk_core_regs/Y is not visited by
                                   any guide``
23:55:04               d354454     route stage from its start (the other stages kept by their hashes)
                                   to the end; sign-off stopped by hand at its ``electrical`` group,
                                   which failed on one pin (below), and the clock check had failed
01:34:06, 2026-12-24   92dcf3f     ECO stage, stopped after its skew session to add the slew step
01:37:30               170007d     ECO stage to the end, with the whole sign-off run
=====================  ==========  ==================================================================

Every stage of the layout ran in this build folder from an empty start. A stage that the later commits do
not touch kept its first result, as the flow's content hashes decide: synthesis, floorplan, placement,
clock tree and global routing come from the first invocation, detailed routing from the second. The stages
ran at the threads that the Makefile pins: 8, 14 for the trunk sessions and detailed routing, 8 for the
sign-off run.

Commit 6672d88 on main, after this release, ends the resize step with ``global_connect`` (the supply check
in CI found 70 open supply pins on the placed database of the 35 buffers that ``repair_design`` adds). It
was not part of this run, whose placed database still has those pins open; the clock-tree stage connects
them itself (``flow/cts_pre.tcl``). A scratch detailed placement of this run's resized database with the
connections made gave a DEF byte for byte equal to this run's detailed placement with the same connections
made, so the layout is the one that the flow builds with the hook.

Stages
------

==================================  ==========================================================
Stage                               This run
==================================  ==========================================================
Synthesis                           to 22:30:35, 95,599 cells before placement
Floorplan                           to 22:36:22
Placement                           to 22:54:09
Clock tree                          to 23:04:23; setup +0.1 ps SS in the stage report
Global routing (with its reports)   to 23:30:26; setup +24.7 ps, hold +8.4 ps; clk_core skew
                                    75.1 ps SS and 57.9 ps FF (stage report)
Route: first trunk session          M2 to M5 blocked outside 1,767 windows (10,304, 7,190,
                                    10,304 and 7,190 blockages); 854, 114 and 85 violations in
                                    its three iterations; 758 trunk nets
Route: second trunk session         9 nets with 10.4 um below M6 rerouted; 0 left
Route: detailed routing             40.2 min, to 00:50:30; 0 violations, 836,380 um, 1,214,949
                                    vias; peak 19.9 GB
ECO: clock skew session             clkbuf_memory_9 to RVT, clkdelay_11022085 to LVT: core
                                    clock skew 84.8 to 75.8 ps at SS as the project check times it
ECO: timing and slew                setup -25.8 ps on 20 endpoints and hold -5.2 ps at FF before;
                                    106 cells to SLVT, 13 one step slower, 2 slew drivers to SLVT;
                                    setup +7.4 ps SS, hold +2.3 ps FF and +20.1 ps SS after
Final (fill, GDS, reports)          to about 01:43
Views, routed picture, rules,       to about 02:08
checks, four-state check, views
read-back
Whole sign-off run                  to 02:21:19, at 8 threads
==================================  ==========================================================

The second invocation's sign-off run had reached ``electrical`` when it was stopped: ``fail slew/func/SS:
1 pins over; worst u_iq_pipe.iq_out_data[39]/D 0.3233 ns (at most 0.32)``, at the end of a 172 um wire from
``place19413`` (BUFx3, LVT). The ECO's slew step took that driver and ``place17637`` (312.1 ps at
``_157711_/A2``) to SLVT. Its clock check had failed on 84.8 ps of skew at SS, the earliest memory
(``u_path_mem_0``, 192.3 ps) 4.8 ps too early for the latest register (277.1 ps); the skew session fixed it.

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``::

    SIGNOFF PASS prasiolite_uci: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack: setup +7.4 ps at SS and hold +2.3 ps at FF (the figures ``setup_slack_ns`` 0.007425 and
  ``hold_slack_ns`` 0.002253).
- clocks: clk_core port skew 37.6 ps at SS (at most 62.5 ps); clock slew 59.19 ps (at most 60 ps), worst
  ``u_polar.trace_write/CLK``; clk_iq and clk_apb pass.
- electrical: no pin over 320 ps at any corner, worst 305.9 ps at SS at ``u_iq_pipe.iq_out_data[39]/D``;
  capacitance passes.
- Among the others: routing (0 violations, 836,381 um), drc (258 rules run, no violation), lvs (metal traced
  to the cells' pins), ir (1.99% on VDD, 1.77% on VSS), power (122.6 mW at TT on the workload), rtl and
  equiv, gatesim, bench (4,928 cycles for a 1,024-bit code word), coverage (99.6% lines, 99.1% branches),
  mutants (90%, 95% in control logic, the survivors of run mutants-02 and 9 of the RTL freeze), size
  (85,494 cells without buffers and ties; 94,478 after synthesis).
- lock is not applicable in this run: the clone had no lock folder beside it. CI compares the lock.

``--record`` wrote the run's figures to ``runs/signoff.csv``, committed with this record. The clock slew is
0.8 ps inside its limit (release 1.6: 50.75 ps); it was not traced in this session.

Rules report
------------

``make rules`` on ``6_final.odb``::

    Rules report: reserved groups: 129 in the database, 129 by the rule, 129 matching
    Rules report: reserved tracks: 0 of 3580670 boxes in a group
    Rules report: signal layers: 0 signal boxes on M8 or M9
    Rules report: padding: 0 of 29379 cells of 345 padded masters without a free site each side
    Rules report: clock net with its driver alone, nothing to route: clknet_0_clk_core_regs
    Rules report: trunk wire off M6 and M7: clknet_1_0_0_clk_iq M5 0.57 um
    Rules report: trunk wire off M6 and M7: clknet_3_4__leaf_clk_core_regs M5 0.15 um
    Rules report: clock trunks: 758 nets, 5189.4 um on M6 and M7, 2 nets with 2.1 um elsewhere; 917 leaf nets
    Rules report: FAIL 2 clock trunk nets route off M6 and M7 beyond pin access

The reserved groups are now compared box by box with the rule built from the track grids, and match.
The trunk sessions left no stray trunk wire; both pieces came from the full detailed routing, as the 0.18 um
piece of release 1.6 did. The side moves of the clock tree re-drive the two level-1 buffers of the register
tree of clk_core from the main tree on this netlist, which leaves ``clkbuf_0_clk_core_regs`` (and the
``clkbuf_regs_1_`` before it) driving nothing. They are not removed.

Project checks
--------------

``make checks`` on the final database with its SPEF passed, every check:

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
check-clock-tree            clk_core skew 75.8 ps SS (registers 209.6 to 277.1 ps, memories 201.3 to
                            232.4 ps) and 56.8 ps FF; insertion 277.1 ps SS and 191.6 ps FF (limit 350 ps)
check-vt-mix                SLVT 15.72% of the cells
check-utilization           50.51% at the floorplan, outline 2:1
check-scan                  12,130 flops in 16 chains of 758 to 759
check-clock-pins,           pass
check-pins, check-macros,
check-scan-shift
==========================  ==============================================================================

``make x-check`` passed (320 core cycles). The supply check of commit 5d27744 came after the release
commit; run with the script of main
(``scripts/check_supply.tcl``) on this run's final database it passed (524,370 supply pins, 0 open), and on
this run's resized placement it failed on the 70 open pins that commit 6672d88 connects (76 problems
listed, counting pins that are not special), as expected.

Views
-----

``make views`` wrote the same set as the earlier releases, and ``make views-check`` read each one back:
the netlists with and without supplies, both SDC, LEF, the three Liberty files, the corner order, the three
SPEF files and the GDS passed (13 of 13).

What is left
------------

The rules report's clock trunk rule: 2 trunk nets leave M6 and M7 for 2.1 um, so the block is not done by
the requirements' bar. Margins stay thin: setup +7.4 ps and hold +2.3 ps at the corners where they bind.
