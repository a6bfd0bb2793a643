Trunk rule spacing after fixed trunk wires
==========================================

Run trunk-spacing is the build of commit 7e09326 in the build folder of run trunk-check
(``runs/trunk-check.rst``): ``make route-repair`` from 21:02, on the files that commit 7e09326 holds (it was
committed during the run, with no change to them), then ``make signoff`` from about 22:10. The stages from
synthesis to ``route`` were kept: their inputs are the same by content as in run trunk-check, whose
``route`` stage ran on commit ea3f622, and ``route`` now ends where that run's full routing ended, at
``5_2_route_drt.odb`` with every trunk wire ``ROUTED`` again. The new ``route-repair`` stage, the ECO,
final, views, rules, the project checks and sign-off ran in this run, at the threads that the Makefile pins
(14 for the router, 8 for the rest).

Cause
-----

While the clean trunk wires were ``FIXED``, the full detailed routing held the nets beside them to the
LEF's spacing, not to the trunk rule's double spacing on M6 and M7, and reported nothing. With every wire
``ROUTED`` again, ``scripts/check_routed_drc.tcl`` found 11 metal spacing violations on M6 (10) and M7 (1),
each between a trunk wire and another net. Nothing in the flow ran that check.

The route-repair stage, its versions
------------------------------------

Versions 1 to 4 ran as the ``route-repair`` stage (``make route-repair``) on the same
``5_2_route_drt.odb``, at 14 threads; version 4 in a scratch clone with a copy of the build folder.

1. Working tree after 2895273, not committed: the router once more on ``5_2_route_drt.odb`` from its wires,
   with the trunk guides of the trunk sessions (one guide on each of M6 and M7 over the box of the net's
   pins). Its first three iterations, which on a routed database keep every routed net, left the 11
   violations (10 min 40 s, 11 min 21 s, 32 s). The fourth, a repair in tiles over the guides of the nets
   named in the violations, stopped the session with ``Error: route_repair.tcl, 39 vector::_M_fill_insert``.
