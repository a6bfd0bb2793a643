Clock trunk layers: trunk guides opened, trunks routed first, and trunks given M6 and M7 over their pins
========================================================================================================

This record covers a rebuild of synthesis to global routing on a new machine and five scratch detailed
routings of its global routes (d2, d3, d3b, d4, d5), made to find a detailed-routing set-up that keeps the
clock trunks on M6 and M7. The set-up of d5 went into the flow in commit c01d639; the release run on that
commit has its own record.

Rebuild on a new machine
------------------------

The machine was replaced again between sessions, with every build folder and the unlanded branch that
held d2 (``trunk-guides``). ``make global-route`` on a clean clone of commit e542d34 with an empty
``build/`` rebuilt synthesis, placement, the clock tree and global routing from 15:50 to 16:47 UTC
(8 threads, exit 0). Its stage report reads the figures of release 1.4's global-route stage and of run
closure-05: setup +24.4 ps at SS, hold +7.7 ps at FF and +21.8 ps at SS, clk_core skew 72.5 ps at SS and
47.2 ps at FF, no failing endpoint.

Scratch runs
------------

Each run took that ``5_1_grt.odb`` into a folder of its own and ran the flow's ``do-5_2_route`` with a
changed ``flow/route_pre_detail.tcl`` (worktrees outside the repository) at 7 threads, two runs side by
side. The rules report then read ``5_2_route.odb`` with the global-route constraints, and a scratch probe
(not committed) listed every stray box with its distance beyond the 1 um pin reach and whether the box or
the pin lies under a reserved group or near a power strap.

d2
  Release 1.4's lift, then every trunk guide on M6 and M7 grown by one global routing cell (0.57 um) on
  every side, clamped to the die, and at every trunk pin a guide on each of M1 to M7 over the pin, those on
  M6 and M7 grown by one cell: the form of run closure-05 that did not finish there, written again.
d3
  d2, then the trunk nets routed alone first, every other signal net marked special (the router skips
  special nets) with its guides held aside, then the full detailed routing over the routed trunks.
d3b
  d3 with the access points of every pin found first (``pin_access``) and the trunk pass run with
  ``-no_pin_access``.
d4
  d3b with the lift's guide stacks on M6 and M7 only and every trunk guide on M6 or M7 copied to the other
  of the two layers, so that a jog of an M6 run can take M7 and not M5.
d5
  d3b with every trunk guide replaced: guides on M1 to M5 over the pins only, and one guide on each of M6
  and M7 over the box of the net's pins grown by two routing cells.

===========  ==================================  ================================================================
Run          Detailed routing                    Rules report, clock trunk layers
===========  ==================================  ================================================================
release-1.4  14 threads, 31.7 min, clean         65 of 943 nets, 285.1 um off M6 and M7
d2           7 threads, 16:47 to 17:56, 0        52 nets, 82.9 um: 39 nets with 51.4 um within 1.5 um beyond
             violations                          the reach at a pin, 20 nets with 10.1 um of short M5 dips under
                                                 M6 runs far from any pin, 9 nets with 21.2 um of longer runs
d3           stopped after the trunk pass        none: the trunk pass ended with 0 violations, then the router
                                                 stopped with signal 11 in ``dbITerm::setAccessPoint`` while
                                                 writing access points back for the held nets' pins
d3b          7 threads, 17:07 to 18:21, 0        49 nets, 72.1 um; 38 nets stray only within 3 um beyond the
             violations                          reach (48.0 um); 38 of the nets also stray in d2
d4           stopped in its first iteration      none: stopped at 18:53 to free the cores for the release run
d5           trunk pass only; stopped in the     after the trunk pass alone (read from a database written
             full routing at 18:53               there): 33 nets, 38.8 um
===========  ==================================  ================================================================

What is left after the trunk pass of d5, with no other net in the die, shows the causes that the router
meets even on an empty floor:

- Short trunk nets between neighbouring cells, a clock gate's output to the first buffer of a delay chain or
  one delay buffer to the next, are joined on M2 or M3 in one piece of 1.0 to 1.7 um between the two pins.
  Each end is within the reach of a pin, but the box is not within the reach of one pin, so it counts. The
  guides cannot keep these apart, since the router widens a guide to whole routing cells, and two pins in
  neighbouring cells share a low-layer guide.
- A pin under a reserved M6 group rises on M5 past the group and its spacing before it lands on M6: 0.1 to
  1.5 um beyond the reach.
- A pin next to a vertical M5 power strap steps on M4 round it.
- A few M5 dips of 0.15 to 0.3 um in the middle of an M6 run, where the run changes track.

How much the full detailed routing adds to these was not measured on a scratch run; the release run on
commit c01d639 reads it for d5's set-up.

Not done
--------

- The trunk-pass-only figure of d3b was not read.
- d4 and d5 were not routed to the end; the release run on commit c01d639 routes d5's set-up at 14 threads.
- No check was made of timing, clock skew or insertion on any scratch database.
- The probe is a scratch script and is not committed; its classes are read from its listing by hand.
