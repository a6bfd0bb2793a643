Clock trunk repair on the routed database, probe
================================================

Run trunk-repair-probe tried to route again, in a session after the full detailed routing, the two trunk
nets that leave M6 and M7 beyond pin access on release 1.7 (the only failure of its rules report), without
touching any other net (runs 1 to 9), and then kept the trunk wires from being ripped up in the full routing
(run 10). Runs 1 to 9 read ``5_2_route_drt.odb`` of run release-1.7 (the full detailed routing
of commit 170007d, before fill) with ``runs/probes/trunk_repair.tcl`` or an earlier state of it, and wrote a
scratch database. None of runs 1 to 9 gave a clean result, and none entered the flow. Run 10 did, with two
faults that its figures did not show (end of its section); the route stage has changed since.

Before the session, by the probe's measure (every metal box of the wire below M6 that lies beyond 1.0 um of
all of the net's pins, vias included), 2 of 758 trunk nets carry 2.12 um: ``clknet_1_0_0_clk_iq`` 1.86 um
and ``clknet_3_4__leaf_clk_core_regs`` 0.26 um (the rules report gives 2.1 um).

What the router does with a routed database
-------------------------------------------

- With every net's route guides in place, track assignment takes every net and the first iteration
  routes them all again: run 1 reached 106,394 violations at 80% of that iteration and was stopped.
- With the guides taken off every other net, the router leaves those nets as they are: runs 2, 5, 6, 7 and 8
  found no other net's wire changed (run 3 found one, ``_082518_``). A net without guides cannot be ripped
  up, so violations next to it can only be mended by moving the stray net.
- Blockages that meet other nets' shapes give violations of their own, many more than 10,000 on the large
  regions, and the router's report then holds at most 10,000 of a type, so the count of violations that name
  no blockage is not complete there (runs 2 to 4).
- A check in a session of its own, with the guides taken off every net but one routed net and a single
  iteration, routes nothing and only checks: on the same database it gave 0 violations, as the full routing
  reported. It is kept as ``scripts/check_routed_drc.tcl`` (see below).

Runs
----

Iterations are counted from 0. Blockages are on the layers named, over the region named, less the net's pin
windows, and less other shapes where the row says so.

.. list-table::
   :header-rows: 1

   * - run
     - blockages, guides, iterations, threads
     - result
   * - 1
     - M2 to M5 over each net's pin box grown by 1.5 um, windows 0.3 um along and 0.5 um across the layer
       (as the second trunk session); guides kept; 0 to 2; 8
     - stopped in iteration 0 (every net rerouted, see above)
   * - 2
     - as run 1; guides off every other net; 0; 8
     - 117,844 violations (blockages over other wires); ``clknet_1_0_0_clk_iq`` without stray wire,
       ``clknet_3_4__leaf_clk_core_regs`` 0.45 um; 21 listed violations name no blockage, all on the two nets
   * - 3
     - as run 2, other nets' wires kept open by a spacing and a width; 0 to 4; 14
     - no stray trunk net; 36,774 violations, 7 listed that name no blockage: shorts of
       ``clknet_1_0_0_clk_iq`` with ``net23184`` and ``ldpc_tdata[17]``, its spacing to two nets, and two
       pairs of other nets (``_088999_`` to ``VDD``, ``_073750_`` to ``_076946_``)
   * - 4
     - as run 3, supply rails, straps and vias kept open too; 0 to 4; 8
     - 39,440 violations after iteration 0; stopped
   * - 5
     - none; guides off every other net; 0 to 4; 8
     - 0 violations (20 after iteration 0); 2 nets with 5.25 um below M6
   * - 6
     - M4 and M5 over the pin box grown by 1.5 um, other shapes kept open by 0.1 um, memories by 0.5 um;
       0 to 4; 14
     - 160 violations, all with a blockage; ``clknet_3_4__leaf_clk_core_regs`` clean,
       ``clknet_1_0_0_clk_iq`` 3.46 um, through the holes (0.1 um leaves room for a legal wire beside
       another)
   * - 7
     - M4 and M5 over each net's own wire grown by 2 um, other shapes kept open by 0.040 um; 0 to 4; 14
     - no stray trunk net; 11 violations that name no blockage, all of ``clknet_1_0_0_clk_iq`` beside its
       pin at (7.79, 9.75): shorts with ``iq_in_data[79]``, ``net23142``, ``_003695_`` and ``_003704_``, on
       M4 to M6
   * - 8
     - as run 7, windows 0.9 um each way; 0 to 4; 14
     - 2 nets with 7.56 um; 7 violations that name no blockage, at the same pin
   * - 9
     - as run 8 on M2 to M5, other shapes kept open by a spacing and a width less 4 nm; the 1,550 signal
       nets with wire within 1.5 um of a stray net's pin keep their guides; 0 to 4; 11
     - 1,554 violations that name no blockage (cut shorts among the freed nets, which the blockages
       squeeze); ``clknet_3_4__leaf_clk_core_regs`` 4.88 um

