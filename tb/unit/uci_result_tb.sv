// Unit testbench of uci_result

`timescale 1ns/1ps

module uci_result_tb;

  localparam realtime HALF = 0.625;

  logic        clk = 1'b0;
  logic        rst = 1'b1;

  logic        rec_valid = 1'b0;
  logic        rec_ready;
  logic [1:0]  rec_kind = '0;
  logic [7:0]  rec_ue = '0;
  logic        rec_err = 1'b0;
  logic        rec_ri_want = 1'b0;
  logic [10:0] rec_ri_offset = '0;
  logic [1:0]  rec_ri_width = '0;
  logic        rec_csi1_odd = 1'b0;

  logic        res_job_valid = 1'b0;
  logic        res_job_ready;
  logic [7:0]  res_job_ue = '0;
  logic [1:0]  res_job_part = '0;
  logic        res_job_seg = 1'b0;
  logic        res_job_nseg = 1'b0;
  logic [10:0] res_job_b = '0;
  logic        res_job_has_crc = 1'b0;
  logic        res_job_err = 1'b0;
  logic        res_job_polar = 1'b0;

  logic        polar_out_valid = 1'b0;
  logic        polar_out_ready;
  logic [31:0] polar_out_data = '0;
  logic        polar_out_last = 1'b0;
  logic        polar_out_crc_ok = 1'b0;
  logic        rm_out_valid = 1'b0;
  logic        rm_out_ready;
  logic [31:0] rm_out_data = '0;
  logic        rm_out_last = 1'b0;
  logic        rm_out_crc_ok = 1'b0;

  logic        uci_valid;
  logic        uci_ready = 1'b0;
  logic [31:0] uci_data;
  logic        uci_last;

  logic        ri_valid;
  logic [2:0]  ri_value;
  logic        csi1_ok;
  logic        ev_ue_done;
  logic        ev_crc_fail;

  int          errors = 0;
  int          seed = 1;

  always #(HALF) clk = ~clk;

  uci_result dut (
    .clk              (clk),
    .rst              (rst),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_kind         (rec_kind),
    .rec_ue           (rec_ue),
    .rec_err          (rec_err),
    .rec_ri_want      (rec_ri_want),
    .rec_ri_offset    (rec_ri_offset),
    .rec_ri_width     (rec_ri_width),
    .rec_csi1_odd     (rec_csi1_odd),
    .res_job_valid    (res_job_valid),
    .res_job_ready    (res_job_ready),
    .res_job_ue       (res_job_ue),
    .res_job_part     (res_job_part),
    .res_job_seg      (res_job_seg),
    .res_job_nseg     (res_job_nseg),
    .res_job_b        (res_job_b),
    .res_job_has_crc  (res_job_has_crc),
    .res_job_err      (res_job_err),
    .res_job_polar    (res_job_polar),
    .polar_out_valid  (polar_out_valid),
    .polar_out_ready  (polar_out_ready),
    .polar_out_data   (polar_out_data),
    .polar_out_last   (polar_out_last),
    .polar_out_crc_ok (polar_out_crc_ok),
    .rm_out_valid     (rm_out_valid),
    .rm_out_ready     (rm_out_ready),
    .rm_out_data      (rm_out_data),
    .rm_out_last      (rm_out_last),
    .rm_out_crc_ok    (rm_out_crc_ok),
    .uci_valid        (uci_valid),
    .uci_ready        (uci_ready),
    .uci_data         (uci_data),
    .uci_last         (uci_last),
    .ri_valid         (ri_valid),
    .ri_value         (ri_value),
    .csi1_ok          (csi1_ok),
    .ev_ue_done       (ev_ue_done),
    .ev_crc_fail      (ev_crc_fail)
  );

  task automatic fail(input string what);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  // Stimulus and expected results
  typedef struct {
    logic [1:0]  kind;
    logic [7:0]  ue;
    logic        err;
    logic        want;
    logic [10:0] offset;
    logic [1:0]  width;
    logic        odd;
  } entry_t;

  typedef struct {
    logic [7:0]  ue;
    logic [1:0]  part;
    logic        seg;
    logic        nseg;
    logic [10:0] b;
    logic        has_crc;
    logic        err;
    logic        polar;
  } job_t;

  entry_t      entries [$];
  job_t        jobs [$];
  logic [33:0] polar_words [$];
  logic [33:0] rm_words [$];
  logic [32:0] expect_words [$];
  int          done_at [$];
  logic [3:0]  expect_ri [$];
  int          expect_crc_fail = 0;
  int          total_words = 0;
  int          ri_checked = 0;

  int          entry_gap = 30;
  int          decoder_gap = 30;
  int          ready_percent = 70;

  // Words of one decoded segment, bit i of the payload in word i/32
  task automatic add_decoded(input logic [7:0] ue, input logic [1:0] part, input logic seg,
                             input logic nseg, input int b, input logic polar, input logic crc_ok,
                             input logic rec_error, input logic job_error, input logic payload [],
                             input int first, input entry_t ri);
    entry_t      entry;
    job_t        job;
    logic [31:0] word;
    logic        passed;
    int          count;
    entry = ri;
    entry.kind = 2'd0;
    entry.ue = ue;
    entry.err = rec_error;
    entries.push_back(entry);
    job.ue = ue;
    job.part = part;
    job.seg = seg;
    job.nseg = nseg;
    job.b = 11'(b);
    job.has_crc = polar;
    job.err = job_error;
    job.polar = polar;
    jobs.push_back(job);
    passed = !polar || crc_ok;
    if (!passed) begin
      expect_crc_fail++;
    end
    expect_words.push_back({1'b0, 5'd0, 11'(b), 1'b0, rec_error | job_error, polar, passed, nseg,
                            seg, part, ue});
    count = (b + 31) / 32;
    for (int w = 0; w < count; w++) begin
      word = '0;
      for (int i = 0; i < 32; i++) begin
        if (32 * w + i < b) begin
          word[i] = payload[first + 32 * w + i];
        end
      end
      expect_words.push_back({w == count - 1, word});
      if (polar) begin
        polar_words.push_back({crc_ok, w == count - 1, word});
      end else begin
        rm_words.push_back({crc_ok | 1'($urandom_range(0, 1)), w == count - 1, word});
      end
    end
    total_words += 1 + count;
  endtask

  task automatic add_stub(input logic [1:0] kind, input logic [7:0] ue, input logic error);
    entry_t entry;
    entry = '{kind: kind, ue: ue, err: error, want: 1'($urandom), offset: 11'($urandom),
              width: 2'($urandom), odd: 1'($urandom)};
    entries.push_back(entry);
    if (kind == 2'd1) begin
      expect_words.push_back({1'b1, 16'd0, 1'b0, 1'b1, 4'b0000, 2'd3, ue});
    end else if (kind == 2'd2) begin
      expect_words.push_back({1'b1, 16'd0, 1'b0, error, 4'b1000, 2'd2, ue});
    end
    total_words++;
  endtask

  task automatic add_end(input logic [7:0] ue);
    entry_t entry;
    entry = '{kind: 2'd3, ue: ue, err: 1'b0, want: 1'($urandom), offset: 11'($urandom),
              width: 2'($urandom), odd: 1'($urandom)};
    entries.push_back(entry);
    done_at.push_back(total_words);
  endtask

  // One part: O bits, split over C segments with the filler in front of segment 0
  task automatic add_part(input logic [7:0] ue, input logic [1:0] part, input int bits,
                          input logic two_segments, input logic [1:0] crc_fail_mask,
                          input logic error, input entry_t ri, output logic all_passed);
    logic payload [];
    int   segments;
    int   b;
    int   filler;
    logic polar;
    logic rec_error;
    logic job_error;
    polar = bits >= 12;
    segments = (polar && two_segments) ? 2 : 1;
    b = (bits + segments - 1) / segments;
    filler = b * segments - bits;
    payload = new[b * segments];
    for (int i = 0; i < b * segments; i++) begin
      payload[i] = (i < filler) ? 1'b0 : 1'($urandom);
    end
    all_passed = 1'b1;
    for (int s = 0; s < segments; s++) begin
      logic crc_ok;
      crc_ok = !crc_fail_mask[s];
      if (polar && !crc_ok) begin
        all_passed = 1'b0;
      end
      rec_error = error;
      job_error = error & 1'($urandom);
      add_decoded(ue, part, 1'(s), segments == 2, b, polar, crc_ok, rec_error, job_error, payload,
                  s * b, ri);
    end

    // RI is read over the payload without the filler
    if (part == 2'd1 && ri.want) begin
      logic [2:0] value;
      int         start;
      int         width;
      start = filler + int'(ri.offset);
      width = int'(ri.width);
      value = '0;
      for (int j = 0; j < width; j++) begin
        value = {value[1:0], payload[start + j]};
      end
      expect_ri.push_back({all_passed, value});
    end
  endtask

  task automatic add_ue(input logic [7:0] ue);
    entry_t     ri;
    int         ack_bits;
    int         csi1_bits;
    int         csi2_bits;
    logic       error;
    logic       passed;
    logic [1:0] fail_mask;
    if ($urandom_range(0, 9) == 0) begin
      add_stub(2'd1, ue, 1'b1);
      add_end(ue);
      return;
    end
    error = $urandom_range(0, 5) == 0;
    case ($urandom_range(0, 4))
      0: ack_bits = 0;
      1: ack_bits = $urandom_range(1, 2);
      2: ack_bits = $urandom_range(3, 11);
      3: ack_bits = $urandom_range(12, 400);
      default: ack_bits = $urandom_range(360, 1706);
    endcase
    case ($urandom_range(0, 4))
      0: csi1_bits = $urandom_range(1, 11);
      1: csi1_bits = $urandom_range(12, 64);
      2: csi1_bits = $urandom_range(300, 500);
      default: csi1_bits = $urandom_range(12, 1706);
    endcase
    ri.want = $urandom_range(0, 2) != 0;
    ri.width = (csi1_bits >= 3) ? 2'($urandom_range(0, 3)) : 2'($urandom_range(0, csi1_bits));
    ri.offset = 11'($urandom_range(0, csi1_bits - int'(ri.width)));
    if ($urandom_range(0, 3) == 0) begin
      ri.offset = 11'(csi1_bits - int'(ri.width));
    end
    ri.odd = csi1_bits[0];
    ri.kind = 2'd0;
    ri.ue = ue;
    ri.err = 1'b0;
    if (ack_bits > 0) begin
      add_part(ue, 2'd0, ack_bits, 1'($urandom), 2'($urandom_range(0, 5) == 0), error, ri, passed);
    end
    fail_mask = ($urandom_range(0, 4) == 0) ? 2'($urandom_range(1, 3)) : 2'd0;
    add_part(ue, 2'd1, csi1_bits, 1'($urandom), fail_mask, error, ri, passed);
    if (ri.want) begin
      if (!passed) begin
        add_stub(2'd2, ue, error);
      end else if ($urandom_range(0, 7) == 0) begin
        add_stub(2'd1, ue, 1'b1);
      end else begin
        csi2_bits = ($urandom_range(0, 3) == 0) ? 0 : $urandom_range(1, 1706);
        if (csi2_bits > 0) begin
          add_part(ue, 2'd2, csi2_bits, 1'($urandom), 2'($urandom_range(0, 5) == 0), error, ri,
                   passed);
        end
      end
    end
    add_end(ue);
  endtask

  // Record order channel
  initial begin
    @(negedge rst);
    forever begin
      @(negedge clk);
      if (!rec_valid && entries.size() > 0 && $urandom_range(0, 99) >= entry_gap) begin
        entry_t entry;
        entry = entries.pop_front();
        rec_valid     = 1'b1;
        rec_kind      = entry.kind;
        rec_ue        = entry.ue;
        rec_err       = entry.err;
        rec_ri_want   = entry.want;
        rec_ri_offset = entry.offset;
        rec_ri_width  = entry.width;
        rec_csi1_odd  = entry.odd;
      end

      // rec_ready can follow uci_ready, so sample the handshake at the edge
      @(posedge clk);
      if (rec_valid && rec_ready) begin
        #0.1;
        rec_valid = 1'b0;
      end
    end
  end

  // Job channel
  initial begin
    @(negedge rst);
    forever begin
      @(negedge clk);
      if (!res_job_valid && jobs.size() > 0 && $urandom_range(0, 99) >= entry_gap) begin
        job_t job;
        job = jobs.pop_front();
        res_job_valid   = 1'b1;
        res_job_ue      = job.ue;
        res_job_part    = job.part;
        res_job_seg     = job.seg;
        res_job_nseg    = job.nseg;
        res_job_b       = job.b;
        res_job_has_crc = job.has_crc;
        res_job_err     = job.err;
        res_job_polar   = job.polar;
      end
      if (res_job_valid && res_job_ready) begin
        @(posedge clk);
        #0.1;
        res_job_valid = 1'b0;
      end
    end
  end

  // Decoders, each offering its own records whenever it has one
  initial begin
    @(negedge rst);
    forever begin
      @(negedge clk);
      if (!polar_out_valid && polar_words.size() > 0 && $urandom_range(0, 99) >= decoder_gap) begin
        logic [33:0] word;
        word = polar_words.pop_front();
        polar_out_valid  = 1'b1;
        polar_out_crc_ok = word[33];
        polar_out_last   = word[32];
        polar_out_data   = word[31:0];
      end
      if (polar_out_valid && polar_out_ready) begin
        @(posedge clk);
        #0.1;
        polar_out_valid = 1'b0;
      end
    end
  end

  initial begin
    @(negedge rst);
    forever begin
      @(negedge clk);
      if (!rm_out_valid && rm_words.size() > 0 && $urandom_range(0, 99) >= decoder_gap) begin
        logic [33:0] word;
        word = rm_words.pop_front();
        rm_out_valid  = 1'b1;
        rm_out_crc_ok = word[33];
        rm_out_last   = word[32];
        rm_out_data   = word[31:0];
      end
      if (rm_out_valid && rm_out_ready) begin
        @(posedge clk);
        #0.1;
        rm_out_valid = 1'b0;
      end
    end
  end

  // Result port, events and RI
  int accepted = 0;
  int done_seen = 0;
  int crc_fail_seen = 0;

  always @(negedge clk) begin
    if (rst) begin
      uci_ready = 1'b0;
    end else begin
      uci_ready = $urandom_range(1, 100) <= ready_percent;
    end
  end

  // Sample the port and the events at the edge, since ev_ue_done follows uci_ready in its own cycle
  always @(posedge clk) begin
    if (uci_valid && uci_ready) begin
      logic [32:0] expected;
      if (expect_words.size() == 0) begin
        fail($sformatf("unexpected word %08h", uci_data));
      end else begin
        expected = expect_words.pop_front();
        if ({uci_last, uci_data} !== expected) begin
          fail($sformatf("word %0d: %0d %08h, expected %0d %08h", accepted, uci_last, uci_data,
                         expected[32], expected[31:0]));
        end
      end
      accepted++;
    end
    if (ev_ue_done) begin
      if (done_at.size() == 0) begin
        fail("unexpected ev_ue_done");
      end else begin
        int position;
        position = done_at.pop_front();
        if (position != accepted) begin
          fail($sformatf("ev_ue_done after %0d words, expected after %0d", accepted, position));
        end
      end
      done_seen++;
    end
    if (ev_crc_fail) begin
      crc_fail_seen++;
    end
    if (ri_valid) begin
      if (expect_ri.size() == 0) begin
        fail("unexpected ri_valid");
      end else begin
        logic [3:0] expected;
        expected = expect_ri.pop_front();
        if ({csi1_ok, ri_value} !== expected) begin
          fail($sformatf("RI %0d csi1_ok %0d, expected %0d and %0d", ri_value, csi1_ok,
                         expected[2:0], expected[3]));
        end
      end
      ri_checked++;
    end
  end

  // No output once the reset has been clocked in
  logic reset_clocked = 1'b1;

  always @(posedge clk) begin
    reset_clocked <= rst;
  end

  always @(negedge clk) begin
    if (reset_clocked && (uci_valid || ev_ue_done || ri_valid)) begin
      fail("output active during reset");
    end
  end

  task automatic wait_idle(input int limit);
    int cycles;
    cycles = 0;
    while ((expect_words.size() > 0 || done_at.size() > 0) && cycles < limit) begin
      @(posedge clk);
      cycles++;
    end
    repeat (10) @(posedge clk);
    if (expect_words.size() > 0 || done_at.size() > 0) begin
      fail($sformatf("stuck with %0d words and %0d UE ends pending", expect_words.size(),
                     done_at.size()));
    end
  endtask

  task automatic run_phase(input string name, input int ues, input int gap, input int decoder,
                           input int ready);
    int words_before;
    $display("phase %s: %0d UEs", name, ues);
    entry_gap = gap;
    decoder_gap = decoder;
    ready_percent = ready;
    words_before = accepted;
    for (int u = 0; u < ues; u++) begin
      add_ue(8'($urandom));
    end
    wait_idle(2000000);
    $display("  %0d words, %0d UEs done, %0d RI checked, %0d CRC fails", accepted - words_before,
             done_seen, ri_checked, crc_fail_seen);
  endtask

  // Watchdog
  initial begin
    #(20ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  initial begin
    if ($value$plusargs("seed=%d", seed)) begin
      $display("seed %0d", seed);
    end
    void'($urandom(seed));
    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;

    run_phase("streaming", 60, 0, 0, 100);
    run_phase("random stalls", 150, 30, 30, 70);
    run_phase("slow port", 60, 10, 0, 15);
    run_phase("slow sources", 60, 80, 80, 100);

    // Reset in mid-record, then a clean restart
    $display("phase reset");
    ready_percent = 50;
    for (int u = 0; u < 5; u++) begin
      add_ue(8'($urandom));
    end
    repeat (300) @(posedge clk);
    #0.1;
    rst = 1'b1;
    entries.delete();
    jobs.delete();
    polar_words.delete();
    rm_words.delete();
    expect_words.delete();
    done_at.delete();
    expect_ri.delete();
    total_words = 0;
    accepted = 0;
    rec_valid = 1'b0;
    res_job_valid = 1'b0;
    polar_out_valid = 1'b0;
    rm_out_valid = 1'b0;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    crc_fail_seen = 0;
    expect_crc_fail = 0;
    run_phase("after reset", 40, 20, 20, 60);

    if (crc_fail_seen != expect_crc_fail) begin
      fail($sformatf("%0d ev_crc_fail pulses, expected %0d", crc_fail_seen, expect_crc_fail));
    end
    if (expect_ri.size() != 0) begin
      fail($sformatf("%0d RI results never sent", expect_ri.size()));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
