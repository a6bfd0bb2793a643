Trunk check before fixed trunk wires
====================================

Run trunk-check is ``make signoff`` in a build folder that started empty, on commit 2660497 for synthesis
to global routing and on commit ea3f622 from the route stage on. Commit ea3f622 changes only the route
stage, so the earlier stages' hashes are the same for both commits. Commit 2660497's route stage was never
run in this folder: its make was stopped once global routing was done, and ``make signoff`` was started
again on ea3f622. The stages ran at the threads that the Makefile pins: 8, and 14 for the trunk sessions,
the trunk check and detailed routing.

``make signoff`` on a clean checkout of commit 2660497 had failed sign-off on items that the pending list
does not hold: 3,221 wires, vias or pins of the database missing from the GDS, reported on M2 at the
origin; 3 shorts (``_089000__clone3`` to ``net21729``, ``_088987_`` to ``clknet_leaf_4_clk_core``,
``_088988__clone19`` to ``clknet_leaf_21_clk_core``); a V6 cut spacing violation on
``clknet_3_4__leaf_clk_core_regs``, M5 spacing between ``VSS`` and ``_088909_``, M6 spacing between
``clknet_3_0__leaf_clk_core_regs`` and an obstruction, and 7 more routing items; 2 ``M5.S.1`` and 363
``V1.M2.EN.2`` DRC markers.

Causes
------

- Patch rectangles at the origin. The route stage of 2660497 rewrote every trunk wire as ``FIXED`` and took
  each patch rectangle's offsets from the wire's shape at the patch's index, which reads 0 0 0 0: on the
  routed database of the flow's example design ``gcd``, the rewritten nets' patches came out of the DEF
  writer as ``RECT ( -x -y -x -y )``, at the origin, where the original routing had, for example,
  ``RECT ( -23 -9 0 9 )``. The rewrite's own comparison of path-iterator boxes leaves patches out. The
  offsets are now read from the wire's data, where the DEF writer reads them, and the comparison covers every
  decoded opcode (``flow/trunk_wires.tcl``; ``tests/cases/checks/trunk_wire_bad.tcl`` shows it failing on a
  rewrite made the earlier way).
- Fixed violations. The router skips violations between two fixed shapes: on ``gcd`` an obstruction across a
  wire gave a short and an end-of-line violation with the wire ``ROUTED`` and none with it ``FIXED``. The
  trunk check of this run (below) found 8 violations on the trunk wires after the two trunk sessions, and
  they are the shorts and routing items above: with every trunk wire fixed, the full routing could neither
  see nor repair them.

Route stage
-----------

====================================  ======================================================================
Session                               This run
====================================  ======================================================================
First trunk session                   758 trunk nets; M2 to M5 blocked outside 1,767 windows (10,304,
                                      7,190, 10,304 and 7,190 blockages); 854, 114 and 85 violations in its
                                      three iterations (as in release 1.7)
Second trunk session                  9 nets with 10.4 um below M6 rerouted; 0 left (as in release 1.7)
Trunk check                           7 of 758 trunk nets named in 8 violations; 6 min 16 s at 14 threads,
                                      peak 10.5 GB
Trunk wires fixed                     751 rewritten as ``FIXED``, 7 left ``ROUTED``, 0 failed
Full detailed routing                 14 iterations (0 to 13) to 0 violations (46,554 after the first, 2
                                      before the last); 836,289 um of wire, 1,214,742 vias; 1 h 22 min at
                                      14 threads, its first 11 minutes beside another run's detailed routing
                                      that was then stopped; peak 19.5 GB
Trunk wires routed again              751 rewritten as ``ROUTED``, 0 failed
====================================  ======================================================================

The trunk check's report (``5_route_drc_trunk_check.rpt``), in full::

    violation type: Short
        srcs: net:_088987_ net:clknet_leaf_4_clk_core
        bbox = (40.4590, 30.6180) - (40.8110, 30.6360) on Layer M2
    violation type: Short
        srcs: net:_088988__clone19 net:clknet_leaf_21_clk_core
        bbox = (42.0790, 68.1840) - (42.2690, 68.2020) on Layer M2
    violation type: Short
        srcs: net:net21729 net:_089000__clone3
        bbox = (24.3310, 14.6160) - (24.5030, 14.6340) on Layer M2
    violation type: Metal Spacing
        srcs: obstruction:  net:clknet_3_0__leaf_clk_core_regs
        bbox = (58.4210, 52.4480) - (58.5950, 52.4800) on Layer M6
    violation type: Metal Spacing
        srcs: net:clknet_4_2__leaf_clk_core
        bbox = (96.6290, 27.6160) - (96.9390, 27.6480) on Layer M6
    violation type: Metal Spacing
        srcs: net:clknet_3_4__leaf_clk_core_regs
        bbox = (223.7330, 86.9440) - (223.7870, 86.9760) on Layer M6
    violation type: Metal Spacing
        srcs: net:_088909_ net:VSS
        bbox = (236.2360, 27.7650) - (236.2560, 27.8530) on Layer M5
    violation type: Lef58CutSpacingTable
        srcs: net:clknet_3_4__leaf_clk_core_regs
        bbox = (223.7440, 86.9440) - (223.7760, 86.9760) on Layer V6

