Prasiolite-UCI integration
==========================

Prasiolite-UCI is delivered as one flat hard block, ``prasiolite_uci``, on ASAP7: a 274.86 x 137.43 um
outline with 18 memories inside, signal pins on M4 (west and east) and M5 (north and south), and its
supplies on M9. You place one instance for each uplink carrier. This guide gives what you need to place,
route, supply and time the block in the chip. The ports and registers themselves are specified in the
Prasiolite-UCI interface document.

Release 1.7 (tag ``v1.7``, commit 170007d) is the block's eighth complete delivery: ``make signoff`` on a
clean checkout, from an empty build folder, built the final routed database and every view below and read
each view back (run release-1.7). Its sign-off run ended with SIGNOFF PASS. The block's rules report still
fails on one rule: 2 clock trunk nets leave M6 and M7 for 2.1 um, 0.57 um and 0.15 um pieces on M5, none of
them in a reserved track. Releases 1.0 to 1.6 (tags ``v1.0`` to ``v1.6``) stay available; the README
compares them. Every figure below names the run it comes from; figures marked route-02, route-05,
signoff-01, signoff-02 or an earlier release come from earlier databases and are kept where release-1.7 has
none of its own.

Views
-----

You build the views with ``make views``, which writes them from the final routed database into
``build/flow/views/``. ``make signoff`` builds them as well. ``make views-check`` then reads each view back
with the tool that consumes it (see Reading the views back).

.. list-table::
   :header-rows: 1

   * - file
     - content
     - corner or mode
   * - ``prasiolite_uci.gds``
     - the routed block with the kit's standard-cell layout merged, and an empty cell for each memory
     - \-
   * - ``prasiolite_uci.lef``
     - abstract: outline, every signal pin with its layer, VDD and VSS on M9, obstructions on M1 to M8
       with the reserved M6 and M7 tracks open
     - \-
   * - ``prasiolite_uci_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model of the block's ports, from the routed database with its extracted parasitics, with VDD
       and VSS as ``pg_pin`` groups
     - SS (0.63 V, 100 C), TT (0.70 V, 25 C), FF (0.77 V, 0 C), as the kit's cell Liberty
   * - ``prasiolite_uci.v``
     - final netlist without supply connections, fill and tap cells left out
     - \-
   * - ``prasiolite_uci_pg.v``
     - the same netlist with every cell's VDD and VSS connected, and VDD and VSS as ports
     - \-
   * - ``prasiolite_uci_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - parasitics of every routed net
     - one extraction, the same file for every corner
   * - ``prasiolite_uci_func.sdc``, ``prasiolite_uci_shift.sdc``
     - constraints of each mode as plain SDC on the final netlist's names
     - ``func``, ``shift``

The kit has a single set of extraction rules, so the three SPEF files are the same extraction under three
names. The corners differ only in the cell Liberty. Each Liberty model is written in a session of its own,
because with several corners loaded the timer gives the fast model the slow delays. Each model carries a
note in its library ``comment`` that the memory figures are estimates (see Estimates).

The SDC files need no project script. They name only ports, clocks, kit cells and pins of
``prasiolite_uci.v``. The port delays are given against a reference pin, a register clock pin near the
mean arrival of its clock, so they only apply with the netlist and its SPEF. With the Liberty model you
time the boundary against the model's own arcs instead.

Pins
----

Every signal pin is 0.24 um deep on the die edge. The north and south pins are one every four M5 tracks
(0.192 um), and the IQ pins one every two M4 tracks (0.096 um). Positions are the pin centres along the
edge, from the die's south-west corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - position (um)
   * - north
     - M5
     - ``clk_apb``, ``rst_apb_n``
     - 4.188, 4.572
   * - north
     - M5
     - ``apb_*``, in name order (``apb_irq``, ``apb_paddr[0:11]``, ..., ``apb_pwrite``)
     - 4.956 to 20.508
   * - north
     - M5
     - ``slot_*``, in name order (``slot_flush_ready`` to ``slot_req_valid``)
     - 22.716 to 45.180
   * - north
     - M5
     - ``scan_en``, ``scan_mode``, ``scan_in[0:7]``, ``scan_out[0:7]``
     - 47.388 to 50.652
   * - north
     - M5
     - ``rst_core_n``, ``clk_core``, above the root of the core clock tree
     - 137.436, 137.820
   * - south
     - M5
     - ``ldpc_*`` (``ldpc_tdata[0:63]``, ``ldpc_tkeep``, ``ldpc_tlast``, ``ldpc_tready``, ``ldpc_tuser``,
       ``ldpc_tvalid``)
     - 4.188 to 19.932
   * - south
     - M5
     - ``uci_data[0:31]``, ``uci_last``, ``uci_ready``, ``uci_valid``
     - 22.140 to 28.668
   * - south
     - M5
     - ``scan_in[8:15]``, ``scan_out[8:15]``
     - 30.876 to 33.756
   * - west
     - M4
     - ``iq_in_data[0:255]``, ``iq_in_valid``
     - 2.700 to 27.276
   * - west
     - M4
     - ``clk_iq``, ``rst_iq_n``
     - 29.388, 29.580
   * - east
     - M4
     - ``iq_out_data[0:255]``, ``iq_out_valid``
     - 2.700 to 27.276

