Prasiolite-UCI specification
============================

Prasiolite-UCI is the PUSCH UCI demultiplexer and decoder of a 5G base-station baseband SoC. The SoC has
four of them, one for each 100 MHz uplink carrier. The block reads each UE's soft bits from the slot LLR
buffer, passes the data LLRs on to the LDPC decoder, and decodes the HARQ-ACK, CSI part 1 and CSI part 2
payloads that TS 38.212 multiplexes into the PUSCH. It is one flat level, ``prasiolite_uci``, closed on ASAP7
at 800 MHz with about 50,000 placed instances and 18 SRAM macros. The ports and registers are specified in
the interface document, which is the reference for verification. This document is the plan behind them.

Data flow
---------

Soft bits enter on the slot LLR stream and pass the RE demultiplexer, which classes every LLR as HARQ-ACK,
CSI part 1, CSI part 2, data or reserved. Data LLRs leave on the LDPC stream. UCI LLRs go through rate
recovery into four soft-bit buffers, and from there to the Reed-Muller decoder or the polar decoder. Decoded
payloads and CRC flags leave on the UCI result port.

The size of CSI part 2 depends on the rank indicator inside CSI part 1, so CSI part 2 cannot be located
until CSI part 1 has decoded. A UE with CSI part 2 is therefore read twice from the slot buffer. The first
pass collects HARQ-ACK and CSI part 1. When CSI part 1 has decoded, its rank indicator selects one of the
descriptor's eight table entries, which gives the CSI part 2 payload size and RE count, and the
demultiplexer requests the second pass. Data LLRs leave only in the last pass of a UE, in symbol and RE
order, so that no data LLR is sent twice.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
   * - RE demultiplexer
     - ``re_demux``
     - Takes descriptors, checks them, issues the slot read requests of both passes, classes each LLR,
       zeroes data and CSI part 2 LLRs on the REs that a short HARQ-ACK punctures, compacts the data LLRs
       into 64-bit beats, and issues one job per code block to rate recovery.
   * - rate recovery
     - ``rate_recovery``
     - Undoes channel and sub-block interleaving, combines repetitions with saturation, sets punctured and
       shortened positions, drops the placeholder positions of 1- and 2-bit payloads, and writes each code
       block into a soft-bit buffer by a pipelined read-modify-write at one LLR per cycle per buffer. It
       dispatches the filled code blocks to the decoders in record order.
   * - Reed-Muller decoder
     - ``rm_decoder``
     - Decodes 1 to 11 bits: one bit by the sign of a sum, two bits by a correlation over four simplex code
       words, 3 to 11 bits by a pipelined 32-point fast Hadamard transform over the 64 mask cosets.
   * - polar decoder
     - ``polar_decoder``
     - CRC-aided successive-cancellation list decoder, list size 8, N up to 1,024.
   * - APB register file
     - ``apb_regs``
     - Registers, interrupt, and the descriptor queue, an asynchronous FIFO into the core clock.
   * - result formatter
     - ``uci_result``
     - Packs each decoded code block into a header and payload words, keeps the record order, and returns the
       rank indicator to the demultiplexer.
   * - IQ pipeline
     - ``iq_pipe``
     - The two flop stages of the chip's downlink IQ bus, which crosses the block from west to east. It shares
       nothing with the rest of the block.

RE mapping
----------

The demultiplexer follows TS 38.212 clause 6.2.7 for an allocation without frequency hopping and without
PT-RS. Each RE carries B = NL x Qm LLRs. Symbols with DM-RS carry no PUSCH LLRs and are not requested. UCI
part 1 starts on the first symbol without DM-RS (l\ :sub:`CSI`), and HARQ-ACK on the first symbol without
DM-RS after the first DM-RS symbol (l\ :sub:`ACK`). With no DM-RS symbol in the allocation, HARQ-ACK starts
on its first symbol. The RE counts of the descriptor give the number of LLRs of each part, G = Q' x B.

Within one symbol, a part that still needs G LLRs and has M REs available to it takes all of them when G is
at least M x B. Otherwise it takes every d-th of them, d = floor(M x B / G), up to m = ceil(G / B) REs. The
parts are placed in this order on every symbol:

#. From l\ :sub:`ACK` on, the HARQ-ACK REs, or for a HARQ-ACK of 0, 1 or 2 bits the reserved REs, from all the
   symbol's REs. The reserved set is sized for 2 bits whatever the HARQ-ACK carries, and with 0 bits it still
   keeps CSI part 1 off those REs.
#. From l\ :sub:`CSI` on, CSI part 1 on the REs that are left, the reserved REs excluded.
#. From l\ :sub:`CSI` on, CSI part 2 on the REs that are left after HARQ-ACK and CSI part 1. Reserved REs are
   available to CSI part 2.
#. Data on every RE that is left, reserved REs included.
#. For a HARQ-ACK of 1 or 2 bits, the HARQ-ACK REs are chosen among the symbol's reserved REs by the same
   rule. Data and CSI part 2 LLRs on those REs are punctured: the data LLRs leave as 0, and the CSI part 2
   LLRs enter rate recovery as 0, so the part keeps its length.

Each part's LLRs enter rate recovery in symbol, RE and LLR order. The demultiplexer computes d and m once per
symbol by a sequential divider, which runs during the previous symbol, and then classes each RE with counters.

