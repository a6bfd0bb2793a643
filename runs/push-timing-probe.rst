PUSH timing, probe
==================

Run push-timing-probe measured how long an accepted ``PUSH`` takes and when a ``PUSH`` ends around the queue
flush after a reset, at the rated clocks (``clk_core`` 1.25 ns, ``clk_apb`` 10 ns). It ran on the RTL of
commit 502c9fe in a scratch bench that wires the two ``reset_sync`` blocks and ``apb_regs`` as
``prasiolite_uci`` does and answers ``desc_ready`` itself, and in a copy of the top-level testbench with a
plusarg for the phase of ``clk_core`` and one line per ``PUSH``. Neither bench was committed.

Edges are ``clk_apb`` rising edges. For the duration, edge 0 samples the setup phase. Around a reset, edge 1
is the first edge after the reset port rises.

.. list-table::
   :header-rows: 1

   * - sweep
     - trials
     - result
   * - accepted ``PUSH``, 50 phases in 25 ps steps, coincident edges included
     - 20,000
     - ``apb_pready`` = 1 sampled at edge 6 in every trial (five wait states)
   * - accepted ``PUSH``, random phase walk, and a slow core side keeping the queue near full
     - 10,000
     - edge 6 in every trial
   * - core reset held 3, 4, 5, 8, 12 and 40 cycles, 40 release positions, setup at edges -2 to 11, 10 phases
     - 33,600
     - latest end at edge 13, at most four wait states from the flush, no error for a setup at edge 3 or later
   * - core reset held 8 to 31 cycles
     -
     - latest end at edge 12, at edge 11 from 12 cycles, at edge 10 from 20 cycles
   * - APB reset
     - 26,400
     - flush ends at edge 6, an earlier ``PUSH`` is rejected at edge 8 (staging words 0), the first accepted
       one ends at edge 12
   * - top-level testbench, 6 tests at 9 phases
     - 54 runs
     - every run passed; 747 accepted ``PUSH`` accesses outside resets, each with five wait states; at most 9
       wait states (4 from the flush and 5) in the short core reset run

The counts follow from the flops on the path. The entry is written at edge 2, the write pointer passes two
``clk_core`` synchronizer flops and the seen-pointer register within 3.75 ns, then two ``clk_apb`` flops, and
the ``apb_pready`` flop rises at edge 5. The core part always fits in one ``clk_apb`` period, so the count
does not depend on the phase. After the shortest core reset the flush handshake starts only when the reset
does, so it ends at edge 7 at the latest, against edge 4 after a long reset, and the ``PUSH`` that follows
takes its six edges from there.

Correction, not re-measured: two summaries in the table are wrong as stated. "Latest end at edge 13" after a
core reset holds only for the wait states that the flush adds; a ``PUSH`` whose setup phase comes after the
flush takes the six edges of the first row from its setup phase (edge 14 for a setup at edge 8), so the
interface gives the bound as edge 13 or six edges after the setup phase, whichever is later. After an APB
reset the staging words are 0, so a ``PUSH`` can be accepted only after a write of ``DESC_W0``; with that
write's setup phase at edge 4 and the ``PUSH`` directly behind it, the ``PUSH`` ends at edge 13, not 12.

Not done: the figures rest on these scratch sweeps alone. A synchronizer stage that resolves one cycle late
in silicon could add one edge to a count that starts from a ``clk_core`` edge, so the documents count from
``clk_apb`` edges only. A core reset shorter than eight cycles was not always seen in ``STATUS``\ [0]
(37.5% of trials at three cycles), which the interface document allows.
