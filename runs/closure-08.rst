Hold at the input ports: 10 ps of extra margin in the global-route repair, not a release
=========================================================================================

This run is ``make signoff`` on a clean clone of commit 4026bd2, whose global-route stage lowers every
input port's minimum input delay by 10 ps for its second repair and sets it back after, so that the paths
from the ports repair to 20 ps of hold instead of the stage's 10 ps. The aim was the hold miss of run
closure-07 (``scan_in[5]`` to ``u_rate_recovery.bank[199]/SI``, -0.528 ps at FF). It started at 22:38 UTC
and the sign-off run ended at about 00:25.

The build folder was a copy of run closure-07's. Synthesis to the clock tree and the placement report were
kept, since their inputs are the same; global routing and every later stage ran again, at the threads that
the Makefile pins (14 for detailed routing, 8 for the rest). From 23:09 a scratch clock-tree stage ran
beside it (run cts-z1, below).

Why the margin went to the ports only
-------------------------------------

Read on closure-07's final database with its SPEF, the paths from the input ports sat closest to the hold
limit at FF: 17 ports had less than 5 ps and 94 less than 10 ps. Scratch session ``sdctest`` showed that
OpenSTA merges a second minimum input delay given with ``-add_delay`` by keeping the smaller one, so the
stage sets the lowered value with ``-add_delay`` and the first value back without it; the session read
``scan_in[5]``'s hold as 14.83, 4.83 and again 14.83 ps.

Result
------

====================================  ==============================  ==============================
Figure                                closure-07                      closure-08
====================================  ==============================  ==============================
Second repair, global routes          (10 ps margin)                  192 hold buffers; hold +9.6 ps,
                                                                      ports at least +14.8 ps
Detailed routing                      38.7 min, 0 violations          about 42 min, 0 violations,
                                                                      845,124 um
Setup before the ECO, SS              -16.7 ps, 4 endpoints           -18.4 ps, 4 endpoints
Hold before the ECO, FF               -3.0 ps, 1 endpoint             -4.0 ps, 1 endpoint
ECO swaps                             27 to SLVT, 7 slower            51 to SLVT, 3 slower
Setup after the ECO, SS               +2.8 ps                         +3.4 ps
Hold, sign-off, FF                    -0.528 ps, ``scan_in[5]``       -0.675 ps, ``scan_in[11]``
Clock tree (project script)           77.6 ps SS, 53.8 ps FF skew     76.6 ps SS, 52.9 ps FF skew;
                                                                      267.3 ps insertion SS
Clock trunk wire off M6 and M7        34 nets, 40.5 um                34 nets, 44.1 um
Sign-off                              SIGNOFF FAIL (slack)            SIGNOFF OPEN (slack, pending)
====================================  ==============================  ==============================

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``::

    OPEN  slack        34 of 36 items passed, 410 s
    SIGNOFF OPEN prasiolite_uci (not signed off): 26 passed; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The verdict is OPEN rather than FAIL only because the pending list holds a hold row at FF. Every other
check passed, and so did ``make checks``, ``make x-check`` and ``make views-check``; the rules report
failed on the clock trunk layers alone.

Cause
-----

The miss moved to another scan input: ``scan_in[11]`` to ``u_rm_decoder.gen_word[0].stored[48]/SI``,
through the port's scan buffer and no hold buffer, since the path had at least 14.8 ps on the global
routes. It lost more than 15 ps on the way to sign-off. A scratch session on the tree stage's database
read its hold at 17.56 ps with the constraints that the tree stage wrote and at 1.76 ps once the
constraints were read again, with no other change. The port budgets count from the mean clock arrival at
the registers, which the SDC finds when it is read. The global-route and detailed-route stages load the
SDC that the tree stage wrote, with the reference register that was at the mean on the tree stage's
estimates, while the ECO stage and sign-off read the constraints again on the routed tree. So the
repair worked against a reference about 16 ps later than sign-off's, and no port margin of 10 ps could
cover that. The next run reads the constraints again in the global-route stage before its second repair
(commit 4acb792).

Run cts-z1: delay chains laid towards their registers, stopped
--------------------------------------------------------------

The short trunk nets that the rules report lists (a clock gate to its first delay buffer, one delay
buffer to the next, joined on M2 or M3 over 1 to 2 um) come from the balancing step, which places every
delay buffer of a chain at its driver, so that legalization sets them side by side. Scratch run cts-z1
(commit 8f3bab7, not in the flow) laid each chain straight from its driver to the centre of its
registers, at least 3 um a hop. The balancing passes then diverged: the latest leaf went from 345.5 to
748.7 ps in four passes and 10,323 delay buffers went in, against 899. It was stopped in the tree stage.
A chain crossing tens of microns adds wire delay that the next pass answers with more buffers.

Not done
--------

- ``signoff run --release`` was not run.
- The clone's ``--record`` wrote its figures to its own ``runs/signoff.csv``; the committed one is
  unchanged.