The IQ bus follows the fronthaul block's bit order. Bit 0 is southmost, each bit is 0.096 um above the
one before, and ``iq_in_data[n]`` and ``iq_out_data[n]`` stand at the same height on the west and east
edges, so you can abut or route the bus straight through the row of blocks. The valid bit sits just above
bit 255. Inside the block the bus keeps to a band of about 26 um along the south edge.

Clocks
------

The three clocks come from the chip's clock generator as ports of their own, and are asynchronous to each
other in functional mode. There are no generated clocks. In scan shift the tester drives all three at
200 MHz in phase.

.. list-table::
   :header-rows: 1

   * - port
     - functional
     - shift
     - setup uncertainty
     - domain
   * - ``clk_core``
     - 1.250 ns (800 MHz)
     - 5.0 ns
     - 40 ps
     - slot and LDPC streams, UCI results, all processing
   * - ``clk_iq``
     - 2.0345 ns (491.52 MHz)
     - 5.0 ns
     - 60 ps
     - the IQ bus pipeline
   * - ``clk_apb``
     - 10.0 ns (100 MHz)
     - 5.0 ns
     - 300 ps
     - APB and the interrupt

Hold uncertainty is 8 ps on every clock. The core clock tree is rooted under the ``clk_core`` pin and
balances registers and memories together. The block's limits are 350 ps of insertion delay and 80 ps of
skew at every corner. On the final database of release 1.7 the project's clock check measured 277.1 ps
of insertion and 75.8 ps of skew at SS, and 191.6 ps with 56.8 ps of skew at FF, so both are met: the
memories arrive from 201.3 to 232.4 ps and the registers from 209.6 to 277.1 ps at SS (release 1.2: 312.9 ps
and 130.8 ps; release 1.1: 355.8 ps and 169.7 ps). The check counts from the port with an ideal edge; with
the constraints' driving cell on the port the arrivals are about 30 ps later. The IQ and APB trees are local to their regions. The Liberty models count
the insertion delay into their arcs, with the source latency left to you.

Resets
------

Each clock has its own active-low reset port. You may assert a reset at any time, asynchronously. It takes
effect three cycles of its own clock after assertion and ends three cycles after release, because it passes a
two-flop synchronizer and a register. Hold each reset low for at least three cycles of its own clock, and keep
the clocks running during reset, because every flop uses a synchronous reset.

.. list-table::
   :header-rows: 1

   * - port
     - clock
     - effect
   * - ``rst_core_n``
     - ``clk_core``
     - Clears all core state and loses the UE in progress, with the ``ue_done`` of any later UE that has
       finished at the ports. The descriptor queue is emptied on both sides.
       ``slot_llr_tready``, ``slot_req_valid``, ``slot_flush_valid``, ``ldpc_tvalid`` and ``uci_valid``
       stay 0 until the reset ends, and every ``PUSH`` is rejected while APB sees the core in reset. After
       the reset the block flushes the slot buffer through ``slot_flush_valid`` and ``slot_flush_ready``
       before its first request.
   * - ``rst_apb_n``
     - ``clk_apb``
     - Returns the registers to their reset values and empties the descriptor queue on both sides.
       ``apb_pready`` stays 0. The core finishes the UE that it already took from the queue, and core
       events during the APB reset are lost.
   * - ``rst_iq_n``
     - ``clk_iq``
     - Holds ``iq_out_valid`` at 0 during the reset and for the two cycles that the pipeline needs to
       refill. The IQ data flops are not reset.

Every port works normally from the first cycle after its reset ends. The SDC bounds each reset port to one
period of its own clock into the first synchronizer stage, with hold cut, so you need not balance the reset
tree to the clock. In scan, ``scan_mode`` holds every synchronized reset inactive.

Scan
----

Every flop is a scan flop, in 16 chains. Hold ``scan_en`` and ``scan_mode`` at 0 in functional operation.
In shift mode both are 1, and the tester drives the three clocks in phase at 200 MHz. The chains are cut
from one order, APB flops first, then core, then IQ, so two chains change domain, each through one lockup
latch.

