Design review
=============

The plan was reviewed before design work, against the requirement statement, by reviewers who had no part
in it (DR-1 to DR-12). A second reading of the plan during the design added DR-13 to DR-17. Each finding
below is a case that the plan failed, worked through with numbers. The fix is now
part of the specification, and the last column names the test or run that covers it. A covering test that
has not passed yet is listed as open in the README.

.. list-table::
   :header-rows: 1
   :widths: 6 8 34 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - Taking the frozen set from the reliability order alone ignores rate matching and parity-check bits.
       At A = 489 and E = 900 (N = 1,024, 124 bits shortened) information lands on shortened indices, 1,023
       among them. At A = 12 and E = 100 (K = 18 with 3 parity-check bits) the parity-check bits are forced
       to 0 and three payloads in four fail their CRC without noise.
     - Each bit index is classed per (N, K, E): the rate-matching frozen set first, then the K + n\ :sub:`PC`
       most reliable indices, with the parity-check positions marked among them. Every path carries a 5-bit
       cyclic parity register.
     - Model test ``dr1_frozen_set``; bench run ``polar_sizes`` (cases at A = 489 with E = 900,
       K = 1,023, A = 12 with E = 100 and E = 240).
   * - DR-2
     - serious
     - A 1- or 2-bit UCI is not a (32, O) code. A 1-bit HARQ-ACK at QPSK is [c\ :sub:`0`, y], and adding the
       y LLR into c\ :sub:`0` cancels it for half of the scrambling seeds. A 2-bit payload is the simplex code
       [c\ :sub:`0` c\ :sub:`1` c\ :sub:`2`], which the (32, 2) code book does not contain.
     - Rate recovery drops the x and y placeholder positions. One bit is decided by the sign of a sum, two
       bits by a correlation over the four simplex code words.
     - Model test ``dr2_short_codes``; bench run ``rm_sizes`` (every 1- and 2-bit payload at Qm = 2, 4
       and 8, without noise).
   * - DR-3
     - serious
     - With 16 balanced chains some chain must cross clock domains. ASAP7 scan flops keep their SI timing arcs
       in every mode, so in ``func`` a core-to-IQ hop has a setup window of 6 to 9.5 ps and an IQ-to-core hop
       misses hold by about 200 ps. Asynchronous clock groups would hide the bound that sign-off requires, and
       in ``shift`` the three trees timed together put the functional crossings on hold checks.
     - The chains are cut from one order (APB, core, IQ), so exactly two chains change domain, each through a
       lockup latch. Those two hops carry ``set_max_delay -ignore_clock_latency`` and
       ``set_false_path -hold`` in ``func``, each with its reason. In ``shift`` the functional crossings are
       hold-repaired or carry a reasoned exception.
     - The whole ``signoff run`` on the stitched, routed database of run route-05 (run signoff-02): the
       ``sdc``, ``constrained`` and ``exceptions`` checks pass in both modes, and none of the worst hold
       paths that it reports runs through either lockup latch. Hold misses elsewhere, by 3.9 ps from the ``scan_in[15]`` port at
       the slow corner and by up to 5.5 ps at 21 endpoints at the fast corner (worst ``iq_in_valid`` into
       an IQ clock gate clone), which stand in ``signoff/pending`` (``slack``). On the final database of
       release 1.0 (run release-1.0) the same three checks pass in both modes and hold is met at every
       corner (+2.3 ps at FF). On release 1.1 (run release-1.1) the three checks pass again; hold misses
       by up to 2.9 ps at FF on 5 endpoints inside the polar decoder (from ``u_polar.psum_store``,
       ``select_source[48]``, ``sb_low[34]``, ``sb_low[11]`` and a rate-recovery buffer register), none of
       them at a scan domain change, behind late clock leaves (``signoff/pending``, ``slack``). On release
       1.2 (run release-1.2) the three checks pass; hold misses by 3.4 ps at FF on a scan hop inside
       ``clk_core`` (rate recovery into the polar decoder) and by 2.9 ps at FF and 0.7 ps at SS from the
       ``scan_in[11]`` and ``scan_in[7]`` ports, none of them at a scan domain change. On release 1.3
       (run release-1.3) the three checks pass and hold is met in both modes (+2.1 ps at FF, +7.6 ps at
       SS), after the threshold-voltage ECO, and on release 1.4 (run release-1.4) too (+1.4 ps at FF).
       Runs closure-07 and closure-08 missed hold by 0.5 to 0.7 ps at FF from scan input ports, timed from
       the tree stage's port reference; on release 1.5 (run release-1.5), with the ports timed on the
       global routes as sign-off times them, hold is met (+2.0 ps at FF, +16.9 ps at SS), and on release 1.6
       (run release-1.6) too (+2.1 ps at FF, +17.2 ps at SS).
   * - DR-4
     - serious
     - A reset of one domain loses traffic that was accepted. A descriptor written while the core is in
       reset gets ``pready`` without an error and is dropped when the queue empties. A core reset in the middle
       of a slot response lets the stale beats pass for the start of the next response.
     - A ``PUSH`` while the core is in reset returns ``pslverr``, and ``STATUS`` shows the core in reset.
       After a core reset the block flushes the slot buffer by a handshake before its first request (DR-15),
       and a ``tuser`` that disagrees with the expected position is an error.
     - Bench runs ``reset_core`` (a ``PUSH`` during the reset and in the first cycle after it, a reset in the
       middle of a response followed by a correct UE), ``reset_short``, ``reset_apb`` and ``reset_iq``.
   * - DR-5
     - serious
     - Only 4 processing elements per path meet 5,120 cycles. At K = 1,023 the plan's counts are 5,063 with 4,
       6,029 with 3 and 7,111 with 2.
     - The parameter is set after trial synthesis within 2 to 4, and a value below 4 leaves the cycle goal as
       a listed miss with its figure.
     - Model test ``dr5_cycle_counts`` (2, 3 and 4 per path at N = 1,024, K = 1,023); bench figure
       ``polar1024_cycles`` in run ``workload``.
   * - DR-6
     - serious
     - The second pass needs the CSI part 2 RE count, not only its size. With 20 PRBs over 12 symbols, rank 1
       needs 10 REs and rank 2 needs 24. A single stored count shifts every data LLR after the first CSI part 2
       RE for one of the two ranks.
     - Each of the eight table entries holds the CSI part 2 payload size and its RE count, and the block
       derives E.
     - Model test ``dr6_rank_re_count``; bench run ``part2_rank`` at RI = 1 and RI = 2, compared LLR by LLR on
       the LDPC port and in the CSI part 2 payload.
   * - DR-7
     - serious
     - One "cloned from" pointer per path cannot serve lazy copy. A path cloned at leaf 100 must read stage 128
       from its own memory after leaf 127 and stage 512 from its parent's after leaf 255, with no event in
       between to change a single pointer.
     - One pointer per path and memory stage (6 stages x 3 bits x 8 paths), copied on a clone and pointed back
       at the path's own memory on a write.
     - Model test ``dr7_lazy_copy`` (an N = 1,024 word in which a path cloned before leaf 128 survives past
       leaf 256); the same word in the polar unit bench and in bench run ``polar_sizes``.
   * - DR-8
     - serious
     - Rate recovery on the single-port 128x64 master, which has no write mask, needs a read and a write for
       every LLR, which is 16 cycles per UCI beat. Filling E = 8,192 then takes 16,384 cycles against a
       decode of 5,120.
     - The soft-bit buffers use the two-port 128x64 master with its bit mask. A pipelined read-modify-write
       with a bypass takes one LLR per cycle per buffer, and up to four code blocks fill at once. The slot
       stream rate that follows is specified.
     - Rate-recovery unit bench: E\ :sub:`r` = 2,400 fills in 2,400 cycles, one LLR per cycle per lane, with
       three lanes at once. Bench run ``workload`` (a UE with CSI part 1 at E = 2,400) prints the slot stream
       duty, ``FIGURE slot_duty_pct``.
   * - DR-9
     - serious
     - A HARQ-ACK of 1 or 2 bits punctures CSI part 2 as well as data on the reserved REs. With 24 reserved REs
       that all carry CSI part 2 and Q'\ :sub:`ACK` = 12 at 16QAM, 48 of 96 CSI part 2 LLRs carry HARQ-ACK,
       and the decode fails without noise.
     - In the last pass the CSI part 2 LLRs on those REs are zeroed, as the data LLRs are.
     - Model test ``dr9_ack_punctures_csi2``; bench run ``part2_rank``, checked by the CSI part 2 CRC.
   * - DR-10
     - serious
     - Stage 8 was counted both in flops and in memory (127 words). Held in memory, the read-after-write
       stalls at stages 8 and 16 add 320 cycles, which gives 5,183 at K = 1,023.
     - Stages of 8 LLRs and fewer are in flops, so the memory holds 126 words. A result is written in the cycle
       after it is computed, and the specification derives the stall count from the model.
     - Model test ``dr5_cycle_counts`` against the figure ``polar1024_cycles`` of bench run ``workload``.
   * - DR-11
     - minor
     - Counting supply pins, 163 of 212 masters have five or more pins, and padding adds 13% of the cell area
       instead of about 7%. The density of the polar band exceeds the average.
     - The padding rule counts signal pins only. Padding is in the area budget, and density is checked per
       region at the floorplan with padding on.
     - The rules script's list of padded masters (``product_rules.txt`` of the flow), and the per-region
       density with padding after global placement in run place-02: front end 62.9%, polar band 61.4%,
       worst 10 um bin 73.7%, legal with the padding. On the routed database of run route-02 the rules
       report finds a free site on each side of all 29,693 cells of the 345 padded masters.
   * - DR-12
     - minor
     - If M8 straps cross the IQ band, their via stacks take about 17 M6 tracks each, and the band needs 26 um
       instead of 20.6 um. If they stay out, the stock M5 macro straps drop 4.1% across a memory of the south
       row.
     - The band is about 26 um high, M8 stays out of it, and the M5 straps over the south row are widened.
       Wide M5 pairs in the free lanes over the band carry its cells' current up to the first M8 pair.
     - ``analyze_power_grid`` at the floorplan with 2 mW per memory (runs floorplan-01 and place-02: 2.12% on
       VDD, 1.33% on VSS, memories alone), and 326 free M6 tracks in the band for 257 wires. With the placed
       cells at the workload's activity, by the sign-off method, 1.52% on VDD and 1.40% on VSS (run pdn-01, an
       estimate on a placed copy). On the routed database, sign-off's ``ir`` check passes at 1.52% (10.6 mV,
       128.9 mW of workload power), and the rules report finds none of 3,917,757 routed boxes in a reserved
       M6 or M7 group (runs route-02 and signoff-01). The M5-to-M8 stacks now keep to six rows and columns
       for the deck's largest M6 and M7 width; the floorplan check reads 2.32% on VDD and 2.08% on VSS with
       2 mW a memory (run place-07), and on run route-05 the rules report finds none of 3,643,600 routed
       boxes in a reserved group. On release 1.0 sign-off's ``ir`` check passes at 1.99% on VDD and 1.77% on
       VSS, and the rules report finds none of 3,698,253 routed boxes in a reserved group (run release-1.0). On release 1.1
       the ``ir`` check passes at the same figures and the rules report again finds no routed box in a
       reserved group (run release-1.1), as on release 1.2, 0 of 3,722,189 boxes (run release-1.2), and on
       release 1.3, 0 of 3,723,688 boxes, with ``ir`` at the same figures (run release-1.3), and on release
       1.4, 0 of 3,719,493 boxes (run release-1.4), and on release 1.5, 0 of 3,600,918 boxes, with ``ir``
       at the same figures (run release-1.5), and on release 1.6, 0 of 3,606,744 boxes, with ``ir`` at
       the same figures (run release-1.6).
   * - DR-13
     - serious
     - The rate-matching frozen set was given as the punctured or shortened positions only. With puncturing,
       TS 38.212 clause 5.4.1.1 also freezes the lowest indices. At K = 300, E = 768 and N = 1,024 the
       standard freezes 0 to 383, while the plan left 256 to 383 free, and index 383 is among the 300 most
       reliable, so it would carry information that the UE sent as a frozen zero.
     - With puncturing, indices 0 to ceil(3N/4 - E/2) - 1 are frozen when E is at least 3N/4, and 0 to
       ceil(9N/16 - E/4) - 1 otherwise. The model and the RTL already did so, and the case passed on the
       design as it stood.
     - Model test ``punctured_prefrozen_set`` (hand-derived sets for both branches); bench run
       ``polar_sizes`` (UEs 0x3C and 0x3D, A = 289 at E = 768 and A = 200 at E = 578).
   * - DR-14
     - serious
     - When CSI part 1 fails its CRC on every path, the rank indicator is unknown, so CSI part 2 and the data
       cannot be placed. The design then placed the data by table entry 0 and sent it to the LDPC decoder
       with nothing to mark it as wrongly demultiplexed.
     - No second pass is requested. A part-2 record with B = 0 and the CRC failed stands in for CSI part 2,
       and the UE ends on the LDPC stream with one empty beat (``ldpc_tkeep`` = 0, ``ldpc_tlast`` = 1).
     - Model test ``csi1_failure_and_bad_entry``; bench run ``errors`` (UEs 0x55 and 0x5D, the second with no
       data REs). The run failed on the design as it stood (a second request for UE 0x55).
   * - DR-15
     - serious
     - After a core reset the block dropped beats up to the next ``tlast`` unless no beat had arrived yet.
       A request accepted one cycle before the reset whose first beat comes late is then taken as the answer
       to the next request, because the reset has erased the record of the outstanding request.
     - Two ports, ``slot_flush_valid`` and ``slot_flush_ready``, carry a flush handshake. After each core reset
       the block drops every beat until the slot buffer confirms that nothing of an older request remains,
       and only then sends its first request.
     - Bench run ``reset_core`` (a reset one cycle after an accepted request whose first beat comes 2,000
       cycles later, resets while idle, at power-up and in mid-response); the ``re_demux`` unit bench. The
       first case failed on the design as it stood (the old response was taken as the next UE's data).
   * - DR-16
     - serious
     - A core reset shorter than an APB cycle may not be sampled on the APB side. Its write pointer then stays
       where it was while the read pointer returns to 0, and old descriptors run again. A ``PUSH`` that
       completes in the cycles before the APB side sees the reset is accepted and then lost with the queue.
     - The queue is emptied by a handshake that the core side starts after its reset, so the write side is
       cleared however short the reset. A ``PUSH`` completes without an error only after the core side, out
       of reset, has echoed the new write pointer; otherwise it ends with ``pslverr``.
     - Bench run ``reset_short`` (five UEs, then a reset of four core cycles between two APB edges, and
       ``PUSH`` accesses from one APB cycle before to four after such resets); the ``apb_regs`` unit bench.
       No replay was seen on the design as it stood, but a ``PUSH`` one APB cycle before the reset was lost
       without an error.
   * - DR-17
     - serious
     - The reserved REs of a short HARQ-ACK are sized for 2 bits whatever it carries, and CSI part 1 avoids all
       of them while only the REs that HARQ-ACK uses are punctured. The design kept the reserved set out of
       CSI part 1 for 1 and 2 bits but ignored it for 0 bits, so CSI part 1 was read from the wrong REs.
     - ``ack_rvd_re`` applies whenever HARQ-ACK has 2 bits or fewer, 0 included. Only the REs that HARQ-ACK
       occupies are zeroed for data and CSI part 2.
     - Model test ``reserved_re_positions`` (hand-derived positions on one PRB); bench run ``part2_rank``
       (24 reserved REs with 0, 1 and 2 bits). The 0-bit case failed on the design as it stood.
