Release 1.2
===========

The release commit is 43053ff (tag ``v1.2``). This run is ``make signoff`` on a clean clone of that commit,
started at 22:07:45 UTC and ended at 23:39:08 UTC (1 h 31 min 23 s). The stages ran at the threads that the
Makefile pins: 8, 14 for detailed routing, 8 for the sign-off run. Beside it ran only the small scratch
sessions of ``runs/closure-03.rst`` (2 threads).

**The build folder did not start empty.** It was a copy of the build folder of release attempt A
(``runs/closure-03.rst``: ``make signoff`` on a clean clone of commit afd6591 from an empty build folder,
stopped in its global-route stage) without its global-route results, and the placement report's outputs
and stamp from run release-1.1. The Makefile keeps a stage whose inputs hash as before, and the log shows
``cts: inputs unchanged, 4_cts.odb kept`` and the placement report kept; synthesis, floorplan and placement
were not asked for again, since the clock tree's database existed. Those stages' inputs are the same in
commits 544dea4, afd6591 and 43053ff: attempt A rebuilt them from an empty folder, its placed database is
byte for byte release-1.1's, and its clock tree byte for byte that of scratch run s1. Every stage from
global routing on ran in this run.

**Verdict: SIGNOFF FAIL** (24 checks passed; failed: electrical; open: slack, clocks; not applicable: lock,
frozen, antenna, rebuilt, levels, faults, record). The block is not signed off. ``signoff run --release``
was not run, since any open item fails it.

Against release 1.1 this run gains on setup (-23.0 to -19.2 ps, 51 to 18 endpoints, TNS -0.31 to
-0.14 ns), core clock skew (169.7 to 130.8 ps SS, 138.5 to 98.8 ps FF), insertion delay (355.8 to 312.9 ps
SS, now within 350 ps), clk_core port skew (111.1 to 74.0 ps), clock slew (274.6 to 95.5 ps), IQ clock skew
and the stray trunk wire (1,271.1 to 245.3 um). It loses on hold (FF -2.9 ps on 5 endpoints to -3.4 ps on
2; SS +4.0 to -0.7 ps on one scan input) and on data slew (every pin within 320 ps to 4 pins over, worst
376.1 ps).

Changes since release 1.1
-------------------------

- Register and clock-gate sinks that a memory cuts off from their leaf driver move to a leaf of the same
  clock on their side (commit afd6591, ``flow/clock_sides.tcl``).
- Trunk guides on M2 to M5 are lifted to M6 and M7 before detailed routing (commit afd6591,
  ``flow/route_pre_detail.tcl``).
- The global-route stage repairs once more after its last legalization (commit 43053ff,
  ``flow/route_post_global.tcl``).
- Commit afd6591 also raised the hold margin of the global-route stage to 20 ps, and commit f31b171 took it
  back to 10 ps (``runs/closure-03.rst``).

Stages
------

==================================  ==========================================================
Stage                               This run
==================================  ==========================================================
Synthesis, floorplan, placement,    kept (inputs unchanged; built from an empty folder by
clock tree                          attempt A: 67 clock sinks moved to their side of a memory,
                                    1 clock repeater, 906 balancing buffers)
Global routing (with its reports)   16.7 min; setup +25.3 ps SS, hold +11.6 ps SS and +10.0 ps
                                    FF; clk_core latency up to 354.4 ps, skew 116.8 ps SS and
                                    89.6 ps FF (stage report); slew repair 232 buffers on 133
                                    nets; setup repair to +25.2 ps, 480 hold buffers, -2.3 ps
                                    after the legalization; the second repair (41 Vt swaps, 1
                                    hold buffer, 40 s) took it back to +25.3 ps
Detailed routing                    34.1 min at 14 threads, 20.2 GB; 0 violations; 755 trunk
                                    guides lifted
Final (fill, GDS, reports)          about 5.5 min; setup -19.2 ps SS on 18 endpoints (TNS
                                    -0.14 ns); hold +5.2 ps SS, -3.4 ps FF on 1 endpoint;
                                    clk_core latency up to 344.2 ps SS, skew 130.9 ps SS and
                                    98.3 ps FF (flow report)
Views, routed picture               about 5 min (23:06 to 23:11)
Placement report                    kept (inputs unchanged since release 1.1)
Rules, checks, four-state check,    about 6 min (23:12 to 23:18)
views read-back
Whole sign-off run                  about 21 min at 8 threads (its longest check, rtl, 1,252 s)
==================================  ==========================================================

