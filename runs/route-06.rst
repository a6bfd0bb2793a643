Release attempt on commit f201784, stopped in the ECO stage
===========================================================

This run was meant to be release 1.0: ``make signoff`` on a clean clone of commit f201784 with an empty
``build/``, started at 01:50:54 UTC. It ran through synthesis, placement, the clock tree, global routing and
detailed routing, and was stopped at 05:31 in the detailed routing of the ECO stage, which then stood at 54
violations after eight passes, with each pass taking about 9 minutes and 45 GB of the machine's 47 GB. The
stage had no bound on its passes (the router's default is 64). No final database, GDS, views, rules report
or sign-off run came out of it, so there is no release and no tag. The commit after this record takes the
ECO stage out of the chain again and bounds its passes at 12.

Beside it ran, for part of the time, the ECO attempts of run eco-01 on copies of route-05's database in
folders of their own, and once ``make check-floorplan`` and ``make early`` in the same clone after
placement (both read the placed database only). The stages ran at the threads that the Makefile pins.

What it changed against route-05
--------------------------------

- Synthesis maps arrays as sign-off reads them and keeps don't-care bits (``runs/synth-02.rst``): 95,617
  cells and 12,132 flops after synthesis (route-05: 94,993 and 11,994).
- The ECO stage sat between detailed routing and fill (``runs/eco-01.rst``, attempt 4).

Stages
------

==================================  ==============  ==============
Figure                              route-05        this run
==================================  ==============  ==============
Synthesis                           7.3 min (CI)    8.1 min
Floorplan check                     pass            pass; 51.06% (53.47% padded); drop 2.32% VDD,
                                                    2.08% VSS with 2 mW a memory
Placed clk_core WNS, TNS            -51.0 ps,       -37.1 ps, -1.54 ns, 129 endpoints
(before setup repair)               -3.16 ns
Place report global route           16 extra        45 extra passes, 33 overflows left
                                    passes, 0       (M3 9, M5 17, M6 2, M7 5), 1,038,399 um,
                                    overflow,       33 min
                                    994,647 um
Floorplan check and early sign-off  pass            pass (``make check-floorplan``, ``make early``:
after placement                                     sdc 22 of 22, constrained 19 of 19)
Insertion, skew after the tree,     315.7 ps,       321.7 ps, 103.0 ps
slow (stage report)                 82.4 ps
Setup, hold after the tree          -0.1 ps, --     +1.1 ps slow, +9.0 ps hold fast
Global route overflow               0               0 (28.76% of the resources), 17.5 min
Setup on the global routes after    -16.0 ps,       -13.3 ps, 2 endpoints (854 before repair)
repair, slow                        10 endpoints
Insertion, skew on the global       323.7 ps,       381.5 ps, 173.3 ps
routes, slow (stage report)         98.6 ps
Detailed routing                    51 min, 0       67 min at 14 threads, 0 violations
                                    violations      (45,566, 11,918, 11,160, 957, 295 ... 2, 1, 1, 0),
                                                    850,397 um, 20 GB
==================================  ==============  ==============

The placement is more congested than route-05's although its cell density per region is within a point
of it (front end 59.7%, polar band 59.2%, padded): the placement report's global route needed 45 extra
passes and left 33 overflows, where route-05's needed 16 and left none. The global routing stage, with its
own layer settings, ended without overflow.

The clock tree is worse on the global routes than after the tree. On the global routes 72 register clock
pins arrive after 340 ps at the slow corner, up to 400 ps, against a bulk of 9,600 between 280 and 340 ps.
They sit behind the balancing step's delay buffers (``clkdelay_net_*``) and one clock gate clone
(``u_polar.clk_result_clone8``), that is, on the leaves that the balancing step delayed on its estimates.

On the routed database (detailed routing, before the ECO stage), with the SPEF of the ECO stage's own
extraction:

==================================  ==============  ==============
Figure                              route-05        this run
==================================  ==============  ==============
Setup, slow (the ECO stage's        -50.1 ps,       -42.6 ps, 98 endpoints
report, SPEF in every corner)       117 endpoints
Hold, slow and fast                 -17.4 ps,       +10.3 ps, -0.0 ps (one endpoint)
                                    -13.0 ps
clk_core insertion, slow (project   284.6 ps        342.3 ps (limit 350 ps)
script)
clk_core skew, slow (project        106.6 ps        178.6 ps: registers 209.8 to 342.3 ps,
script)                                             memories 163.7 to 218.9 ps
==================================  ==============  ==============

The ECO stage
-------------

On that database the stage buffered 13 groups of clock pins over 60 ps at the slow corner (among them the
descriptor queue's and the RE plan's clock-gate clones with 14 to 24 registers, two IQ leaf nets and the
late ``u_polar.clk_result_clone8``), repaired 29 slew violations with 23 buffers, setup from -42.6 ps on 95
endpoints to -6.1 ps on one (146 cells resized, 123 of them by threshold voltage) and hold with 281
buffers, all on the extracted parasitics. The legalizer moved only the 459 new and resized cells, and 1,051
nets lost their wires. Detailed routing of those nets then read 5,919, 455, 270, 89, 58, 56, 54 and 54
violations in eight passes (run eco-01's attempt 4 stopped at 30 on route-05's database), with memory
rising to 45 GB. The report after the fifth pass lists 56 markers: 45 shorts, 5 metal spacing and 6
end-of-line markers, 37 of them on M2, as in eco-01. It was stopped there.

Rules report and sign-off's netlist checks on the routed database
-----------------------------------------------------------------

::

   Rules report: reserved tracks: 0 of 3718450 boxes in a group
   Rules report: signal layers: 0 signal boxes on M8 or M9
   Rules report: padding: 0 of 30185 cells of 345 padded masters without a free site each side
   Rules report: clock trunks: 1049 nets, 4212.0 um on M6 and M7, 70 nets with 1247.2 um elsewhere; 902 leaf nets
   Rules report: FAIL 70 clock trunk nets route off M6 and M7 beyond pin access

   FAIL  equiv        5 of 6 items passed, 303 s
           fail clocks: 22 of 12132 registers' clocks and edges differ from the synthesised netlist:
           u_apb_regs.u_queue.g_entry[2].data[0], ... and 17 more
   FAIL  rtl          4 of 6 items passed, 550 s
           error registers: 318 of 12093 registers' next states are undecided, with differences elsewhere
           fail clocks: 22 of 12093 registers' clocks and edges differ from the RTL (the same 22)

The names now match: no RTL register is without a partner (1,657 on route-05). The 22 registers all belong
to ``u_apb_regs.u_queue.g_entry[2].data``, and the undecided next states are those that the check could not
separate from them. On route-05 equiv passed. A trace of their clock pins in the routed database (a short
OpenROAD script, not committed) finds them on the net of the clock-gate clone
``u_apb_regs.u_queue.g_entry[2].u_gate.u_icg_clone13``, whose CLK pin is unconnected: those 22 registers
receive no clock, which is a functional fault of the flow, not of the check. The clone is made before the
tree with CLK on its gate's clock net (``flow/cts_pre.tcl``); the neighbouring entries' clone 13 is on a leaf
of the ``clk_apb`` tree. Which later step left the pin unconnected is not traced. Several clones of
neighbouring gates are placed at the same point before the tree is built, since each goes to the centre of
its cluster and the entries' registers are interleaved, which the tree builder may not expect.

What was measured and what was not
----------------------------------

Measured on this run's databases: the stage reports of the flow, ``make check-floorplan`` and ``make
early`` after placement, the ECO stage's timing report on the routed database, the project's clock tree
check (``make check-clock-tree`` with the routed database and the ECO stage's SPEF), the rules report on
the routed database, and sign-off's ``rtl`` and ``equiv`` checks on it (a scratch configuration naming
``5_2_route_drt.odb``, ``--only rtl,equiv``, not committed). Not run: the final stage, the views, the routed picture, the other project checks, the four-state
check and the whole sign-off run.
