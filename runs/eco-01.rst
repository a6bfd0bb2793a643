ECO stage on the routed database of run route-05
================================================

The ECO stage (``make eco``, ``flow/eco_extract.tcl`` and ``flow/eco.tcl``) repairs the last violations on
the extracted, routed database and routes again only what the repair changed. In route-05 it was taken out
of the chain, because detailed routing after it started every net again. This run found the causes on
copies of route-05's detailed-routing database (``5_2_route_drt.odb``, before fill) and put the stage back
into the chain between detailed routing and fill. Each attempt ran the stage's script on a copy of that
database in a scratch folder, at 12 or 14 threads, beside other runs; none of them wrote into the build
folder of route-05.

Starting point
--------------

On the extracted parasitics of route-05 the stage reads setup -50.1 ps at the slow corner (117 endpoints)
and hold -17.4 ps at the slow and -13.0 ps at the fast corner (one endpoint each), as the final report did.

Attempts
--------

==========  ==================================================  ==================================================
Attempt     Change                                              Result
==========  ==================================================  ==================================================
1           Parasitics read into each corner by ``read_spef     Repair: setup -50.1 ps to +1.2 ps (56 cells resized,
            -corner`` (route-05's stage put them in a corner    52 of them by threshold voltage, 9 pin swaps), 271
            of its own); every unchanged cell locked while the  hold buffers; the legalizer moved only the 344 new
            legalizer places the new and resized ones; wires    and resized cells (at most 9.8 um). Detailed
            taken off only the 740 nets whose pins changed      routing: 1,691,832 violations a third into its
                                                                first pass, 2.7 million at 60%; stopped.
2           Clock pins over 60 ps of slew at the slow corner    16 clock buffers (the descriptor queue's clock-gate
            get a buffer at their centre; data slew held below  clones drive 22 registers each at up to 71 ps; one
            300 ps                                              IQ leaf net 77.6 ps; IQ clock-gate inputs up to
                                                                264 ps), 23 slew buffers, 445 hold buffers, setup
                                                                +0.7 ps; 1,133 nets to route. Track assignment took
                                                                857,000 wires: every net still had the guides of
                                                                the global routing stage, so routing started them
                                                                all again. 1.68 million violations; stopped.
3           Guides cleared on the 100,751 nets that keep their  Track assignment took 13,000 wires, yet the first
            wires                                               pass read 1,683,269 violations at 30% again.
probe       No change at all: route-05's database loaded,       0 violations through the first half of the first
            guides kept on one net only, detailed routing       pass. Routing reads an untouched database cleanly,
                                                                so the violations came from something the stage
                                                                did before routing.
4           Extraction moved to a session of its own            First pass 4,796 violations, then 345, 182, 48, 41,
            (``eco_extract.tcl``), because extraction orders    40, 40, 30 and 30; stopped there, since the count
            the wires of every net, and routing then reads      no longer fell. The report of the fifth pass lists
            the reordered wires as violations                   40 markers: 36 shorts, almost all on M2 between the
                                                                net of a new buffer and a net that kept its wires
                                                                and had no guide to move, 3 spacing markers and
                                                                one cut spacing marker. Peak memory 36 GB.
5           Nets whose guides on M1 to M3 cross a new or        9,516 nets routed: the first pass read 44,843
            resized cell lose their wires too (8,383 nets       violations, then 4,329, 2,500, 551, 277, 197, 153,
            beside the 1,133 changed ones), and up to two       112, 97, 93, 91, 91 and 40 in 70 minutes beside
            more routing passes for nets that the markers name  the release run's placement. Stopped there to give
                                                                the release run the cores and the memory; the
                                                                extra passes were never reached.
6           Every signal and clock net loses its wires and      On route-06's routed database (not route-05's), at
            keeps its guide, so detailed routing starts from    8 threads beside other runs: the same repair as
            the guides as in the routing stage (an environment  route-06's stage (13 clock buffers, 23 slew
            switch in a scratch copy of ``eco.tcl``, not        buffers, 146 cells resized, 281 hold buffers; setup
            committed)                                          -6.1 ps on the SPEF). Routing read 45,648
                                                                violations in the first pass and 0 after 22 passes
                                                                (about 100 minutes, 20.8 GB), 850,858 um. On its
                                                                own extraction setup came out at -74.9 ps (68
                                                                endpoints) at the slow corner and hold at -11.4 ps
                                                                (4 endpoints) at the fast corner: worse than
                                                                before the repair (-42.6 ps, -0.0 ps). The worst
                                                                path runs from ``u_polar.u_llr_mem_2`` through an
                                                                INVx1 with 200 ps of slew into ``u_polar.stage8``.
==========  ==================================================  ==================================================

Attempt 6 shows that a new detailed routing moves setup by tens of picoseconds either way on this block,
more than the repair gains, so an ECO has to keep the wires of the nets it does not change.

Commit f201784 put attempt 4 into the chain, and the release run on it (run route-06) stopped in that
stage: on the new synthesis its routing stood at 54 violations after eight passes, at 9 minutes and 45 GB
a pass. Commit f528d68 takes the stage out of the chain again, into a database of its own
(``5_2_route_eco.odb``), and stops its routing after 12 passes. Attempt 5 is not in the flow: it routes
eight times as many nets and did not end within the time it had, so whether it leaves fewer markers than
attempt 4 is not known.

Findings
--------

- Detailed routing reads an untouched routed database without a violation, and routes only the nets that
  have guides, over the wires of the others. Both hold only if no extraction ran in the same session.
- A net that keeps its wires cannot give way. The shorts that attempt 4 left are between the nets of new
  buffers and M2 wires of nets that pass over the place where the legalizer put them.
- The repair itself closes setup and hold on the extracted parasitics in under two minutes: on route-05's
  database with about 450 hold buffers at the 10 ps margin, on route-06's from -42.6 ps to -6.1 ps on one
  endpoint with 281. What it costs after routing again is not measured, since no routing of it ended.

What was not run here: the final stage and sign-off on an ECO database of route-05.
