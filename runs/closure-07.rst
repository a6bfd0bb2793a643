Clock trunk layers: make signoff with the trunks routed first (commit c01d639), not a release
=============================================================================================

This run is ``make signoff`` on a clean clone of commit c01d639, which routes the clock trunks alone before
the rest with guides on M6 and M7 over their pins (``runs/closure-06.rst``). It started at 18:53 UTC and the
sign-off run ended at about 20:45. It is not a release: sign-off found a hold miss of 0.5 ps at FF, and the
rules report still fails on the clock trunk layers. Release 1.4 (tag ``v1.4``) stays the release.

**The build folder did not start empty.** It was a copy of run closure-06's build folder, which had built
synthesis to global routing from an empty folder on commit e542d34; the Makefile kept those stages, whose
inputs are the same in e542d34 and c01d639, and ran the placement report and every stage from detailed
routing on. The stages ran at the threads that the Makefile pins: 14 for detailed routing, 8 for the rest.
Small scratch sessions (2 threads) ran beside it from 19:45 to read the hold miss.

Result
------

Against release 1.4:

====================================  ==============================  ==============================
Figure                                release-1.4                     closure-07
====================================  ==============================  ==============================
Clock trunk wire off M6 and M7        65 of 943 nets, 285.1 um        34 of 943 nets, 40.5 um
Detailed routing                      31.7 min, 0 violations          38.7 min, 0 violations
Wire                                  849,331 um                      845,283 um (router's figure)
Setup before the ECO, SS              -35.3 ps, 21 endpoints          -16.7 ps, 4 endpoints
Hold before the ECO, FF               +0.6 ps                         -3.0 ps, 1 endpoint
ECO swaps                             159 to SLVT, 3 slower           27 to SLVT, 7 slower
Setup after the ECO, SS               +2.1 ps                         +2.8 ps
Hold after the ECO, FF                +1.4 ps                         -0.5 ps, 1 endpoint (sign-off
                                                                      reads -0.528 ps)
Clock tree (project script)           75.8 ps SS, 49.9 ps FF skew;    77.6 ps SS, 53.8 ps FF skew;
                                      272.8 ps insertion SS           268.5 ps insertion SS
SLVT share                            15.34%                          15.21%
Sign-off                              SIGNOFF PASS                    SIGNOFF FAIL (slack only)
====================================  ==============================  ==============================

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``::

    SIGNOFF FAIL prasiolite_uci (not signed off): 26 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed as on release 1.4, among them routing, drc (79 of the die's 392 windows; the
markers of the 18 rules that stock blocks break too not judged), clocks, electrical, ir, power, rtl,
equiv, gatesim and mutants. ``make checks`` passed (clock tree 77.6 ps skew at SS against 80 ps), as did
``make x-check`` (320 core cycles) and ``make views-check`` (13 views).

Rules report
------------

``make rules`` on ``6_final.odb``::

    Rules report: clock trunks: 943 nets, 5014.9 um on M6 and M7, 34 nets with 40.5 um elsewhere; 917 leaf nets
    Rules report: FAIL 34 clock trunk nets route off M6 and M7 beyond pin access

Reserved tracks (0 of 3,590,553 boxes in a group), signal layers and padding (0 of 30,186 cells) are clean.
The 34 nets are within one net and 2 um of what the trunk pass of scratch run d5 left on an empty floor
(33 nets, 38.8 um), so the full detailed routing hardly moved the trunks, and the remaining causes are
those that run closure-06 lists: short trunk nets between neighbouring cells (a clock gate's output to the
first delay buffer, one delay buffer to the next) joined on M2 or M3 in one piece of 1.0 to 1.7 um between
two pins, pins under a reserved M6 group that rise on M5 past it, pins beside an M5 power strap, and a few
short M5 dips in M6 runs.

The hold miss
-------------

Sign-off's ``slack`` check fails in ``func`` and ``shift`` at FF: ``scan_in[5]`` to
``u_rate_recovery.bank[199]/SI``, -0.528 ps, 1 of 37,095 endpoints. The path is the input port, a hold
buffer (``hold21567``, BUFx2 RVT) and the port's scan buffer (BUFx2 RVT) into the flop. Its data cells are
at the slowest threshold voltage already, so the ECO, which only swaps threshold voltages, has no move left.
A scratch session on the ECO's database swapped the capture flop (SDFHx1, LVT) to RVT and to SLVT: the
slack went to -1.03 ps and -1.66 ps, so that is no fix either. The capture clock reaches the flop at
174.4 ps at FF through a clock-gate clone and a delay buffer; the trunk routing changed the clock wiring,
and with it this path's slack, from the global-route estimate that the hold repair worked on (10 ps margin).
A hold buffer on the routed database needs new routing, which run eco-01 found to cost more than it gained;
a larger hold margin for this input in the global-route stage was not tried.

The pending list's new hold row was read once against this run's database: ``signoff run --only slack``
with its own ``--out`` gave ``OPEN slack`` for both failing items and ``SIGNOFF PARTIAL`` (20:43 to
20:50).

A larger hold margin, stopped
-----------------------------

One attempt at the miss was started at 20:50 in the same clone, from global routing on: the global-route
stage's second repair aimed hold at 15 ps instead of the stage's 10 ps (``HOLD_SLACK_MARGIN`` raised by
5 ps around that one ``repair_timing`` call in ``flow/route_post_global.tcl``). The first repair of the stage
had found 342 endpoints under its 10 ps; the second found 2,739 under 15 ps and buffered them one by one:
after 2,560 iterations it had inserted 2,296 buffers (+0.9% area) with the worst hold held at 10.4 ps on
``u_iq_pipe.stage1_data[7]/SI``. It was stopped at 21:27, before detailed routing, as a change of the whole
design for one path that was not converging. The change did not go into the flow. A fix that works on the
one path (a delay cell on ``scan_in[5]``'s net in the global-route stage, or a margin on the scan input
ports only) was not tried.

Not done
--------

- No fix of the hold miss ran to the end.
- ``signoff run --release`` was not run; the views were written and read back by ``make views-check``
  (13 passed), but none of them is a release view.
- The clone's ``--record`` wrote its figures to its own ``runs/signoff.csv``; the committed one stays
  release 1.4's.

The routed picture of this run, drawn by ``make routed-image``, is ``runs/closure-07-routed.png``; the
README's picture stays release 1.4's.
