Prasiolite-UCI interface
========================

Prasiolite-UCI takes one carrier's PUSCH soft bits from the slot LLR buffer, sends the data LLRs on to the
LDPC decoder, and decodes the HARQ-ACK, CSI part 1 and CSI part 2 payloads that are multiplexed among them.
You program it over APB with one descriptor per UE. This document gives everything that can be seen at the
ports and registers, and is the reference for the testbench.

Conventions
-----------

An LLR is an 8-bit two's complement number. A positive LLR means that bit 0 is likelier. Every LLR that
enters the block is clipped to the range -127 to +127, so -128 is taken as -127 and never leaves the block.
Sums of LLRs saturate to the same range after each addition.

Eight LLRs share a 64-bit word, with LLR j in bits 8j+7 to 8j (lane 0 in the low byte). A sequence of bits
is packed into 32-bit words with bit i in word i/32 at bit position i mod 32. Payload bit a\ :sub:`0` is the
first payload bit, as TS 38.212 numbers them.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - serves
   * - ``clk_core``
     - 800 MHz
     - slot stream, LDPC stream, UCI results, all processing
   * - ``clk_apb``
     - 100 MHz
     - APB and the interrupt
   * - ``clk_iq``
     - 491.52 MHz
     - the downlink IQ bus pipeline

The three clocks are asynchronous to each other. Each has its own active-low reset (``rst_core_n``,
``rst_apb_n``, ``rst_iq_n``). A reset may be asserted at any time, asynchronously. It takes effect three
cycles of its own clock after assertion and ends three cycles after release, because it passes a two-flop
synchronizer and a register. The clocks must run during reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - description
   * - ``slot_llr_tvalid``
     - in
     - 1
     - core
     - slot LLR stream, AXI4-Stream
   * - ``slot_llr_tready``
     - out
     - 1
     - core
     -
   * - ``slot_llr_tdata``
     - in
     - 64
     - core
     - eight LLRs
   * - ``slot_llr_tuser``
     - in
     - 24
     - core
     - position of lane 0 (see below)
   * - ``slot_llr_tlast``
     - in
     - 1
     - core
     - last beat of a response
   * - ``slot_req_valid``
     - out
     - 1
     - core
     - read request to the slot buffer
   * - ``slot_req_ready``
     - in
     - 1
     - core
     -
   * - ``slot_req_ue``
     - out
     - 8
     - core
     - UE id of the descriptor
   * - ``slot_req_symbols``
     - out
     - 14
     - core
     - bit s set: send symbol s of the slot
   * - ``slot_req_pass``
     - out
     - 1
     - core
     - 0 for the first pass, 1 for the second
   * - ``slot_flush_valid``
     - out
     - 1
     - core
     - flush request to the slot buffer after a core reset
   * - ``slot_flush_ready``
     - in
     - 1
     - core
     - the slot buffer has no response left to send
   * - ``ldpc_tvalid``
     - out
     - 1
     - core
     - data LLRs to the LDPC decoder, AXI4-Stream
   * - ``ldpc_tready``
     - in
     - 1
     - core
     -
   * - ``ldpc_tdata``
     - out
     - 64
     - core
     - eight LLRs
   * - ``ldpc_tkeep``
     - out
     - 8
     - core
     - valid lanes
   * - ``ldpc_tlast``
     - out
     - 1
     - core
     - last data beat of a UE
   * - ``ldpc_tuser``
     - out
     - 8
     - core
     - UE id
   * - ``uci_valid``
     - out
     - 1
     - core
     - UCI result words
   * - ``uci_ready``
     - in
     - 1
     - core
     -
   * - ``uci_data``
     - out
     - 32
     - core
     - header or payload word
   * - ``uci_last``
     - out
     - 1
     - core
     - last word of a record
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - APB
     - APB3 control
   * - ``apb_paddr``
     - in
     - 12
     - APB
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - APB
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - APB
     - read data
   * - ``apb_pready``
     - out
     - 1
     - APB
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - APB
     - transfer error
   * - ``apb_irq``
     - out
     - 1
     - APB
     - level interrupt, active high
   * - ``iq_in_valid``
     - in
     - 1
     - IQ
     - downlink IQ bus from the precoder
   * - ``iq_in_data``
     - in
     - 256
     - IQ
     -
   * - ``iq_out_valid``
     - out
     - 1
     - IQ
     - downlink IQ bus to the fronthaul block
   * - ``iq_out_data``
     - out
     - 256
     - IQ
     -
   * - ``scan_en``
     - in
     - 1
     - all
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - all
     - test mode
   * - ``scan_in``
     - in
     - 16
     - all
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - all
     - scan chain outputs

