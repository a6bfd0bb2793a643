Clock trunk layers: the trunk pass in a session of its own, with M2 to M5 blocked outside the trunk pins
=========================================================================================================

The rules report's clock trunk rule allows a trunk net wire below M6 only as pin access, within 1 um of one
of that net's own pins. Release 1.5 left 34 of 943 trunk nets with 40.1 um beyond it. This record holds the
scratch trunk passes that found why the earlier trunk pass could not keep the trunks off M2 to M5, the flow
change that followed (commit 768d5d3), and the runs on it.

Scratch trunk passes on release 1.5's global routes
---------------------------------------------------

Each scratch run below is the trunk pass alone (OpenROAD, 4 threads), run on the global-route database of
release 1.5 (``5_1_grt.odb``) in a folder outside the checkout, and counted by the trunk rule of the rules
report (a copy of its code in the scratch folder, run on the pass's database). None of them is in the flow
except where the table says so. "Violations" are the router's markers left after the pass; markers against
the temporary blockages vanish when the blockages are lifted, so the table gives the ones against real
shapes too where they were read.

================================================  ===========  ==========  =========================================
Variant                                           Stray nets   Stray wire  Notes
================================================  ===========  ==========  =========================================
Trunk pass as in release 1.5 (base)               33           38.8 um     release 1.5's final database: 34, 40.1 um
Signal layers set to M6-M7 before the pass        33           38.8 um     no effect; the router's bottom routing
                                                                           layer option is deprecated (DRT-0509)
Via access layer M6                               36           115.3 um    worse
Blockages made after the access-point search,     33           38.8 um     no effect: the router reads a block's
in the same session                                                        blockages once a session, at its first
                                                                           call (here the access-point search)
Windows 0.5 um both ways, cut to whole rows,      20           22.8 um     0 violations after 3 iterations
blockages made before the first call
Windows 0.3 um both ways, whole rows              13           14.0 um     15 violations on M4 and M5 left; a
                                                                           fourth iteration ran 20 min on one
                                                                           thread and left them
Windows 0.3 um along the layer, 0.5 um across,    10           10.5 um     62 violations, 3 against real shapes
exact bands (commit 768d5d3)                                               (VDD and VSS straps), the rest against
                                                                           the temporary blockages
Windows 0.15 along, 0.5 across                    5            4.8 um      558 violations, 45 against real shapes
Windows 0.15 along, 0.3 across                    5            4.9 um      562 violations, 46 against real shapes
M2 0.15 along, the others 0.3 along, 0.5 across   10           11.1 um     57 violations
================================================  ===========  ==========  =========================================

Two findings come out of the table. First, the router keeps the blockages that it found at its first call
in a session: blockages added between the access-point search and the routing call changed nothing, and the
same blockages made before the first call took the stray count from 33 to 20. That is why the trunk pass
needs a session of its own, apart from the full detailed routing. Second, narrower windows keep more trunks
off M2 to M5 but leave the via stacks up to M6 without room: below 0.3 um along the layer the pass leaves
hundreds of violations, 45 of them against real shapes, which the full detailed routing would then repair by
rerouting the same nets without the blockages. Commit 768d5d3 takes 0.3 um along and 0.5 um across, with
exact bands (the die cut at the windows' own lower and upper edges, not at whole rows), and stops the pass
after three iterations; the violations that it leaves are repaired by the full detailed routing.

The 10 nets that stay in the 768d5d3 pass are of two kinds. Most are two-pin nets from a clock gate to the
first delay buffer of its chain one row away, wired on M2 over about 1 um; the wire lies inside the window of
a *different* trunk net's pin, the same buffer's output. The windows are common to every trunk net while the
rule is per net, so a blockage alone cannot tell them apart. The others are single M3 to M5 dips: one on
M3 (``clkdelay_net_68019812``), one on M4, one on M3, and one M5 dip of ``clknet_2_0_0_clk_core``.

Commit 768d5d3 from an empty build folder
-----------------------------------------

This run is ``make signoff`` on a clean clone of commit 768d5d3 with an empty ``build/`` (a link to a new
folder under ``/var/cache``; only the ``py3gpp`` virtual environment was made in it first, as ``.ci/run``
makes it). It started at 08:03:59 UTC on 2026-12-23 and ended at 10:58:32 (2 h 54 min 33 s), at the threads
that the Makefile pins. Scratch trunk passes (4 threads) and, from 09:31, run release-1.6's first stages ran
beside it. It is not a release: the rules report still fails, and the next commit changes the route stage.

==========================  ============================================================================
Stage                       This run
==========================  ============================================================================
Synthesis                   to 08:09:06
Floorplan                   to 08:13:45
Placement                   to 08:27:21
Clock tree                  to 08:36:06
Global routing              to 08:57:39; setup +24.4 ps, hold +9.5 ps (stage report), the same figures
                            as release 1.5's build
Route                       47.3 min to 09:44:56: the trunk session 3 min (862, 116, then 62
                            violations in its three iterations), detailed routing 0 violations,
                            847,015 um, 1,223,626 vias
ECO                         58 cells on another threshold voltage; setup +2.1 ps SS, hold +2.2 ps FF
                            and +17.3 ps SS after
Final, views, checks        to 10:25; the place report (its congestion route) to 10:25:19
Sign-off run                ``signoff run --record``: SIGNOFF PASS, 27 checks passed (not applicable:
                            lock, frozen, antenna, rebuilt, levels, faults, record)
==========================  ============================================================================

Project checks: clk_core insertion 267.6 ps and skew 76.6 ps at SS, 183.2 ps and 53.1 ps at FF; SLVT 15.18%
of the cells; every other check and the views read-back (13 of 13) pass.

Rules report on ``6_final.odb``::

    Rules report: reserved tracks: 0 of 3606083 boxes in a group
    Rules report: padding: 0 of 30186 cells of 345 padded masters without a free site each side
    Rules report: clock trunks: 943 nets, 5337.4 um on M6 and M7, 11 nets with 11.0 um elsewhere; 917 leaf nets
    Rules report: FAIL 11 clock trunk nets route off M6 and M7 beyond pin access

The trunk session left 10 nets with 10.5 um, as in the scratch pass; the full detailed routing added one,
``clknet_1_0_0_clk_iq`` with 0.18 um on M4. Against release 1.5 (34 nets, 40.1 um) the blocked trunk session
took the stray wire down by three quarters.

A second trunk session for the nets that stay (commit 061d789)
--------------------------------------------------------------

The nets that the windows let through join their pins through the window of another trunk net, so a second
session (``flow/route_trunk_strays.tcl``) treats them one by one: it reads the trunk database, finds the
trunk nets with wire below M6 beyond the rules report's reach (the same 1 um rule, on the same metal boxes),
removes their wires, blocks M2 to M5 over each net's pin box grown by 1.5 um, less the windows of every
stray net and less the other trunk nets' wires grown by twice the layer's spacing, and routes them again
alone, three iterations. Run as a scratch session (4 threads) on this run's trunk database:

==========================================  ==========================
Figure                                      Second session
==========================================  ==========================
Stray trunk nets before                     10, 10.5 um
Stray trunk nets after                      1, 1.4 um
Blockages (M2, M3, M4, M5)                  510, 458, 316, 303
Violations left (iterations 0, 1, 2)        977, 901, 900
Violations against real shapes              3, the same M5 spacing to VDD and VSS as after the
                                            first session
Time                                        about 17 min at 4 threads beside detailed routing at 14
==========================================  ==========================

Every other violation has a blockage among its sources and goes when the blockages are lifted: 783 metal
spacing, 72 end-of-line spacing, 20 end-of-line keep-out and 25 shorts, most of them between a blockage and
another trunk net's wire near a stray net, since the layers' spacing tables reach further than twice the
minimum spacing. The one net left, ``clkdelay_net_68019812``, joins two delay buffers five rows apart
(input pin at y = 42.96 to 43.17 um, output pin at 44.31 to 44.52 um, 1.35 um apart) with one M3 wire of
1.37 um, which no pin's 1 um reach covers. The router marked no violation on that net: its M3 wire
(x = 223.056 to 223.074 um) lies in the hole that the session cuts round two neighbouring delay-chain nets
that stay, ``clkdelay_net_1219144`` and ``clkdelay_net_1319145``, whose M3 wires run at x = 223.02 to
223.11 um over the same rows (read from the trunk database in a scratch session). Their own pins are within
reach, so they are not strays; the chain of delay buffers is stacked row over row at one x. A second run of the same session after the script was rearranged gave the same
figures. Commit 061d789 puts the session into the route stage, after the first trunk session and before the
full detailed routing; run release-1.6 is the first ``make signoff`` with it.

Result
------

Run release-1.6 (``runs/release-1.6.rst``) is ``make signoff`` from an empty build folder on commit 061d789.
Its global-route database is byte for byte this run's, and its trunk sessions gave the same figures as the
scratch passes: 10 nets and 10.5 um after the first, 1 net and 1.4 um after the second. The full detailed
routing then added the same 0.18 um on M4 to ``clknet_1_0_0_clk_iq`` as in the 768d5d3 run, so the rules
report reads 2 of 943 trunk nets with 1.9 um off M6 and M7.

============================  ==================  ==================  ==================
Figure                        release-1.5         closure-11          release-1.6
============================  ==================  ==================  ==================
Commit                        84aa3d9             768d5d3             061d789
Stray trunk nets, wire        34, 40.1 um         11, 11.0 um         2, 1.9 um
Trunk wire on M6 and M7       5,018.2 um          5,337.4 um          5,350.7 um
Detailed routing              0 violations        0 violations        0 violations
Wire                          846,925 um          847,016 um          847,009 um
Setup SS (sign-off)           +4.7 ps             +2.1 ps             +2.1 ps
Hold FF (sign-off)            +2.0 ps             +2.2 ps             +2.1 ps
Clock slew TT                 50.4 ps             50.67 ps            50.75 ps
clk_core skew SS (checks)     76.3 ps             76.6 ps             76.7 ps
Sign-off                      SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
============================  ==================  ==================  ==================

The two nets left are not of the kind that the sessions can part
by blockages alone: one is a stack of delay buffers one row over another whose pins lie 1.35 um apart, so
that any wire between them below M6 is beyond the 1 um reach of both pins, and the second session's hole
round a neighbour's wire let it through; the other is a change that the full detailed routing makes after
the trunk sessions. Neither has been attempted further.