.. list-table::
   :header-rows: 1

   * - chain
     - ``scan_in`` clock
     - ``scan_out`` clock
     - edge
   * - 0, 1
     - ``clk_apb``
     - ``clk_apb``
     - north
   * - 2
     - ``clk_apb``
     - ``clk_core`` (lockup latch ``scan_lockup_apb_core``)
     - north
   * - 3 to 7
     - ``clk_core``
     - ``clk_core``
     - north
   * - 8 to 14
     - ``clk_core``
     - ``clk_core``
     - south
   * - 15
     - ``clk_core``
     - ``clk_iq`` (lockup latch ``scan_lockup_core_iq``)
     - south

On release 1.7 the chains hold 12,130 flops (12,132 on releases 1.0 to 1.6), 758 or 759 to a chain. The chain lengths and the split between
domains come from the placement. In ``func`` each scan port is
timed against the clock of its end register with 20% of that clock's period (250 ps on ``clk_core``,
406.9 ps on ``clk_iq``, 2,000 ps on ``clk_apb``), and ``scan_en`` and ``scan_mode`` with 250 ps against
``clk_core``. In ``shift`` every port gets 1,000 ps.

Port budgets
------------

The block takes the port budgets of the Prasiolite-UCI specification. Each budget is the part of the period
that lies outside the block, given as the maximum input or output delay. It counts from the mean clock
arrival at the block's registers, which the SDC marks with a reference pin. The minimum delay is 0 on every
port. The block assumes a ``BUFx4_ASAP7_75t_R`` driving each input and 5 fF on each output.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside (func)
     - inside (func)
     - outside (shift)
   * - ``slot_*``
     - ``clk_core``
     - 500 ps
     - 710 ps
     - 1,000 ps
   * - ``ldpc_*``
     - ``clk_core``
     - 680 ps
     - 530 ps
     - 1,000 ps
   * - ``uci_*``
     - ``clk_core``
     - 560 ps
     - 650 ps
     - 1,000 ps
   * - ``iq_*``
     - ``clk_iq``
     - 1,000 ps
     - 974.5 ps
     - 1,000 ps
   * - ``apb_*``
     - ``clk_apb``
     - 4,000 ps
     - 5,700 ps
     - 1,000 ps

The inside figure is the period less the outside budget and the setup uncertainty. You must meet the
outside budget in the chip. An input must arrive at its pin no later than the budget after the clock edge at
the block's registers, and no earlier than that edge. An output leaves the block within the inside figure,
and your path from the pin to its capturing register must fit in the outside budget, with a hold margin of
at least 0. Every input port feeds a flop and every output port is driven by a flop, so no path runs through
the block from one port to another.

On release 1.7 the block meets setup (+7.4 ps at SS in ``func``) and hold (+2.3 ps at FF, +20.1 ps at SS)
by its sign-off run, in both modes. The worst hold paths are internal at both corners. The block's flow
repairs the paths from its input ports to 15 ps more hold than the rest, counted from the mean clock arrival
at the registers as the port budgets are, and the margin of the port paths at FF was not read apart in the
sign-off run. Meet your budgets with a hold margin of at least 0 at the block's pins. Every scan input has a
buffer at its pin. Releases 1.0 to 1.2 missed hold by up to 3.4 ps, two of those misses on scan inputs.

Reserved tracks
---------------

20% of the M6 and M7 tracks over the whole block are kept free for your routes, in groups of ten tracks
out of every fifty. The block's own routes, its power and its clock trunks stay out of them. On release
1.7 the rules report found the 129 groups as the rule places them and 0 of 3,580,670 routed boxes in a
group.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - open windows in the abstract
     - first window
     - window pitch
   * - M6
     - horizontal (west to east)
     - 43, each 0.672 um tall with ten 64 nm tracks
     - y = 1.248 to 1.920 um
     - 3.2 um
   * - M7
     - vertical (south to north)
     - 86, each 0.672 um wide with ten 64 nm tracks
     - x = 1.248 to 1.920 um
     - 3.2 um

The abstract covers M6 and M7 everywhere else with ``DESIGNRULEWIDTH`` of one wire, so a route in a window
keeps only the minimum spacing to the cover. Route across the block west to east on M6 and south to north
on M7, inside the windows only. You can change layer where an M6 and an M7 window cross. No via may go
below M6, because M1 to M5 are covered whole. M8 is covered whole too, because it carries the block's power
straps, which are not pins. M9 has no obstruction, only the supply pins.

Supply
------