Every input port feeds a flop, and every output port is driven by a flop, so no combinational path runs
from one port to another. Hold ``scan_mode`` and ``scan_en`` at 0 in functional operation.

Descriptors
-----------

You describe each UE with 13 words, written to the staging registers ``DESC_W0`` to ``DESC_W12`` and queued
by a write to ``PUSH``. The queue holds four descriptors. UEs are processed in the order they were queued.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - field
   * - 0
     - 7:0
     - ``ue_id``
   * - 0
     - 11:8
     - ``first_symbol``, first OFDM symbol of the allocation (0 to 13)
   * - 0
     - 15:12
     - ``num_symbols``, 1 to 14
   * - 0
     - 17:16
     - ``qm_code``, modulation order Qm: 0 for 2, 1 for 4, 2 for 6, 3 for 8
   * - 0
     - 19:18
     - ``layers`` minus 1 (NL from 1 to 4)
   * - 0
     - 28:20
     - ``num_prb``, 1 to 273
   * - 0
     - 29
     - ``csi2_en``, CSI part 2 present
   * - 1
     - 13:0
     - ``dmrs_mask``, bit s set when slot symbol s carries DM-RS
   * - 1
     - 15:14
     - ``ri_width``, rank indicator width in bits, 0 to 3
   * - 1
     - 26:16
     - ``ri_offset``, position of the rank indicator's first bit in the CSI part 1 payload
   * - 2
     - 10:0
     - ``ack_bits``, HARQ-ACK payload bits O\ :sub:`ACK`, 0 to 1,706
   * - 2
     - 31:16
     - ``ack_re``, HARQ-ACK RE count Q'\ :sub:`ACK`
   * - 3
     - 15:0
     - ``ack_rvd_re``, reserved RE count for a HARQ-ACK of 0, 1 or 2 bits (0 when nothing is reserved)
   * - 3
     - 26:16
     - ``csi1_bits``, CSI part 1 payload bits, 0 to 1,706
   * - 4
     - 15:0
     - ``csi1_re``, CSI part 1 RE count
   * - 5 to 12
     - 10:0
     - ``csi2_bits`` of table entry (word - 5), 0 to 1,706
   * - 5 to 12
     - 31:16
     - ``csi2_re`` of table entry (word - 5)

Bits outside these fields are ignored.

Software computes the RE counts. The block derives the code-block lengths from them as E = Q' x NL x Qm.
The rank indicator is read from the decoded CSI part 1 payload, most significant bit first:
RI = a\ :sub:`o` x 2\ :sup:`w-1` + ... + a\ :sub:`o+w-1`, with o = ``ri_offset`` and w = ``ri_width``.
RI selects the table entry, which gives the CSI part 2 payload size and RE count. With ``ri_width`` = 0,
entry 0 is used.

Registers
---------

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x50550100
     - block identifier
   * - 0x004
     - ``STATUS``
     - RO
     - see fields
     - [0] core in reset, [1] queue empty, [2] queue full, [5:3] queue level (0 to 4)
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``ue_done``, [1] ``desc_rejected``, [2] ``desc_error``, [3] ``stream_error``, [4] ``crc_fail``
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [4:0], one enable per cause
   * - 0x010
     - ``DONE_COUNT``
     - RO
     - 0
     - [15:0] UEs completed, wraps at 65,536
   * - 0x040 + 4w
     - ``DESC_Ww``, w = 0 to 12
     - RW
     - 0
     - descriptor staging words
   * - 0x080
     - ``PUSH``
     - WO
     - -
     - a write of any value queues the staging words

Reads of ``PUSH`` return 0, and writes to the read-only registers are ignored, both without an error. An
access to any other address, including one with ``apb_paddr``\ [1:0] not 0 and 0x074 to 0x07C, reads 0,
writes nothing, and returns ``apb_pslverr`` = 1. ``apb_pslverr`` is 0 whenever ``apb_pready`` is 0. ``apb_pready`` comes from a flop, so an access takes at least three ``clk_apb`` cycles
(setup, access, and one wait state).