Cause, as far as read: the pin of ``clknet_1_0_0_clk_iq`` at (7.794, 9.747) to (7.854, 9.963) um, a clock
buffer input in the IQ band, lies under M6 that the IQ data wires fill (``iq_in_data``,
``u_iq_pipe.stage1_data``). The full routing reached it with a detour on M4 and M5 of 1.86 um. With the
other nets held where they are, no path within the rule's reach of 1.0 um was found, and with them free the
blockages break them.

Run 10: trunk wires fixed through the full detailed routing
-----------------------------------------------------------

The router's source, as read, does not rip up a net whose wire is of type ``FIXED`` (and counts a routed
database with a fixed net as incremental in every iteration that would otherwise rip up all nets), while
the trunk sessions write ``ROUTED`` wires. Run 10 rewrote the wire of each of the 758 trunk nets in the trunk
database of run release-1.7 (``trunks/5_1_grt.odb``, after both trunk sessions) with ``FIXED`` paths, with a
scratch state of what is now ``flow/route_trunk_fixed.tcl``: every opcode decoded and encoded again, the
trunk rule kept on each path and each patch rectangle taken from the wire's shape. The metal boxes that the
path iterator gives were equal before and after for all 758 nets; an earlier state that dropped the rule
opcodes was caught by that comparison (``_088870__clone1``, its boxes 12 nm wide instead of 18 nm). The
full detailed routing then ran as the flow runs it (``do-5_2_route`` with the configuration of commit
170007d), with 12 threads beside a CI run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7
     - run 10
   * - iterations, violations at the end
     - 7 iterations (0 to 6), 0 violations
     - 8 iterations (0 to 7), 0 violations (46,566 after the first)
   * - trunk nets below M6 beyond 1.0 um of their pins (the probe's measure)
     - 2 nets, 2.12 um
     - 0 of 758, all 758 still ``FIXED``
   * - wire length after detailed routing
     - 836,380 um
     - 836,430 um
   * - time (wall)
     - 40 min 12 s, 14 threads
     - 45 min 39 s, 12 threads beside a CI run

``scripts/check_routed_drc.tcl`` on the database of run 10: ``Routed DRC: 0 violations, 0 unrouted nets with
two or more pins``, ``Routed DRC: PASS``. Not done on it: fill, the ECO, the
final stage, the views, the rules report and sign-off.

These figures do not show a clean trunk routing. The rewrite of run 10 took each patch rectangle's offsets
from the wire's shape at the patch's index, which reads 0 0 0 0, so every patch of the 758 trunk wires lay
at the origin; the comparison of path-iterator boxes leaves patches out and did not see it. And the router's
check, inside detailed routing and in ``scripts/check_routed_drc.tcl``, skips violations between two fixed
shapes, so the fixed trunk wires were judged neither against each other nor against supply straps,
blockages and pins. ``make signoff`` on a clean checkout of commit 2660497, whose route stage ran that
rewrite, failed sign-off on 3,221 wires of the database missing from the GDS (reported at the origin on M2),
363 ``V1.M2.EN.2`` markers, 3 shorts and routing violations on trunk nets. The route stage now reads the
offsets from the wire's data, fixes only the trunk wires that the router's check finds clean, and makes
every trunk wire ``ROUTED`` again after the full routing (``flow/route_trunk_check.tcl``,
``flow/route_trunk_fixed.tcl``).

Routed design-rule check
------------------------

``scripts/check_routed_drc.tcl`` runs the router's own check on a routed database in a session of its own,
as above, and fails on any violation or on an unrouted net of two or more pins. It is not in the flow or in
CI. ``tests/cases/checks/routed_drc_bad.tcl`` makes a copy of a routed database with the wire of
``_000000_`` removed and an M3 obstruction across the wire of ``_000001_``.

.. list-table::
   :header-rows: 1

   * - database
     - lines seen
   * - ``5_2_route_drt.odb`` of run release-1.7
     - ``Routed DRC: 0 violations, 0 unrouted nets with two or more pins``, ``Routed DRC: PASS`` (7 threads,
       about 10 minutes)
   * - the changed copy
     - ``Routed DRC: unrouted: _000000_``, ``Routed DRC: 4 violations, 1 unrouted nets with two or more
       pins`` (two shorts and two spacing violations of the obstruction), ``Routed DRC: FAIL``

Noticed and left: the router's stand-alone ``check_drc`` command on the same database reports 580
violations (352 end-of-line keep-out, 82 metal spacing, 62 corner spacing, 62 end-of-line spacing, 22
minimum width, most of them on M2 and M3 and each naming one net), where its check inside detailed routing
reports 0 and sign-off's DRC passed on release 1.7. The difference was not traced.