The block has one supply, VDD at 0.7 V nominal, and ground VSS. The grid has M1 and M2 follow-pin rails,
vertical M5 straps with a macro grid over each memory, and wide M8 and M9 straps that carry power only. M6
and M7 carry no power. The top supply layer is M9, where the abstract gives VDD and VSS as vertical straps
1.6 um wide, alternating every 6.4 um, from y = 2.151 um to 135.279 um (the core's height). You connect
your grid to every M9 strap, along its length, from M9 or above. The GDS carries the M9 pin shapes with their
net labels, and ``prasiolite_uci_pg.v`` gives the supply connection of every cell.

The static drop limit is 3% per rail, with 2 mW added to the Liberty power of each memory. The limit is
shared with the levels above, so your grid's drop to the M9 pins adds to the block's. On release 1.7 the
block dropped 1.99% (14.0 mV) on VDD and 1.77% on VSS at 122.6 mW of workload power at TT, with each net fed
at all of its M9 pins and each memory at its Liberty power plus 2 mW.

Memories
--------

The block holds 18 memories of three kit masters, which the kit provides as LEF and Liberty only, with no
layout.

.. list-table::
   :header-rows: 1

   * - master
     - count
     - size (um)
     - instances
   * - ``fakeregfile_128x64``
     - 12
     - 8.36 x 33.60
     - ``u_rate_recovery.u_softbit_mem_0`` to ``_3``, ``u_polar.u_llr_mem_0`` to ``_7``
   * - ``fakeregfile_64x64``
     - 2
     - 8.36 x 28.00
     - ``u_polar.u_psum_mem_0`` and ``_1``
   * - ``fakeram7_256x32``
     - 4
     - 8.36 x 42.00
     - ``u_polar.u_path_mem_0`` to ``_3``

The flow merges the memories into the GDS as empty cells, since the kit's layout files contain none of them.
``prasiolite_uci.gds`` therefore holds a cell of each master's name with no shapes, placed 18 times at the
memories' locations and orientations (R0 or MY), while the routes to their M4 pins and the grid over them
are complete. You must merge the memories' layout under those three cell names, matching the kit's LEF
footprint and pins, before you run DRC or LVS on the chip. The block's own DRC and LVS did not see inside
the memories.

Estimates
---------

Some figures rest on models that are not final:

- The kit's memory Liberty is typical only (25 C, 0.7 V) and is used unchanged at SS and FF. Every path to
  or from a memory carries a 10% cell derate each way in the constraints, and every timing figure on such a
  path is an estimate. This holds for the Liberty models and for any timing that you run with the netlist.
  In the views of release 1.0, as in those of the route-02 database, no port has a memory at its first or
  last register, so the models' port arcs do not pass through a memory.
- The IR drop counts each memory at its Liberty power plus 2 mW, not at a measured figure.
- The SPEF is one extraction with the kit's single set of rules, used at every corner.

Reading the views back
----------------------

``make views-check`` reads each view once with the tool that consumes it, each in a session of its own, and
fails when a read fails, a warning names a missing object, or a pin, port or net is left unmatched. Its logs
go to ``build/views-check/``. It prints a line for each part and closes on ``views: N passed, N failed``.

.. list-table::
   :header-rows: 1

   * - part
     - tool
     - what is read and checked
   * - ``netlist``, ``netlist_pg``
     - OpenSTA
     - each netlist linked on the kit's SS Liberty, every instance with a Liberty cell
   * - ``sdc_func``, ``sdc_shift``
     - OpenSTA
     - each mode's SDC on the netlist, three clocks, no warning
   * - ``lef``
     - OpenROAD
     - a parent with one instance linked on the abstract and the SS model, every port of the netlist a pin
       of the same
       direction and no other pin, outline equal to the die, VDD and VSS on M9, IQ bit order, M1 to M5
       and M8 covered, M6 and M7 open in their windows, M9 free
   * - ``lib_ss``, ``lib_tt``, ``lib_ff``
     - OpenSTA
     - the same parent linked on each model, pins against the netlist, VDD and VSS as ``pg_pin``, the
       estimate note, the corner's nominal voltage
   * - ``corners``
     - Tcl
     - mean cell delay of the three models in the order SS, TT, FF
   * - ``spef_ss``, ``spef_tt``, ``spef_ff``
     - OpenSTA
     - each SPEF annotated on the netlist, no unannotated driver that has a load
   * - ``gds``
     - KLayout
     - top cell, bounding box equal to the die, layers with shapes, the memory cells and their placements

On the views of the route-02 database every part passes, with two kinds of accepted misses. The netlist with
supplies leaves the VDD and VSS connections of the 18 memories unmatched (36 connections), because the kit's
memory Liberty has no ``pg_pin``. The SPEF leaves 1,064 drivers unannotated, all of them outputs of the clock
tree's dummy load cells (``clkload*``), which drive no net load. The check fails if either count changes
(the memories) or if an unannotated driver has a load (the SPEF). It does not time the block: the SDC files
are read for unmatched objects only, and the Liberty models are not compared with flat timing of the netlist.

On the views of the route-05 database the three SPEF parts failed: 5,495 drivers with a load were
unannotated, because the 1,024 memory output buffers and their output nets had the same names, which a
Verilog netlist cannot hold. Placement now names those nets apart. On the views of releases 1.0 to 1.7 every
part passes, the three SPEF parts included.

The bad inputs that the check was seen to fail on, and how to run them, are in ``tests/cases/views/``.
