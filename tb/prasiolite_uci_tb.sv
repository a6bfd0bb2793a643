// Prasiolite-UCI top-level testbench

`timescale 1ns/1ps

module prasiolite_uci_tb;

  // Case storage
  localparam int SLOT_DEPTH = 1 << 18;
  localparam int LDPC_DEPTH = 1 << 18;
  localparam int UCI_DEPTH = 1 << 16;
  localparam int META_DEPTH = 1 << 14;
  localparam int DESC_DEPTH = 1 << 15;
  localparam int MAX_UES = 1024;

  // Bench bookkeeping
  localparam int MAX_JOBS = 4096;
  localparam int MAX_REQUESTS = 8192;
  localparam int EXP_LDPC_DEPTH = 1 << 20;
  localparam int EXP_UCI_DEPTH = 1 << 17;
  localparam int MAX_RESETS = 32;

  // Register map
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_DONE_COUNT = 12'h010;
  localparam logic [11:0] ADDR_DESC = 12'h040;
  localparam logic [11:0] ADDR_PUSH = 12'h080;
  localparam logic [31:0] ID_VALUE = 32'h5055_0100;

  // Interrupt causes
  localparam int CAUSE_UE_DONE = 0;
  localparam int CAUSE_DESC_REJECTED = 1;
  localparam int CAUSE_DESC_ERROR = 2;
  localparam int CAUSE_STREAM_ERROR = 3;
  localparam int CAUSE_CRC_FAIL = 4;

  // Two-flop reset synchronisers, one extra stage tolerated
  localparam int SYNC_MIN = 2;
  localparam int SYNC_MAX = 3;

  // Time for an event to cross between domains
  localparam real EVENT_MARGIN_NS = 150.0;

  // Ports
  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;
  logic clk_apb = 1'b0;
  logic rst_apb_n = 1'b0;
  logic clk_iq = 1'b0;
  logic rst_iq_n = 1'b0;

  logic slot_llr_tvalid = 1'b0;
  logic slot_llr_tready;
  logic [63:0] slot_llr_tdata = '0;
  logic [23:0] slot_llr_tuser = '0;
  logic slot_llr_tlast = 1'b0;

  logic slot_req_valid;
  logic slot_req_ready = 1'b0;
  logic [7:0] slot_req_ue;
  logic [13:0] slot_req_symbols;
  logic slot_req_pass;
  logic slot_flush_valid;
  logic slot_flush_ready = 1'b0;

  logic ldpc_tvalid;
  logic ldpc_tready = 1'b0;
  logic [63:0] ldpc_tdata;
  logic [7:0] ldpc_tkeep;
  logic ldpc_tlast;
  logic [7:0] ldpc_tuser;

  logic uci_valid;
  logic uci_ready = 1'b0;
  logic [31:0] uci_data;
  logic uci_last;

  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;

  logic iq_in_valid = 1'b0;
  logic [255:0] iq_in_data = '0;
  logic iq_out_valid;
  logic [255:0] iq_out_data;

  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  prasiolite_uci dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_apb(clk_apb),
    .rst_apb_n(rst_apb_n),
    .clk_iq(clk_iq),
    .rst_iq_n(rst_iq_n),
    .slot_llr_tvalid(slot_llr_tvalid),
    .slot_llr_tready(slot_llr_tready),
    .slot_llr_tdata(slot_llr_tdata),
    .slot_llr_tuser(slot_llr_tuser),
    .slot_llr_tlast(slot_llr_tlast),
    .slot_req_valid(slot_req_valid),
    .slot_req_ready(slot_req_ready),
    .slot_req_ue(slot_req_ue),
    .slot_req_symbols(slot_req_symbols),
    .slot_req_pass(slot_req_pass),
    .slot_flush_valid(slot_flush_valid),
    .slot_flush_ready(slot_flush_ready),
    .ldpc_tvalid(ldpc_tvalid),
    .ldpc_tready(ldpc_tready),
    .ldpc_tdata(ldpc_tdata),
    .ldpc_tkeep(ldpc_tkeep),
    .ldpc_tlast(ldpc_tlast),
    .ldpc_tuser(ldpc_tuser),
    .uci_valid(uci_valid),
    .uci_ready(uci_ready),
    .uci_data(uci_data),
    .uci_last(uci_last),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .iq_in_valid(iq_in_valid),
    .iq_in_data(iq_in_data),
    .iq_out_valid(iq_out_valid),
    .iq_out_data(iq_out_data),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clocks with unrelated phases
  real core_period_ns = 1.25;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period_ns));
    #0.31;
    forever #(core_period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #0.77;
    forever #5.0 clk_apb = ~clk_apb;
  end

  initial begin
    #0.13;
    forever #1.01725 clk_iq = ~clk_iq;
  end

  // Run control
  string test_name = "workload";
  string case_name = "";
  int seed = 1;
  logic failed = 1'b0;
  longint watchdog_cycles = 300000;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  // Case memories, with a set top bit marking lines past the end of a file
  logic [91:0] slot_mem [SLOT_DEPTH];
  logic [83:0] ldpc_mem [LDPC_DEPTH];
  logic [35:0] uci_mem [UCI_DEPTH];
  logic [32:0] meta_mem [META_DEPTH];
  logic [32:0] desc_mem [DESC_DEPTH];
  int slot_length;
  int ldpc_length;
  int uci_length;
  int ue_total;

  // Case UEs as the files describe them
  int ue_slot_offset [MAX_UES][2];
  int ue_slot_count [MAX_UES][2];
  int ue_ldpc_offset [MAX_UES];
  int ue_ldpc_count [MAX_UES];
  int ue_uci_offset [MAX_UES];
  int ue_uci_count [MAX_UES];
  int ue_mark_slot [MAX_UES];
  int ue_mark_uci [MAX_UES];
  logic [7:0] ue_id [MAX_UES];
  logic [13:0] ue_symbols [MAX_UES];
  logic ue_range_bad [MAX_UES];
  logic [4:0] ue_causes [MAX_UES];
  logic ue_fault_tuser [MAX_UES];
  int ue_fault_beats [MAX_UES];
  logic ue_fault_early [MAX_UES];
  logic ue_fault_late [MAX_UES];
  logic ue_desc_fail [MAX_UES];
  logic ue_entry_fail [MAX_UES];
  logic ue_csi1_crc_fail [MAX_UES];
  logic ue_empty_beat [MAX_UES];
  int ue_polar_bits [MAX_UES];
  int ue_csi1_ri [MAX_UES];

  // Jobs: descriptors that the block accepted, in queue order
  int job_count = 0;
  int job_ue [MAX_JOBS];
  int job_state [MAX_JOBS];
  int job_responses_left [MAX_JOBS];
  int job_ldpc_left [MAX_JOBS];
  int job_uci_left [MAX_JOBS];
  int job_request_first [MAX_JOBS];
  int job_ldpc_first [MAX_JOBS];
  int job_uci_first [MAX_JOBS];
  logic [4:0] job_causes [MAX_JOBS];
  real job_add_time [MAX_JOBS];
  real job_done_time [MAX_JOBS];
  longint job_done_cycle [MAX_JOBS];
  longint job_mark_cycle [MAX_JOBS];
  longint job_first_beat [MAX_JOBS];
  longint job_last_beat [MAX_JOBS];
  int job_beats [MAX_JOBS];
  int jobs_complete = 0;

  // ue_done follows queue order, so a job that finished at the ports behind a job that a core reset
  // loses has its event lost too
  logic job_event_lost [MAX_JOBS];

  localparam int JOB_OPEN = 0;
  localparam int JOB_COMPLETE = 1;
  localparam int JOB_LOST = 2;

  // Expected slot requests
  int request_total = 0;
  int request_taken = 0;
  int request_job [MAX_REQUESTS];
  logic request_pass [MAX_REQUESTS];
  logic [7:0] request_ue [MAX_REQUESTS];
  logic [13:0] request_symbols [MAX_REQUESTS];
  int request_offset [MAX_REQUESTS];
  int request_count [MAX_REQUESTS];

  // Expected LDPC beats and UCI words
  int ldpc_total = 0;
  int ldpc_taken = 0;
  int expect_ldpc_source [EXP_LDPC_DEPTH];
  int expect_ldpc_job [EXP_LDPC_DEPTH];
  int uci_total = 0;
  int uci_taken = 0;
  logic [35:0] expect_uci_value [EXP_UCI_DEPTH];
  logic [35:0] expect_uci_mask [EXP_UCI_DEPTH];
  int expect_uci_source [EXP_UCI_DEPTH];
  int expect_uci_job [EXP_UCI_DEPTH];

  // Traffic shaping, set by the sequences
  int request_ready_pct = 100;
  int slot_valid_pct = 100;
  int ldpc_ready_pct = 100;
  int uci_ready_pct = 100;
  int uci_ready_budget = -1;
  int iq_valid_pct = 100;
  logic hold_requests = 1'b0;
  logic pause_stream = 1'b0;
  int hold_after_job = -1;

  // Reset history and interrupt clearing points
  int core_reset_count = 0;
  real core_reset_start [MAX_RESETS];
  real apb_reset_start = -1.0;
  real apb_reset_end = -1.0;
  real irq_clear_time = -1.0;
  real last_reject_time = -1.0;
  logic checks_on = 1'b0;
  logic core_reset_seen = 1'b0;

  // Slot flush owed after every core reset, before the next request
  logic flush_owed = 1'b1;
  logic flush_valid_seen = 1'b0;
  int flush_release_cycles = 0;
  int flush_count = 0;
  int flush_dropped = 0;

  // How the slot buffer answers a flush: beats of the abandoned response that it still sends, cycles
  // from the last of them to ready, and ready whenever it has nothing to send
  int flush_stale_beats = 0;
  int flush_ready_delay = 0;
  logic flush_ready_idle = 1'b1;
  logic flush_seen = 1'b0;
  int flush_stale_left = 0;
  int flush_ready_wait = 0;

  // First beat of a response held back, and a core reset one cycle after a request
  int response_delay = 0;
  int play_delay_left = 0;
  int reset_after_request_job = -1;
  int reset_countdown = 0;

  // A core reset a given number of cycles after a job's last transfer
  int reset_on_settle_job = -1;
  int reset_on_settle_delay = 1;
  longint reset_request_cycle = -1;
  longint reset_start_cycle = -1;
  longint request_seen_cycle = -1;

  // A PUSH whose descriptor is registered and whose pready has not come yet
  logic push_in_flight = 1'b0;
  int push_in_flight_hook = -2;
  logic [7:0] push_in_flight_id = '0;

  // Core domain state
  longint core_cycle = 0;
  longint stream_cycles = 0;
  longint stream_beats = 0;
  logic [31:0] random_request = 32'h1234_5679;
  logic [31:0] random_slot = 32'h2345_6781;
  logic [31:0] random_ldpc = 32'h3456_7813;
  logic [31:0] random_uci = 32'h4567_8135;
  logic [31:0] random_garbage = 32'h5678_1357;

  logic playing = 1'b0;
  int play_job = 0;
  int play_offset = 0;
  int play_count = 0;
  int play_position = 0;
  logic beat_shown = 1'b0;
  logic [91:0] beat_value = '0;

  logic request_was_pending = 1'b0;
  logic [22:0] request_was_value = '0;
  logic ldpc_was_pending = 1'b0;
  logic [83:0] ldpc_was_value = '0;
  logic uci_was_pending = 1'b0;
  logic [32:0] uci_was_value = '0;

  int polar_cycles_seen = 0;
  longint polar_cycles_last = 0;
  longint polar_cycles_max = 0;

  // Case loading
  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic logic [31:0] meta_word(input int index);
    if (index >= META_DEPTH || meta_mem[index][32]) begin
      fail($sformatf("meta.hex has no word %0d", index));
      return '0;
    end
    return meta_mem[index][31:0];
  endfunction

  function automatic logic [31:0] desc_word(input int ue, input int word);
    int index;
    index = 13 * ue + word;
    if (index >= DESC_DEPTH || desc_mem[index][32]) begin
      fail($sformatf("desc.hex has no word %0d of UE %0d", word, ue));
      return '0;
    end
    return desc_mem[index][31:0];
  endfunction

  function automatic logic [13:0] symbols_of(input logic [31:0] word0, input logic [31:0] word1);
    logic [13:0] symbols;
    int first;
    int count;
    first = int'(word0[11:8]);
    count = int'(word0[15:12]);
    symbols = '0;
    for (int s = 0; s < 14; s++) begin
      if (s >= first && s < first + count && !word1[s]) begin
        symbols[s] = 1'b1;
      end
    end
    return symbols;
  endfunction

  // Apply the PUSH range check of the register block
  function automatic logic range_bad(input logic [31:0] words [13]);
    int first;
    int count;
    int prb;
    int ri_width;
    int ri_offset;
    int ack_bits;
    int csi1_bits;
    logic bad;
    first = int'(words[0][11:8]);
    count = int'(words[0][15:12]);
    prb = int'(words[0][28:20]);
    ri_width = int'(words[1][15:14]);
    ri_offset = int'(words[1][26:16]);
    ack_bits = int'(words[2][10:0]);
    csi1_bits = int'(words[3][26:16]);
    bad = count < 1 || count > 14 || first + count > 14;
    bad = bad || prb < 1 || prb > 273;
    bad = bad || ack_bits > 1706 || csi1_bits > 1706;
    for (int entry = 0; entry < 8; entry++) begin
      bad = bad || int'(words[5 + entry][10:0]) > 1706;
    end
    bad = bad || (ri_width > 0 && ri_offset + ri_width > csi1_bits);
    bad = bad || (words[0][29] && csi1_bits == 0);
    return bad;
  endfunction

  // Compare a response in slot.hex with the positions that the descriptor implies
  task automatic classify_response(input int ue, input int pass);
    logic [31:0] word0;
    int qm;
    int layers;
    int llrs_per_re;
    int res_per_symbol;
    int llrs_per_symbol;
    int symbol_count;
    int expected_beats;
    int count;
    int offset;
    int symbol_rank;
    int remainder;
    int symbol;
    int seen;
    logic [91:0] beat;
    logic [23:0] tuser;

    word0 = desc_word(ue, 0);
    qm = 2 * (int'(word0[17:16]) + 1);
    layers = int'(word0[19:18]) + 1;
    llrs_per_re = qm * layers;
    res_per_symbol = 12 * int'(word0[28:20]);
    llrs_per_symbol = res_per_symbol * llrs_per_re;
    symbol_count = $countones(ue_symbols[ue]);
    expected_beats = symbol_count * llrs_per_symbol / 8;
    count = ue_slot_count[ue][pass];
    offset = ue_slot_offset[ue][pass];

    // check the response framing of the file itself
    for (int b = 0; b < count; b++) begin
      if (slot_mem[offset + b][88] != (b == count - 1)) begin
        fail($sformatf("slot.hex line %0d: UE %0d pass %0d does not end with its only tlast", offset + b, ue, pass));
      end
    end

    if (count < expected_beats) begin
      ue_fault_early[ue] = 1'b1;
    end
    if (count > expected_beats) begin
      ue_fault_late[ue] = 1'b1;
    end

    for (int b = 0; b < count && b < expected_beats; b++) begin
      beat = slot_mem[offset + b];
      symbol_rank = (8 * b) / llrs_per_symbol;
      remainder = (8 * b) % llrs_per_symbol;
      seen = 0;
      symbol = 0;
      for (int s = 0; s < 14; s++) begin
        if (ue_symbols[ue][s]) begin
          if (seen == symbol_rank) begin
            symbol = s;
          end
          seen++;
        end
      end
      tuser = {3'b000, 4'(symbol), 5'(remainder % llrs_per_re), 12'(remainder / llrs_per_re)};
      if (beat[87:64] != tuser) begin
        ue_fault_tuser[ue] = 1'b1;
        ue_fault_beats[ue]++;
      end
    end
  endtask

  // Walk the expected records of one UE
  task automatic classify_records(input int ue);
    int index;
    int last;
    int bits;
    int words;
    logic [31:0] header;
    logic [31:0] word3;
    logic [31:0] word1;
    int ri_width;
    int ri_offset;
    int ri;
    logic csi1_seen;

    index = ue_uci_offset[ue];
    last = ue_uci_offset[ue] + ue_uci_count[ue];
    word1 = desc_word(ue, 1);
    word3 = desc_word(ue, 3);
    ri_width = int'(word1[15:14]);
    ri_offset = int'(word1[26:16]);
    csi1_seen = 1'b0;
    while (index < last) begin
      header = uci_mem[index][31:0];
      bits = int'(header[26:16]);
      words = (bits + 31) / 32;
      if (header[7:0] != ue_id[ue]) begin
        fail($sformatf("uci.hex line %0d: header UE %0d in a record of UE id %0d", index, header[7:0], ue_id[ue]));
      end
      if (index + words >= last || uci_mem[index + words][32] != 1'b1) begin
        fail($sformatf("uci.hex line %0d: record of %0d bits does not end with last", index, bits));
      end
      ue_causes[ue][CAUSE_UE_DONE] = 1'b1;
      if (header[9:8] == 2'd3) begin
        if (csi1_seen) begin
          ue_entry_fail[ue] = 1'b1;
        end else begin
          ue_desc_fail[ue] = 1'b1;
        end
        ue_causes[ue][CAUSE_DESC_ERROR] = 1'b1;
      end
      if (header[9:8] != 2'd3 && header[13] && !header[12]) begin
        ue_causes[ue][CAUSE_CRC_FAIL] = 1'b1;
        if (header[9:8] == 2'd1) begin
          ue_csi1_crc_fail[ue] = 1'b1;
        end
      end
      if (header[9:8] != 2'd3 && header[13] && bits > ue_polar_bits[ue]) begin
        ue_polar_bits[ue] = bits;
      end

      // take RI from a one-segment CSI part 1 payload
      if (header[9:8] == 2'd1) begin
        csi1_seen = 1'b1;
        if (!header[11] && ri_width > 0 && ri_offset + ri_width <= bits) begin
          ri = 0;
          for (int k = 0; k < ri_width; k++) begin
            ri = 2 * ri + int'(uci_mem[index + 1 + (ri_offset + k) / 32][(ri_offset + k) % 32]);
          end
          ue_csi1_ri[ue] = ri;
        end
      end
      index = index + 1 + words;
    end
    if (index != last) begin
      fail($sformatf("uci.hex: records of UE %0d overrun its word count", ue));
    end
  endtask

  task automatic load_case(input string name);
    string folder;
    string files [5];
    logic [31:0] words [13];
    int base;

    folder = {"tests/cases/", name, "/"};
    files = '{"desc.hex", "meta.hex", "slot.hex", "ldpc.hex", "uci.hex"};
    foreach (files[f]) begin
      if (!file_exists({folder, files[f]})) begin
        fail({"case file ", folder, files[f], " is missing"});
        return;
      end
    end

    for (int i = 0; i < SLOT_DEPTH; i++) slot_mem[i] = {1'b1, 91'b0};
    for (int i = 0; i < LDPC_DEPTH; i++) ldpc_mem[i] = {1'b1, 83'b0};
    for (int i = 0; i < UCI_DEPTH; i++) uci_mem[i] = {1'b1, 35'b0};
    for (int i = 0; i < META_DEPTH; i++) meta_mem[i] = {1'b1, 32'b0};
    for (int i = 0; i < DESC_DEPTH; i++) desc_mem[i] = {1'b1, 32'b0};
    $readmemh({folder, "desc.hex"}, desc_mem);
    $readmemh({folder, "meta.hex"}, meta_mem);
    $readmemh({folder, "slot.hex"}, slot_mem);
    $readmemh({folder, "ldpc.hex"}, ldpc_mem);
    $readmemh({folder, "uci.hex"}, uci_mem);

    slot_length = 0;
    while (slot_length < SLOT_DEPTH && !slot_mem[slot_length][91]) slot_length++;
    ldpc_length = 0;
    while (ldpc_length < LDPC_DEPTH && !ldpc_mem[ldpc_length][83]) ldpc_length++;
    uci_length = 0;
    while (uci_length < UCI_DEPTH && !uci_mem[uci_length][35]) uci_length++;
    if (slot_length == SLOT_DEPTH || ldpc_length == LDPC_DEPTH || uci_length == UCI_DEPTH) begin
      fail({"case ", name, " is larger than the bench storage"});
    end

    ue_total = int'(meta_word(0));
    if (ue_total < 1 || ue_total > MAX_UES) begin
      fail($sformatf("case %s: meta.hex gives %0d UEs", name, ue_total));
    end
    $display("bench: case %s has %0d UEs, %0d slot beats, %0d LDPC beats, %0d UCI words",
             name, ue_total, slot_length, ldpc_length, uci_length);

    for (int u = 0; u < ue_total && !failed; u++) begin
      base = 1 + 10 * u;
      for (int p = 0; p < 2; p++) begin
        ue_slot_offset[u][p] = int'(meta_word(base + 2 * p));
        ue_slot_count[u][p] = int'(meta_word(base + 2 * p + 1));
      end
      ue_ldpc_offset[u] = int'(meta_word(base + 4));
      ue_ldpc_count[u] = int'(meta_word(base + 5));
      ue_uci_offset[u] = int'(meta_word(base + 6));
      ue_uci_count[u] = int'(meta_word(base + 7));
      ue_mark_slot[u] = meta_word(base + 8) == 32'hFFFF_FFFF ? -1 : int'(meta_word(base + 8));
      ue_mark_uci[u] = meta_word(base + 9) == 32'hFFFF_FFFF ? -1 : int'(meta_word(base + 9));
      for (int w = 0; w < 13; w++) begin
        words[w] = desc_word(u, w);
      end
      ue_id[u] = words[0][7:0];
      ue_symbols[u] = symbols_of(words[0], words[1]);
      ue_range_bad[u] = range_bad(words);
      ue_causes[u] = '0;
      ue_fault_tuser[u] = 1'b0;
      ue_fault_beats[u] = 0;
      ue_fault_early[u] = 1'b0;
      ue_fault_late[u] = 1'b0;
      ue_desc_fail[u] = 1'b0;
      ue_entry_fail[u] = 1'b0;
      ue_csi1_crc_fail[u] = 1'b0;
      ue_empty_beat[u] = 1'b0;
      ue_polar_bits[u] = 0;
      ue_csi1_ri[u] = -1;

      // check the file ranges
      for (int p = 0; p < 2; p++) begin
        if (ue_slot_offset[u][p] < 0 || ue_slot_count[u][p] < 0 || ue_slot_offset[u][p] + ue_slot_count[u][p] > slot_length) begin
          fail($sformatf("case %s UE %0d: pass %0d beats lie outside slot.hex", name, u, p));
        end
      end
      if (ue_slot_count[u][0] == 0 && ue_slot_count[u][1] != 0) begin
        fail($sformatf("case %s UE %0d: a second pass without a first", name, u));
      end
      if (ue_ldpc_offset[u] < 0 || ue_ldpc_count[u] < 0 || ue_ldpc_offset[u] + ue_ldpc_count[u] > ldpc_length) begin
        fail($sformatf("case %s UE %0d: beats lie outside ldpc.hex", name, u));
      end
      if (ue_uci_offset[u] < 0 || ue_uci_count[u] < 0 || ue_uci_offset[u] + ue_uci_count[u] > uci_length) begin
        fail($sformatf("case %s UE %0d: words lie outside uci.hex", name, u));
      end
      if (ue_range_bad[u] && (ue_slot_count[u][0] != 0 || ue_ldpc_count[u] != 0 || ue_uci_count[u] != 0)) begin
        fail($sformatf("case %s UE %0d: fails the PUSH range check but has expected traffic", name, u));
      end
      if (failed) begin
        return;
      end

      for (int p = 0; p < 2; p++) begin
        if (ue_slot_count[u][p] > 0) begin
          classify_response(u, p);
        end
      end
      if (ue_fault_tuser[u] || ue_fault_early[u] || ue_fault_late[u]) begin
        ue_causes[u][CAUSE_STREAM_ERROR] = 1'b1;
      end
      if (ue_ldpc_count[u] > 0) begin
        ue_causes[u][CAUSE_UE_DONE] = 1'b1;
      end
      for (int b = 0; b < ue_ldpc_count[u]; b++) begin
        if (ldpc_mem[ue_ldpc_offset[u] + b][71:64] == 8'h00) begin
          ue_empty_beat[u] = 1'b1;
        end
      end
      classify_records(u);
    end
  endtask

  // Job bookkeeping
  function automatic void add_request(input int job, input logic pass, input logic [7:0] ue,
                                      input logic [13:0] symbols, input int offset, input int count);
    if (request_total >= MAX_REQUESTS) begin
      fail("too many slot requests for the bench");
      return;
    end
    request_job[request_total] = job;
    request_pass[request_total] = pass;
    request_ue[request_total] = ue;
    request_symbols[request_total] = symbols;
    request_offset[request_total] = offset;
    request_count[request_total] = count;
    request_total++;
  endfunction

  function automatic int open_job(input int ue);
    int job;
    if (job_count >= MAX_JOBS) begin
      fail("too many descriptors for the bench");
      return 0;
    end
    job = job_count;
    job_ue[job] = ue;
    job_state[job] = JOB_OPEN;
    job_responses_left[job] = 0;
    job_ldpc_left[job] = 0;
    job_uci_left[job] = 0;
    job_request_first[job] = request_total;
    job_ldpc_first[job] = ldpc_total;
    job_uci_first[job] = uci_total;
    job_causes[job] = '0;
    job_event_lost[job] = 1'b0;
    job_add_time[job] = $realtime;
    job_done_time[job] = 0.0;
    job_done_cycle[job] = 0;
    job_mark_cycle[job] = -1;
    job_first_beat[job] = -1;
    job_last_beat[job] = -1;
    job_beats[job] = 0;
    job_count++;
    return job;
  endfunction

  function automatic void add_case_job(input int ue);
    int job;
    job = open_job(ue);
    for (int p = 0; p < 2; p++) begin
      if (ue_slot_count[ue][p] > 0) begin
        add_request(job, p[0], ue_id[ue], ue_symbols[ue], ue_slot_offset[ue][p], ue_slot_count[ue][p]);
        job_responses_left[job]++;
      end
    end
    if (ldpc_total + ue_ldpc_count[ue] > EXP_LDPC_DEPTH || uci_total + ue_uci_count[ue] > EXP_UCI_DEPTH) begin
      fail("too many expected items for the bench");
      return;
    end
    for (int i = 0; i < ue_ldpc_count[ue]; i++) begin
      expect_ldpc_source[ldpc_total + i] = ue_ldpc_offset[ue] + i;
      expect_ldpc_job[ldpc_total + i] = job;
    end
    for (int i = 0; i < ue_uci_count[ue]; i++) begin
      expect_uci_value[uci_total + i] = uci_mem[ue_uci_offset[ue] + i];
      expect_uci_mask[uci_total + i] = {4'b0001, 32'hFFFF_FFFF};
      expect_uci_source[uci_total + i] = ue_uci_offset[ue] + i;
      expect_uci_job[uci_total + i] = job;
    end
    job_ldpc_left[job] = ue_ldpc_count[ue];
    job_uci_left[job] = ue_uci_count[ue];
    job_causes[job] = ue_causes[ue];
    ldpc_total += ue_ldpc_count[ue];
    uci_total += ue_uci_count[ue];
  endfunction

  // A descriptor that passes the range check and fails the core-side check
  function automatic void add_rejected_by_core_job(input logic [7:0] ue);
    int job;
    job = open_job(-1);
    if (uci_total >= EXP_UCI_DEPTH) begin
      fail("too many expected items for the bench");
      return;
    end

    // compare UE id, part, error, bit count, reserved and last
    expect_uci_value[uci_total] = {3'b000, 1'b1, 5'b0, 11'd0, 1'b0, 1'b1, 4'b0, 2'd3, ue};
    expect_uci_mask[uci_total] = {3'b000, 1'b1, 5'h1F, 11'h7FF, 1'b1, 1'b1, 4'b0, 2'b11, 8'hFF};
    expect_uci_source[uci_total] = -1;
    expect_uci_job[uci_total] = job;
    job_uci_left[job] = 1;
    job_causes[job] = (5'b1 << CAUSE_UE_DONE) | (5'b1 << CAUSE_DESC_ERROR);
    uci_total++;
  endfunction

  function automatic void settle_job(input int job);
    if (job_state[job] == JOB_OPEN && job_responses_left[job] == 0 && job_ldpc_left[job] == 0 && job_uci_left[job] == 0) begin
      job_state[job] = JOB_COMPLETE;
      job_done_time[job] = $realtime;
      job_done_cycle[job] = core_cycle;
      jobs_complete++;
      if (job == reset_on_settle_job) begin
        reset_on_settle_job = -1;
        reset_countdown = reset_on_settle_delay;
      end
      if (job_ue[job] >= 0 && job_beats[job] > 0) begin
        $display("bench: %0t ps UE %0d (id %0d) complete, job %0d, %0d slot beats in %0d cycles (%0d%%)", $time, job_ue[job],
                 ue_id[job_ue[job]], job, job_beats[job], job_last_beat[job] - job_first_beat[job] + 1,
                 100 * job_beats[job] / (job_last_beat[job] - job_first_beat[job] + 1));
      end else if (job_ue[job] >= 0) begin
        $display("bench: %0t ps UE %0d (id %0d) complete, job %0d", $time, job_ue[job], ue_id[job_ue[job]], job);
      end else begin
        $display("bench: %0t ps bench descriptor complete, job %0d", $time, job);
      end
    end
  endfunction

  // A rejected PUSH must leave no trace
  function automatic void retract_last_job();
    int job;
    job = job_count - 1;
    if (request_taken > job_request_first[job] || ldpc_taken > job_ldpc_first[job] || uci_taken > job_uci_first[job]) begin
      fail("a descriptor whose PUSH returned pslverr has been served");
      return;
    end
    request_total = job_request_first[job];
    ldpc_total = job_ldpc_first[job];
    uci_total = job_uci_first[job];
    job_count--;
  endfunction

  // Everything unfinished is gone after a core reset
  function automatic void lose_open_jobs();
    int lost;
    int behind;
    lost = 0;
    behind = 0;
    for (int job = 0; job < job_count; job++) begin
      if (job_state[job] == JOB_OPEN) begin
        job_state[job] = JOB_LOST;
        lost++;
      end else if (lost > 0 && job_state[job] == JOB_COMPLETE && !job_event_lost[job]) begin
        job_event_lost[job] = 1'b1;
        behind++;
      end
    end
    if (behind > 0) begin
      $display("bench: %0t ps %0d finished descriptors behind a dropped one lose their ue_done", $time, behind);
    end
    request_total = request_taken;
    ldpc_total = ldpc_taken;
    uci_total = uci_taken;
    $display("bench: %0t ps %0d unfinished descriptors dropped", $time, lost);

    // a PUSH still waiting for pready is queued after the reset unless it ends with pslverr
    if (push_in_flight) begin
      if (push_in_flight_hook >= 0) begin
        add_case_job(push_in_flight_hook);
      end else if (push_in_flight_hook == -1) begin
        add_rejected_by_core_job(push_in_flight_id);
      end
      $display("bench: %0t ps the PUSH under way stays expected unless it ends with pslverr", $time);
    end
  endfunction

  // Queued descriptors are gone after an APB reset
  function automatic void lose_queued_jobs(input int queued);
    int first;
    first = job_count - queued;
    if (queued == 0) begin
      return;
    end
    if (request_taken > job_request_first[first] || ldpc_taken > job_ldpc_first[first] || uci_taken > job_uci_first[first]) begin
      fail("a descriptor counted as queued has already been served");
      return;
    end
    for (int job = first; job < job_count; job++) begin
      job_state[job] = JOB_LOST;
    end
    request_total = job_request_first[first];
    ldpc_total = job_ldpc_first[first];
    uci_total = job_uci_first[first];
    $display("bench: %0t ps %0d queued descriptors dropped", $time, queued);
  endfunction

  function automatic logic all_settled();
    for (int job = 0; job < job_count; job++) begin
      if (job_state[job] == JOB_OPEN) begin
        return 1'b0;
      end
    end
    return request_taken == request_total && ldpc_taken == ldpc_total && uci_taken == uci_total;
  endfunction

  // Core domain: reset history sampled at every rising edge
  logic [5:0] core_low_history = '0;
  logic [5:0] apb_low_history = '0;
  logic [5:0] iq_low_history = '0;

  always @(posedge clk_core) core_low_history <= {core_low_history[4:0], ~rst_core_n};
  always @(posedge clk_apb) apb_low_history <= {apb_low_history[4:0], ~rst_apb_n};
  always @(posedge clk_iq) iq_low_history <= {iq_low_history[4:0], ~rst_iq_n};

  longint apb_rises = 0;
  always @(posedge clk_apb) apb_rises++;

  // The caller advances its generator itself, because Verilator 5.046 can lose the write to an inout
  // argument whose variable is read nowhere else.
  function automatic logic chance(input logic [31:0] state, input int pct);
    return int'(state % 100) < pct;
  endfunction

  function automatic logic core_in_certain_reset();
    return core_low_history[SYNC_MIN] && core_low_history[SYNC_MAX];
  endfunction

  function automatic logic core_reset_nearby();
    return !rst_core_n || |core_low_history;
  endfunction

  // Flush rules: none in reset, one after every reset before the first request, held until ready
  function automatic void check_flush();
    if (!rst_core_n) begin
      flush_owed = 1'b1;
      flush_valid_seen = 1'b0;
      flush_release_cycles = 0;
    end else if (flush_owed) begin
      flush_release_cycles++;
    end
    if (core_in_certain_reset() && slot_flush_valid !== 1'b0) begin
      fail("slot_flush_valid high during the core reset");
    end
    if (!flush_owed && slot_flush_valid !== 1'b0) begin
      fail("slot_flush_valid high outside a flush");
    end
    if (rst_core_n && flush_owed && flush_valid_seen && slot_flush_valid !== 1'b1) begin
      fail("slot_flush_valid dropped before slot_flush_ready");
    end
    if (rst_core_n && flush_owed && slot_flush_valid === 1'b1) begin
      flush_valid_seen = 1'b1;
    end
    if (rst_core_n && flush_owed && !flush_valid_seen && flush_release_cycles > SYNC_MAX + 2) begin
      fail($sformatf("slot_flush_valid still 0 %0d cycles after the core reset was released", flush_release_cycles));
    end
    if (slot_flush_valid === 1'b1 && slot_llr_tready !== 1'b1) begin
      fail("slot_llr_tready low during the slot flush");
    end
    if (rst_core_n && flush_owed && slot_req_valid === 1'b1) begin
      fail($sformatf("slot request for UE %0d before the slot flush handshake after the core reset", slot_req_ue));
    end
  endfunction

  // Play the slot buffer's answer beat by beat, and only a few more beats once a flush is asked for
  function automatic void step_stream();
    logic [63:0] garbage;
    logic ready;
    logic may_show;

    if (slot_flush_valid === 1'b1 && !flush_seen) begin
      flush_seen = 1'b1;
      flush_stale_left = playing ? flush_stale_beats : 0;
      flush_ready_wait = flush_ready_delay;
      if (playing) begin
        $display("bench: %0t ps slot buffer sees the flush request at beat %0d of %0d of job %0d", $time,
                 play_position, play_count, play_job);
      end else begin
        $display("bench: %0t ps slot buffer sees the flush request while idle", $time);
      end
    end

    if (playing) begin
      stream_cycles++;
      if (play_delay_left > 0) begin
        play_delay_left--;
      end
    end
    may_show = flush_seen ? flush_stale_left > 0 : !pause_stream && play_delay_left == 0;
    if (!beat_shown && playing && play_position < play_count && may_show) begin
      random_slot = xorshift(random_slot);
      if (flush_seen || chance(random_slot, slot_valid_pct)) begin
        beat_shown = 1'b1;
        beat_value = slot_mem[play_offset + play_position];
      end
    end
    random_garbage = xorshift(random_garbage);
    garbage = {random_garbage, xorshift(random_garbage)};
    slot_llr_tvalid <= beat_shown;
    slot_llr_tdata <= beat_shown ? beat_value[63:0] : garbage;
    slot_llr_tuser <= beat_shown ? beat_value[87:64] : garbage[23:0];
    slot_llr_tlast <= beat_shown ? beat_value[88] : garbage[30];

    if (beat_shown && slot_llr_tready) begin
      if (flush_seen) begin
        flush_stale_left--;
        flush_dropped++;
      end
      if (job_ue[play_job] >= 0 && play_offset + play_position == ue_mark_slot[job_ue[play_job]]) begin
        job_mark_cycle[play_job] = core_cycle;
      end
      stream_beats++;
      if (job_first_beat[play_job] < 0) begin
        job_first_beat[play_job] = core_cycle;
      end
      job_last_beat[play_job] = core_cycle;
      job_beats[play_job]++;
      play_position++;
      beat_shown = 1'b0;
      if (play_position == play_count) begin
        playing = 1'b0;
        job_responses_left[play_job]--;
        if (hold_after_job == play_job && job_responses_left[play_job] == 0) begin
          hold_requests = 1'b1;
        end
        settle_job(play_job);
      end
    end

    // give up the rest of the response once the stale beats are out
    if (flush_seen && playing && flush_stale_left <= 0 && !beat_shown) begin
      playing = 1'b0;
      job_responses_left[play_job]--;
      $display("bench: %0t ps slot buffer abandons job %0d's response after beat %0d of %0d", $time, play_job,
               play_position, play_count);
    end

    // answer the flush; with no delay, ready comes with the last stale beat
    if (flush_seen) begin
      ready = !playing && flush_ready_wait == 0;
      if (!playing && flush_ready_wait > 0) begin
        flush_ready_wait--;
      end
    end else begin
      ready = flush_ready_idle && !playing;
    end
    slot_flush_ready <= ready;
    if (slot_flush_valid === 1'b1 && ready) begin
      flush_seen = 1'b0;
      flush_owed = 1'b0;
      flush_count++;
      $display("bench: %0t ps slot flush %0d done, %0d stale beats dropped in all", $time, flush_count, flush_dropped);
    end
  endfunction

  // Answer slot requests, one at a time
  function automatic void step_requests(input logic busy);
    logic ready;
    logic [22:0] value;
    int k;

    random_request = xorshift(random_request);
    ready = !busy && !hold_requests && chance(random_request, request_ready_pct);
    slot_req_ready <= ready;
    value = {slot_req_pass, slot_req_symbols, slot_req_ue};

    if (slot_req_valid === 1'b1 && request_seen_cycle < 0) begin
      request_seen_cycle = core_cycle;
    end

    if (request_was_pending && !core_reset_nearby() && (!slot_req_valid || value != request_was_value)) begin
      fail($sformatf("slot request withdrawn or changed before it was accepted: was %h, now valid %b %h",
                     request_was_value, slot_req_valid, value));
    end

    if (slot_req_valid && ready) begin
      k = request_taken;
      if (k >= request_total) begin
        fail($sformatf("unexpected slot request %0d: ue %0d symbols %h pass %b", k, slot_req_ue, slot_req_symbols, slot_req_pass));
        return;
      end
      if (slot_req_ue != request_ue[k] || slot_req_symbols != request_symbols[k] || slot_req_pass != request_pass[k]) begin
        fail($sformatf("slot request %0d: expected ue %0d symbols %h pass %b, got ue %0d symbols %h pass %b",
                       k, request_ue[k], request_symbols[k], request_pass[k], slot_req_ue, slot_req_symbols, slot_req_pass));
        return;
      end
      request_taken++;
      playing = 1'b1;
      play_job = request_job[k];
      play_offset = request_offset[k];
      play_count = request_count[k];
      play_position = 0;
      play_delay_left = response_delay;
      request_was_pending = 1'b0;
      if (play_job == reset_after_request_job) begin
        reset_after_request_job = -1;
        reset_countdown = 1;
        reset_request_cycle = core_cycle;
      end
    end else begin
      request_was_pending = slot_req_valid;
      request_was_value = value;
    end
  endfunction

  // Take LDPC beats and compare them with ldpc.hex
  function automatic void step_ldpc();
    logic ready;
    logic [83:0] got;
    logic [83:0] expected;
    logic [83:0] mask;
    int source;
    int job;

    random_ldpc = xorshift(random_ldpc);
    ready = chance(random_ldpc, ldpc_ready_pct);
    ldpc_tready <= ready;
    got = {3'b000, ldpc_tlast, ldpc_tuser, ldpc_tkeep, ldpc_tdata};

    if (ldpc_was_pending && !core_reset_nearby() && (!ldpc_tvalid || got != ldpc_was_value)) begin
      fail($sformatf("LDPC beat withdrawn or changed before it was accepted: was %h, now valid %b %h", ldpc_was_value, ldpc_tvalid, got));
    end

    if (ldpc_tvalid && ready) begin
      if (ldpc_taken >= ldpc_total) begin
        fail($sformatf("unexpected LDPC beat %0d: %h", ldpc_taken, got));
        return;
      end
      source = expect_ldpc_source[ldpc_taken];
      job = expect_ldpc_job[ldpc_taken];
      expected = ldpc_mem[source];

      // ignore lanes that tkeep marks empty, except in a beat with no lane, which must be all 0
      mask = {3'b000, 1'b1, 8'hFF, 8'hFF, 64'h0};
      for (int lane = 0; lane < 8; lane++) begin
        if (expected[64 + lane] || expected[71:64] == 8'h00) begin
          mask[8 * lane +: 8] = 8'hFF;
        end
      end
      if ((got & mask) != (expected & mask)) begin
        fail($sformatf("LDPC beat %0d (ldpc.hex line %0d, UE %0d): expected %h, got %h", ldpc_taken, source, job_ue[job], expected, got));
        return;
      end
      ldpc_taken++;
      job_ldpc_left[job]--;
      settle_job(job);
      ldpc_was_pending = 1'b0;
    end else begin
      ldpc_was_pending = ldpc_tvalid;
      ldpc_was_value = got;
    end
  endfunction

  // Take UCI words and compare them with uci.hex
  function automatic void step_uci();
    logic ready;
    logic [35:0] got;
    logic [35:0] expected;
    logic [35:0] mask;
    int job;

    random_uci = xorshift(random_uci);
    ready = chance(random_uci, uci_ready_pct) && uci_ready_budget != 0;
    uci_ready <= ready;
    got = {3'b000, uci_last, uci_data};

    if (uci_was_pending && !core_reset_nearby() && (!uci_valid || got[32:0] != uci_was_value)) begin
      fail($sformatf("UCI word withdrawn or changed before it was accepted: was %h, now valid %b %h", uci_was_value, uci_valid, got));
    end

    if (uci_valid && ready) begin
      if (uci_taken >= uci_total) begin
        fail($sformatf("unexpected UCI word %0d: last %b data %h", uci_taken, uci_last, uci_data));
        return;
      end
      expected = expect_uci_value[uci_taken];
      mask = expect_uci_mask[uci_taken];
      job = expect_uci_job[uci_taken];
      if ((got & mask) != (expected & mask)) begin
        fail($sformatf("UCI word %0d (uci.hex line %0d, UE %0d): expected last %b data %h, got last %b data %h (compared bits %h)",
                       uci_taken, expect_uci_source[uci_taken], job_ue[job], expected[32], expected[31:0], got[32], got[31:0], mask[32:0]));
        return;
      end
      if (job_ue[job] >= 0 && expect_uci_source[uci_taken] == ue_mark_uci[job_ue[job]]) begin
        if (job_mark_cycle[job] < 0) begin
          fail($sformatf("marked UCI word of UE %0d arrived before its marked slot beat was taken", job_ue[job]));
          return;
        end
        polar_cycles_seen++;
        polar_cycles_last = core_cycle - job_mark_cycle[job];
        if (polar_cycles_last > polar_cycles_max) begin
          polar_cycles_max = polar_cycles_last;
        end
        $display("bench: UE %0d N = 1024 code block took %0d cycles from its last slot beat to its last UCI word",
                 job_ue[job], polar_cycles_last);
      end
      uci_taken++;
      if (uci_ready_budget > 0) begin
        uci_ready_budget--;
      end
      job_uci_left[job]--;
      settle_job(job);
      uci_was_pending = 1'b0;
    end else begin
      uci_was_pending = uci_valid;
      uci_was_value = got[32:0];
    end
  endfunction

  always @(negedge clk_core) begin
    logic busy;
    core_cycle++;
    if (reset_countdown > 0) begin
      reset_countdown--;
      if (reset_countdown == 0) begin
        start_core_reset();
      end
    end
    if (core_in_certain_reset() && (slot_llr_tready !== 1'b0 || slot_req_valid !== 1'b0 || ldpc_tvalid !== 1'b0 || uci_valid !== 1'b0)) begin
      fail($sformatf("core in reset but tready %b req_valid %b ldpc_tvalid %b uci_valid %b",
                     slot_llr_tready, slot_req_valid, ldpc_tvalid, uci_valid));
    end
    if (core_in_certain_reset()) begin
      core_reset_seen = 1'b1;
    end
    if (core_reset_seen && !failed) begin
      check_flush();
    end
    if (checks_on && !failed) begin
      busy = playing;
      step_stream();
      step_requests(busy);
      step_ldpc();
      step_uci();
    end
    if (core_cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: %0d core cycles; requests %0d/%0d, ldpc %0d/%0d, uci %0d/%0d, playing %b at %0d/%0d",
                     core_cycle, request_taken, request_total, ldpc_taken, ldpc_total, uci_taken, uci_total,
                     playing, play_position, play_count));
    end
  end

  // APB domain: no access completes while the register block is in reset
  always @(negedge clk_apb) begin
    if (apb_low_history[SYNC_MIN] && apb_low_history[SYNC_MAX] && apb_pready !== 1'b0) begin
      fail("apb_pready rose while the APB domain was in reset");
    end
  end

  // IQ bus: random words in, the same words out two cycles later
  logic [31:0] random_iq = 32'h6781_2345;
  logic iq_check_on = 1'b0;
  logic [256:0] iq_sent [2];
  longint iq_words = 0;

  always @(negedge clk_iq) begin
    logic [256:0] next;
    logic [256:0] previous;
    logic allowed;
    int delay;

    // iq_sent[1] was sampled one edge before the edge just passed
    previous = iq_sent[1];
    if (iq_check_on && !failed) begin
      allowed = 1'b0;
      for (delay = SYNC_MIN; delay <= SYNC_MAX; delay++) begin
        if (iq_low_history[delay] || iq_low_history[delay + 1]) begin
          allowed = allowed || iq_out_valid === 1'b0;
        end else begin
          allowed = allowed || iq_out_valid === previous[256];
        end
      end
      if (!allowed) begin
        fail($sformatf("iq_out_valid %b, expected %b, or 0 where the IQ reset reaches it (rst_iq_n low at the last edges: %b)",
                       iq_out_valid, previous[256], iq_low_history));
      end
      if (iq_out_valid === 1'b1 && iq_out_data !== previous[255:0]) begin
        fail($sformatf("iq_out_data %h, expected %h", iq_out_data, previous[255:0]));
      end
      if (iq_out_valid === 1'b1) begin
        iq_words++;
      end
    end

    random_iq = xorshift(random_iq);
    next[256] = int'(random_iq % 100) < iq_valid_pct;
    for (int w = 0; w < 8; w++) begin
      random_iq = xorshift(random_iq);
      next[32 * w +: 32] = random_iq;
    end
    iq_in_valid <= next[256];
    iq_in_data <= next[255:0];
    iq_sent[1] = iq_sent[0];
    iq_sent[0] = next;
  end

  // APB master
  logic [31:0] staging [13];
  logic staging_known [13];
  int pushes_rejected = 0;

  task automatic apb_idle(input int cycles);
    repeat (cycles) @(negedge clk_apb);
  endtask

  // One process performs every APB transfer, so the transfer is compiled once
  logic apb_pending = 1'b0;
  logic apb_request_write = 1'b0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  int apb_request_push = -2;
  logic [31:0] apb_result_data = '0;
  logic apb_result_error = 1'b0;
  int apb_result_waits = 0;

  initial begin
    int waited;
    forever begin
      wait (apb_pending);

      // register the descriptor before the block can act on it
      if (apb_request_push >= 0) begin
        add_case_job(apb_request_push);
      end else if (apb_request_push == -1) begin
        add_rejected_by_core_job(staging[0][7:0]);
      end
      push_in_flight = apb_request_push != -2;
      push_in_flight_hook = apb_request_push;
      push_in_flight_id = staging[0][7:0];
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      @(negedge clk_apb);
      apb_penable <= 1'b1;
      waited = 0;
      while (apb_pready !== 1'b1 && !failed) begin
        @(negedge clk_apb);
        waited++;
        if (waited > 64) begin
          fail($sformatf("APB %s of %h: no pready after 64 cycles", apb_request_write ? "write" : "read", apb_request_address));
        end
      end
      apb_result_data = apb_prdata;
      apb_result_error = apb_pslverr;
      apb_result_waits = waited;

      if (apb_request_push != -2 && apb_pslverr) begin
        retract_last_job();
      end
      push_in_flight = 1'b0;
      @(negedge clk_apb);
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
      apb_pwrite <= 1'b0;
      apb_pending = 1'b0;
    end
  end

  // Call at a falling edge of clk_apb; returns at one
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output logic error, input int push_ue);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = wdata;
    apb_request_push = push_ue;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] unused;
    apb_transfer(1'b1, address, data, unused, error, -2);
    if (address >= ADDR_DESC && address < ADDR_DESC + 52 && address[1:0] == 2'b00) begin
      staging[(address - ADDR_DESC) / 4] = data;
      staging_known[(address - ADDR_DESC) / 4] = 1'b1;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    apb_transfer(1'b0, address, 32'h0, data, error, -2);
  endtask

  task automatic write_ok(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
    if (error) begin
      fail($sformatf("APB write of %h to %h returned pslverr", data, address));
    end
  endtask

  task automatic read_expect(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    logic error;
    apb_read(address, data, error);
    if (error) begin
      fail($sformatf("APB read of %s (%h) returned pslverr", what, address));
    end
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("%s (%h): expected %h, got %h (compared bits %h)", what, address, expected, data, mask));
    end
  endtask

  task automatic read_status(output logic [31:0] status);
    logic error;
    apb_read(ADDR_STATUS, status, error);
    if (error) begin
      fail("APB read of STATUS returned pslverr");
    end
    if (status[31:6] != 0 || status[5:3] > 4 || status[1] != (status[5:3] == 0) || status[2] != (status[5:3] == 4)) begin
      fail($sformatf("STATUS %h is not consistent: empty %b full %b level %0d", status, status[1], status[2], status[5:3]));
    end
  endtask

  // One process performs every PUSH sequence, for the same reason
  logic push_pending = 1'b0;
  int push_request_ue = 0;
  int push_request_hook = -2;
  logic push_whole_ue = 1'b0;
  logic [31:0] push_buffer [13];
  logic push_result_error = 1'b0;

  // Write the staging words that differ, then PUSH
  task automatic push_staged(input int hook, output logic error);
    logic [31:0] unused;
    for (int w = 0; w < 13; w++) begin
      if (!staging_known[w] || staging[w] != push_buffer[w]) begin
        write_ok(ADDR_DESC + 12'(4 * w), push_buffer[w]);
      end
    end
    apb_transfer(1'b1, ADDR_PUSH, 32'h0, unused, error, hook);
  endtask

  // Push a case UE, retrying while the queue is full
  task automatic push_ue_sequence(input int ue);
    logic [31:0] status;
    logic error;
    int tries;

    for (int w = 0; w < 13; w++) begin
      push_buffer[w] = desc_word(ue, w);
    end
    tries = 0;
    forever begin
      push_staged(ue_range_bad[ue] ? -2 : ue, error);
      if (failed) begin
        return;
      end
      if (ue_range_bad[ue]) begin
        if (!error) begin
          fail($sformatf("PUSH of UE %0d accepted a descriptor that fails the range check", ue));
        end
        last_reject_time = $realtime;
        pushes_rejected++;
        $display("bench: %0t ps UE %0d rejected by the range check as expected", $time, ue);
        return;
      end
      if (!error) begin
        return;
      end

      // a rejection of a good descriptor must come from a full queue
      last_reject_time = $realtime;
      pushes_rejected++;
      read_status(status);
      if (status[5:3] < 2) begin
        fail($sformatf("PUSH of UE %0d rejected with queue level %0d", ue, status[5:3]));
        return;
      end
      tries++;
      if (tries > 100000) begin
        fail($sformatf("PUSH of UE %0d rejected %0d times", ue, tries));
        return;
      end
      apb_idle(8);
    end
  endtask

  initial begin
    forever begin
      wait (push_pending);
      if (push_whole_ue) begin
        push_ue_sequence(push_request_ue);
      end else begin
        push_staged(push_request_hook, push_result_error);
      end
      push_pending = 1'b0;
    end
  end

  task automatic push_words(input logic [31:0] words [13], input int hook, output logic error);
    push_buffer = words;
    push_request_hook = hook;
    push_whole_ue = 1'b0;
    push_pending = 1'b1;
    wait (!push_pending);
    error = push_result_error;
  endtask

  task automatic push_case_ue(input int ue);
    push_request_ue = ue;
    push_whole_ue = 1'b1;
    push_pending = 1'b1;
    wait (!push_pending);
  endtask

  task automatic push_range(input int first, input int last);
    for (int u = first; u <= last && !failed; u++) begin
      push_case_ue(u);
    end
  endtask

  // Wait until every expected transfer has been seen
  task automatic wait_settled(input string what);
    $display("bench: %0t ps waiting for %s", $time, what);
    while (!all_settled() || playing) begin
      @(negedge clk_core);
    end
    $display("bench: %0t ps %s finished, %0d descriptors complete", $time, what, jobs_complete);
  endtask

  task automatic settle_within(input int cycles, input string what);
    int waited;
    waited = 0;
    while ((!all_settled() || playing) && !failed) begin
      @(negedge clk_core);
      waited++;
      if (waited > cycles) begin
        fail($sformatf("%s not served within %0d cycles: requests %0d/%0d, ldpc %0d/%0d, uci %0d/%0d", what, cycles,
                       request_taken, request_total, ldpc_taken, ldpc_total, uci_taken, uci_total));
      end
    end
  endtask

  // Expected DONE_COUNT and interrupt causes from the job history
  function automatic logic near_core_reset(input real when);
    for (int r = 0; r < core_reset_count; r++) begin
      if (when >= core_reset_start[r] - EVENT_MARGIN_NS && when <= core_reset_start[r] + EVENT_MARGIN_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // A job whose last transfer came before a core reset was asserted must be counted. One that came
  // while the reset passed its synchronizer may be counted or not.
  function automatic logic in_core_reset_latency(input real when);
    for (int r = 0; r < core_reset_count; r++) begin
      if (when >= core_reset_start[r] && when <= core_reset_start[r] + EVENT_MARGIN_NS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ue_done events follow queue order: a job's event comes once it and every earlier job are done
  real job_event_time [MAX_JOBS];

  function automatic void event_times();
    real latest;
    latest = 0.0;
    for (int job = 0; job < job_count; job++) begin
      job_event_time[job] = 0.0;
      if (job_state[job] == JOB_COMPLETE) begin
        if (job_done_time[job] > latest) begin
          latest = job_done_time[job];
        end
        job_event_time[job] = latest;
      end
    end
  endfunction

  task automatic expected_done(output int low, output int high);
    real when;
    low = 0;
    high = 0;
    event_times();
    for (int job = 0; job < job_count; job++) begin
      if (job_state[job] == JOB_COMPLETE && !job_event_lost[job]) begin
        when = job_event_time[job];
        if (apb_reset_end >= 0.0 && when < apb_reset_start - EVENT_MARGIN_NS) begin
          continue;
        end
        high++;
        if (!(apb_reset_end >= 0.0 && when <= apb_reset_end + EVENT_MARGIN_NS) && !in_core_reset_latency(when)) begin
          low++;
        end
      end
    end
  endtask

  // The other causes of a job near a core reset may be lost; ue_done follows the rule of DONE_COUNT
  function automatic void job_causes_expected(input logic [4:0] causes, input real when, input logic uncertain,
                                              input real add_time, input real clear, inout logic [4:0] must,
                                              inout logic [4:0] may);
    if (clear >= 0.0 && when < clear - EVENT_MARGIN_NS) begin
      return;
    end
    may |= causes;
    if (clear >= 0.0 && add_time < clear + EVENT_MARGIN_NS) begin
      if (when > clear + EVENT_MARGIN_NS && !uncertain) begin
        must[CAUSE_UE_DONE] |= causes[CAUSE_UE_DONE];
      end
    end else if (!uncertain) begin
      must |= causes;
    end
  endfunction

  task automatic expected_causes(output logic [4:0] must, output logic [4:0] may);
    real clear;
    real when;
    logic [4:0] causes;
    logic [4:0] done_cause;
    clear = irq_clear_time > apb_reset_end ? irq_clear_time : apb_reset_end;
    must = '0;
    may = '0;
    done_cause = 5'b1 << CAUSE_UE_DONE;
    event_times();
    for (int job = 0; job < job_count; job++) begin
      causes = job_causes[job];
      when = job_done_time[job];
      if (job_state[job] == JOB_LOST) begin
        may |= causes & ~done_cause;
      end else if (job_state[job] == JOB_COMPLETE) begin
        job_causes_expected(causes & ~done_cause, when, near_core_reset(when), job_add_time[job], clear, must, may);
        if (!job_event_lost[job]) begin
          job_causes_expected(causes & done_cause, job_event_time[job], in_core_reset_latency(job_event_time[job]),
                              job_add_time[job],
                              clear, must, may);
        end
      end
    end
    if (last_reject_time >= 0.0 && last_reject_time > clear - EVENT_MARGIN_NS) begin
      may[CAUSE_DESC_REJECTED] = 1'b1;
      if (last_reject_time > clear + EVENT_MARGIN_NS) begin
        must[CAUSE_DESC_REJECTED] = 1'b1;
      end
    end
  endtask

  // Idle, then compare the registers with the history
  task automatic final_checks(input logic [4:0] enable);
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int low;
    int high;
    logic [4:0] must;
    logic [4:0] may;

    wait_settled("the remaining traffic");
    repeat (400) @(negedge clk_core);
    @(negedge clk_apb);
    apb_idle(20);
    if (slot_req_valid !== 1'b0) begin
      fail("slot_req_valid is high after the last descriptor");
    end

    read_status(status);
    if (status[5:0] != 6'b000010) begin
      fail($sformatf("STATUS %h at the end, expected 00000002", status));
    end

    expected_done(low, high);
    apb_read(ADDR_DONE_COUNT, data, error);
    if (error || data[31:16] != 0 || 16'(data[15:0] - 16'(low)) > 16'(high - low)) begin
      fail($sformatf("DONE_COUNT %0d, expected %0d to %0d", data, low, high));
    end
    $display("bench: DONE_COUNT %0d (expected %0d to %0d)", data[15:0], low, high);

    expected_causes(must, may);
    apb_read(ADDR_IRQ_STATUS, data, error);
    if (error || data[31:5] != 0 || (data[4:0] & must) != must || (data[4:0] & ~may) != 0) begin
      fail($sformatf("IRQ_STATUS %h, expected bits %b set and only bits %b allowed", data, must, may));
    end
    $display("bench: IRQ_STATUS %b (required %b, allowed %b)", data[4:0], must, may);
    apb_idle(4);
    if (apb_irq !== |(data[4:0] & enable)) begin
      fail($sformatf("apb_irq %b with IRQ_STATUS %b and IRQ_ENABLE %b", apb_irq, data[4:0], enable));
    end
  endtask

  // Resets
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    rst_iq_n = 1'b0;
    fork
      begin
        repeat (16) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
      begin
        repeat (8) @(negedge clk_apb);
        rst_apb_n = 1'b1;
      end
      begin
        repeat (12) @(negedge clk_iq);
        rst_iq_n = 1'b1;
        iq_check_on = 1'b1;
      end
    join
    for (int w = 0; w < 13; w++) begin
      staging[w] = '0;
      staging_known[w] = 1'b1;
    end
    checks_on = 1'b1;
  endtask

  task automatic wait_core_ready();
    logic [31:0] status;
    int polls;
    @(negedge clk_apb);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 50) begin
        fail("STATUS.core_in_reset stays 1 after the core reset");
        return;
      end
    end while (status[0]);
  endtask

  function automatic void start_core_reset();
    rst_core_n = 1'b0;
    reset_start_cycle = core_cycle;
    if (core_reset_count < MAX_RESETS) begin
      core_reset_start[core_reset_count] = $realtime;
      core_reset_count++;
    end
    $display("bench: %0t ps core reset asserted (response %0s)", $time, playing ? "in progress" : "idle");
  endfunction

  task automatic assert_core_reset();
    @(negedge clk_core);
    start_core_reset();
  endtask

  task automatic release_core_reset();
    @(negedge clk_core);
    rst_core_n = 1'b1;
    lose_open_jobs();
    $display("bench: %0t ps core reset released", $time);
  endtask

  // Case content checks, so that a run cannot pass without its subject
  task automatic require(input logic present, input string what);
    if (!present) begin
      fail({"case ", case_name, " does not contain ", what});
    end
  endtask

  function automatic int pick_longest_response();
    int best;
    best = -1;
    for (int u = 0; u < ue_total; u++) begin
      if (!ue_range_bad[u] && !ue_fault_early[u] && !ue_fault_late[u] && ue_slot_count[u][0] >= 16 &&
          (best < 0 || ue_slot_count[u][0] > ue_slot_count[best][0])) begin
        best = u;
      end
    end
    return best;
  endfunction

  function automatic int pick_longest_polar();
    int best;
    best = -1;
    for (int u = 0; u < ue_total; u++) begin
      if (!ue_range_bad[u] && ue_slot_count[u][0] > 0 && ue_polar_bits[u] > 0 &&
          (best < 0 || ue_polar_bits[u] > ue_polar_bits[best])) begin
        best = u;
      end
    end
    return best;
  endfunction

  function automatic int pick_plain(input int avoid);
    for (int u = 0; u < ue_total; u++) begin
      if (u != avoid && !ue_range_bad[u] && ue_slot_count[u][0] > 0 && ue_causes[u] == (5'b1 << CAUSE_UE_DONE)) begin
        return u;
      end
    end
    return -1;
  endfunction

  // Sequences
  task automatic run_cases(input string what);
    $display("bench: pushing the %0d descriptors of case %s", ue_total, case_name);
    push_range(0, ue_total - 1);
    wait_settled(what);
  endtask

  task automatic test_workload();
    longint first_cycle;
    longint last_cycle;
    logic marked;

    marked = 1'b0;
    for (int u = 0; u < ue_total; u++) begin
      marked = marked || (ue_mark_slot[u] >= 0 && ue_mark_uci[u] >= 0);
    end
    require(marked, "a marked N = 1024 polar code block");
    write_ok(ADDR_IRQ_ENABLE, 32'h1);
    first_cycle = core_cycle;
    stream_cycles = 0;
    stream_beats = 0;
    run_cases("the workload");
    last_cycle = 0;
    for (int job = 0; job < job_count; job++) begin
      if (job_state[job] == JOB_COMPLETE && job_done_cycle[job] > last_cycle) begin
        last_cycle = job_done_cycle[job];
      end
    end
    if (polar_cycles_seen == 0) begin
      fail("no marked polar code block was measured");
    end
    $display("FIGURE polar1024_cycles %0d", polar_cycles_max);
    $display("FIGURE slot_duty_pct %0d", stream_cycles == 0 ? 0 : (100 * stream_beats) / stream_cycles);
    $display("FIGURE cycles %0d", last_cycle - first_cycle);
    $display("bench: %0d slot beats in %0d streaming cycles, %0d IQ words", stream_beats, stream_cycles, iq_words);
    if (polar_cycles_max > 5120) begin
      $display("bench: polar1024_cycles %0d is above the 5120-cycle goal", polar_cycles_max);
    end
    final_checks(5'h01);
  endtask

  task automatic test_rm_sizes();
    logic [11:0] sizes;
    logic [31:0] header;
    int index;
    sizes = '0;
    for (int u = 0; u < ue_total; u++) begin
      index = ue_uci_offset[u];
      while (index < ue_uci_offset[u] + ue_uci_count[u]) begin
        header = uci_mem[index][31:0];
        if (header[9:8] != 2'd3 && !header[13] && header[26:16] <= 11) begin
          sizes[int'(header[26:16])] = 1'b1;
        end
        index = index + 1 + (int'(header[26:16]) + 31) / 32;
      end
    end
    require(sizes[11:1] == 11'h7FF, $sformatf("every payload size from 1 to 11 bits (found %b)", sizes[11:1]));
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    run_cases("the Reed-Muller and short codes");
    final_checks(5'h1F);
  endtask

  // Code words from an independent transmitter and from the standard's figures
  task automatic test_standard_codes();
    logic rm_code;
    logic short_crc;
    logic long_crc;
    logic two_segments;
    logic [31:0] header;
    int index;
    rm_code = 1'b0;
    short_crc = 1'b0;
    long_crc = 1'b0;
    two_segments = 1'b0;
    for (int u = 0; u < ue_total; u++) begin
      index = ue_uci_offset[u];
      while (index < ue_uci_offset[u] + ue_uci_count[u]) begin
        header = uci_mem[index][31:0];
        if (header[9:8] != 2'd3) begin
          rm_code = rm_code || (!header[13] && header[26:16] >= 3 && header[26:16] <= 11);
          short_crc = short_crc || (header[13] && header[26:16] >= 12 && header[26:16] <= 19);
          long_crc = long_crc || (header[13] && header[26:16] >= 20);
          two_segments = two_segments || header[11];
        end
        index = index + 1 + (int'(header[26:16]) + 31) / 32;
      end
    end
    require(rm_code && short_crc && long_crc && two_segments,
            "(32, O), CRC6, CRC11 and two-segment code words in the case");
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    run_cases("the standard code words");
    final_checks(5'h1F);
  endtask

  // Which pre-frozen rule a one-segment N = 1024 punctured CSI part 1 takes: bit 0 E >= 3N/4, bit 1 below
  function automatic logic [1:0] puncture_branch(input int ue);
    logic [31:0] word0;
    logic [31:0] word3;
    logic [31:0] word4;
    int bits;
    int e;
    int k;
    int e_log2;
    int n1;
    int n2;
    word0 = desc_word(ue, 0);
    word3 = desc_word(ue, 3);
    word4 = desc_word(ue, 4);
    bits = int'(word3[26:16]);
    e = int'(word4[15:0]) * 2 * (int'(word0[17:16]) + 1) * (int'(word0[19:18]) + 1);
    if (bits < 20 || bits >= 1013 || (bits >= 360 && e >= 1088) || e >= 1024) begin
      return 2'b00;
    end
    k = bits + 11;
    e_log2 = $clog2(e);
    n1 = (8 * e <= 9 * (1 << (e_log2 - 1)) && 16 * k < 9 * e) ? e_log2 - 1 : e_log2;
    n2 = $clog2(8 * k);
    if (n1 < 10 || n2 < 10 || 16 * k > 7 * e) begin
      return 2'b00;
    end
    return 4 * e >= 3 * 1024 ? 2'b01 : 2'b10;
  endfunction

  task automatic test_polar_sizes();
    logic [1:0] punctured_1024;
    logic short_crc;
    logic long_crc;
    logic two_segments;
    logic [31:0] header;
    int index;
    short_crc = 1'b0;
    long_crc = 1'b0;
    two_segments = 1'b0;
    punctured_1024 = '0;
    for (int u = 0; u < ue_total; u++) begin
      punctured_1024 |= puncture_branch(u);
      index = ue_uci_offset[u];
      while (index < ue_uci_offset[u] + ue_uci_count[u]) begin
        header = uci_mem[index][31:0];
        if (header[9:8] != 2'd3 && header[13]) begin
          short_crc = short_crc || (header[26:16] >= 12 && header[26:16] <= 19);
          long_crc = long_crc || header[26:16] >= 20;
          two_segments = two_segments || header[11];
        end
        index = index + 1 + (int'(header[26:16]) + 31) / 32;
      end
    end
    require(short_crc, "a polar payload with the 6-bit CRC");
    require(long_crc, "a polar payload with the 11-bit CRC");
    require(two_segments, "a two-segment polar payload");
    require(punctured_1024 == 2'b11, $sformatf("punctured N = 1024 codes with E >= 768 and E < 768 (found %b)", punctured_1024));
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    run_cases("the polar codes");
    final_checks(5'h1F);
  endtask

  // RE count of the table entry that a UE's decoded RI selects, or 0
  function automatic int selected_re(input int ue);
    logic [31:0] word0;
    logic [31:0] word1;
    logic [31:0] entry;
    word0 = desc_word(ue, 0);
    word1 = desc_word(ue, 1);
    if (!word0[29] || word1[15:14] == 0 || ue_csi1_ri[ue] < 0) begin
      return 0;
    end
    entry = desc_word(ue, 5 + ue_csi1_ri[ue]);
    return int'(entry[31:16]);
  endfunction

  function automatic logic same_table(input int first, input int second);
    for (int r = 0; r < 8; r++) begin
      if (desc_word(first, 5 + r) != desc_word(second, 5 + r)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic test_part2_rank();
    logic ranks;
    logic short_ack;
    logic [2:0] spare_reserved;
    logic [31:0] word0;
    logic [31:0] word2;
    logic [31:0] word3;
    ranks = 1'b0;
    short_ack = 1'b0;
    spare_reserved = '0;
    for (int u = 0; u < ue_total; u++) begin
      word0 = desc_word(u, 0);
      word2 = desc_word(u, 2);
      word3 = desc_word(u, 3);
      if (word0[29] && word2[10:0] <= 2 && word3[15:0] > word2[31:16] && !ue_csi1_crc_fail[u]) begin
        spare_reserved[word2[1:0]] = 1'b1;
      end
      for (int v = 0; v < ue_total; v++) begin
        if (selected_re(u) > 0 && selected_re(v) > 0 && ue_csi1_ri[u] != ue_csi1_ri[v] &&
            selected_re(u) != selected_re(v) && same_table(u, v)) begin
          ranks = 1'b1;
        end
      end
      short_ack = short_ack || (word0[29] && word2[10:0] >= 1 && word2[10:0] <= 2 && !ue_csi1_crc_fail[u]);
    end
    require(ranks, "two UEs with one CSI part 2 table whose RI select entries of different RE counts");
    require(short_ack, "a 1- or 2-bit HARQ-ACK together with CSI part 2");
    require(spare_reserved == 3'b111, $sformatf("HARQ-ACK of 0, 1 and 2 bits with more reserved REs than used, and CSI part 2 (found %b)",
                                                spare_reserved));
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    run_cases("the rank-dependent CSI part 2");
    final_checks(5'h1F);
  endtask

  // A descriptor that passes the range check and has no data symbol
  function automatic void boundary_words(output logic [31:0] words [13], input logic [7:0] ue);
    for (int w = 0; w < 13; w++) begin
      words[w] = 32'h0;
    end
    words[0] = {2'b00, 1'b1, 9'd273, 2'd0, 2'd3, 4'd14, 4'd0, ue};
    words[1] = {5'b0, 11'd1703, 2'd3, 14'h3FFF};
    words[2] = {16'd40, 5'b0, 11'd1706};
    words[3] = {5'b0, 11'd1706, 16'd40};
    words[4] = {16'd200, 16'd0};
    for (int r = 0; r < 8; r++) begin
      words[5 + r] = {16'd100, 5'b0, 11'd1706};
    end
  endfunction

  task automatic push_made(input logic [31:0] words [13], input logic expect_reject, input string what);
    logic error;
    logic [31:0] data;
    logic range_error;
    range_error = range_bad(words);
    if (range_error != expect_reject) begin
      fail({"bench descriptor for ", what, " does not test what it should"});
      return;
    end
    push_words(words, expect_reject ? -2 : -1, error);
    if (error != expect_reject) begin
      fail($sformatf("PUSH of a descriptor with %s: pslverr %b, expected %b", what, error, expect_reject));
      return;
    end
    if (expect_reject) begin
      last_reject_time = $realtime;
      pushes_rejected++;
      apb_read(ADDR_IRQ_STATUS, data, error);
      if (!data[CAUSE_DESC_REJECTED]) begin
        fail($sformatf("desc_rejected not set after a PUSH with %s", what));
      end
    end
  endtask

  // One field out of range, or every field at its limit
  function automatic string range_case(input int index, output logic [31:0] words [13], output logic reject);
    boundary_words(words, 8'hE0);
    reject = 1'b1;
    case (index)
      0: begin words[0][15:12] = 4'd0; return "num_symbols 0"; end
      1: begin words[0][15:12] = 4'd15; return "num_symbols 15"; end
      2: begin words[0][11:8] = 4'd1; return "first_symbol + num_symbols 15"; end
      3: begin words[0][11:8] = 4'd13; words[0][15:12] = 4'd2; return "first_symbol 13 with 2 symbols"; end
      4: begin words[0][28:20] = 9'd0; return "num_prb 0"; end
      5: begin words[0][28:20] = 9'd274; return "num_prb 274"; end
      6: begin words[0][28:20] = 9'd511; return "num_prb 511"; end
      7: begin words[2][10:0] = 11'd1707; return "ack_bits 1707"; end
      8: begin words[2][10:0] = 11'd2047; return "ack_bits 2047"; end
      9: begin words[3][26:16] = 11'd1707; return "csi1_bits 1707"; end
      10, 11, 12, 13, 14, 15, 16, 17: begin
        words[index - 5][10:0] = 11'd1707;
        return $sformatf("csi2_bits 1707 in entry %0d", index - 10);
      end
      18: begin words[1][26:16] = 11'd1704; return "ri_offset + ri_width one past csi1_bits"; end
      19: begin words[3][26:16] = 11'd0; words[1][15:14] = 2'd0; return "csi2_en with csi1_bits 0"; end

      // accepted, then failed by the core for want of a data symbol
      20: begin reject = 1'b0; return "every field at its limit"; end
      21: begin
        reject = 1'b0;
        words[0][7:0] = 8'hE1;
        words[0][29] = 1'b0;
        words[1][15:14] = 2'd0;
        words[1][26:16] = 11'h7FF;
        words[3][26:16] = 11'd0;
        return "ri_width 0 and ri_offset past csi1_bits";
      end
      22: begin
        reject = 1'b0;
        words[0][7:0] = 8'hE2;
        words[0][11:8] = 4'd13;
        words[0][15:12] = 4'd1;
        return "one symbol at index 13";
      end
      default: begin
        reject = 1'b0;
        words[0][7:0] = 8'hE3;
        words[0][28:20] = 9'd1;
        words[0][31:30] = 2'b11;
        words[4][15:0] = 16'hFFFF;
        return "unused bits set";
      end
    endcase
  endfunction

  task automatic range_checks();
    logic [31:0] words [13];
    logic reject;
    string what;
    $display("bench: PUSH range check, one field at a time out of range, then all at their limits");
    for (int index = 0; index < 24 && !failed; index++) begin
      what = range_case(index, words, reject);
      push_made(words, reject, what);
    end
  endtask

  task automatic unmapped_accesses();
    logic [11:0] addresses [8];
    logic [31:0] data;
    logic error;
    addresses = '{12'h014, 12'h03C, 12'h074, 12'h07C, 12'h084, 12'h100, 12'hFFC, 12'h006};
    $display("bench: unmapped addresses");
    foreach (addresses[i]) begin
      apb_write(addresses[i], 32'hFFFF_FFFF, error);
      if (!error) begin
        fail($sformatf("write to unmapped address %h gave no pslverr", addresses[i]));
      end
      apb_read(addresses[i], data, error);
      if (!error || data != 0) begin
        fail($sformatf("read of unmapped address %h: pslverr %b data %h, expected 1 and 0", addresses[i], error, data));
      end
    end
  endtask

  // Fill the queue while the slot buffer holds the first request back
  task automatic queue_full_check(input int ue);
    logic [31:0] status;
    logic [31:0] words [13];
    logic error;
    int pushed;

    $display("bench: filling the descriptor queue");
    hold_requests = 1'b1;
    for (int w = 0; w < 13; w++) begin
      words[w] = desc_word(ue, w);
    end
    pushed = 0;
    forever begin
      push_words(words, ue, error);
      if (error) begin
        fail($sformatf("PUSH %0d rejected before STATUS showed a full queue", pushed));
        return;
      end
      pushed++;
      apb_idle(30);
      read_status(status);
      if (status[2]) begin
        break;
      end
      if (pushed > 8) begin
        fail("the queue never reads full");
        return;
      end
    end
    $display("bench: queue full after %0d PUSHes", pushed);
    push_words(words, -2, error);
    if (!error) begin
      fail("PUSH into a full queue gave no pslverr");
      return;
    end
    last_reject_time = $realtime;
    pushes_rejected++;
    read_status(status);
    if (status[5:3] != 4) begin
      fail($sformatf("queue level %0d after a rejected PUSH", status[5:3]));
    end
    read_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after a full queue");
    hold_requests = 1'b0;
  endtask

  task automatic test_errors();
    int plain;
    logic tuser;
    logic early;
    logic late;
    logic desc_fail;
    logic entry_fail;
    logic crc_fail;
    logic range_fail;
    logic empty_beat;

    tuser = 1'b0;
    early = 1'b0;
    late = 1'b0;
    desc_fail = 1'b0;
    entry_fail = 1'b0;
    crc_fail = 1'b0;
    range_fail = 1'b0;
    empty_beat = 1'b0;
    for (int u = 0; u < ue_total; u++) begin
      empty_beat = empty_beat || (ue_csi1_crc_fail[u] && ue_empty_beat[u] && ue_slot_count[u][1] == 0);
      tuser = tuser || ue_fault_tuser[u];
      early = early || ue_fault_early[u];
      late = late || ue_fault_late[u];
      desc_fail = desc_fail || ue_desc_fail[u];
      entry_fail = entry_fail || ue_entry_fail[u];
      crc_fail = crc_fail || ue_csi1_crc_fail[u];
      range_fail = range_fail || ue_range_bad[u];
    end
    require(tuser, "a wrong tuser");
    require(early, "an early tlast");
    require(late, "a late tlast");
    require(desc_fail, "a descriptor that fails the core-side check");
    require(entry_fail, "an invalid CSI part 2 table entry");
    require(crc_fail, "a CSI part 1 CRC failure");
    require(empty_beat, "a CSI part 1 CRC failure that ends its UE with one empty LDPC beat");
    plain = pick_plain(-1);
    require(plain >= 0, "a UE without faults");
    if (failed) begin
      return;
    end
    if (!range_fail) begin
      $display("bench: case %s has no descriptor that fails the range check; the bench makes its own", case_name);
    end

    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    unmapped_accesses();
    range_checks();
    queue_full_check(plain);
    wait_settled("the queue check");
    run_cases("the faulty descriptors and streams");
    crc_fail_while_stalled();
    final_checks(5'h1F);
  endtask

  // crc_fail comes when the failed record's header enters the result port's output stage, so it is set
  // while the record still waits at a stalled port
  task automatic crc_fail_while_stalled();
    int ue;
    int job;
    logic [31:0] data;
    logic error;

    ue = -1;
    for (int u = 0; u < ue_total; u++) begin
      if (ue < 0 && ue_csi1_crc_fail[u] && !ue_range_bad[u] && ue_uci_count[u] > 0 &&
          uci_mem[ue_uci_offset[u]][9:8] == 2'd0) begin
        ue = u;
      end
    end
    require(ue >= 0, "a CSI part 1 CRC failure behind a HARQ-ACK record of its UE");
    if (failed) begin
      return;
    end
    wait_settled("the traffic before the stalled result port");
    @(negedge clk_apb);
    apb_idle(20);
    write_ok(ADDR_IRQ_STATUS, 32'h1F);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1F, "IRQ_STATUS before the stalled result port");
    irq_clear_time = $realtime;
    uci_ready_pct = 100;
    uci_ready_budget = 0;
    job = job_count;
    push_case_ue(ue);
    while (!(job_ldpc_left[job] == 0 && job_responses_left[job] == 0) && !failed) begin
      @(negedge clk_core);
    end
    repeat (3000) @(negedge clk_core);
    @(negedge clk_apb);
    apb_read(ADDR_IRQ_STATUS, data, error);
    if (error || data[CAUSE_CRC_FAIL]) begin
      fail($sformatf("IRQ_STATUS %h with crc_fail while the HARQ-ACK record of UE %0d fills the stalled result port", data, ue));
    end

    // take the HARQ-ACK header only, which leaves one word of room
    uci_ready_budget = 1;
    while (uci_taken == job_uci_first[job] && !failed) begin
      @(negedge clk_core);
    end
    repeat (100) @(negedge clk_core);
    @(negedge clk_apb);
    apb_read(ADDR_IRQ_STATUS, data, error);
    if (uci_taken != job_uci_first[job] + 1) begin
      fail($sformatf("%0d words of UE %0d accepted at the stalled result port, expected 1", uci_taken - job_uci_first[job], ue));
    end
    if (error || !data[CAUSE_CRC_FAIL]) begin
      fail($sformatf("IRQ_STATUS %h without crc_fail while UE %0d's failed record waits at the stalled result port", data, ue));
    end
    $display("bench: crc_fail set while UE %0d's failed record waits at the stalled result port", ue);
    uci_ready_budget = -1;
    wait_settled("the UE whose failed record waited");
  endtask

  task automatic test_backpressure();
    int rounds;
    logic [31:0] mix;
    rounds = 4;
    void'($value$plusargs("rounds=%d", rounds));
    watchdog_cycles = watchdog_cycles * (rounds + 3) / 4;
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    for (int round = 0; round < rounds && !failed; round++) begin
      mix = xorshift(32'(seed * 7919 + round * 104729 + 1));
      random_request = xorshift(mix ^ 32'h1111_1111);
      random_slot = xorshift(mix ^ 32'h2222_2222);
      random_ldpc = xorshift(mix ^ 32'h3333_3333);
      random_uci = xorshift(mix ^ 32'h4444_4444);

      // odd rounds starve the outputs, even rounds spread over the whole range
      if (round % 2 == 1) begin
        request_ready_pct = 10 + int'(mix[7:0]) % 30;
        slot_valid_pct = 20 + int'(mix[15:8]) % 30;
        ldpc_ready_pct = 3 + int'(mix[23:16]) % 15;
        uci_ready_pct = 3 + int'(mix[31:24]) % 15;
      end else begin
        request_ready_pct = 20 + int'(mix[7:0]) % 70;
        slot_valid_pct = 30 + int'(mix[15:8]) % 60;
        ldpc_ready_pct = 10 + int'(mix[23:16]) % 80;
        uci_ready_pct = 5 + int'(mix[31:24]) % 80;
      end
      iq_valid_pct = 50;
      $display("bench: round %0d: request ready %0d%%, slot valid %0d%%, ldpc ready %0d%%, uci ready %0d%%",
               round, request_ready_pct, slot_valid_pct, ldpc_ready_pct, uci_ready_pct);
      run_cases($sformatf("round %0d", round));
    end
    final_checks(5'h1F);
  endtask

  task automatic reset_and_release(input int cycles);
    assert_core_reset();
    repeat (cycles) @(negedge clk_core);
    release_core_reset();
  endtask

  task automatic test_reset_core();
    int target;
    int decode_target;
    int follower;
    int job;
    logic [31:0] status;
    logic [31:0] words [13];
    logic error;
    int polls;

    target = pick_longest_response();
    decode_target = pick_longest_polar();
    require(target >= 0, "a UE with a first response of 16 beats or more");
    require(decode_target >= 0, "a UE with a polar code");
    if (failed) begin
      return;
    end
    follower = (target + 1) % ue_total;
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    $display("bench: %0d slot flush after power-up, slot_flush_ready held high while idle", flush_count);

    // mid-response: cut the first response halfway, with two more queued; three stale beats follow
    $display("bench: core reset in the middle of the response of UE %0d", target);
    flush_stale_beats = 3;
    flush_ready_delay = 0;
    pause_stream = 1'b1;
    push_case_ue(target);
    job = job_count - 1;
    push_case_ue(follower);
    push_case_ue(target);
    pause_stream = 1'b0;
    while (!(playing && play_job == job && play_position >= play_count / 2)) begin
      @(negedge clk_core);
      if (job_state[job] != JOB_OPEN) begin
        fail("the response to cut finished too soon");
        return;
      end
    end
    assert_core_reset();

    // the APB side sees the reset, empties the queue and refuses PUSH
    @(negedge clk_apb);
    for (int w = 0; w < 13; w++) begin
      words[w] = desc_word(follower, w);
      if (!staging_known[w] || staging[w] != words[w]) begin
        write_ok(ADDR_DESC + 12'(4 * w), words[w]);
      end
    end
    polls = 0;
    do begin
      read_status(status);
      polls++;
      if (polls > 8) begin
        fail("STATUS.core_in_reset does not rise during a core reset");
        return;
      end
    end while (!status[0]);
    read_status(status);
    if (status[5:0] != 6'b000011) begin
      fail($sformatf("STATUS %h during the core reset, expected core_in_reset and an empty queue", status));
    end
    push_words(words, -2, error);
    if (!error) begin
      fail("PUSH during the core reset gave no pslverr");
      return;
    end
    last_reject_time = $realtime;
    read_expect(ADDR_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS after a PUSH during the core reset");
    release_core_reset();

    // PUSH in the first APB cycle after STATUS shows the reset ended
    @(negedge clk_apb);
    do begin
      read_status(status);
    end while (status[0] && !failed);
    push_words(words, follower, error);
    if (error) begin
      fail("PUSH in the first cycle after the core reset ended gave pslverr");
      return;
    end
    $display("bench: PUSH right after the core reset accepted");
    push_case_ue(target);
    wait_settled("the UEs after the reset in mid-response");

    // mid-decode: reset while the polar decoder works on its payload
    $display("bench: core reset while UE %0d is being decoded", decode_target);
    push_case_ue(decode_target);
    job = job_count - 1;
    hold_after_job = job;
    push_case_ue(follower);
    while (!(job_responses_left[job] == 0 && job_state[job] == JOB_OPEN)) begin
      @(negedge clk_core);
      if (job_state[job] != JOB_OPEN) begin
        fail("the decode to cut finished before its slot response ended");
        return;
      end
    end
    repeat (60) @(negedge clk_core);
    if (job_state[job] != JOB_OPEN || job_uci_left[job] == 0) begin
      fail("the decode to cut finished too soon");
      return;
    end
    reset_and_release(40);
    hold_after_job = -1;
    hold_requests = 1'b0;
    wait_core_ready();
    push_case_ue(follower);
    push_case_ue(decode_target);
    wait_settled("the UEs after the reset in mid-decode");

    // idle: the slot buffer raises ready only 150 cycles after the flush request, and a PUSH comes first
    $display("bench: core reset while idle, slot_flush_ready 150 cycles after slot_flush_valid");
    flush_ready_idle = 1'b0;
    flush_ready_delay = 150;
    reset_and_release(40);
    wait_core_ready();
    push_case_ue(follower);
    wait_settled("the UE after the idle reset");
    flush_ready_idle = 1'b1;
    flush_ready_delay = 0;

    // reset one cycle after a request was accepted, while the first beat of its response is held back
    // for longer than the block takes to ask again
    $display("bench: core reset one cycle after the request of UE %0d, first beat held for 2000 cycles", target);
    response_delay = 2000;
    flush_stale_beats = 2;
    flush_ready_delay = 5;
    reset_after_request_job = job_count;
    push_case_ue(target);
    while (rst_core_n && !failed) begin
      @(negedge clk_core);
    end
    response_delay = 0;
    $display("bench: core reset %0d cycle after the request was accepted", reset_start_cycle - reset_request_cycle);
    repeat (40) @(negedge clk_core);
    release_core_reset();
    request_seen_cycle = -1;
    wait_core_ready();
    push_case_ue(follower);
    push_case_ue(target);
    wait_settled("the UEs after the reset that follows a request");
    if (request_seen_cycle < 0 || request_seen_cycle - reset_request_cycle >= 2000) begin
      fail($sformatf("the next request came %0d cycles after the cut one, not before its first beat",
                     request_seen_cycle - reset_request_cycle));
    end
    $display("bench: next request %0d cycles after the cut one, whose first beat was held for 2000",
             request_seen_cycle - reset_request_cycle);
    flush_ready_delay = 0;
    push_case_ue(decode_target);
    final_checks(5'h1F);

    // resets right after a UE's last transfer, on a case of their own
    if (!failed) begin
      load_case("reset_done");
    end
    if (!failed) begin
      test_reset_done();
    end
  endtask

  // Core reset of four cycles between two APB rising edges, so that APB never samples it
  task automatic short_core_reset();
    longint rises;
    @(posedge clk_apb);
    @(negedge clk_core);
    rises = apb_rises;
    start_core_reset();
    repeat (4) @(negedge clk_core);
    rst_core_n = 1'b1;
    if (apb_rises != rises) begin
      fail("the short core reset spans an APB rising edge");
    end
    lose_open_jobs();
    $display("bench: %0t ps short core reset released", $time);
  endtask

  task automatic idle_check(input string what);
    logic [31:0] status;
    repeat (3000) @(negedge clk_core);
    @(negedge clk_apb);
    read_status(status);
    if (status[5:0] != 6'b000010) begin
      fail($sformatf("STATUS %h %s, expected an empty queue and the core out of reset", status, what));
    end
  endtask

  task automatic test_reset_short();
    logic [31:0] status;
    logic [31:0] words [13];
    logic error;
    int ue;
    int queued;
    int refused;

    require(ue_total >= 2, "two UEs");
    if (failed) begin
      return;
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);

    // both queue pointers at 5
    $display("bench: five descriptors through the queue");
    for (int k = 0; k < 5; k++) begin
      push_case_ue(k % ue_total);
    end
    wait_settled("the five descriptors");
    idle_check("after five descriptors");

    // any descriptor read again shows as an unexpected request
    short_core_reset();
    idle_check("after a short core reset");
    $display("bench: no descriptor replayed after the short core reset");

    // PUSH from one APB cycle before the reset to four after; the reset falls between its setup and
    // access edges at offset -1 and inside its setup cycle at offset 0
    queued = 0;
    refused = 0;
    for (int offset = -1; offset <= 4 && !failed; offset++) begin
      ue = (offset + 1) % ue_total;
      for (int w = 0; w < 13; w++) begin
        words[w] = desc_word(ue, w);
        if (!staging_known[w] || staging[w] != words[w]) begin
          write_ok(ADDR_DESC + 12'(4 * w), words[w]);
        end
      end
      @(negedge clk_apb);
      fork
        short_core_reset();
        begin
          repeat (offset + 1) @(negedge clk_apb);
          push_words(words, ue, error);
        end
      join
      if (error) begin
        refused++;
        last_reject_time = $realtime;
        pushes_rejected++;
      end else begin
        queued++;
      end
      $display("bench: PUSH at APB offset %0d from the short core reset: %0s after %0d wait states", offset,
               error ? "pslverr, must not be served," : "accepted, must be served once,", apb_result_waits);
      settle_within(20000, $sformatf("the PUSH at offset %0d", offset));
      idle_check($sformatf("after the PUSH at offset %0d", offset));
    end
    $display("bench: %0d PUSHes around short core resets served, %0d refused with pslverr", queued, refused);
    push_case_ue(ue_total - 1);
    final_checks(5'h1F);
  endtask

  task automatic test_reset_apb();
    int target;
    int job;
    int queued;
    logic [31:0] status;
    logic [31:0] data;
    logic error;
    int low;
    int high;
    logic [4:0] must;
    logic [4:0] may;

    target = pick_longest_response();
    require(target >= 0, "a UE with a first response of 16 beats or more");
    if (failed) begin
      return;
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);

    // hold the core inside one UE while two more wait in the queue
    push_case_ue(target);
    job = job_count - 1;
    while (!(playing && play_job == job && play_position >= play_count / 2)) begin
      @(negedge clk_core);
    end
    pause_stream = 1'b1;
    @(negedge clk_apb);
    push_case_ue((target + 1) % ue_total);
    push_case_ue((target + 2) % ue_total);
    apb_idle(40);
    read_status(status);
    queued = int'(status[5:3]);
    $display("bench: %0d descriptors queued before the APB reset", queued);

    // reset with an access waiting, then let the stream run on
    rst_apb_n = 1'b0;
    apb_reset_start = $realtime;
    lose_queued_jobs(queued);
    $display("bench: %0t ps APB reset asserted", $time);
    apb_idle(4);
    apb_psel <= 1'b1;
    apb_paddr <= ADDR_ID;
    apb_pwrite <= 1'b0;
    @(negedge clk_apb);
    apb_penable <= 1'b1;
    apb_idle(2);
    pause_stream = 1'b0;
    apb_idle(8);
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    @(negedge clk_apb);
    rst_apb_n = 1'b1;
    apb_reset_end = $realtime;
    for (int w = 0; w < 13; w++) begin
      staging[w] = '0;
      staging_known[w] = 1'b1;
    end
    $display("bench: %0t ps APB reset released", $time);

    // access in the first cycle after, then every reset value
    read_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after the APB reset");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after the APB reset");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE after the APB reset");
    expected_done(low, high);
    apb_read(ADDR_DONE_COUNT, data, error);
    if (error || data > high || data < low) begin
      fail($sformatf("DONE_COUNT %0d after the APB reset, expected %0d to %0d", data, low, high));
    end
    expected_causes(must, may);
    apb_read(ADDR_IRQ_STATUS, data, error);
    if (error || (data[4:0] & ~may) != 0 || data[31:5] != 0) begin
      fail($sformatf("IRQ_STATUS %h after the APB reset, only bits %b allowed", data, may));
    end
    for (int w = 0; w < 13; w++) begin
      read_expect(ADDR_DESC + 12'(4 * w), 32'h0, 32'hFFFF_FFFF, $sformatf("DESC_W%0d after the APB reset", w));
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);

    // the lost descriptors again, then the whole case
    push_case_ue((target + 1) % ue_total);
    push_case_ue((target + 2) % ue_total);
    run_cases("the UEs after the APB reset");
    final_checks(5'h1F);
  endtask

  task automatic iq_reset(input int cycles);
    @(negedge clk_iq);
    rst_iq_n = 1'b0;
    repeat (cycles) @(negedge clk_iq);
    rst_iq_n = 1'b1;
    $display("bench: %0t ps IQ reset of %0d cycles released", $time, cycles);
  endtask

  task automatic test_reset_iq();
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);
    iq_valid_pct = 70;
    fork
      run_cases("the core traffic during IQ resets");
      begin
        repeat (200) @(negedge clk_iq);
        iq_reset(5);
        repeat (37) @(negedge clk_iq);
        iq_reset(9);
        iq_valid_pct = 100;
        repeat (3) @(negedge clk_iq);
        iq_reset(17);
        repeat (50) @(negedge clk_iq);
      end
    join
    final_checks(5'h1F);
  endtask

  // Interrupt causes one at a time, each with only its own enable
  task automatic irq_cause(input int cause, input string what);
    logic [31:0] data;
    logic error;
    int polls;

    // let every event of the trigger cross first
    wait_settled({"the traffic that sets ", what});
    @(negedge clk_apb);
    apb_idle(20);
    polls = 0;
    do begin
      apb_idle(10);
      apb_read(ADDR_IRQ_STATUS, data, error);
      polls++;
      if (polls > 2000) begin
        fail($sformatf("IRQ_STATUS never shows %s", what));
        return;
      end
    end while (!data[cause]);
    apb_idle(4);
    if (apb_irq !== 1'b1) begin
      fail($sformatf("apb_irq low with %s set and enabled", what));
    end
    write_ok(ADDR_IRQ_ENABLE, 32'h1F & ~(32'h1 << cause));
    apb_idle(4);
    if (apb_irq !== |(data[4:0] & ~(5'b1 << cause))) begin
      fail($sformatf("apb_irq %b with %s masked, IRQ_STATUS %b", apb_irq, what, data[4:0]));
    end

    // clear every bit but the cause, then the cause itself
    write_ok(ADDR_IRQ_STATUS, 32'h1F & ~(32'h1 << cause));
    read_expect(ADDR_IRQ_STATUS, 32'h1 << cause, 32'h1F, {"IRQ_STATUS after clearing all but ", what});
    write_ok(ADDR_IRQ_ENABLE, 32'h1 << cause);
    apb_idle(4);
    if (apb_irq !== 1'b1) begin
      fail($sformatf("apb_irq low with only %s set and enabled", what));
    end
    write_ok(ADDR_IRQ_STATUS, 32'h1 << cause);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, {"IRQ_STATUS after clearing ", what});
    irq_clear_time = $realtime;
    apb_idle(4);
    if (apb_irq !== 1'b0) begin
      fail($sformatf("apb_irq high after clearing %s", what));
    end
    $display("bench: interrupt cause %s checked", what);
  endtask

  // A UE with one faulty beat sets its cause once: clear the bit as soon as it reads 1, then it must stay 0
  task automatic single_event(input int ue, input int cause, input string what);
    logic [31:0] data;
    logic error;
    int polls;

    push_case_ue(ue);
    polls = 0;
    do begin
      apb_read(ADDR_IRQ_STATUS, data, error);
      polls++;
      if (polls > 5000) begin
        fail($sformatf("IRQ_STATUS never shows %s for UE %0d", what, ue));
        return;
      end
    end while (!data[cause] && !failed);
    write_ok(ADDR_IRQ_STATUS, 32'h1 << cause);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1 << cause, {"IRQ_STATUS after clearing a single ", what});
    wait_settled({"the UE with a single ", what});
    @(negedge clk_apb);
    apb_idle(20);
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'h1 << cause, {"IRQ_STATUS once the UE with a single ", what, " ended"});
    irq_clear_time = $realtime;
    $display("bench: one %s of UE %0d set IRQ_STATUS once", what, ue);
  endtask

  task automatic test_apb_regs();
    logic [31:0] pattern;
    logic [31:0] words [13];
    logic [31:0] data;
    logic error;
    int stream_ue;
    int crc_ue;
    int plain;

    stream_ue = -1;
    crc_ue = -1;
    for (int u = ue_total - 1; u >= 0; u--) begin
      if (!ue_range_bad[u] && ue_causes[u][CAUSE_STREAM_ERROR] && ue_slot_count[u][1] == 0 && ue_fault_beats[u] == 1 &&
          !ue_fault_early[u] && !ue_fault_late[u]) stream_ue = u;
      if (!ue_range_bad[u] && ue_causes[u][CAUSE_CRC_FAIL]) crc_ue = u;
    end
    plain = pick_plain(-1);
    require(stream_ue >= 0, "a one-pass UE whose only stream fault is one wrong tuser");
    require(crc_ue >= 0, "a UE with a CRC failure");
    require(plain >= 0, "a UE without faults");
    if (failed) begin
      return;
    end

    // reset values
    $display("bench: register reset values");
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
    read_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS");
    read_expect(ADDR_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE");
    read_expect(ADDR_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT");
    for (int w = 0; w < 13; w++) begin
      read_expect(ADDR_DESC + 12'(4 * w), 32'h0, 32'hFFFF_FFFF, $sformatf("DESC_W%0d", w));
    end
    read_expect(ADDR_PUSH, 32'h0, 32'hFFFF_FFFF, "PUSH");
    if (apb_irq !== 1'b0) begin
      fail("apb_irq high after reset");
    end

    // read and write
    $display("bench: register read and write");
    foreach (words[w]) begin
      words[w] = 32'hA5C3_0000 ^ (32'h0101_0101 * w) ^ (32'h1 << (w + 3));
    end
    for (int w = 0; w < 13; w++) begin
      write_ok(ADDR_DESC + 12'(4 * w), words[w]);
    end
    for (int w = 0; w < 13; w++) begin
      read_expect(ADDR_DESC + 12'(4 * w), words[w], 32'hFFFF_FFFF, $sformatf("DESC_W%0d", w));
    end
    for (int w = 0; w < 13; w++) begin
      pattern = (w % 2 == 0) ? 32'hFFFF_FFFF : 32'h0;
      write_ok(ADDR_DESC + 12'(4 * w), pattern);
      read_expect(ADDR_DESC + 12'(4 * w), pattern, 32'hFFFF_FFFF, $sformatf("DESC_W%0d", w));
      write_ok(ADDR_DESC + 12'(4 * w), ~pattern);
      read_expect(ADDR_DESC + 12'(4 * w), ~pattern, 32'hFFFF_FFFF, $sformatf("DESC_W%0d", w));
    end
    write_ok(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    read_expect(ADDR_IRQ_ENABLE, 32'h1F, 32'hFFFF_FFFF, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_ENABLE, 32'h0A);
    read_expect(ADDR_IRQ_ENABLE, 32'h0A, 32'hFFFF_FFFF, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_ENABLE, 32'h15);
    read_expect(ADDR_IRQ_ENABLE, 32'h15, 32'hFFFF_FFFF, "IRQ_ENABLE");
    write_ok(ADDR_IRQ_ENABLE, 32'h0);

    // read-only registers ignore writes
    apb_write(ADDR_ID, 32'h0, error);
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF, error);
    apb_write(ADDR_DONE_COUNT, 32'hFFFF, error);
    apb_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, error);
    read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
    read_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF, "STATUS after a write");
    read_expect(ADDR_DONE_COUNT, 32'h0, 32'hFFFF_FFFF, "DONE_COUNT after a write");
    read_expect(ADDR_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after a write");
    unmapped_accesses();

    // each cause alone
    $display("bench: interrupt causes");
    write_ok(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_DESC_REJECTED);
    boundary_words(words, 8'hD0);
    words[0][28:20] = 9'd0;
    push_made(words, 1'b1, "num_prb 0");
    irq_cause(CAUSE_DESC_REJECTED, "desc_rejected");

    write_ok(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_DESC_ERROR);
    boundary_words(words, 8'hD1);
    push_made(words, 1'b0, "no data symbol");
    irq_cause(CAUSE_DESC_ERROR, "desc_error");

    write_ok(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_UE_DONE);
    push_case_ue(plain);
    irq_cause(CAUSE_UE_DONE, "ue_done");

    write_ok(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_STREAM_ERROR);
    push_case_ue(stream_ue);
    irq_cause(CAUSE_STREAM_ERROR, "stream_error");

    // two more single faults, so that consecutive events reach the register one by one
    single_event(stream_ue, CAUSE_STREAM_ERROR, "stream_error");
    single_event(stream_ue, CAUSE_STREAM_ERROR, "stream_error");

    write_ok(ADDR_IRQ_ENABLE, 32'h1 << CAUSE_CRC_FAIL);
    push_case_ue(crc_ue);
    irq_cause(CAUSE_CRC_FAIL, "crc_fail");

    // DONE_COUNT counts every finished UE
    wait_settled("the interrupt traffic");
    @(negedge clk_apb);
    apb_idle(20);
    read_expect(ADDR_DONE_COUNT, 32'(jobs_complete), 32'hFFFF_FFFF, "DONE_COUNT");
    write_ok(ADDR_IRQ_STATUS, 32'h1F);
    irq_clear_time = $realtime;
    final_checks(5'h00);
  endtask

  // Core reset one or more cycles after the last transfer of a job: every job done at the ports before
  // the reset was asserted is counted, and ue_done is set
  logic [31:0] done_before_trial;

  task automatic done_then_reset(input int expect_more, input string what);
    logic [31:0] count_start;
    logic [31:0] count_end;
    logic [31:0] data;
    logic error;
    int waited;

    waited = 0;
    while (rst_core_n && !failed) begin
      @(negedge clk_core);
      waited++;
      if (waited > 50000) begin
        fail($sformatf("%s: the job that triggers the reset did not finish", what));
        return;
      end
    end
    repeat (5) @(negedge clk_core);
    release_core_reset();
    wait_core_ready();
    while (flush_owed && !failed) begin
      @(negedge clk_core);
    end
    @(negedge clk_apb);
    apb_idle(12);
    apb_read(ADDR_DONE_COUNT, count_end, error);
    apb_read(ADDR_IRQ_STATUS, data, error);
    count_start = done_before_trial;
    if (16'(count_end[15:0] - count_start[15:0]) != 16'(expect_more)) begin
      fail($sformatf("%s: DONE_COUNT went from %0d to %0d, expected %0d more", what, count_start[15:0], count_end[15:0],
                     expect_more));
    end
    if (!data[CAUSE_UE_DONE]) begin
      fail($sformatf("%s: IRQ_STATUS %h without ue_done", what, data));
    end
    $display("bench: %s: DONE_COUNT %0d to %0d, IRQ_STATUS %h", what, count_start[15:0], count_end[15:0], data);
  endtask

  task automatic start_trial(input int job, input int delay);
    logic error;
    apb_read(ADDR_DONE_COUNT, done_before_trial, error);
    write_ok(ADDR_IRQ_STATUS, 32'h1F);
    irq_clear_time = $realtime;
    reset_on_settle_delay = delay;
    reset_on_settle_job = job;
  endtask

  task automatic test_reset_done();
    int data_ue;
    int polar_ue;
    int ack_ue;
    int job;
    int first;

    // the case: data-only UEs 0 to 3, a polar CSI part 1 UE 4 and a HARQ-ACK UE 5
    require(ue_total == 6, "six UEs");
    require(ue_uci_count[0] == 0 && ue_ldpc_count[0] > 0, "a data-only UE 0");
    require(ue_uci_count[4] > 0 && ue_polar_bits[4] > 0, "a polar UE 4");
    require(ue_uci_count[5] > 0 && ue_ldpc_count[5] > 0, "a UE 5 with records and data");
    if (failed) begin
      return;
    end
    data_ue = 0;
    polar_ue = 4;
    ack_ue = 5;
    write_ok(ADDR_IRQ_ENABLE, 32'h1F);

    // data last: the reset one, two or three cycles after the tlast beat was accepted
    for (int trial = 0; trial < 6 && !failed; trial++) begin
      start_trial(job_count, trial < 4 ? 1 : trial - 2);
      push_case_ue(data_ue);
      done_then_reset(1, $sformatf("data-only UE, reset %0d cycle(s) after its tlast beat", trial < 4 ? 1 : trial - 2));
    end

    // record last: the result port waits until the data has gone
    for (int trial = 0; trial < 3 && !failed; trial++) begin
      uci_ready_pct = 0;
      job = job_count;
      start_trial(job, 1 + trial);
      push_case_ue(ack_ue);
      while (!(job_ldpc_left[job] == 0 && job_responses_left[job] == 0) && !failed) begin
        @(negedge clk_core);
      end
      repeat (300) @(negedge clk_core);
      require(job_state[job] == JOB_OPEN && job_uci_left[job] > 0, "a record still waiting after the data");
      uci_ready_pct = 100;
      done_then_reset(1, $sformatf("UE whose last record word comes after its data, reset %0d cycle(s) after it",
                                   1 + trial));
    end

    // queue order: four data-only UEs finish behind the polar UE's record, and all five end with its
    // last word
    hold_requests = 1'b1;
    first = job_count;
    start_trial(first, 1);
    push_case_ue(polar_ue);
    for (int k = 0; k < 4; k++) begin
      push_case_ue(data_ue);
    end
    hold_requests = 1'b0;
    while (job_state[first] == JOB_OPEN && !failed) begin
      @(negedge clk_core);
    end
    for (int k = 1; k <= 4; k++) begin
      require(job_state[first + k] == JOB_COMPLETE && job_done_time[first + k] < job_done_time[first],
              "data-only UEs that finish before the polar record");
    end
    done_then_reset(5, "four data-only UEs finished behind a polar record, reset 1 cycle after its last word");

    push_case_ue(ack_ue);
    final_checks(5'h1F);
  endtask

  // Main sequence
  initial begin
    longint limit;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    case_name = test_name;
    if (test_name == "apb_regs") begin
      case_name = "errors";
    end
    if (test_name == "reset_short") begin
      case_name = "reset_core";
    end
    void'($value$plusargs("case=%s", case_name));
    limit = 0;
    if ($value$plusargs("watchdog=%d", limit)) begin
      watchdog_cycles = limit;
    end
    random_iq = xorshift(32'(seed) ^ 32'h6781_2345);
    iq_sent[0] = '0;
    iq_sent[1] = '0;
    #1;
    $display("bench: test %s, case %s, seed %0d, clk_core %0.4f ns", test_name, case_name, seed, core_period_ns);

    load_case(case_name);
    if (!failed) begin
      reset_all();
      wait_core_ready();
    end
    if (!failed) begin
      case (test_name)
        "workload": test_workload();
        "rm_sizes": test_rm_sizes();
        "polar_sizes": test_polar_sizes();
        "part2_rank": test_part2_rank();
        "errors": test_errors();
        "backpressure": test_backpressure();
        "reset_core": test_reset_core();
        "reset_short": test_reset_short();
        "reset_apb": test_reset_apb();
        "reset_done": test_reset_done();
        "reset_iq": test_reset_iq();
        "apb_regs": test_apb_regs();
        "standard_codes": test_standard_codes();
        default: fail({"unknown test ", test_name});
      endcase
    end
    if (!failed) begin
      $display("bench: %0d descriptors complete, %0d PUSHes rejected, %0d IQ words checked, %0d core cycles",
               jobs_complete, pushes_rejected, iq_words, core_cycle);
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
