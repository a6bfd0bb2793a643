Clock trunk layers: where the stray trunk wire comes from, and trunk guides opened around the reserved groups
=============================================================================================================

This record covers a probe of release 1.4's routed database, two scratch detailed routings of release 1.4's
global routes with wider trunk guides (d1 and d2), and a rebuild of synthesis to placement on a new machine.
None of it changes the flow on ``main``: release 1.4 (commit 35c8a6c, tag ``v1.4``) stays the release, and
its figures in the README stand. The rules report still fails on the clock trunk layers (65 of 943 trunk
nets, 285.1 um off M6 and M7 beyond the 1 um pin reach).

Where the stray wire lies (probe of release 1.4)
-----------------------------------------------

A scratch probe (not committed) read release 1.4's final database with the rules report's trunk search and
its 1 um pin reach, and listed every box of a trunk net off M6 and M7 beyond that reach, with its distance
from the nearest pin of the net and whether it lies in the row of a reserved M6 group or the column of a
reserved M7 group. Of the 285.1 um:

==========================================================  =========
Where                                                       Length
==========================================================  =========
Where a trunk crosses a reserved group                      134 um
In the rows of reserved M6 groups                           63 um
In the columns of reserved M7 groups                        44 um
Elsewhere                                                   37 um
==========================================================  =========

37 of the 65 nets stray only near a pin: 50.1 um in all, runs on M2 to M5 that end 1 to 2.5 um from the pin.

The cause of most of it is the size of the groups against the global routing cell. A reserved group covers
10 of every 50 M6 or M7 tracks, 0.608 um in every 3.2 um, and a global routing cell is 0.57 um. The trunk
guides that the flow lifts to M6 and M7 (``flow/route_pre_detail.tcl``) are one cell wide, so a guide can lie
mostly or wholly in a group, where no track is free. The detailed router then runs that stretch on M4 or M5
beside the guide, or steps round the group on a lower layer where the trunk crosses it.

Scratch runs d1 and d2
----------------------

Both append one section to ``flow/route_pre_detail.tcl`` after the lift: every trunk guide on M6 and M7 grows
by one global routing cell (0.57 um) on every side, clamped to the die, so that it always holds free tracks
and free crossings; and every pin of a trunk net gets a stack of guides from M1 to M7 over the pin. The two
differ in the pin stacks only:

- d1 grows the stack's guides on M4 to M7 by one cell on every side;
- d2 grows only those on M6 and M7 (the form kept on branch ``trunk-guides``, commit 99e3a92).

Each routed release 1.4's global-route database (``5_1_grt.odb``) with the flow's detailed-routing settings
at 14 threads, in a folder of its own, and the rules report read the result with the global-route stage's
constraints.

===========  ==================  ===============================================================
Run          Detailed routing    Rules report, clock trunk layers
===========  ==================  ===============================================================
release-1.4  31.7 min, clean     65 of 943 nets, 285.1 um off M6 and M7
d1           about 16 min,       89 nets, 139.0 um off M6 and M7: the length at the groups fell,
             0 violations        and 72 nets stray only near a pin (94.7 um), most of it runs on
                                 M4 from the wider M4 and M5 guides at the pins
d2           not finished        none: it was at its first iteration (45,649 violations, as every
                                 run at that point) when the session ended, and its folder was
                                 lost with the machine
===========  ==================  ===============================================================

d1 halves the stray length but strays on more nets, and the rule counts nets, so it does not go into the
flow. d1 was not taken on to the ECO, the final stage or sign-off, so its timing on the routed database was
not read. d2 is the next run to make, from a global route of the current flow; the probe should then be run
on its result to see whether the near-pin runs are gone and what is left at the groups.

Rebuild on a new machine
------------------------

The machine was replaced between sessions, and every build folder went with it (release 1.4's among them).
``make place`` on a clean clone of commit 37370e9 with an empty ``build/`` rebuilt synthesis, the floorplan
with its checks and placement in 25 min 50 s (8 threads; exit 0). ``make global-route`` then rebuilt the
clock tree and global routing (exit 0, 14:12 to 14:40 UTC). Its stage report reads setup +24.4 ps and
clk_core skew 72.5 ps at SS and 47.2 ps at FF, the figures that release 1.4's global-route stage gave;
hold reads +7.7 ps at FF and +21.8 ps at SS. The placement report was stopped unfinished to free the cores,
and no stage after global routing ran on this machine, so d2 was not run again.

Not done
--------

- No release run: the rules report is not clean, and no run from global routing on was made on this machine.
- The cause of the near-pin runs (1 to 2.5 um on M2 to M5) is not traced beyond the reserved groups: which
  of the M5 power straps, the M6 groups over the pin and the double spacing of the trunk rule on M6 and M7
  keeps the router from rising at the pin was not read.