A ``PUSH`` that passes the checks below writes its entry and then waits, with ``apb_pready`` at 0, until the
core side reports that it has seen the new entry while out of reset. At the rated clocks that makes exactly
seven ``clk_apb`` cycles for the whole access, whatever the phase of the clocks: with the setup phase sampled
at a rising edge 0, ``apb_pready`` = 1 is sampled at rising edge 6, after five wait states. If the core enters reset or a queue flush starts before that report arrives, the ``PUSH``
ends with ``apb_pslverr`` = 1, sets ``desc_rejected``, and the entry is discarded with the flush. A ``PUSH`` that ends
without an error was therefore queued while the core was running. A later core reset empties the queue, and
the descriptors in it are lost with the UE in progress.

A ``PUSH`` is rejected with ``apb_pslverr`` = 1, queues nothing and sets ``desc_rejected`` when any of these
holds:

- the queue is full,
- the core is in reset, as ``STATUS``\ [0] shows,
- ``num_symbols`` is 0 or above 14, or ``first_symbol`` + ``num_symbols`` is above 14,
- ``num_prb`` is 0 or above 273,
- ``ack_bits``, ``csi1_bits`` or any ``csi2_bits`` is above 1,706,
- ``ri_width`` is not 0 and ``ri_offset`` + ``ri_width`` is above ``csi1_bits``,
- ``csi2_en`` is 1 and ``csi1_bits`` is 0.

The causes in ``IRQ_STATUS`` are set by events and cleared by writing 1. If an event and a clearing write
meet in one cycle, the event wins and the bit stays set. ``apb_irq`` is the OR of the enabled causes, one
cycle after they change.

.. list-table::
   :header-rows: 1

   * - cause
     - set when
   * - ``ue_done``
     - the last beat of the UE's last slot response, its last result record and its last data beat have
       been accepted, and every earlier UE is done (events follow queue order)
   * - ``desc_rejected``
     - a ``PUSH`` was rejected
   * - ``desc_error``
     - a queued descriptor, or the CSI part 2 entry that RI selects, failed the core-side check
   * - ``stream_error``
     - a slot beat had an unexpected ``tuser``, or ``tlast`` came early or late
   * - ``crc_fail``
     - a polar-coded record with its CRC failed was queued for the result port (it may not have been
       accepted yet)

``DONE_COUNT`` counts ``ue_done`` events.

Slot read requests and the slot LLR stream
------------------------------------------

For each UE the block sends one read request, or two when ``csi2_en`` is 1. The first request has
``slot_req_pass`` = 0. When CSI part 2 is present, the first pass collects HARQ-ACK and CSI part 1 only, and
the block sends the second request (``slot_req_pass`` = 1) once CSI part 1 has decoded and the result port
has accepted every word before the last two of its last record, so a stalled result port also holds the
second pass. Data LLRs leave only
in the last pass of a UE, so none is sent twice. A UE without CSI part 2 has one pass that does everything.

``slot_req_symbols`` holds the allocation's symbols that carry no DM-RS: bits ``first_symbol`` to
``first_symbol`` + ``num_symbols`` - 1 that are clear in ``dmrs_mask``. At most one request is outstanding.

The slot buffer answers each request with the LLRs of those symbols in increasing symbol order. A symbol is
sent as its M\ :sub:`sc` = 12 x ``num_prb`` REs in increasing RE order, and each RE as its NL x Qm LLRs.
Eight LLRs fill a beat, so a symbol takes exactly M\ :sub:`sc` x NL x Qm / 8 beats. ``slot_llr_tlast`` marks
the last beat of the response.

After each core reset the block flushes the slot buffer before its first request. It holds
``slot_flush_valid`` at 1 from the first cycle after the reset until a cycle in which ``slot_flush_ready`` is
1 as well, and drops every slot beat that arrives up to and including that cycle, with ``slot_llr_tready`` at
1. The slot buffer must answer a flush by abandoning any response that is under way and raise
``slot_flush_ready`` only when it will send no further beat of a request accepted before the flush. It may keep
``slot_flush_ready`` at 1 whenever it has nothing to send. The first request follows the flush. Outside this
handshake ``slot_flush_valid`` is 0.

``slot_llr_tuser`` gives the position of the LLR in lane 0:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 11:0
     - RE index within the symbol, 0 to M\ :sub:`sc` - 1
   * - 16:12
     - LLR index within the RE, 0 to NL x Qm - 1
   * - 20:17
     - slot symbol index
   * - 23:21
     - 0

