Release 1.1
===========

The release commit is 544dea4 (tag ``v1.1``). This run is ``make signoff`` on a clean clone of that commit
with an empty ``build/`` (a link to an empty folder), started at 14:28:49 UTC and ended at END_TIME UTC.
Nothing else was built in that folder. The stages ran at the threads that the Makefile pins: 8, 14 for
detailed routing, 8 for the sign-off run. Beside it ran, in folders of their own, the scratch runs of
``runs/closure-02.rst`` (global routing and clock-only routing probes, 3 to 7 threads) and, from 16:55, a
detailed routing of this run's global-route database with lifted trunk guides (7 threads).

VERDICT_PARAGRAPH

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
Placement report                    PLACE_REPORT_TIME
Rules, checks, four-state check,    RULES_TIME
views read-back
Whole sign-off run                  SIGNOFF_TIME
==================================  ==========================================================

SIGNOFF_SECTION
