Clock tree on the current synthesis: clone legalization, clock-gate leaves, memory taps
=======================================================================================

This record covers three changes to the clock tree stage (``flow/cts_pre.tcl``, ``flow/cts_post.tcl``,
the tree builder's arguments in ``flow/config_backend.mk``) and one attempt that is not in the flow. All
runs started from the placed database of run route-06 (``3_place.odb``), which the release run
(``runs/release-1.0.rst``) rebuilt bit for bit from a clean clone, in scratch folders of their own, at 8
threads for the tree and global routing stages as the Makefile pins them. Figures are at the slow corner
(SS) unless marked.

Two sources of clock figures appear here. "Stage report" is ``flow/cts_report.tcl`` as ``make`` runs it after
each stage (one corner a session, derates set to one, memory clock pins with the registers). "Leaf
listing" is a scratch OpenROAD script, not committed, that lists the rising arrival at every clk_core
register and memory clock pin with derates set to one, and walks each pin's clock path up to the root.

The clock-gate clone without a clock (commit ce47577)
-----------------------------------------------------

In route-06, 22 registers of ``u_apb_regs.u_queue.g_entry[2].data`` had no clock: the clone
``u_apb_regs.u_queue.g_entry[2].u_gate.u_icg_clone13`` had its CLK pin unconnected after the tree step.
Running the tree step alone on route-06's placed database (1 min 45 s) repeated it. A listing of the
clock source nets' sinks just before the tree builder showed exactly one pair of sinks at the same pin
location: ``g_entry[0]`` and ``g_entry[2]`` clone 13 of ``clk_apb``, both at (33803, 105996) in database
units, since each clone is put at its cluster's centre and the two entries' registers sit together. The
tree builder kept one of them. The step now legalizes the clones before the tree is built, and stops with
FLW-0963 if two sinks of a clock source net still share a pin location. Without the legalization the guard
stops on that pair; with it, the tree leaves no register, clock-gate or memory clock pin unconnected
(``scripts/check_clock_pins.tcl``: 12,791 clock pins, 0 unconnected, on both tree databases of this record).
The legalizer moved cells by at most 10.6 um.

What route-06's tree looked like once routed
--------------------------------------------

Leaf listing on route-06's tree, global-route and routed databases (the last with the SPEF of its ECO
extraction):

==============================  ===========  ===========  ===========
clk_core arrival (ps)           tree         global       routed
==============================  ===========  ===========  ===========
registers, 1st percentile       283.0        275.4        255.4
registers, median               297.9        294.4        274.4
registers, 99th percentile      319.0        319.5        304.6
latest register                 321.7        381.5        374.5
memories                        223.1-273.7  212.3-264.1  199.5-251.1
spread, all pins                98.6         169.2        175.0
==============================  ===========  ===========  ===========

The bulk of the registers stays within 50 ps from tree to routes. Two things widen the spread:

- The latest registers (``u_polar.write_result``) sit behind a clock-gate clone whose clock input net,
  from the leaf buffer ``clkbuf_leaf_100_clk_core``, took 9.5 ps on the tree step's estimate and 89 ps
  with 280 ps of slew once routed. That net joins four clock-gate clones over 112 um. The tree builder
  treats clock-gate clock pins as macro sinks and clustered them four to a leaf within 84 um, its default.
- The memories hang 20 to 50 ps below the earliest register, because the memory step charged each
  memory buffer's input wire at 0.8 ps a micron for routing that did not cost it.

Clock-gate leaves within 20 um and a square-law memory charge (commit 84034de)
------------------------------------------------------------------------------

The tree builder now takes ``-macro_clustering_size 4 -macro_clustering_max_diameter 20``. The longest
clk_core leaf net that feeds clock gates spans 38 um (half-perimeter with its driver), where route-06's
spanned 112 um; the leaves grew from 126 to 132. The memory step charges the wire by the square of its
length (80 ps at 100 um, the figure that route-02 measured) and runs six passes, the last one reporting
only.

Stage report at global routing, both on route-06's placement:

==============================  =======================  =======================
Figure                          before (release run)     after (scratch run)
==============================  =======================  =======================
setup, SS                       -20.6 ps, 26 endpoints   -0.8 ps, 1 endpoint
hold, FF                        +10.0 ps                 +9.5 ps
clk_core latency, SS            200.0 to 343.5 ps        241.3 to 359.5 ps
clk_core skew, SS / FF          143.5 / 108.5 ps         118.1 / 90.5 ps
==============================  =======================  =======================

In the leaf listing the spread over all pins at global routing falls from 169.2 ps (route-06) to 113.4 ps;
the memories now arrive from 246.1 to 277.0 ps, at the bottom of the registers' 1st percentile (277.0 ps).
The latest pins (359.5 ps) are now 17 registers of ``u_polar.stage8`` behind clock-gate clone
``_173440__clone6`` and two of the balancing step's delay buffers: the clone's input net from
``clkbuf_leaf_110_clk_core`` spans 16 um and took 2.1 ps on the tree estimate and 40.5 ps (131 ps slew) on
the global routes. Its guides cover 150 boxes on M1 to M7, most of them on M4 to M6, which points to a
detour. Why the global router takes it is not traced. A hypothesis, not tested: the router holds clock
nets that drive no register clock pin (this one drives only clock gates) to the clock layer range, M6 and
M7 here, and the south edge's M6 carries the IQ band. The maximum latency at the slow corner is above the
350 ps target at global routing.

This was judged at global routing only. A detailed routing of the scratch run's global-route database
(14 threads) was started and stood at 84 violations after about an hour when this record was written, so
no routed figure of the new tree exists yet, and the release run does not contain it.

Attempt not in the flow: balance again on the global routes
-----------------------------------------------------------

A hook after global routing measured every leaf on the global-route parasitics and, where a leaf came more
than 25 ps after the median, removed as many of the delay buffers above it as brought it nearest the median.
On the scratch run's global-route database it removed 4 buffers over 3 leaves, and the latest clk_core
leaf fell from 372.6 to 339.6 ps (the hook's own figures, with the constraints' derates) around a median of
309.4 ps. Hold at the fast corner then went from +9.5 to -5.4 ps, since the stage had repaired hold on the
old arrivals. Repairing again in the same session stopped with EST-0104 (inconsistent parasitics state)
whether the buffers were destroyed through the database at once or only cut loose; removing them through
``remove_buffers`` avoided the error but left one leaf at 402.5 ps. The hook is therefore not in the flow.