The block checks every beat's ``tuser`` against the position it expects, in all 24 bits. A mismatch sets
``stream_error`` and marks the UE. The beat is still used by its position in the stream. If ``tlast`` comes
early, the LLRs that did not arrive are taken as 0, data LLRs included, so the LDPC stream keeps its length,
and the UE is marked. If ``tlast`` comes late, the beats after the expected last one are dropped up to
``tlast``, and the UE is marked. ``stream_error`` is raised once for each pass that has such a fault.

A fault is found at a beat: the beat with the wrong ``tuser``, the beat that carries an early ``tlast``, or
the expected last beat when ``tlast`` is late. A record carries the error bit when its UE had a fault in an
earlier pass, when this pass had a fault at or before the beat that holds the code block's last LLR, or when
some of the code block's LLRs were missing and taken as 0. A part whose REs do not all fit in the allocation
is treated the same way as one cut short by an early ``tlast``: its missing LLRs are 0 and its records carry
the error bit, but no ``stream_error`` is raised. Reserved REs of a short HARQ-ACK that do not fit are not an
error. When the allocation has no symbol without DM-RS after its first DM-RS symbol, a HARQ-ACK cannot be
placed, and its LLRs are missing.

While rate recovery fills its buffers, each UCI part takes one LLR per cycle. A beat that holds eight LLRs of
one part therefore takes eight cycles, and a beat of data LLRs only takes one.

Data LLRs to the LDPC decoder
-----------------------------

The data LLRs of a UE leave in symbol, RE and LLR order, eight to a beat. Every beat but the last is full
(``ldpc_tkeep`` = 0xFF). The last beat of a UE has ``ldpc_tlast`` = 1 and lanes 0 to n - 1 valid.
``ldpc_tuser`` carries the UE id on every beat. A UE that has no data REs sends no beat. Each sink must
accept transfers on its own port without waiting for the other port.

On the REs that a HARQ-ACK of 1 or 2 bits punctures, the data LLRs are sent as 0.

A UE whose CSI part 1 fails its CRC while CSI part 2 is enabled cannot be demultiplexed further, because the
rank indicator is unknown. Its data LLRs are not sent. In their place the UE sends one beat with
``ldpc_tkeep`` = 0x00, ``ldpc_tlast`` = 1, ``ldpc_tdata`` = 0 and its UE id in ``ldpc_tuser``, so that the LDPC
decoder sees the UE end. This holds even when the allocation has no data REs.

UCI result records
------------------

Each decoded code block leaves as one record: a header word followed by its payload words. ``uci_last``
marks the last word of a record, which is the header itself when the record has no payload. For each UE the
records come in this order: HARQ-ACK segment 0 and 1, CSI part 1 segment 0 and 1, CSI part 2 segment 0 and 1.
A part with no payload bits has no record, and a part with one segment has one record. UEs follow each other
in queue order. Each sink must accept transfers on its own port without waiting for the other port.

.. list-table::
   :header-rows: 1

   * - bits
     - header field
   * - 7:0
     - UE id
   * - 9:8
     - part: 0 HARQ-ACK, 1 CSI part 1, 2 CSI part 2, 3 descriptor error
   * - 10
     - segment index
   * - 11
     - 1 when the part has two segments
   * - 12
     - CRC passed (1 for a code without CRC)
   * - 13
     - the code has a CRC
   * - 14
     - error: the UE had a stream error or missing LLRs
   * - 15
     - 0
   * - 26:16
     - payload bits B of this record
   * - 31:27
     - 0

Missing LLRs mark the UE for its later pass, as a fault does, but in their own pass only the part's own
records carry the error bit.

The header is followed by ceil(B/32) payload words, with bit i of the record's payload in word i/32 at bit
i mod 32, and unused bits 0.

A payload of 1 or 2 bits uses the one-bit and two-bit codes, 3 to 11 bits the (32, O) Reed-Muller code, and
12 to 1,706 bits the polar code with a CRC of 6 bits (up to 19 payload bits) or 11 bits. A polar payload is
split into two segments when it has 1,013 bits or more, or 360 bits or more with E of 1,088 or more. Then
A' = 2 ceil(A/2), segment 0 starts with A' - A filler zeros, and each record carries A'/2 bits.

