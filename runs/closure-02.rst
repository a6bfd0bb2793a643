Repair margins on the global routes, clock repeaters and the trunk guides
=========================================================================

This record covers the three flow changes of release 1.1 (commits 342101b and 544dea4) and one attempt on
the clock trunk layers that is not in the flow. Each change was found by reading release-1.0's final
database (``runs/release-1.0.rst``), judged on scratch databases, and then built by the release run
(``runs/release-1.1.rst``). The scratch runs started from the clock tree of run clock-01 (commit 84034de on
route-06's placed database, ``runs/clock-01.rst``), in folders of their own. Figures are at the slow corner
(SS) unless marked.

What release-1.0's misses came from
-----------------------------------

An OpenROAD session on release-1.0's final database with its SPEF, and a second one on its global-route
database with the global-route parasitics, read these:

- **Data slew and the worst setup path share one cause.** The worst slew pins (``_154182_/B1``, 399.8 ps,
  and ``_167188_/B1``) hang on ``net13386``: a BUFx10 drives 38 loads over 49 x 36 um, 55 fF. At global
  routing their slew read 300.0 ps and 299.9 ps, just under the 320 ps limit where repair stops; routed, the
  wire capacitance rose from 30.5 to 36.4 fF and the slew to 400 ps, the same at every corner, since the wire
  sets it. The worst setup path of the final database, ``u_polar.active[4]`` to ``u_polar.stage8[7][10]``
  (-27.4 ps in that session), runs through this net, and its OA22 took 199.7 ps with that input slew.
- **The IQ clock slew has one leaf.** ``u_iq_pipe.iq_out_valid`` hangs alone on a level-one net of the
  ``clk_iq`` register tree, 105 um from its BUFx12 (110.5 ps of slew at FF in that session, 114.0 ps at TT in
  sign-off). The same tree hangs ``u_iq_pipe.stage1_valid`` and the IQ reset synchronizer 88 to 100 um out.
  The other pins over the limit in release-1.0 sat behind clock-gate leaf nets of 130 um, which the clock-gate
  clusters of commit 84034de no longer build (longest such sink 38 um on the clock-01 tree).
- **Setup fell by 25 ps from global routing to the final database**: -20.6 ps to -45.9 ps, while the
  global-route stage repaired setup to a margin of zero.

Slew repair to a margin of 30% on the global routes (commit 342101b)
--------------------------------------------------------------------

The global-route hook (``flow/route_pre_global.tcl``) sets ``SLEW_MARGIN`` to 30 before the stage's
repair, so that repair brings slews to 224 ps and a rise of a third still stays under 320 ps. Only that
stage sees the margin. On the clock-01 tree a margin of 20% took 172 buffers on 86 nets at global routing,
against 101 on 50 nets without it (114 s against 107 s of repair).

Setup repair to a margin of 25 ps on the global routes (commit 544dea4)
-----------------------------------------------------------------------

The same hook sets ``SETUP_SLACK_MARGIN`` to 25 ps, the gap that release-1.0 measured. Scratch run c3 took
clock-01's tree database through global routing with both margins (setup 25 ps, slew 20%), 7 threads:

==============================  =======================  =======================
Stage report at global routing  clock-01 (no margins)    c3 (margins)
==============================  =======================  =======================
setup, SS                       -0.8 ps, 1 endpoint      +12.7 ps, 0 endpoints
hold, SS / FF                   not recorded / +9.5 ps   +15.7 ps / +8.7 ps
clk_core skew, SS / FF          118.1 / 90.5 ps          124.9 / 96.4 ps
clk_core latency, SS            241.3 to 359.5 ps        240.6 to 365.5 ps
global-route stage              not recorded             30.2 min (1,814 s)
==============================  =======================  =======================

The repair worked 63 of 1,277 endpoints under the margin (5%, ``TNS_END_PERCENT``) and left 25 under it.
The skew figures differ by 7 ps between the two runs only through the global router's different
solution around the new buffers; the tree is the same.

Clock repeaters on far register sinks (commit 342101b)
------------------------------------------------------

``flow/clock_repeat.tcl`` runs in the tree stage's completion (``flow/cts_post.tcl``), before the leaves are
balanced: every clock net whose register or clock-gate sinks lie more than 50 um from its driver gets one
BUFx12 halfway between the driver and those sinks' centre, which takes them over. On clock-01's tree
database (estimate at placement, SS):

==================================  ===========  ===========
Clock pin                           slew before  slew after
==================================  ===========  ===========
``u_iq_pipe.iq_out_valid/CLK``      81.5 ps      28.4 ps
``u_iq_pipe.stage1_valid/CLK``      87.1 ps      35.7 ps
``u_reset_iq.u_sync.stage1/CLK``    86.9 ps      35.6 ps
``u_reset_iq.u_sync.q/CLK``         85.6 ps      34.4 ps
``u_reset_iq.rst/CLK``              85.1 ps      34.0 ps
==================================  ===========  ===========

Two buffers were inserted, and the five pins arrive 13 ps later, which the balancing after it absorbs.
The release run's tree stage inserted the same two buffers.

Clock trunk layers: the global routes leave M6 and M7 (attempt, not in the flow)
---------------------------------------------------------------------------------

The rules report of release-1.0 counted 886.2 um of trunk wire off M6 and M7 on 45 nets: 552.1 um on M5,
293.5 um on M4, 23.1 um on M3, 17.8 um on M2 (a scratch copy of ``scripts/rules_report.tcl`` that lists
every stray box). The worst net, ``clknet_3_3_0_clk_core_regs``, has 118.4 um of it in 60 boxes.

The detailed router follows the global router here. The database sets the clock layer range to M6 to M7
(levels 6 and 7), the net is a clock net that drives only buffers, yet its guides hold vertical M5 runs of
3.4 to 14.3 um and horizontal M4 runs of up to 5 um between pins, beside M6 and M7 runs. M6 and M7 are not
full: 22% and 6% of their resources are used, with no overflow. With the M6 and M7 derate set to zero
(scratch run g_adj0, global routing alone on clock-01's tree), the trunk guides below M6 away from pins
shrank only from 4,924 to 4,289 um (a scratch measure: every guide box on M2 to M5 that holds no pin of
its net). The cause inside the global router is not found; its source marks the layer range for clock
nets as to be improved where the range has no room.

The attempt lifts the guides before detailed routing: each trunk guide on M2 to M5 that runs along
more than one global-route cell, or holds no pin, is replaced by the same box on M6 (horizontal) or M7
(vertical), with a stack of one cell on every layer from its own up to M7 at both ends, so that the guides
stay connected (the detailed router refuses disconnected guides with DRT-0218, which a plain removal
gave). It was judged by routing the clock nets alone: a copy of c3's global-route database with every
other signal net removed, three passes of the detailed router (6 threads), then the rules report's trunk
figure:

=============================================  =====================  =====================
Lift                                           trunk nets off M6/M7   wire off M6 and M7
=============================================  =====================  =====================
none (guides as the global router left them)   75 of 967              1,471.6 um
boxes that hold no pin (518 boxes)             75 of 967              883.5 um
longer than one cell or pinless (787 boxes)    71 of 967              257.8 um
=============================================  =====================  =====================

Each of the three routings ended its third pass with about 550 violations, none of them traced (the
removed nets leave their pins and the cells' blockages behind). What stays off M6 and M7 after the second
lift is short: at most 31.2 um on a net (``net19128``, the ``clk_iq`` root), most nets under 10 um, in the
stacks between the pins and the trunk.

The lift is not in the flow: a detailed routing of the whole design with lifted guides has not run, and
the release run could not wait for one. The item stays open in the rules report.

What the release run's global routes did to the clock leaves
------------------------------------------------------------

In the release run (``runs/release-1.1.rst``) the tree stage reported a clk_core skew of 81.6 ps at SS, and
the global-route stage 172.2 ps, with the latest pin at 412.2 ps; scratch run c3, on the same tree but with
a slew margin of 20%, had read 124.9 ps there. A scratch session on the release run's global-route database
(global-route parasitics, derates as the constraints set them) listed every clk_core register clock pin:

- the latest, ``u_polar.write_result[4][25]/CLK`` at 432.9 ps, hangs on the leaf net
  ``clkdelay_net_74419877`` (a balancing buffer behind clock-gate clone
  ``u_polar.u_gate_result.u_icg_clone5``, 10 registers). Its pins span 28 x 8 um, yet its guides run
  316.9 um, 134 of their 178 boxes on M2 and M3, and the pin sees 111.8 ps of wire delay and 335.6 ps of
  slew;
- the next ones (``u_polar.stage8``, 404 to 406 ps) sit behind clone ``_173440__clone6``, whose clock
  input net from ``clkbuf_leaf_110_clk_core`` spans 25 um and has 209.2 um of guides (29.5 ps of wire delay).

Leaf clock nets are routed on the signal layers, among the polar core's data nets, and the global router
detours them there. The slew margin is not the reason why this run's detours came out longer than c3's:
scratch run g_noslew took the release run's own tree database through global routing with the setup margin
alone (slew margin 0, 8 threads; 99 slew buffers on 52 nets, setup and hold repair 1,273 s), and its stage
report reads the same clk_core latency and skew as the release run's (up to 412.2 ps, skew 172.2 ps at SS,
146.2 ps at FF), with setup +6.5 ps at SS against the release's +21.8 ps and the same hold (+16.9 ps SS,
+9.4 ps FF). The clock nets come out the same, and the slew margin gained 15 ps of setup. What differs
from c3 is the tree: c3's came from clock-01's tree stage, which had no clock repeaters. Both trees carry 900
balancing buffers (release 1.0's tree 195), but their clk_core leaves landed on different routes; why two
repeaters on the IQ tree change the core tree's routes this much is not traced. The
stage repaired hold against these arrivals, and the final database misses hold at FF on 5 endpoints whose
capture clocks come up to 84 ps after their launch clocks (``runs/release-1.1.rst``).
