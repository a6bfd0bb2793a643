Clock leaves across memories, lifted trunk guides and the hold margin on the global routes
=========================================================================================

This record covers the flow changes of commits afd6591, f31b171 and 43053ff, which release 1.2 builds
(``runs/release-1.2.rst``), and the two release attempts that were stopped on the way: attempt A (commit
afd6591, ``make signoff`` on a clean clone from an empty build folder, stopped in its global-route stage) and
attempt B (commit f31b171, on a copy of attempt A's build folder, whose stages up to the clock tree had the
same inputs, stopped in detailed routing). Each change was found by reading release-1.1's databases
(``runs/release-1.1.rst``) or those of this record's runs, and judged on scratch databases in folders of
their own. Figures are at the slow corner (SS) unless marked.

What set release-1.1's clock misses
-----------------------------------

Release 1.1 failed the clocks check on clk_core port skew (111.1 ps) and on the clock slew of 15 pins
(274.6 ps at TT), and the project script read 169.7 ps of skew and 355.8 ps of insertion delay. All of
these have one pin at their worst: ``u_polar.write_result[4][25]/CLK``. Its leaf net,
``clkdelay_net_74419877``, drives 10 registers of clock-gate clone ``u_polar.u_gate_result.u_icg_clone5``
through a balancing buffer, and its guides on the global routes ran 316.9 um (178 boxes, 134 on M2 and
M3) out to y = 0 and y = 65 um.

An OpenROAD session on release-1.1's global-route database printed the net's pins and guides. The driver
sits at (143.1, 17.1) um, nine registers between x = 135 and 141 um, and the tenth at (163.0, 15.8) um:
``u_polar.u_llr_mem_4`` (x 145.8 to 154.2 um, y 2.2 to 35.8 um) lies between them. The memory blocks M1 to
M4, and M6 over the south memory row carries the IQ band, so the router went round the memory's north end
through the congested polar core. The guides were also compared with the pins' bounding box for every clock
net: the five nets with the largest excess (``clkdelay_net_74419877``, ``clkdelay_net_74319876``,
``clknet_leaf_110_clk_core``, ``clknet_leaf_111_clk_core``, ``clknet_4_8__leaf_clk_core``) all have pins on
both sides of ``u_llr_mem_4``.

The sinks come to such leaves from two groupings that look at distance only: the clock-gate clusters
(at most 24 registers within 30 um) and the tree builder's sink clusters. A scan of release-1.1's bare tree
(the database that the tree completion starts from) for register and clock-gate sinks that a memory
separates from their driver (the memory lies between them along one axis and covers both along the other)
found 67 sinks on 15 nets: 23 at ``u_rate_recovery.u_softbit_mem_0``, 15 at ``u_softbit_mem_2``, 4 at
``u_softbit_mem_3``, 14 at ``u_polar.u_llr_mem_4``, 10 at ``u_llr_mem_5`` and 1 at ``u_path_mem_0``. The
balancing step's delay buffers then carried them to the leaves that the final database measured.

The scan also showed that the clock-gate clones' output nets, created in the tree preparation, are typed
SIGNAL and not CLOCK, and so are the balancing nets below them; ``clkdelay_net_74419877`` was CLOCK only on
the global-route database. The timer finds clock nets by tracing from the clock sources; what the global
router makes of the type was not checked, and the type was left as it is.

Fix: sinks move to a leaf on their side
---------------------------------------