Special records:

- A descriptor that fails the core-side check gives one record with part 3, B = 0 and the error bit (CRC
  passed 0, code has CRC 0, segment fields 0), and nothing else. The check fails when the allocation has no
  symbol without DM-RS, when HARQ-ACK or CSI part 1 has bits but no REs or REs but no bits, when a code block
  of any code would take more than 8,192 LLRs, when a polar code block would have fewer LLRs than its K bits
  plus its parity-check bits, or when a HARQ-ACK of 1 or 2 bits has fewer reserved REs than HARQ-ACK REs.
- When the CSI part 2 table entry that RI selects fails the same check, one record with part 3, B = 0 and the
  error bit stands in place of the CSI part 2 records, and the last pass runs without CSI part 2.
- When CSI part 1 fails its CRC (in either segment) and ``csi2_en`` is 1, the second pass is not requested and
  CSI part 2 is not decoded. One record with part 2, B = 0, CRC passed = 0 and code has CRC = 1 stands in
  place of its records, and no table entry is checked. The record's error bit is the UE's state at the end of
  the first pass. Such a record does not raise ``crc_fail``. The data stream ends the UE with a single empty
  beat, as given under Data LLRs to the LDPC decoder.
- A selected table entry with no bits and no REs gives no CSI part 2 record, and the last pass still runs.

Reset of one domain
-------------------

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - core
     - All core state is cleared and the UE in progress is lost, with the ``ue_done`` of any later UE that
       has finished at the ports. The descriptor queue is emptied on both
       sides. ``slot_llr_tready``, ``slot_req_valid``, ``slot_flush_valid``, ``ldpc_tvalid`` and
       ``uci_valid`` stay 0 until the reset ends. ``STATUS``\ [0] reads 1 and every ``PUSH`` is rejected while APB sees the core in reset.
       After the reset the block flushes the slot buffer, as given under Slot read requests, before its
       first request, so that no beat of a request accepted before the reset is taken for a new one.
   * - APB
     - The registers return to their reset values and the descriptor queue is emptied on both sides.
       ``apb_pready`` stays 0. The core finishes the UE that it already took from the queue. Events of the
       core during the APB reset are lost.
   * - IQ
     - ``iq_out_valid`` is 0 during the reset and for the two cycles that the pipeline needs to refill.
       The data flops are not reset.

Every port works normally from the first cycle after its reset ends. Hold each reset port low for at least
three cycles of its own clock.

Two details of the resets are seen at the APB port. After a reset of either domain the queue is emptied on
both sides by a handshake that the core side starts, so that even a core reset too short for the APB clock to
sample empties the write side too and no old entry is read again. Count the first ``clk_apb`` rising edge
after the reset port rises as edge 1. After a core reset, a ``PUSH`` whose setup phase is sampled at edge 3
or later is not rejected for the reset. It gets at most four wait states from the flush and ends with
``apb_pready`` = 1 sampled at edge 13 or six edges after its setup phase, whichever is later (edge 10 or six
edges after it, after a core reset of 20 ``clk_core`` cycles or more). One whose setup phase is sampled at
edge 2 is rejected if ``STATUS``\ [0] still reads 1. After an APB reset the flush ends at edge 6. The
staging words are 0 until then, so a ``PUSH`` begun earlier gets wait states and is rejected at edge 8. A
``PUSH`` also completes only once
the core side, out of reset, has seen the new entry (see Registers), so a descriptor that a core reset
discards before the core could see it is reported by ``apb_pslverr`` and never lost silently.

Resources shared by requests
----------------------------

- Descriptor queue: a ``PUSH`` and the core taking the oldest entry can happen in the same cycles without
  loss. A ``PUSH`` that meets a full queue is rejected as above; the queue is never overwritten.
- Soft-bit buffers: four code blocks can be filled or wait for decoding at once. When all four are taken,
  the slot stream stalls until a decoder releases one. Decoding follows the record order, one code block at a
  time, so records never overtake each other.
- ``IRQ_STATUS``: an event and a clearing write in the same cycle leave the bit set.

IQ bus
------

``iq_out_valid`` equals ``iq_in_valid`` two ``clk_iq`` cycles earlier, and ``iq_out_data`` equals
``iq_in_data`` of that cycle whenever ``iq_out_valid`` is 1. Otherwise it keeps the last valid word. The bus
shares nothing with the rest of the block.