Detailed routing took half as long as release 1.1's (61.2 min) at the same threads with no other large run
beside it; the cause was not traced. The final database holds 101,141 standard cells and 18 memories
(sign-off's placement figure), 53.63% utilization.

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``, on the release commit's
``signoff/pending`` (which still held release 1.1's rows)::

    SIGNOFF FAIL prasiolite_uci (not signed off): 24 passed; failed: electrical; open: slack, clocks; not
    applicable: lock, frozen, antenna, rebuilt, levels, faults, record

- slack (open): setup -19.2 ps at SS in func, 18 of 39,689 endpoints (TNS -0.14 ns), worst
  ``u_polar.u_llr_mem_7.u_macro/rdata_out[19]`` to ``u_polar.stage4[7][13]/D``, whose AO22 after the memory
  buffer takes 176 ps on the read data wire; shift meets setup. Hold -0.7 ps at SS on one endpoint,
  ``scan_in[7]`` to ``u_rate_recovery.gen_lane_queue[1].u_lane.index[3]/SI``, in func and shift; hold
  -3.4 ps at FF on 2 endpoints in func and shift (TNS -6.3 ps), worst
  ``u_rate_recovery.gen_buffer[3].u_buffer.s5_sum[3]/QN`` to ``u_polar.stage8[2][22]/SI`` (a scan hop, the
  capture clock 26 ps after the launch clock), the other ``scan_in[11]`` to
  ``u_rm_decoder.gen_word[0].stored[48]/SI`` (-2.9 ps).
- clocks (open): clk_core port skew 74.0 ps at SS against 62.5 ps (99 of 9,693 port registers over) and
  65.4 ps at TT (15 over), latest ``u_polar.stage4[3][29]/CLK``; it passes at FF. Clock slew 95.5 ps against
  60 ps at 30 of 12,134 clock pins at TT in func and shift, worst ``u_polar.write_result[4][29]/CLK``, one
  of the three registers that the sides step moved 48 um to the leaf of clone 9; it sits in the pin channel
  between ``u_llr_mem_6`` and ``u_llr_mem_7``. clk_iq port skew and the IQ
  clock slew pass.
- electrical (failed): data slew at SS over 320 ps at 4 pins in func and shift, worst ``hold24433/A``
  (376.1 ps) and ``_099739_/A1`` (373.0 ps), both on net ``_002481_``: ``u_polar.stage4[4][30]`` (an
  SDFHx1 west of ``u_llr_mem_4``) drives a hold buffer in the pin channel east of the memory and a gate
  24 um further north. Capacitance and fanout pass.
- Passed among others: routing (0 opens, 0 shorts, 0 violations, 848,533 um, 1,263,221 vias), drc (258
  rules run, 0 violations; 43,939 markers in the 19 rules that stock blocks break too), lvs (metal traced to
  the cells' pins: the kit has no LVS deck), ir (1.99% on VDD, 1.77% on VSS), power (123.2 mW at TT on the
  workload), rtl and equiv (every register's clock and reset, every output and macro input proved equal;
  rtl proved 12,053 of 12,093 next states and found no difference in 64 random runs), gatesim, bench,
  coverage (99.7% lines, 99.2% branches), mutants (90%, 95% in control logic; survivors 9, 19, 21 and 97
  as before, argued in ``runs/mutants-02.rst`` and ``runs/rtl-freeze.rst``), crossings, constrained,
  exceptions, corners, macros, grid, parasitics, sdc, placement.
- lock is not applicable in this run: the clone had no lock folder beside it. CI compares the lock.

``--record`` wrote the run's figures to ``runs/signoff.csv``, committed with this record.

Rules report
------------

``make rules`` on ``6_final.odb``::

    Rules report: clock trunks: 973 nets, 4832.5 um on M6 and M7, 66 nets with 245.3 um elsewhere; 916 leaf nets
    Rules report: FAIL 66 clock trunk nets route off M6 and M7 beyond pin access
    Rules report: FAILED, 1 failures

Reserved tracks, signal layers and padding are clean; the clock trunk rule fails. The stray trunk wire is
short jogs below M6 (the longest listed, 5.6 um on M5 in ``clknet_3_4_0_clk_apb_regs``).

Project checks
--------------

``make checks`` on the final database with its SPEF (``build/checks/``):

==========================  ==============================================================================
Check                       Result
==========================  ==============================================================================
check-clock-pins            pass: 12,791 clock pins, 0 unconnected
check-clock-tree            FAIL: clk_core skew 130.8 ps SS (registers 200.6 to 312.9 ps, memories 182.2
                            to 221.9 ps), 98.8 ps FF (registers 135.0 to 220.9 ps, memories 122.1 to
                            151.9 ps); insertion 312.9 ps SS and 220.9 ps FF pass (limit 350 ps); the
                            latest pin is ``u_polar.stage4[3][29]/CLK``
check-vt-mix                pass: SLVT 15.10% of the cells
check-utilization           pass: 51.06% at the floorplan, 53.63% final, outline 2:1
check-pins                  pass
check-macros                pass
check-scan                  pass: 16 chains of 758 to 759 flops, 2 domain changes
check-scan-shift            pass: 12,132 flops in 16 chains shifted through
==========================  ==============================================================================

``make x-check`` (the four-state reset simulation) passed: 320 core cycles checked.

Views
-----

``make views`` wrote the same set as releases 1.0 and 1.1 (GDS, LEF, netlist with and without supplies,
Liberty for SS, TT and FF each from a session of its own, SPEF for each corner, ``func`` and ``shift`` SDC),
and ``make views-check`` read each one back and every part passed: netlist, netlist with supplies, both SDC,
LEF, the three Liberty files, the corner order, the three SPEF files (106 unannotated drivers without a
load, listed in the check's folder, as before) and the GDS.

What is left, and why
---------------------

The misses that remain sit at the memories. Signal nets from the pin channels between the memories to the
logic beyond them run long: 1,184 nets on attempt B's global routes had a sink that a memory separates from
the driver (``runs/closure-03.rst``), the memories block M1 to M4, and M6 over the south row carries the IQ
band, so those routes also change between global and detailed routing. The worst setup path is a read data
wire of about 90 um from the pin channel of ``u_llr_mem_7`` (memory buffer at (196.4, 4.6) um) to
``_118917_`` at (138.9, 39.7) um; the data slew net runs across ``u_llr_mem_4``; the worst hold path at FF
runs from (122.4, 79.4) um across ``u_rate_recovery.u_softbit_mem_3`` to (138.3, 78.8) um. The latest clock
pin, ``u_polar.stage4[3][29]``, sits at the north-west corner of ``u_llr_mem_4``, and the worst clock slew
pin, ``u_polar.write_result[4][29]``, in the pin channel between ``u_llr_mem_6`` and ``u_llr_mem_7``. The
next attempt is in the floorplan: the pin channels of the south row and the layer of the IQ band. The ECO
stage stays out of the chain (``runs/eco-01.rst``).