Each short names a trunk net and a net that had no wire yet at that point (the check holds every other
net back); the rest are trunk wires too near an obstruction on M6, a supply strap on M5, or themselves.

After the route stage
---------------------

The ECO and final stages ran in the same ``make signoff``. Once the final stage was done (16:41), that make
was stopped, and the targets that it runs next were started side by side to save time: ``signoff run
signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``, ``make views-check`` (which builds the
views), ``make routed-image``, ``make rules``, ``make checks`` on ``6_final.odb`` with ``6_final.spef``, and
``make x-check``. ``scripts/check_routed_drc.tcl`` ran on ``5_2_route_drt.odb`` at 6 threads beside the ECO
and final stages.

- ECO clock skew session: clk_core skew 84.1 to 76.7 ps at SS (``clkbuf_memory_9`` and
  ``clkdelay_11022085`` to LVT). ECO timing and slew: setup -23.4 ps on 18 endpoints at SS and hold -5.2 ps
  at FF before; 87 cells to SLVT, 12 one step slower, 1 slew driver to SLVT; setup +6.5 ps SS, hold +2.1 ps
  FF and +20.1 ps SS after (the ECO's own timing).
- Final report: 0 detailed routing violations.
- Rules report: ``FAIL 1 clock trunk nets route off M6 and M7 beyond pin access``::

    Rules report: reserved groups: 129 in the database, 129 by the rule, 129 matching
    Rules report: reserved tracks: 0 of 3580129 boxes in a group
    Rules report: signal layers: 0 signal boxes on M8 or M9
    Rules report: padding: 0 of 29379 cells of 345 padded masters without a free site each side
    Rules report: clock net with its driver alone, nothing to route: clknet_0_clk_core_regs
    Rules report: trunk wire off M6 and M7: clknet_3_4__leaf_clk_core_regs M5 0.15 um
    Rules report: clock trunks: 758 nets, 5202.7 um on M6 and M7, 1 nets with 0.3 um elsewhere; 917 leaf nets
    Rules report: FAIL 1 clock trunk nets route off M6 and M7 beyond pin access

  ``clknet_3_4__leaf_clk_core_regs`` is one of the 7 nets that the trunk check held; ``clknet_1_0_0_clk_iq``,
  the other stray of release 1.7, was fixed and stays on M6 and M7.
- ``make checks``: every check passes; clk_core insertion 276.4 ps and skew 76.7 ps at SS, 190.9 ps and
  60.0 ps at FF; SLVT 15.70%; 12,130 flops in 16 chains of 758 to 759. ``make x-check``: PASS, 320 core
  cycles. ``make views-check``: every view read back, exit 0.
- ``scripts/check_routed_drc.tcl`` on ``5_2_route_drt.odb``: ``Routed DRC: 11 violations, 0 unrouted nets
  with two or more pins``, ``Routed DRC: FAIL``. All 11 are metal spacing on M6 (10) and M7 (1), each
  between a trunk wire and another net, for example ``net15267`` and ``clknet_4_12__leaf_clk_core`` at
  (186.677, 58.272) um on M6, and ``iq_in_data[92]`` and ``clknet_1_0_0_clk_iq`` at (6.517, 9.760) um. The
  trunk rule asks for double spacing on M6 and M7. While the trunk wires were fixed, the full routing placed
  other nets beside them closer than that and did not report it; with the wires ``ROUTED`` again the check
  applies the rule. On release 1.7's routed database the same script reported 0.

The routed picture of this run, drawn from its GDS by ``make routed-image``, is
``runs/trunk-check-routed.png``. Its placed picture (``make place-report``) is byte for byte the
``runs/placed.png`` of release 1.7, as the placement is the same.

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``, 16:41 to 17:25, beside the
targets above::

    SIGNOFF PASS prasiolite_uci: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- lvs passes (7 of 7), drc passes (3 of 3; the deck ran on 79 of the die's 392 windows), routing passes (6 of
  6), with the note ``nets with a non-default rule were held to the LEF's spacing, not to that rule's``: the
  11 spacing violations that ``scripts/check_routed_drc.tcl`` finds are inside the LEF's spacing.
- slack: setup +6.5 ps at SS and hold +2.1 ps at FF (``setup_slack_ns`` 0.006547, ``hold_slack_ns``
  0.002111); clocks 22 of 22, electrical 13 of 13, ir 2 of 2, power 122.6 mW (``power_mw`` 122.589),
  wire 836,289 um.
- lock passes (2 of 2). ``--record`` wrote the figures to ``runs/signoff.csv``, committed with this record.

What is left
------------

The rules report's clock trunk rule (1 net, 0.3 um) and the trunk rule's double spacing (11 violations by
``scripts/check_routed_drc.tcl``), both in ``signoff/pending``. No release is tagged from this run.