2. Commit abdc52e: each trunk net's guides replaced by the global routing cells that its wire covers, layer
   by layer (10,351 guides over the pins' boxes became 12,939 along the wires). Iterations 0 to 2 left 11
   violations, iteration 3 (guide tiles) 1, iteration 4 1, iteration 5 (stubborn tiles) 0; 28 min 47 s of
   routing, peak 23.7 GB; 836,293 um of wire and 1,214,814 vias (836,289 um and 1,214,742 before). The
   router changed 17 trunk wires. ``make routed-drc`` passed (0 violations), and the ECO and final stages
   ran (setup +6.5 ps at SS, hold +2.1 ps at FF by the ECO's timing). The rules report failed on 2 trunk
   nets with 1.8 um off M6 and M7: ``clknet_3_5__leaf_clk_core_regs`` (first piece 0.18 um on M5), one of
   the rerouted nets and a party to the M7 violation, beside ``clknet_3_4__leaf_clk_core_regs`` (0.15 um on
   M5) as in run trunk-check. That is more than run trunk-check's 1 net and 0.3 um, so this layout was not
   taken further, and ``make signoff`` was stopped after the rules report.
3. Commit 7e09326, the version that this run took on: the router's check first runs on
   ``5_2_route_drt.odb`` (``make routed-drc`` with its own report and log; it fails there, as expected,
   with the 11 violations), and the repair session removes the wire of every net named in a violation
   that does not carry the trunk rule (11 nets: ``_073466_``, ``iq_in_data[92]``, ``net14447``,
   ``net15267``, ``net17177``, ``net19464``, ``net19478``, ``net19594``, ``net26554``,
   ``u_iq_pipe.stage1_data[249]_1``, ``u_polar.not_greater[29]``; each violation named one trunk net). The
   router then routes them anew beside the ``ROUTED`` trunk wires, with the trunk guides replaced as in
   version 2. Iterations: 94 violations after the first (the 11 nets routed into shorts, spacing and
   end-of-line violations on M2 to M7), 12, 5, 1 (guide tiles), 1, 0 (stubborn tiles); 29 min 3 s of
   routing, peak 20.0 GB; 836,292 um of wire, 1,214,801 vias. ``make routed-drc`` on the result: ``Routed
   DRC: 0 violations, 0 unrouted nets with two or more pins``, ``Routed DRC: PASS`` (10 min 25 s at 14
   threads). The router still changed the same 17 trunk wires as in version 2, among them
   ``clknet_3_5__leaf_clk_core_regs``: its M7 jog between x = 141.95 and 143.33 um near y = 50.2 um, the
   wire of the M7 violation with ``net14447``, became M4 and M3 pieces from x = 140.87 to 142.87 um and a
   via stack up to M6 at x = 142.85 um. Why the same 17 changed with and without the other nets' wires
   removed was not traced.
4. Scratch version, not committed to main: every trunk wire ``FIXED`` for the repair routing, with an
   obstruction on M6 and M7 round each trunk shape grown by the trunk rule's spacing less the LEF's (32
   database units, 0.032 um), so that the router could not move a trunk wire and would keep other nets at
   the trunk rule's spacing from it. Its first iteration ended with 2,707 violations, 1,941 of them metal
   spacing on M6 and 389 on M7, most against the obstructions; it was stopped in its second iteration, as
   with that many violations its end could not be had in this session. Why the obstructions drew so many
   more violations than the trunk rule itself was not traced.

A fifth version, version 3 without the guide replacement, ran as a scratch session (the repair script
alone, on the check report of version 3, 14 threads). Its first start, beside sign-off, was stopped in its
first iteration to leave memory to sign-off. Started again after sign-off, beside ``.ci/run``: 32, 5 and 4
violations after its first three iterations, and the fourth, the repair in guide tiles, stopped the
session with ``Error: route_repair.tcl, 94 vector<bool>::_M_fill_insert``, as in version 1. With the trunk
sessions' guides, the repair cannot go past its third iteration on this database.

Check on the layout of run trunk-check
--------------------------------------

``make routed-drc`` on ``5_2_route_drt.odb`` (the layout of run trunk-check, every wire ``ROUTED``) and on
a copy with its 751 clean trunk wires ``FIXED`` again: both ``Routed DRC: 11 violations, 0 unrouted nets
with two or more pins``, ``Routed DRC: FAIL``, make exits with an error; on the copy the script first
rewrote the 751 wires as ``ROUTED`` (``tests/cases/checks/README.rst``). Both ran at 6 threads beside the
stages of this run.

After the route stage
---------------------

``make signoff`` started at about 22:10, at first at low priority beside version 4, and ran the ECO,
final, views, routed picture, rules report, project checks, four-state check, views read-back and sign-off
in turn. The placement report stage was kept (same inputs), and its picture is byte for byte
``runs/placed.png``.

- ECO clock skew session: clk_core skew 84.1 to 76.7 ps at SS (``clkbuf_memory_9`` and
  ``clkdelay_11022085`` to LVT). ECO timing and slew: setup -23.4 ps on 17 endpoints at SS and hold -5.2 ps
  on 7 at FF before; 87 cells to SLVT, 12 one step slower, 1 slew driver to SLVT (100 cells); setup
  +6.5 ps SS, hold +2.1 ps FF and +20.1 ps SS after (the ECO's own timing). These are run trunk-check's
  figures but for one endpoint fewer failing before the ECO.
- Final report: 0 detailed routing violations; clk_core latency 229.7 to 307.4 ps at SS with the
  constraints' port driver (skew 77.7 ps).
- Rules report: ``FAIL 2 clock trunk nets route off M6 and M7 beyond pin access``::

    Rules report: reserved groups: 129 in the database, 129 by the rule, 129 matching
    Rules report: reserved tracks: 0 of 3580308 boxes in a group
    Rules report: signal layers: 0 signal boxes on M8 or M9
    Rules report: padding: 0 of 29379 cells of 345 padded masters without a free site each side
    Rules report: clock net with its driver alone, nothing to route: clknet_0_clk_core_regs
    Rules report: trunk wire off M6 and M7: clknet_3_5__leaf_clk_core_regs M5 0.18 um
    Rules report: trunk wire off M6 and M7: clknet_3_4__leaf_clk_core_regs M5 0.15 um
    Rules report: clock trunks: 758 nets, 5197.8 um on M6 and M7, 2 nets with 1.8 um elsewhere; 917 leaf nets
    Rules report: FAIL 2 clock trunk nets route off M6 and M7 beyond pin access

  The same script on ``5_2_route.odb`` of the route-repair stage, before the ECO, gave the same two nets
  and 1.8 um.
- ``make checks``: every check passes; clk_core insertion 276.4 ps and skew 76.7 ps at SS, 190.9 ps and
  60.0 ps at FF; SLVT 15.70%; 12,130 flops in 16 chains of 758 to 759; 0 of 524,370 supply pins open; 0 of
  12,788 clock pins unconnected. ``make x-check``: PASS, 320 core cycles. ``make views-check``: 13 views passed, 0 failed.

The routed picture of this run, drawn from its GDS by ``make routed-image``, is
``runs/trunk-spacing-routed.png``.

Sign-off
--------

``signoff run signoff/prasiolite_uci.toml -j 8 --out build/signoff --record``, from ``make signoff``, about
22:58 to 23:34, the last ten minutes of its first half beside a scratch run (version 5 above)::

    SIGNOFF PASS prasiolite_uci: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

- lvs passes (7 of 7), drc passes (0 violations of the 258 rules run; 42,858 markers of the rules that stock
  blocks break too, 42,850 in run trunk-check), routing passes (836,292 um, 1,214,801 vias), with the note
  that nets with a non-default rule were held to the LEF's spacing only; the router's own check above
  holds them to the trunk rule.
- slack: setup +6.5 ps at SS (``setup_slack_ns`` 0.006546) and hold +2.1 ps at FF (``hold_slack_ns``
  0.002105); clocks, electrical, ir (1.99% on VDD, 1.77% on VSS), power (122.6 mW), coverage (99.6% lines,
  99.1% branches) and mutants (90%, 95% in control logic) pass, as in run trunk-check.
- ``--record`` wrote the figures to ``runs/signoff.csv``, committed with this record.

What is left
------------

The trunk rule's double spacing is met: the router's own check finds 0 violations with every wire
``ROUTED``, and the route stage fails on any. The clock trunk layer rule is not: 2 of 758 trunk nets with
1.8 um off M6 and M7 (``clknet_3_4__leaf_clk_core_regs`` from the full routing, as in run trunk-check, and
``clknet_3_5__leaf_clk_core_regs`` from the route-repair stage), more than the 1 net and 0.3 um before the
route-repair stage. It stands in ``signoff/pending``. Not tried: a repair that leaves every trunk wire as it
is without the obstructions of version 4 (for example the trunk nets held back, as the trunk check holds
other nets, while the other nets are routed). No release is tagged from this run.
