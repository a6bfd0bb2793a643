Hold closed with the port reference read on the global routes; clock slew missed, not a release
================================================================================================

This run is ``make signoff`` on a clean clone of commit 4acb792. Its global-route stage reads the
constraints again before the second repair, so that the port budgets count from the mean clock arrival on
the global routes, and repairs the paths from the input ports to 15 ps more hold than the stage's 10 ps
(``runs/closure-08.rst`` gives the cause). It started at 23:39 UTC and the sign-off run ended at about
01:50. During the run the clone was moved to commit 3392831, which changes only records and the pending
list (the hold row taken out, once the ECO stage had met hold), before the sign-off run read that list.

The build folder was a copy of run closure-07's. Synthesis to the clock tree and the placement report were
kept, since their inputs are the same; every stage from global routing on ran again, at the threads that
the Makefile pins. Scratch run cts-z2 (below) shared the machine from 23:45, so the stage times are longer
than alone.

Result
------

====================================  ==============================  ==============================
Figure                                closure-08                      closure-09
====================================  ==============================  ==============================
Second repair, global routes          192 hold buffers; hold +9.6     498 hold buffers; hold +9.5 ps,
                                      ps, ports at least +14.8 ps     ports at least +15.4 ps; setup
                                                                      +24.4 ps
Detailed routing                      about 42 min, 0 violations,     50 min with its trunk pass,
                                      845,124 um                      0 violations, 847,000 um
Before the ECO                        setup -18.4 ps SS (4), hold     setup -14.5 ps SS (2), hold
                                      -4.0 ps FF (1)                  +0.6 ps FF
ECO swaps                             51 to SLVT, 3 slower            17 to SLVT, 2 slower
Setup, sign-off, SS                   +3.4 ps                         +3.0 ps
Hold, sign-off, FF                    -0.675 ps, ``scan_in[11]``      +2.25 ps (met)
Clock slew, sign-off, TT              passed                          61.5 ps at 7 pins (at most 60)
Clock tree (project script)           76.6 ps SS, 52.9 ps FF skew     76.5 ps SS, 51.8 ps FF skew;
                                                                      267.4 ps insertion SS
Clock trunk wire off M6 and M7        34 nets, 44.1 um                34 nets, 40.5 um
Sign-off                              SIGNOFF OPEN (slack, pending)   SIGNOFF FAIL (clocks)
====================================  ==============================  ==============================

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``::

    PASS  slack        36 of 36 items passed, 589 s
    FAIL  clocks       20 of 22 items passed, 1490 s
            fail slew/func/TT: 61.525 ps (at most 60), u_polar.stage8[0][34]/CLK; 7 of 12134 pins over
            fail slew/shift/TT: 61.525 ps (at most 60), u_polar.stage8[0][34]/CLK; 7 of 12134 pins over
    SIGNOFF FAIL prasiolite_uci (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Hold is met at every corner and mode: +2.25 ps at FF and +16.4 ps at SS. The flow's final report now reads
the same hold as the ECO stage and sign-off (+2.3 ps at FF), since the constraints that the global-route
stage writes carry the mean-arrival reference of the global routes; in run closure-08 it read +2.4 ps where
sign-off read -0.675 ps. ``make checks``, ``make x-check`` (320 core cycles) and ``make views-check``
(13 views) passed. The rules report failed on the clock trunk layers alone, as before.

The clock slew miss
-------------------

The seven pins hang on two clock-gate clones of the tree stage, which drive their registers without a
leaf buffer: ``_173449__clone5`` (ICGx4, 17 loads over 19 by 21 um) at 61.5 ps and
``u_polar.u_gate_result.u_icg_clone9`` (ICGx4, 22 loads) at 60.6 ps. A scratch session on the final
database read the same figures at TT and 76.1 and 78.1 ps at SS. Release 1.4 read 57.1 ps on the first of
these nets and runs closure-07 and closure-08 passed, so the margin was small and this run's detailed
routes of the net went over it. The ICG is SLVT already, so the threshold-voltage ECO has no move, and a
larger clock gate is one site wider, which the ECO cannot place without routing again. Commit bb0f4dd
upsizes, in the global-route stage, every clock gate (ICGx4 to ICGx5) and leaf buffer (BUFx12 to BUFx16f)
whose register clock pins read over 65 ps at SS on the global routes.

Run cts-z2: delay chains back and forth over 3 um
-------------------------------------------------

Scratch run cts-z2 (commit f84fdfc on a branch, not in the flow) lays each balancing chain back and forth
over one 3 um hop from its driver, towards its registers, so that no trunk net joins two neighbouring
clock cells. The tree stage balanced as before (881 delay buffers against 899, leaves from 295.5 to
345.5 ps, clk_core skew 77.5 ps SS and 55.4 ps FF on its estimates), but on the global routes the skew
rose to 80.1 ps SS and 63.4 ps FF, against 72.5 and 47.2 ps in the flow, and only 3 late leaves lost a
buffer, against 23. The hops add wire and vias to M6 on each chain net, which the tree stage's M5 estimate
does not see. Routed in full (0 violations, 848,719 um), its database read worse in the rules report:
56 trunk nets with 145.6 um off M6 and M7, against 34 nets and 40.5 um, since the router still joined many
3 um hops on M2 to M5 (``clknet_1_0_0_clk_core_regs`` 4.43 um on M3, ``_090008_`` 2.84 um on M3). The
branch was dropped; its ECO and later stages were not run.

Not done
--------

- ``signoff run --release`` was not run.
- The clone's ``--record`` wrote its figures to its own ``runs/signoff.csv``; the committed one is
  unchanged.
