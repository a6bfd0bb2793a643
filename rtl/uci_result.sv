// UCI result records

module uci_result (
  input  logic        clk,
  input  logic        rst,

  // Record order from re_demux
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [1:0]  rec_kind,
  input  logic [7:0]  rec_ue,
  input  logic        rec_err,
  input  logic        rec_ri_want,
  input  logic [10:0] rec_ri_offset,
  input  logic [1:0]  rec_ri_width,
  input  logic        rec_csi1_odd,

  // Job information from rate_recovery
  input  logic        res_job_valid,
  output logic        res_job_ready,
  input  logic [7:0]  res_job_ue,
  input  logic [1:0]  res_job_part,
  input  logic        res_job_seg,
  input  logic        res_job_nseg,
  input  logic [10:0] res_job_b,
  input  logic        res_job_has_crc,
  input  logic        res_job_err,
  input  logic        res_job_polar,

  // Decoder results
  input  logic        polar_out_valid,
  output logic        polar_out_ready,
  input  logic [31:0] polar_out_data,
  input  logic        polar_out_last,
  input  logic        polar_out_crc_ok,
  input  logic        rm_out_valid,
  output logic        rm_out_ready,
  input  logic [31:0] rm_out_data,
  input  logic        rm_out_last,
  input  logic        rm_out_crc_ok,

  // Result port
  output logic        uci_valid,
  input  logic        uci_ready,
  output logic [31:0] uci_data,
  output logic        uci_last,

  // Rank indicator to re_demux
  output logic        ri_valid,
  output logic [2:0]  ri_value,
  output logic        csi1_ok,

  // Events
  output logic        ev_ue_done,
  output logic        ev_crc_fail
);

  localparam logic [1:0] KIND_DECODED = 2'd0;
  localparam logic [1:0] KIND_ERROR   = 2'd1;
  localparam logic [1:0] KIND_NO_CSI2 = 2'd2;
  localparam logic [1:0] KIND_UE_END  = 2'd3;
  localparam logic [1:0] PART_CSI1    = 2'd1;

  typedef enum logic [2:0] {
    IDLE,
    JOB,
    HEAD,
    DATA,
    STUB
  } state_t;

  state_t      state;

  logic [1:0]  entry_kind;
  logic [7:0]  entry_ue;
  logic        entry_err;
  logic        ri_want;
  logic [10:0] ri_offset;
  logic [1:0]  ri_width;
  logic        csi1_odd;

  logic [7:0]  job_ue;
  logic [1:0]  job_part;
  logic        job_seg;
  logic        job_nseg;
  logic [10:0] job_b;
  logic        job_has_crc;
  logic        job_err;
  logic        job_polar;
  logic [5:0]  word_index;

  logic        sel_valid;
  logic [31:0] sel_data;
  logic        sel_last;
  logic        sel_crc_ok;
  logic        head_crc_passed;

  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        push_ready;
  logic        skid_valid;
  logic [31:0] skid_data;
  logic        skid_last;

  logic        take_entry;
  logic        drained;
  logic        take_job;
  logic        head_fire;
  logic        data_fire;
  logic        record_end;
  logic        csi1_last;

  logic [2:0][11:0] ri_position;
  logic [2:0][11:0] ri_from_b;
  logic [2:0][10:0] ri_local;
  logic [2:0]  ri_in_record;
  logic [2:0]  ri_bits;
  logic [2:0]  ri_bits_next;

  // Select the decoder of the current job
  assign sel_valid  = job_polar ? polar_out_valid : rm_out_valid;
  assign sel_data   = job_polar ? polar_out_data : rm_out_data;
  assign sel_last   = job_polar ? polar_out_last : rm_out_last;
  assign sel_crc_ok = job_polar ? polar_out_crc_ok : rm_out_crc_ok;

  // Decode the handshakes
  // A UE end entry is taken once every word before it has been accepted, in the cycle of the last
  // acceptance, and raises ue_done in the same cycle. The ends of UEs that finished at the ports
  // behind another UE's record then follow one a cycle, within the reset latency.
  assign drained         = ~skid_valid & (~uci_valid | uci_ready);
  assign rec_ready       = (state == IDLE) & ((rec_kind != KIND_UE_END) | drained);
  assign res_job_ready   = state == JOB;
  assign take_entry      = rec_valid & rec_ready;
  assign take_job        = res_job_valid & res_job_ready;
  assign head_fire       = (state == HEAD) & sel_valid & push_ready;
  assign data_fire       = (state == DATA) & sel_valid & push_ready;
  assign polar_out_ready = (state == DATA) & job_polar & push_ready;
  assign rm_out_ready    = (state == DATA) & ~job_polar & push_ready;
  assign record_end      = data_fire & sel_last;
  assign csi1_last       = (job_part == PART_CSI1) & (~job_nseg | job_seg);
  assign head_crc_passed = ~job_has_crc | sel_crc_ok;

  // Sequence the records
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_entry) begin
            case (rec_kind)
              KIND_DECODED: state <= JOB;
              KIND_ERROR, KIND_NO_CSI2: state <= STUB;
              default: state <= IDLE;
            endcase
          end
        end
        JOB: begin
          if (take_job) begin
            state <= HEAD;
          end
        end
        HEAD: begin
          if (head_fire) begin
            state <= DATA;
          end
        end
        DATA: begin
          if (record_end) begin
            state <= IDLE;
          end
        end
        STUB: begin
          if (push_ready) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the entry and the job
  always_ff @(posedge clk) begin
    if (take_entry) begin
      entry_kind <= rec_kind;
      entry_ue   <= rec_ue;
      entry_err  <= rec_err;
    end
    if (take_entry & (rec_kind == KIND_DECODED)) begin
      ri_want   <= rec_ri_want;
      ri_offset <= rec_ri_offset;
      ri_width  <= rec_ri_width;
      csi1_odd  <= rec_csi1_odd;
    end
    if (take_job) begin
      job_ue      <= res_job_ue;
      job_part    <= res_job_part;
      job_seg     <= res_job_seg;
      job_nseg    <= res_job_nseg;
      job_b       <= res_job_b;
      job_has_crc <= res_job_has_crc;
      job_err     <= res_job_err | entry_err;
      job_polar   <= res_job_polar;
    end
  end

  // Count the payload words of the record
  always_ff @(posedge clk) begin
    if (head_fire) begin
      word_index <= 6'd0;
    end else if (data_fire) begin
      word_index <= word_index + 6'd1;
    end
  end

  // Build the word to send
  always_comb begin
    push      = 1'b0;
    push_data = 32'd0;
    push_last = 1'b0;
    case (state)
      HEAD: begin
        push      = sel_valid;
        push_data = {5'd0, job_b, 1'b0, job_err, job_has_crc, head_crc_passed, job_nseg, job_seg,
                     job_part, job_ue};
      end
      DATA: begin
        push      = sel_valid;
        push_data = sel_data;
        push_last = sel_last;
      end
      STUB: begin
        push      = 1'b1;
        push_last = 1'b1;
        if (entry_kind == KIND_ERROR) begin
          push_data = {16'd0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 2'd3, entry_ue};
        end else begin
          push_data = {16'd0, 1'b0, entry_err, 1'b1, 1'b0, 1'b0, 1'b0, 2'd2, entry_ue};
        end
      end
      default: begin
      end
    endcase
  end

  // Register the output with a skid entry
  // The skid entry takes a word when the port stalls, so uci_ready reaches flops only.
  assign push_ready = ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      uci_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (~uci_valid | uci_ready) begin
      uci_valid  <= skid_valid | (push & push_ready);
      skid_valid <= 1'b0;
    end else if (push & push_ready) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (~uci_valid | uci_ready) begin
      if (skid_valid) begin
        uci_data <= skid_data;
        uci_last <= skid_last;
      end else if (push) begin
        uci_data <= push_data;
        uci_last <= push_last;
      end
    end else if (push & push_ready) begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

  // Locate the RI bits in this segment
  // The filler of a two-segment part is one zero exactly when O is odd, so RI starts one bit later.
  // Segment 1 holds the bits from B on, so a bit is in this record when its position is on the
  // record's side of B.
  always_comb begin
    for (int j = 0; j < 3; j++) begin
      ri_from_b[j] = ri_position[j] - {1'b0, job_b};
    end
  end

  always_ff @(posedge clk) begin
    if (take_job) begin
      for (int j = 0; j < 3; j++) begin
        ri_position[j] <= {1'b0, ri_offset} + 12'(j) + {11'd0, res_job_nseg & csi1_odd};
      end
    end
    if (head_fire) begin
      for (int j = 0; j < 3; j++) begin
        ri_local[j]     <= job_seg ? ri_from_b[j][10:0] : ri_position[j][10:0];
        ri_in_record[j] <= job_seg ^ ri_from_b[j][11];
      end
    end
  end

  // Pick the RI bits from the payload words
  always_comb begin
    ri_bits_next = ri_bits;
    for (int j = 0; j < 3; j++) begin
      if (data_fire & (job_part == PART_CSI1) & ri_in_record[j]
          & (ri_local[j][10:5] == word_index)) begin
        ri_bits_next[j] = sel_data[ri_local[j][4:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    ri_bits <= ri_bits_next;
    if (head_fire & (job_part == PART_CSI1)) begin
      csi1_ok <= (job_seg ? csi1_ok : 1'b1) & head_crc_passed;
    end
    if (record_end & csi1_last) begin
      case (ri_width)
        2'd0: ri_value <= 3'd0;
        2'd1: ri_value <= {2'd0, ri_bits_next[0]};
        2'd2: ri_value <= {1'b0, ri_bits_next[0], ri_bits_next[1]};
        default: ri_value <= {ri_bits_next[0], ri_bits_next[1], ri_bits_next[2]};
      endcase
    end
  end

  // Raise the events and the RI strobe
  // ue_done goes to the event count without a register, so that a UE whose last transfer was
  // accepted before a core reset reaches the count before the reset takes effect.
  assign ev_ue_done = take_entry & (rec_kind == KIND_UE_END);

  always_ff @(posedge clk) begin
    if (rst) begin
      ri_valid    <= 1'b0;
      ev_crc_fail <= 1'b0;
    end else begin
      ri_valid    <= record_end & csi1_last & ri_want;
      ev_crc_fail <= head_fire & ~head_crc_passed;
    end
  end

endmodule
