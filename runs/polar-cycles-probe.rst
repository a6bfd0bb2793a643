Polar cycles at the ports, probe
================================

Run polar-cycles-probe measured ``polar1024_cycles`` of the top-level testbench for single N = 1,024 code
blocks placed in other ways than the workload's. It ran on commit 502c9fe with a scratch copy of the case
generator and the testbench built by Verilator as ``tb/run_bench.sh`` builds it. The scratch cases were not
committed. Each UE was marked for the measurement as the workload case marks its UE (meta fields 8 and 9),
and every ready and valid signal was at 1.

The consecutive-beat UE is ``make_desc(0x10, qm=2, layers=1, prb=43, csi1_bits=1012, csi1_re=512)`` with the
generator's defaults (14 symbols from symbol 0, DM-RS on symbols 2 and 11), payload from ``Random(900)``,
seed 901. The model gives CSI part 1 B = 1,012, N = 1,024, K = 1,023, E\ :sub:`r` = 1,024 on REs 0 to 511
of the 516 REs of symbol 0. The marked slot beat is beat 127 and the marked UCI word is word 32.

.. list-table::
   :header-rows: 1

   * - case
     - ``polar1024_cycles``
   * - workload, same build
     - 4,928
   * - CSI part 1 on consecutive beats of one symbol (QPSK, 43 PRB)
     - 4,988
   * - the same shape at Qm 4 on 22 PRB, Qm 8 on 11 PRB, two layers, a full symbol (E = 1,032), DM-RS on
       symbol 0
     - 4,988
   * - the same shape at Qm 6
     - 4,982
   * - consecutive case with an 8-bit HARQ-ACK on 40 REs (Reed-Muller)
     - 5,271
   * - consecutive case with a 100-bit HARQ-ACK on 200 REs (polar, N = 512)
     - 7,329
   * - consecutive case with an 8-bit HARQ-ACK on 4,000 REs
     - 13,152

The 60 cycles over the workload come from the demultiplexer. Rate recovery takes one LLR a cycle, so the
last of the 1,024 LLRs enters it at core cycle 1,423 and ``polar_start`` comes at 1,429 in both runs. The
port accepts the marked beat 71 cycles before that last LLR when the block fills consecutive beats, and 11
cycles before it in the workload, whose last CSI part 1 REs are every seventh RE among data.

With a HARQ-ACK the code block waits for an earlier record. HARQ-ACK is placed from the first symbol after the
first DM-RS symbol (symbol 3 here), so it ends after CSI part 1, and its record comes first in the UE's order.
Rate recovery dispatches one job at a time in record order, so the full CSI part 1 buffer waits until the
HARQ-ACK has filled and decoded. The decoder's own count is unchanged (4,909 cycles), but the count at the
ports then includes the HARQ-ACK's fill and decode. The workload test prints such a figure as above the
5,120-cycle goal and still passes, because the locked figure is the one of its own marked UE.

The probe did not place a polar HARQ-ACK before CSI part 1. Rate recovery and the decoder also take the
code blocks in record order, so a CSI part 1 whose last beat arrives while such a HARQ-ACK is still being
decoded waits for that decode too (not measured here).

Not done: no committed case or bench run measures the consecutive-beat block or the HARQ-ACK cases, so these
figures rest on this probe alone.