Code selection and parameters
-----------------------------

A payload of O bits with E LLRs is coded as follows.

.. list-table::
   :header-rows: 1

   * - O
     - code
     - CRC
   * - 1
     - repetition, [c\ :sub:`0` y x ...] over Qm positions
     - none
   * - 2
     - simplex [c\ :sub:`0` c\ :sub:`1` c\ :sub:`2`], two coded bits and Qm - 2 placeholders per symbol
     - none
   * - 3 to 11
     - (32, O) Reed-Muller, repeated cyclically to E
     - none
   * - 12 to 19
     - polar, with 3 parity-check bits
     - 6 bits, D\ :sup:`6` + D\ :sup:`5` + 1
   * - 20 to 1,706
     - polar
     - 11 bits, D\ :sup:`11` + D\ :sup:`10` + D\ :sup:`9` + D\ :sup:`5` + 1

A polar payload is split into two code blocks when O is at least 1,013, or at least 360 with E of 1,088 or
more. Then A' = 2 ceil(O/2), A' - O filler zeros lead segment 0, each segment carries B = A'/2 payload bits,
and each takes E\ :sub:`r` = floor(E/2) LLRs. Each code block has K = B + L bits with its own L-bit CRC.
With 12 to 19 payload bits, one of the three parity-check bits sits at a minimum-weight row when
E\ :sub:`r` - K + 3 exceeds 192.

The code length is N = 2\ :sup:`n` with n = max(min(n\ :sub:`1`, n\ :sub:`2`, 10), 5), where
n\ :sub:`2` = ceil(log\ :sub:`2` 8K), and n\ :sub:`1` = ceil(log\ :sub:`2` E\ :sub:`r`) - 1 when
E\ :sub:`r` is at most 9/8 of 2\ :sup:`ceil(log2 Er) - 1` and K/E\ :sub:`r` is below 9/16, or
ceil(log\ :sub:`2` E\ :sub:`r`) otherwise. When E\ :sub:`r` < N, the code is punctured if K/E\ :sub:`r` is at
most 7/16 and shortened otherwise. When E\ :sub:`r` >= N, the coded bits repeat.

Rate recovery
-------------

Each soft-bit buffer holds one code block as N soft values in code-word order, eight to a 64-bit word. When a
code block's job is accepted, rate recovery initialises max(32, N/8) words of its buffer to 0, and shortened
positions to +127, in parallel with the search for T below (131 cycles at N = 1,024). A lane waits only if
its LLRs arrive before that ends, and the second segment of a part is initialised while the first fills.
Each incoming LLR then passes the inverse of the transmit chain:

#. The triangular channel interleaver of TS 38.212 clause 5.4.1.3, with T the smallest integer for which
   T(T+1)/2 >= E\ :sub:`r`, is undone by row and column counters. Empty positions of the triangle are skipped
   without losing a cycle, because they lie at the bottom of each column.
#. Bit selection is undone: position k of the rate-matched sequence is position k mod N of the interleaved
   code word when bits repeat, k + N - E\ :sub:`r` when punctured, and k when shortened.
#. The sub-block interleaver is undone: position n holds code bit J(n) = P(floor(32n/N)) x N/32 + n mod N/32,
   with the 32-entry pattern P of TS 38.212 clause 5.4.1.1.
#. The LLR is added to the buffer word with saturation. The memory is two-port with a bit mask, so the read
   of one LLR and the write of an earlier one happen in the same cycle, and a bypass serves an LLR whose word is
   still in the pipeline.

For the Reed-Muller code the 32 soft values are the saturated sums of the LLRs at positions k mod 32. For one
bit, only the LLRs at positions k mod Qm = 0 are summed. For two bits, the LLRs at k mod Qm = 0 and 1 carry
coded bit ((k div Qm) x 2 + k mod Qm) mod 3. Placeholder positions are dropped.

Sums saturate to -127 and +127 after every addition, in arrival order.

Reed-Muller decoder
-------------------

The (32, O) code uses the basis sequences M(i,n) of TS 38.212 Table 5.3.3.3-1. Column 0 is all ones, and
the columns 1 to 5 give every row a distinct 5-bit label x\ :sub:`i` (bit k of x\ :sub:`i` is M(i,k+1)). Row
i is wired to transform position x\ :sub:`i`, so the columns 1 to 5 become the linear functions of the
position and the columns 6 to 10 become five masks over the positions. The package holds the row and the mask
bits of each position (``RM_POSITION_ROW`` and ``RM_POSITION_MASK``), and the permutation is wiring.

The decoder correlates the 32 soft values with every code word. A fast Hadamard transform gives the
correlation F with the 32 linear code words of one mask coset at once. The all-ones column only inverts F, so
it is folded into the sign: a\ :sub:`0` is 1 when F is negative and 0 otherwise, and the magnitude of F is
ranked. The cosets (a\ :sub:`6` to a\ :sub:`10`) and the transform positions (a\ :sub:`1` to a\ :sub:`5`)
are visited in increasing payload value, one group of four positions a cycle, and only a strictly larger
magnitude replaces the best one. The largest correlation therefore wins, and a tie keeps the smaller
payload value (payload bit a\ :sub:`n` has weight 2\ :sup:`n`), as in the model's exhaustive search. For
O below 11 only the cosets and positions that O bits reach are searched. From start to result that is 11 cycles for 1 or 2 bits, 14 for
3, 21 for 6 and 269 for 11. The one-bit and two-bit codes are placed at positions 1 to 3 and rank the signed
correlation.