``flow/clock_sides.tcl`` runs in the tree completion right after the memory buffers are hung, before the
clock repeaters and the balancing. It moves each such sink to the nearest leaf on its own side that carries
the same clock: the same source, the same polarity and the same clock-gate enables on the way (each clone of
a gate has its gate's enable nets), so every register keeps its clock edges. On release-1.1's bare tree, 64
of the 67 sinks found such a leaf within 40 um and the last three (``u_polar.write_result[6][29]``,
``[6][30]`` and ``[4][29]``, all from clone 8 across ``u_llr_mem_5``) within 48 um, so the reach is the
clock repeaters' 50 um. A first placement of the step after the parasitics were estimated stopped the tree
stage with EST-0104 (the estimator refuses nets that the database changed under it); the step now edits
before the first estimate.

Scratch run s1 built the tree of commit afd6591 on release-1.1's placed database and took it through global
routing with the commit's settings (8 threads, as the flow). The tree completion moved 67 sinks and kept
none; the clock repeaters then found one far sink group (two on release 1.1, the IQ output valid register
having moved), and the balancing inserted 906 buffers (900). The same scan on s1's tree database found no
sink cut off by a memory. The tree stage report reads the same skew as release 1.1 (81.6 ps), since the
estimate sees no detour.

The global routes of s1 carried a hold margin of 20 ps as well (next section), which makes its setup and
hold figures those of that margin. Its clock figures are those of the leaf change, since the hold buffers
sit on data paths. Stage reports of the global-route stage, against release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure (global routes)
     - release-1.1
     - s1 (sides, hold margin 20 ps)
     - attempt B (sides, hold margin 10 ps)
   * - clk_core latency min / max SS
     - 240.1 / 412.2 ps
     - 237.5 / 354.4 ps
     - 237.5 / 354.4 ps
   * - clk_core skew SS / FF
     - 172.2 / 146.2 ps
     - 116.8 / 89.6 ps
     - 116.8 / 89.6 ps
   * - clk_iq skew SS / FF
     - 49.1 / 49.6 ps
     - 38.0 / 39.3 ps
     - 38.0 / 39.3 ps
   * - setup SS after the setup repair
     - +21.8 ps
     - +25.2 ps
     - +25.2 ps
   * - setup SS at the end of the stage
     - +21.8 ps
     - -22.9 ps, 6 endpoints, TNS -0.12 ns
     - -2.3 ps, 1 endpoint
   * - hold SS / FF
     - +16.9 / +9.4 ps
     - +28.9 / +6.5 ps
     - +11.6 / +9.4 ps
   * - hold endpoints under the margin, hold buffers, cells at the end
     - 406, 446, 100,608
     - 7,824, 7,554, 107,700
     - 441, 480, 100,626

Attempt B's global routes (commit f31b171, on the same tree) read the same clock figures as s1, to the
tenth of a picosecond. The latest clock pin at the slow corner came down by 58 ps and
the skew by 55 ps at SS and 57 ps at FF. The hold repair with the
20 ps margin stalled for most of its 54 minutes on ``u_polar.stage8[7][24]/SI`` (-18.1 ps), whose capture
clock comes through ``clkbuf_leaf_112_clk_core`` on the east side of ``u_llr_mem_4``; that leaf's parent net,
``clknet_4_8__leaf_clk_core``, is a trunk net from the west side, and its global route also runs round the
memory (287.8 um of guides for 66.9 um of pin box on release 1.1). The sides step does not touch trunk nets,
so that detour stays.

Trunk guides lifted to M6 and M7
--------------------------------

The global router leaves trunk segments on M4 and M5, although M6-M7 is the trunks' layer range. The third
attempt on this class (``runs/closure-02.rst`` has the first two) moves each trunk guide on M2 to M5 that is
longer than a gcell or touches none of the net's pins to M6 where it runs across and to M7 where it runs up
and down, with a stack of guides from its own layer to M7 at each end. A full detailed routing of
release-1.1's own global routes with those guides (14 threads, 1 h 44 min) ended with 0 violations. Its
final database, extracted and reported by the flow's final stage beside release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure
     - release-1.1
     - lifted trunk guides
   * - trunk nets off M6/M7 (rules report)
     - 75 of 969, 1,271.1 um
     - 67, 268.5 um
   * - setup SS
     - -23.0 ps, 51 endpoints, TNS -0.31 ns
     - -28.0 ps, 98 endpoints, TNS -0.78 ns
   * - hold FF
     - -2.9 ps, 5 endpoints
     - -3.1 ps, 6 endpoints
   * - clk_core skew SS / FF (final report)
     - 169.8 / 138.0 ps
     - 172.9 / 141.5 ps
   * - clk_iq skew SS / FF (final report)
     - 47.9 / 48.2 ps
     - 44.4 / 33.9 ps

The timing moved by about 5 ps either way, as two detailed routings of one design do; the stray trunk wire
fell by four fifths and what is left are short jogs (the longest 9.7 um on M5, most under 2 um). The step is
in ``flow/route_pre_detail.tcl`` from commit afd6591. The class is not closed by it.

Hold margin on the global routes
--------------------------------

Release 1.1 read +9.4 ps of hold at the fast corner on its global routes, repaired to a margin of 10 ps, and
-2.9 ps on its final database, on 5 endpoints: a memory write enable (``u_polar.psum_store`` to
``u_polar.u_psum_mem_1`` ``wen_in``, with the memory's 50 ps hold requirement) and registers behind the
detoured leaves. Commit afd6591 raised the hold margin of the global-route stage to 20 ps. On s1 the hold
repair then found 7,824 endpoints under the margin, inserted 7,554 buffers (2.9% of cell area) in
54 minutes, and the setup slack on the global routes fell from +25.2 ps after the setup repair to -22.9 ps.
That costs more than the 2.9 ps it was meant to win, so commit f31b171 put the margin back to 10 ps, before
attempt A's results could be used: attempt A was stopped in its global-route stage for this. Its synthesis,
floorplan, placement and clock tree match release-1.1's placed database and s1's tree byte for byte.

Setup on the global routes: what the last legalization takes
------------------------------------------------------------

In every run of this record the setup repair on the global routes ended at its margin (+25.2 ps; +24.5 ps
with a 50 ps margin in scratch run s4), and the slack at the end of the stage was lower: -22.9 ps on s1,
-2.3 ps on attempt B, -17.9 ps on s4, against +21.8 ps kept on release 1.1. Between the two stand the
hold repair, a detailed placement that legalizes the new cells and an incremental global routing of the
nets that moved. A margin of 50 ps instead of 25 did not help: the repair stops at the same slack, since it
works the worst 5% of the failing endpoints.

Attempt B's worst path at the end of the stage (``u_polar.active[3]`` to ``u_polar.stage4[3][14]``,
-2.3 ps) takes 154 ps in one buffer, ``clone24356``, a clone that the setup repair made. Its input net,
``net13764``, is driven by ``place13765`` at (157.0, 29.0) um, in the pin channel between ``u_llr_mem_4``
and ``u_llr_mem_5``, and its loads lie between x = 115 and 143 um on the other side of ``u_llr_mem_4``. A
scan of attempt B's global routes for signal nets of up to 60 pins with a sink that a memory separates
from the driver found 1,184: 431 across ``u_llr_mem_4``, 303 across ``u_llr_mem_5``, 133 and 105 across the
soft-bit memories 2 and 0, and fewer at the others; the longest guides run up to 261 um. These nets cross
the south memory row, whose M6 carries the IQ band, and their routes change when cells move. This is the
floorplan's share of the gap between the global routes and the final database, and the next attempt on
setup is there: the pin channels of the south row and the layer of the IQ band.

Fix: a second repair after the last legalization
------------------------------------------------

Scratch run s5 loaded attempt B's global-route database in the stage's settings (margins, padding, cell
restrictions), repaired again with the stage's own repair call, legalized and routed the moved nets again,
twice over:

.. list-table::
   :header-rows: 1

   * - step (attempt B's global routes)
     - setup SS
     - TNS
     - hold (worst corner)
   * - as written by the stage
     - -2.3 ps
     - -2.3 ps
     - +9.4 ps
   * - first repair
     - +25.3 ps
     - 0
     - +10.0 ps
   * - legalized and routed again
     - +25.3 ps
     - 0
     - +10.0 ps
   * - second round, repaired and routed again
     - +25.3 ps
     - 0
     - +10.0 ps

The second repair has few cells to add, so its legalization moves little and the routes keep the slack.
Commit 43053ff makes it the stage's closing hook (``flow/route_post_global.tcl``). Attempt B, then 10
minutes into detailed routing, was stopped, and release 1.2 was built on commit 43053ff.

Routed result
-------------

Release 1.2 (``runs/release-1.2.rst``) built commit 43053ff from global routing on, on the tree of s1 and
attempts A and B. Its global routes read +25.3 ps of setup, +10.0 ps of hold at FF and 116.8 ps of clock
skew at SS; its final database, by sign-off and the project script, against release 1.1's:

.. list-table::
   :header-rows: 1

   * - figure (final database)
     - release-1.1
     - release-1.2
   * - setup SS (sign-off)
     - -23.0 ps, 51 endpoints, TNS -0.31 ns
     - -19.2 ps, 18 endpoints, TNS -0.14 ns
   * - hold FF / SS (sign-off)
     - -2.9 ps on 5 / +4.0 ps
     - -3.4 ps on 2 / -0.7 ps on 1
   * - clk_core skew SS / FF (project script)
     - 169.7 / 138.5 ps
     - 130.8 / 98.8 ps
   * - clk_core insertion SS (project script)
     - 355.8 ps
     - 312.9 ps
   * - clk_core port skew SS (sign-off)
     - 111.1 ps
     - 74.0 ps
   * - clock slew TT (sign-off)
     - 274.6 ps at 15 pins
     - 95.5 ps at 30 pins
   * - data slew SS (sign-off)
     - every pin within 320 ps
     - 4 pins over, worst 376.1 ps
   * - trunk wire off M6/M7 (rules report)
     - 75 nets, 1,271.1 um
     - 66 nets, 245.3 um

The sides step closed the insertion delay and took 39 ps off the skew; the skew left (130.8 ps against
80 ps) sits where trunk nets cross the south memory row and where leaves run long in its pin channels. The
gap between the global routes and the final database is still about 45 ps of setup, as on release 1.1, and
the data slew and hold misses are on nets that cross a memory; the attempts so far leave that gap where it
was, and the next one is in the floorplan.

After the release: tree buffers move to their side too
------------------------------------------------------

The skew that release 1.2 left sits where trunk nets cross the south memory row. The same scan for tree
buffers whose driver a memory cuts off found, on release-1.1's bare tree, ``clkbuf_leaf_112_clk_core`` in
the pin channel east of ``u_llr_mem_4`` on ``clknet_4_8__leaf_clk_core`` from the west, and
``clknet_3_7_0_clk_core_regs`` feeding six leaf buffers across the soft-bit memories 2 and 3, among others.
A first version of the extension moved buffers onto any net of their clock that drives a buffer, and took
the tree builder's dummy loads on leaf nets for trunk branches, so that leaf buffers were moved onto leaf
nets and one onto its own output; it was read on the bare tree only and corrected before any run. The
step as committed moves a tree buffer or inverter that drives a net to the nearest trunk net of the same
clock at the same depth of the tree on its side, within 50 um.

Scratch run s6 built the tree of that step on release 1.2's placement with commit 43053ff's other settings
(its tree completion taken from a copy of the hook that sources the new step) and took it through global
routing: 74 sinks moved and 16 stayed (the IQ root's branches, the memory buffers and four register leaves
across ``u_softbit_mem_3`` had no net of their depth on their side within 50 um); the balancing inserted 900
buffers. ``clknet_4_8__leaf_clk_core`` kept 8 of its pins and its guides fell from 300.4 to 198.4 um.

.. list-table::
   :header-rows: 1

   * - figure (global routes)
     - release-1.2
     - s6 (tree buffers moved too)
   * - clk_core latency min / max SS
     - 237.5 / 354.4 ps
     - 246.8 / 332.7 ps
   * - clk_core skew SS / FF
     - 116.8 / 89.6 ps
     - 85.9 / 61.8 ps
   * - clk_iq skew SS / FF
     - 38.0 / 39.3 ps
     - 40.1 / 26.2 ps
   * - setup SS
     - +25.3 ps
     - +25.1 ps
   * - hold SS / FF
     - +11.6 / +10.0 ps
     - +25.9 / +10.0 ps

s6 was then routed in full in its own folder (14 threads, 31 min, 0 violations) and finished by the
flow's final stage. On its final database, the project's clock tree script with the final SPEF, and
``signoff run --only slack,clocks,electrical`` on a scratch clone of commit a97bebd with that database
(the other checks not run, no GDS, no views):

.. list-table::
   :header-rows: 1

   * - figure (final database)
     - release-1.2
     - s6 (scratch, routed)
   * - setup SS (sign-off)
     - -19.2 ps, 18 endpoints, TNS -0.14 ns
     - -24.9 ps, 25 endpoints, TNS -0.19 ns, worst ``u_polar.leaf[0]`` to ``u_polar.compare_q[83]``
   * - hold FF / SS (sign-off)
     - -3.4 ps on 2 / -0.7 ps on 1
     - -1.9 ps on 1 (``scan_in[11]``) / met
   * - clk_core skew SS / FF (project script)
     - 130.8 / 98.8 ps
     - 100.3 / 73.2 ps (FF passes)
   * - clk_core insertion SS / FF (project script)
     - 312.9 / 220.9 ps
     - 297.8 / 208.2 ps
   * - clk_core port skew (sign-off)
     - 74.0 ps SS, 65.4 ps TT
     - passes at every corner
   * - clock slew TT (sign-off)
     - 95.5 ps at 30 pins
     - 95.5 ps at 30 pins, the same worst pin ``u_polar.write_result[4][29]``
   * - data slew (sign-off)
     - 4 pins over, worst 376.1 ps
     - passes (the electrical check failed only on its pending row)

The tree-buffer moves took another 30 ps off the skew at SS and 26 ps at FF, where the skew passes, and
closed the port skew; setup came out 5.7 ps worse, within what two routings of one design differ by here.
The clock slew pin is the register that the sides step moved 48 um, and both runs read it alike. This is a
scratch result of commit c564233, not a release: the next release run builds it.
