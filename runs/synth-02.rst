Register names for sign-off's comparison with the RTL
======================================================

Sign-off's ``rtl`` check compares the final netlist with the RTL register by register. On run signoff-02
it found no partner for 1,657 RTL registers, 190 next states differed, 118 were undecided, and 624 of 2,212
memory inputs differed, although synthesis already named every flop after its register. This run traces
the misses to two steps of synthesis and checks each fix with sign-off's ``rtl`` check on the synthesized
netlist alone (a scratch configuration naming ``1_synth.odb`` as the database, ``--only rtl``, not
committed), before any layout.

Causes
------

Sign-off reads the RTL with ``memory_collect; memory_map`` straight after ``proc``, so an array such as
``logic [7:0] stage8 [8][8]`` becomes eight words of 64 bits, named ``stage8[path][bit]``. Yosys's
``synth`` script runs ``memory -nomap`` first, whose port sharing and widening merged the same array into
two words of 256 bits before mapping, so its flops were named ``stage8[0][0..255]`` and ``stage8[1][0..255]``.
Half of those names exist in both netlists but hold other bits: the 190 registers that "differ" were
these, and every register fed by them was left without a partner. The memory inputs differ for the same
reason (their write data comes from those arrays).

With the arrays mapped as sign-off maps them, 23 registers remained: ``u_polar.best_slot[2][2]``,
``[3][1]``, ``[3][2]`` and ``qm_last[0]`` in each of the three rate-recovery lanes had no flop, and 17
registers that they feed differed. Each of those bits is written with a constant (the upper bits of a slot
index follow from the lane pair), and the register has no reset, so its first value is undefined. Yosys's
``wreduce`` and ``opt_dff -sat`` replace such a flop with the constant, which is legal for an undefined
start but leaves the RTL register without a partner.

Changes (``flow/synth.tcl``)
----------------------------

- ``proc; memory_collect; memory_map; opt_clean`` before the coarse passes, as sign-off reads the RTL.
- The coarse and fine steps of Yosys's ``synth`` script written out, with ``-keepdc`` on every ``opt``,
  ``opt_expr`` and ``wreduce``, and without the SAT step of ``opt_dff`` (``opt -full`` includes it). ABC
  still maps the logic once, after clock gating and flop mapping, as before.

Results
-------

=======================================  ==============  ==============  ==============
Figure                                   route-05        arrays mapped   and -keepdc
=======================================  ==============  ==============  ==============
Cells after synthesis                    94,993          95,544          95,617
Cell area (Liberty), um2                 17,146          17,179          17,216
Flops                                    11,994          11,994          12,132
RTL registers without a partner          1,657           6               0
Register next states that differ         190             17              0
Memory inputs that differ                624 of 2,212    0               0
sign-off ``rtl`` on the netlist          fail            fail            pass (7 of 7)
=======================================  ==============  ==============  ==============

The route-05 column is run signoff-02 on the routed netlist; the other two compare the synthesized
netlist only, so they show the naming and not what placement and repair do to it. The passing run left
40 of 38,925 compare points to 20,000 random cycles (``u_rm_decoder.column``, a restructured
accumulator), which the check notes; it took 749 s. The cost is 0.7% more cells and 0.4% more area, with
138 flops kept that the old script removed.

What was not run here: the flow after synthesis on this netlist. The release run takes it through the
whole flow and sign-off.