With fewer than 32 LLRs the code word is cut to E bits, and some payloads then share a code word. The
smallest E at which all payloads stay distinct is 3, 5, 6, 11, 11, 11, 11, 11 and 17 for O = 3 to 11.

Polar code construction
-----------------------

Each bit index of the code word is classed as frozen, parity-check or information for the code block's
(N, K, E\ :sub:`r`), as TS 38.212 clauses 5.3.1 and 5.4.1.1 define it. The rate-matching frozen set comes
first: the punctured positions and, with puncturing, the first ceil(3N/4 - E\ :sub:`r`/2) or
ceil(9N/16 - E\ :sub:`r`/4) indices; with shortening, the shortened positions. Of the remaining indices, the
K + n\ :sub:`PC` most reliable carry information and parity-check bits. The parity-check bits take the least
reliable of these, and the minimum-weight one when the rule above asks for it. The decoder reads the
reliability order of TS 38.212 Table 5.3.1.2-1 from a 1,024-entry ROM.

Polar decoder
-------------

The decoder is a successive-cancellation list decoder with eight paths, on 8-bit saturated LLRs. A node of
2m LLRs x gives its left child f(x\ :sub:`i`, x\ :sub:`i+m`) = sign x min(\|x\ :sub:`i`\|,
\|x\ :sub:`i+m`\|), and its right child g = x\ :sub:`i+m` + x\ :sub:`i` or x\ :sub:`i+m` - x\ :sub:`i` as
the left child's partial sum is 0 or 1, saturated. The sign is negative when exactly one operand is negative.

Each path has a 16-bit saturating metric. A leaf with LLR lambda adds \|lambda\| when the decision differs
from the hard decision (1 when lambda is negative, else 0). Frozen and parity-check leaves force the decision
(0, or the path's parity register) on every path. An information leaf splits every path into two candidates,
2l for a 0 and 2l + 1 for a 1. While the list holds eight paths or fewer, every candidate survives. Otherwise
the eight with the smallest metric survive, and a tie keeps the lower candidate index. A path keeps its slot
for its 0-child if that survives, else for its 1-child. A surviving child whose sibling holds the slot moves
to the lowest free slot, in increasing order of the parent's slot. At the end, the path with the smallest
metric whose CRC passes is traced back, a tie going to the lower slot. If no path passes, the smallest metric
is traced back and the record's CRC flag is 0.

The hardware is organised as follows.

- Each path has ``PE_PER_PATH`` processing elements (4; the parameter accepts 2 to 4). A processing element
  computes one f or one g.
- Each path keeps the intermediate LLRs of the stages of 16 LLRs and more in its own 128x64 two-port memory.
  A word holds the 2 x 4 operands that the four processing elements need in one cycle, so one read per cycle
  feeds a path. The 126 words of stages 512 down to 16 fit in 128. A result is written in the cycle after it
  is computed, and the write mask selects its half word.
- Stages of 8, 4, 2 and 1 LLRs are held in flops, so the bit-level loop never waits on a memory.
- A path-pointer crossbar gives each path the memory word that holds its LLRs (lazy copy). Each path keeps a
  pointer for each memory stage, 6 stages x 3 bits x 8 paths. A clone copies its parent's pointers, and a
  write to a stage points that stage back at the path's own memory. A path writes only its own memory.
- The list step selects 8 of 16 candidates in two cycles, because the next bit's leaf LLRs depend on it.
  Cycle 1 updates the 16 candidate metrics and registers all 120 pairwise comparisons. Cycle 2 ranks them,
  selects the survivors, updates the pointers and copies the flop-held stages.
- The partial sums of all eight paths are kept in two 64x64 two-port memories, which hold the same data so
  that two words can be read in one cycle. Each g step writes its left child's partial sums into one array
  for each tree level, and every path keeps one pointer per level with the same lazy-copy rules as the LLR
  stages. A read-ahead with four accumulators keeps at least two groups of eight positions ahead of the
  processing elements, so the g steps never wait for partial sums.
- For every information leaf the traceback memory stores each path's parent slot (3 bits) and decided bit
  (1 bit), 32 bits a word. Frozen and parity-check leaves need no entry, because every path keeps its slot
  there. Four 256x32 memories are interleaved by information-leaf index modulo 4, so the traceback reads 4
  bits a cycle and takes ceil(K/4) cycles.
- After the traceback, partial-sum memory 0 is free and holds the payload words until they leave.
- Each path carries its CRC register (6 or 11 bits) and its 5-bit cyclic parity register, and both are
  copied with the path.

The bit classes come from the reliability ROM, read eight entries a cycle during the first 128 cycles of a
code block, and are ready for leaf 0 at cycle 133. The descent from the root to leaf 0 takes longer than that
for N of 512 and 1,024, so the classification costs those code words nothing. ``PE_PER_PATH`` = 3 is not
built: a memory word carries the operands of four outputs, and three processing elements would need a staging
buffer on both memory ports. An assertion rejects it.

Unit ports
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - meaning
   * - ``polar_start``
     - in
     - 1
     - one-cycle pulse that starts a code block, allowed only while ``polar_busy`` is 0
   * - ``polar_buf``
     - in
     - 2
     - soft-bit buffer (0 to 3) that holds the code block
   * - ``polar_n_log2``
     - in
     - 4
     - log2 N, 5 to 10
   * - ``polar_k``
     - in
     - 11
     - K, the payload bits B plus the CRC bits (6 or 11), without the parity-check bits
   * - ``polar_e``
     - in
     - 14
     - E\ :sub:`r` of this code block, used only for the frozen positions of shortening and puncturing
   * - ``polar_b``
     - in
     - 11
     - payload bits B of this code block (A, or A'/2 for each of two segments)
   * - ``polar_crc11``
     - in
     - 1
     - 1 for the 11-bit CRC, 0 for the 6-bit CRC
   * - ``polar_npc``
     - in
     - 2
     - parity-check bits, 0 or 3, so the information set has K + ``polar_npc`` positions
   * - ``polar_nwm``
     - in
     - 1
     - one of the three parity-check bits takes the minimum-row-weight position (E - K + 3 above 192)
   * - ``polar_shorten``
     - in
     - 1
     - shortening (E below N and K/E above 7/16)
   * - ``polar_puncture``
     - in
     - 1
     - puncturing (E below N and K/E at most 7/16). With both flags 0, E is at least N.
   * - ``polar_busy``
     - out
     - 1
     - 1 from the cycle after ``polar_start`` to the acceptance of the last result word
   * - ``sb_rd_en``, ``sb_rd_buf``, ``sb_rd_addr``
     - out
     - 1, 2, 7
     - soft-bit read of word w (0 to N/8 - 1) of buffer ``polar_buf``
   * - ``sb_rd_data``
     - in
     - 64
     - word w, two cycles after ``sb_rd_en``: bits 8i+7 to 8i hold the LLR of code bit 8w + i
   * - ``polar_release``
     - out
     - 1
     - one-cycle pulse after the last read of the soft-bit buffer
   * - ``polar_out_valid``, ``polar_out_ready``
     - out, in
     - 1, 1
     - result word handshake. Word and flags hold while ``polar_out_ready`` is 0.
   * - ``polar_out_data``
     - out
     - 32
     - result word j (0 to ceil(B/32) - 1), bit b holding payload bit 32j + b, bits from B on 0, no CRC bits
   * - ``polar_out_last``
     - out
     - 1
     - marks word ceil(B/32) - 1
   * - ``polar_out_crc_ok``
     - out
     - 1
     - 1 when the traced-back path passes its CRC, valid with every result word

The decoder takes every parameter, ``polar_buf`` included, only in the cycle in which ``polar_start`` is 1.
``sb_rd_data`` must carry the addressed word two cycles after ``sb_rd_en``, which is the block's buffers'
registered read followed by the rate-recovery output register. The buffer is read twice, N/8 words for the
root f step and again for the root g step. ``polar_release`` comes three cycles after the last read of the
root g step (cycle 2,439 of 4,909 at N = 1,024, K = 1,023), and from then on the buffer may be freed and
refilled. ``uci_result`` takes ``polar_out_crc_ok`` with the first result word for the record header.

Cycle budget
~~~~~~~~~~~~

For N = 1,024 at 4 processing elements per path, the f and g steps take 3,584 cycles (the leaf f or g shares
the first selection cycle). Every information bit adds one cycle for the second selection cycle, and the
traceback takes 256 cycles. At K = 1,023, the largest code block without segmentation, that is 4,863 cycles,
which leaves 257 cycles within the 5,120 of the requirement for read-after-write stalls, the start and the
hand-off of the result. Memory reads are issued one cycle ahead of use, and stages below 16 never stall
because they are held in flops. At 3 processing elements per path the f and g steps alone take 4,550 cycles,
and at 2 they take 5,632, so only 4 meets the requirement.

As built, a step issues its first memory read in the last cycle of the step before it, and the results of
a step are produced in decreasing chunk order, so the child f reads its words in the order they were
written. The step at 32 LLRs produces its chunks in the order 3, 1, 2, 0 and its child takes the last half
word from the write register. No read-after-write stall is left at 4 processing elements per path, except one
cycle at N = 32. The root step has four lead cycles for the soft-bit buffer's read latency. The best path is
found in three cycles, and the result leaves after the traceback. The reference model counts this schedule
exactly, and the polar unit bench checks the count cycle by cycle:

.. list-table::
   :header-rows: 1

   * - N = 1,024, K = 1,023
     - cycles
   * - 4 processing elements per path, from start to the last result word
     - 4,909
   * - 2 processing elements per path
     - 6,957
   * - 4 processing elements, at the ports (``polar1024_cycles``), workload run
     - 4,928
   * - 4 processing elements, at the ports, code block on consecutive beats (run polar-cycles-probe)
     - 4,988

The workload run of the testbench prints ``polar1024_cycles`` as it is seen at the ports: from the acceptance
of the slot beat that carries a code block's last LLR to the acceptance of the last word of its record. In the
workload the code block's last LLRs lie among data beats, and the 19 cycles over the decoder's own count are
the rate-recovery drain (6 cycles to the start pulse), the record header and the output registers. When the
code block fills consecutive beats (CSI part 1 of 1,012 bits on 512 REs of one 43-PRB symbol, QPSK, one
layer, every ready signal at 1), the port accepts the last beats ahead of rate recovery, which takes one LLR a
cycle, so they wait in the demultiplexer and the count is 4,988. Both meet the 5,120 cycles of the
requirement. Records keep their order, so a code block waits until every earlier code block of its UE has
been filled and decoded. A HARQ-ACK placed after CSI part 1 in the slot, or one placed before it whose decode
has not ended when CSI part 1's last beat is accepted, does that, and then the count at the ports includes
the rest of the HARQ-ACK's fill and decode.

Memories
--------

Every macro is reached through a wrapper, and the project has its own behavioural model of each master,
because the kit ships none that fits.

.. list-table::
   :header-rows: 1

   * - role
     - count
     - master
     - size (um)
     - ports
     - instances
   * - soft-bit buffer
     - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1R1W
     - ``u_rate_recovery.u_softbit_mem_0`` to ``_3``
   * - path LLR memory
     - 8
     - ``fakeregfile_128x64``
     - 8.36 x 33.60
     - 1R1W
     - ``u_polar.u_llr_mem_0`` to ``_7``
   * - partial sums
     - 2
     - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 1R1W
     - ``u_polar.u_psum_mem_0`` and ``_1``
   * - traceback
     - 4
     - ``fakeram7_256x32``
     - 8.36 x 42.00
     - 1RW
     - ``u_polar.u_path_mem_0`` to ``_3``

The macros cover 5,244 um\ :sup:`2`. The soft-bit buffers are two-port because the single-port 128x64 master
has no write mask, and a read-modify-write on it would take two cycles per LLR. All pins of these masters lie
on the west edge on M4, and obstructions cover M1 to M4. A macro is placed R0 or MY so that its pin edge faces
the logic that it serves, and is never turned by 90 degrees. Their Liberty is typical only, so every path to
or from a macro carries a 10% derate, and figures on those paths are estimates.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional
     - scan shift
   * - ``clk_core``
     - 1.250 ns (800 MHz)
     - 5.0 ns
   * - ``clk_iq``
     - 2.0345 ns (491.52 MHz)
     - 5.0 ns
   * - ``clk_apb``
     - 10.0 ns (100 MHz)
     - 5.0 ns

The three clocks are asynchronous in ``func``. In ``shift`` the tester drives all three at 200 MHz in phase,
and they are timed together. The SDC names the clocks after their ports. There are no generated clocks.

Each clock has its own active-low reset. A reset is asynchronous at the port and passes two synchronizer flops
and a register in its own domain. Every flop then uses a synchronous reset, because no ASAP7 scan flop has an
asynchronous one, so the clocks must run during reset.

Two paths cross between domains, both between APB and the core:

- The descriptor queue is an asynchronous FIFO of four entries with Gray-coded pointers. An entry is written
  in the APB domain and read in the core domain only after the write pointer that covers it has passed the
  synchronizer, so the entry's flops are stable when the core reads them. The core side echoes the write
  pointer it has seen back through a second synchronizer, and a ``PUSH`` completes only on that echo.
- Events of the core (UE done, descriptor error, stream error, CRC failure) cross as toggles through
  two-flop synchronizers, and the core's reset crosses into the APB domain through a two-flop synchronizer.

The IQ domain has no functional crossing. A reset of either side empties the descriptor queue on both sides
by a four-phase flush handshake that the core side drives, so that a core reset too short for the APB clock
to sample still clears the write pointer. After a core reset the demultiplexer also flushes the slot buffer
through ``slot_flush_valid`` and ``slot_flush_ready`` before its first request. The reset of one domain alone
is specified in the interface document.

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``, so that
sign-off keeps a bound on it, and is not removed by clock groups.

Modes and scan
--------------

The modes are ``func`` and ``shift``. Capture uses the functional clocks. Every flop is a scan flop, in 16
chains balanced to within one flop. The chains are cut from one order: APB flops first, then core, then IQ,
each domain ordered by placement. Exactly two chains change domain, each through one lockup latch, and no
chain ends on the first stage of a synchronizer. The two domain hops are scan-only paths. In ``func`` they
carry ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``, because ASAP7 scan flops keep
their SI arcs in every mode. In ``shift`` the functional paths between the three trees are hold-repaired or
carry a reasoned exception.

``scan_mode`` holds every synchronized reset inactive and drives the test enable of every clock gate. In
``shift``, ``scan_en`` and ``scan_mode`` are 1 by case analysis. Clock gates are ``ICGx*`` cells, inferred by
synthesis from register enables and instantiated through the ``clock_gate`` wrapper where an enable covers a
large register bank. No clock gate drives another, because each gate in a row adds its own delay and a
buffered subtree to the insertion delay of every register (run route-02). A bank behind an enable that
synthesis can split, such as the polar decoder's path and stage banks, takes the enable in its registers and
leaves the gates to synthesis.

Floorplan
---------

The outline is a 2:1 rectangle, long side west to east, sized for 52% utilization at the floorplan (cells
after the scan swap, taps and macros, over the core area). It is set from the first synthesis and fixed at
RTL freeze.

.. code-block:: text

    north:  apb_ pins    slot_ pins
    +-----------------------+---------+------------------------------------+-------------+
    | APB regs, desc. queue |         | LLR0 ch LLR1      LLR2 ch LLR3     | PATH0 ch    |
    | RE demux              | SB0 ch  |------------------------------------| PATH1 ch    |
    | rate recovery         | SB1     | PE array, crossbar, path-metric    | PATH2       |
    | RM decoder            | SB2 ch  | selection, leaf stages, CRC        | PATH3       |
    | data compaction       | SB3     |------------------------------------| (traceback) |
    |.......................|.........| LLR4 ch LLR5  LLR6 ch LLR7  PSUM0 ch PSUM1 .......|
    | IQ stage 1, stage 2   |        IQ band: bus on M4 and on M6 over the south row      |
    +-----------------------+---------+------------------------------------+-------------+
    south:  ldpc_ pins  uci_ pins

- The front end stands in the west third, under its pins. The soft-bit buffers stand between the front end
  and the polar region as two stacked pairs that face each other across a channel, which holds the
  read-modify-write pipeline and the read multiplexer. One registered 64-bit read bus crosses to the polar
  region.
- The polar region takes the east two thirds. Its LLR memories stand in a north row and a south row, as
  pairs that face each other across a pin channel of about 14 um. The processing elements and the crossbar
  take the band between the rows (65.9 um as built), which the IQ bus does not cross. The partial-sum pair
  stands in the north row, east of LLR 2 and 3: M8 stays out of the IQ band, and a 28 um memory on the south
  edge would reach no M8 strap. The traceback memories are not on the loop, so they stand as a facing pair
  of stacks at the east edge, against the north edge and above the IQ band. Two rows (0.54 um) separate the
  memories of each stack, because a read-data pin 48 nm above the memory below leaves no room for the
  spacing of its M4 wire. The soft-bit stacks keep the same gap.
- Every memory output is buffered beside its pin, so the memory drives only the pin's stub and the buffer
  takes the wire of 100 um or more to the crossbar.
- The IQ bus keeps to a band of about 26 um along the south edge. It runs on M4 through standard-cell area
  and on M6 over the south macro row. Stage 1 is fixed in columns at the west pins and stage 2 at the east
  pins, each register in the row of its bit's pins, so only the wires between the stages cross the band.
  The IQ pins follow the fronthaul block's bit order, bit 0 southmost, at the same heights on the west and
  east edges. Global routing derates M6 and M7 by 10% instead of the platform's 25%, since a 25% derate
  leaves 245 of the band's 326 free M6 tracks for its 257 wires.
- Every data port has a buffer at its pin, the scan inputs included, which get theirs when the chains are
  stitched.
- Every macro has a halo, and pin channels carry partial placement blockages so that logic does not crowd
  out their routing.

The first synthesis (run synth-01) set the die to 274.86 x 137.43 um and the core to 270.54 x 133.11 um,
inset 2.16 um to keep the memories on the M4 track and row grids. The flow's records in ``runs/`` give
every departure from the picture above with its reason.

Power grid, clock tree and product rules
----------------------------------------

The power grid has M1 and M2 follow-pin rails, vertical M5 straps with a macro grid over each memory, and wide
M8 and M9 straps that carry power only. M5 joins M8 through via stacks of at most six rows and columns, whose M6 and M7 pads then stay within the
largest width of 640 nm that the rule deck allows. M6 and M7 carry no power straps, so
they are left to signals, clock trunks and the reserved tracks. M8 straps stay out of the IQ band, and the M5
straps over the south macro row are widened to hold the drop there. The band's cells are fed instead by wide
M5 pairs (0.504 um) in every free M7 lane between the core pairs, from the core's south edge up to the first
M8 pair, which starts with VDD. Those pairs take about 30% of the M5 tracks across the band and no M6 track. The block's power pins are on M9. The
static drop limit is 3% per rail with 2 mW for each memory. In a hierarchy that limit is shared with the
levels above, whose drops add to the block's.

The core clock tree is rooted at the north edge. The selection loop and the clock tree use LVT or SLVT cells,
since RVT misses the loop at the slow corner. Every clock net above the leaf buffers routes on M6 and M7
only, at minimum width and double spacing, since the deck allows no M6 or M7 width that is an even multiple
of the minimum. Memory clock pins are balanced with the register tree. The limits are 350 ps of insertion
delay and 80 ps of skew, measured by a project script at every corner from the clock port with an ideal
edge. The stage reports of the flow read the constraints' driving cell on the port as well, which adds its
delay (32 ps on run route-02), so the project script is the measure. The IQ and APB trees are local to their
regions.

Every clock gate is sized to ICGx4 SLVT before the tree, since synthesis maps them to ICGx1 and the resizer
does not touch them. Each gate is then cloned for every cluster of at most 24 of its registers within 30 um,
so that a gate of a few hundred registers needs no tree of its own below it, and its clock arrives close to
its registers' clock, which eases the enable paths. The clones are legalized before the tree is built, since
the tree builder keeps one sink for each pin location and two clones at one point left one of them without a
clock (``runs/clock-01.rst``). The tree builder works on the clock ports' nets only, and each clone drives
its cluster directly. It counts the clones' clock pins as macro sinks, which it clusters four to a leaf
within 20 um; at its default of 84 um, leaf wires to clock gates took up to 89 ps once routed.

The tree builder would put the memories on a macro tree of their own, clocked well ahead of the registers,
so their clock pins are detached before the tree is built. Each memory then gets a buffer at its pin edge
that taps the tree net, within 60 um, whose arrival brings the memory nearest the earliest register leaf,
with the input wire charged by the square of its length (80 ps at 100 um, as measured once routed). Leaves
that come out more than 50 ps before the latest are delayed with buffers between the leaf buffer and its
registers. Before that balancing, every clock net whose register or clock-gate sinks lie more than 50 um from
its driver gets one buffer halfway to them, since the small IQ tree left its output valid register 105 um out
with 114 ps of clock slew against 60 ps (``runs/closure-02.rst``).

The tree builder and the clock-gate clusters group sinks by distance alone, so a leaf can have its driver on
one side of a memory and some of its registers on the other. Its wire must then cross the memory, which
blocks M1 to M4 while the IQ band fills M6 over the south row, and the global router took such a leaf 316.9 um
around ``u_polar.u_llr_mem_4`` for 10 registers within 28 x 8 um (``runs/closure-03.rst``). Right after the
memory buffers are hung, every register or clock-gate sink that a memory separates from its driver (the
memory lies between them along one axis and covers both along the other) moves to the nearest leaf on its
own side that carries the same clock: the same source, the same polarity and the same clock-gate enables on
the way. A tree buffer cut off from its driver in the same way moves to a trunk net of the same clock at the
same depth of the tree on its side; release 1.2 was built before this second part (``runs/closure-03.rst``).
The reach is that of the repeaters, 50 um. Registers that land more than 25 um from the clock-gate clone that
drives their new leaf get a clone of that gate of their own, on the same clock and enables, at their centre,
since nine registers moved 31 to 48 um read 95.5 ps of clock slew against 60 ps (``runs/closure-04.rst``).

The balancing works on placement estimates, and a few trunk wires come out much longer once routed. After
global routing, every clk_core leaf that arrives within 12 ps of the latest on the global routes loses the
last buffer of its balancing chain, through the resizer, and the stage then repairs again
(``runs/closure-04.rst``).

Before detailed routing, the clock trunk nets are routed alone, in a session of their own, and detailed
routing then takes them as routed and routes the rest round them (``runs/closure-06.rst``,
``runs/closure-11.rst``). Each trunk net loses the guides of the global router: it keeps guides on M1 to M5
over its pins only, and gets one guide on each of M6 and M7 over the box of its pins grown by two global
routing cells. A reserved group (0.608 um in every 3.2 um) is wider than a routing cell (0.57 um), so a trunk
guide one cell wide could lie wholly in a group, and the router ran beside it on M4 or M5
(``runs/closure-05.rst``). While the trunks are routed, M2 to M5 are blocked outside a window round each
trunk pin: the pin's box grown by 0.3 um along the layer's routing direction and 0.5 um across it. Two
windows on a layer then meet along its direction only where two pins lie within 0.6 um, so a trunk cannot
join two pins below M6, and the wider reach across leaves room for the via stack beside the M5 power straps
and under the reserved groups. The blockages are lifted before the database is written. The detailed router
reads a block's blockages once a session, at its first call, which is why the trunk pass has a session of
its own. The windows are common to every trunk net, while the rule allows a net below M6 only near its own
pins, so a few trunk nets still join two pins through another net's window. A second session finds those
nets, removes their wires, blocks M2 to M5 round each of them outside its own windows, and routes them again
alone; on the same global routes it took the stray nets from 10 to 1 (``runs/closure-11.rst``). The full
detailed routing keeps routed nets only in its first three iterations and then rips up trunk nets near
violations, but it does not rip up a wire of type ``FIXED``; its checks, though, skip violations between two
fixed shapes, so only a clean trunk wire may be fixed. A third session therefore runs the router's check on
the trunk wires alone, with every other net held back, and a fourth rewrites as ``FIXED``, opcode for
opcode, the wire of every trunk net that the check does not name; a named net stays ``ROUTED``, for the full
routing to repair. After the full routing every trunk wire is ``ROUTED`` again, so that the routed database
holds no fixed signal wire. Beside a fixed wire the router holds other nets to the LEF's spacing, not to the
trunk rule's, so its check then runs on that database and names the nets that stand closer to a trunk
wire than the trunk rule allows. A last session removes their wires and runs the router again from the
database's wires: it routes them anew, and its costs for a ``ROUTED`` wire include that net's rule, so they
keep the trunk rule's spacing from the trunk wires. It repairs what else it then finds, rerouting trunk
nets where it must, each guided by the global routing cells that its wire covers, since over a trunk guide
as wide as the net's pins the router's repair in tiles stops. The router's own check of the result, with
every wire ``ROUTED``, must find no violation, or the route stage fails. The trunks keep double spacing on
M6 and M7 at minimum width.

The product manufacturability rules are generated from the installed kit at build time by one script, and
only tighten it:

- One site of placement padding on each side of every flop, clock gate and cell with five or more signal
  pins. Supply pins are not counted. The padding is in the area budget, and density is checked per region at
  the floorplan with padding on.
- Routing blockages keep 20% of the M6 and M7 tracks empty over the whole block, in evenly spaced groups, for
  routes of the level above: tracks 20 to 29 of every fifty, counted from the first track of the layer's
  grid, while a whole group fits. Power and clock avoid them too, and the LEF abstract leaves them open.
- Clock nets above the leaf buffers are restricted to M6 and M7.

A rules report proves all three on the final database. It builds the expected groups from this rule and
the track grids and compares them box by box with the database's blockages.

Synthesis and timing closure
----------------------------

Synthesis maps every array to registers before its coarse passes, in the way that sign-off reads the RTL,
and keeps don't-care bits in every pass, so each RTL register keeps a flop named after it and sign-off's
comparison with the RTL finds a partner for all of them (``runs/synth-02.rst``). A register bit that is
always written with a constant keeps its flop for that reason.

Setup and hold are repaired after the clock tree and on the global routes, there on the worst 5% of the
failing endpoints with a hold margin of 10 ps. On the global routes, setup is repaired to a margin of 25 ps
and slew to 30% below the 320 ps limit, the gaps that release 1.0 measured between its global routes and its
final database (``runs/closure-02.rst``). The stage then legalizes the new cells and routes the moved nets
again, which took 27 ps of that setup margin away, so it repairs once more on the routes as they stand and
legalizes and routes again, which keeps the margin. Slew is repaired once more after that second setup and hold repair, which had
resized the loads of a net that then read 289 ps against the 224 ps target and failed sign-off once routed
(``runs/release-1.4.rst``). A hold margin of 20 ps there cost more setup than it
gained (``runs/closure-03.rst``). Before that second repair the stage reads the constraints again, so that
the port budgets count from the mean clock arrival on the global routes, as sign-off counts them on the
routed tree. The tree stage's reference register read the hold of one scan input 16 ps better than that,
and the routed block then missed hold there (``runs/closure-08.rst``). In the same repair every path from
an input port aims at 15 ps more hold than the stage's margin, since the detailed routes of the clock move
the arrivals that port budgets count from.

The last setup and hold misses are repaired on the routed database by an ECO stage that changes threshold
voltages only. The SLVT, LVT and RVT copies of a cell share outline, pins and blockages, so no wire moves and
nothing is routed again, which a buffering ECO could not achieve here (``runs/eco-01.rst``). The stage reads
the routed parasitics into every corner and the constraints again on the routed tree, so that the port
budgets count from the reference register that sign-off uses. Cells on failing setup paths move to SLVT, and
a swap that opens a hold miss is taken back. On failing hold paths the cell with the most setup slack, above
30 ps, moves one step slower. Both aim at 2 ps of slack. Before them, a session of its own times the core
clock tree as the project's clock check does and moves the buffer of each memory that arrives more than 80 ps
(less 3 ps of margin) ahead of the latest register at SS one step slower, a round at a time. After them, the
driver of every pin over 310 ps of slew at SS moves to SLVT unless that opens a hold miss. The final stage
takes the stage's database as the routed one (``runs/closure-04.rst``, ``runs/release-1.7.rst``).

Sizes and margins
-----------------

.. list-table::
   :header-rows: 1

   * - quantity
     - derivation
     - value
   * - core area
     - (12,452 um\ :sup:`2` of cells + 855 um\ :sup:`2` for the scan flops + about 80 um\ :sup:`2` of taps
       + 5,243 um\ :sup:`2` of macros) / 0.52, from the first synthesis
     - 36,012 um\ :sup:`2`, 270.54 x 133.11 um
   * - padding
     - one site (0.054 um) each side of every flop, clock gate and cell with five or more signal pins
     - 2.4 points of utilization (54.84% padded against 52.40%)
   * - IQ band tracks
     - 257 wires on M6 across the 26 um band, after 20% reserved
     - 326 of 406 tracks free
   * - polar cycles
     - 3,584 + 1,023 + 256 at K = 1,023
     - 4,863 of 5,120
   * - tightest port budget
     - ``ldpc_`` outputs: 1.25 - 0.68 - 0.04 uncertainty
     - 0.53 ns inside the block

Code tables
-----------

The polar ROM holds the sequence Q\ :sub:`0` to Q\ :sub:`1023` of TS 38.212 Table 5.3.1.2-1, least
reliable first, and the (32, O) ROM holds the basis of Table 5.3.3.3-1 (the same as TS 36.212 Table
5.2.2.6.4-1). ``model/gen_tables.py`` takes the sequence from py3gpp 0.6.0 and holds the basis as typed from
the standard. It checks that the sequence is a permutation of 0 to 1,023 that starts 0, 1, 2, 4, 8, 16, 32, 3
and ends 1019, 1021, 1022, 1023, and that a bit index never ranks below one whose ones it contains. It checks
that the basis has an all-ones column 0, distinct columns and distinct labels x\ :sub:`i`, and minimum
distances of 16, 16, 16, 16, 12, 12, 12, 12 and 10 for O = 3 to 11. It then writes
``rtl/polar_tables_pkg.sv`` and ``model/standard_tables.py``, and ``--check`` compares both with the committed
files. CI installs py3gpp for this check.

The receive chain is tested against code words that this project did not encode. ``model/gen_standard_tx.py``
writes ``tests/cases/standard_tx/codewords.txt`` with sionna-no-rt 1.2.2 (polar code words with A of 20 or
more, in one or two code blocks) and, from the standard's figures, the parity-check polar code words with A
from 12 to 19 and the (32, O) code words. The model tests decode them, and the bench run ``standard_codes``
decodes them in the RTL after the model has placed them on PUSCH.
