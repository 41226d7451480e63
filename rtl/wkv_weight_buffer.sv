// Weight-stream ingress and the weight buffer in four 64x256 banks. Parameter
// beats are written to the parameter memory of the layer's half, one 64-bit word
// a cycle. Weight beats are paired, the low and high halves of two consecutive
// beats making one word in each array half's bank pair, and successive pairs
// alternate between the two banks of a pair. The stream is checked against the
// layer length and resynchronized on wgt_tlast.
module wkv_weight_buffer #(
  parameter int TAIL_BEATS = 5
) (
  input  logic         clk_lo,
  input  logic         clk_hi,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         memory_hold,
  input  logic [255:0] wgt_tdata,
  input  logic         wgt_tvalid,
  input  logic         wgt_tlast,
  output logic         wgt_tready,
  output logic         beat_ready,
  input  logic         beat_take,
  output logic [255:0] beat_data,
  output logic [1:0]   param_wr_en,
  output logic [6:0]   param_wr_addr,
  output logic [63:0]  param_wr_data,
  output logic         layer_done,
  output logic         err_tlast_early,
  output logic         err_tlast_late
);

  localparam logic [13:0] PARAM_BEATS = 14'd20;
  localparam logic [13:0] FINAL_INDEX = 14'd12307;

  // The fill cap covers the last 256 weight beats and the two before them,
  // because wgt_tready is decided before the index of the beat it admits is known.
  localparam logic [13:0] TAIL_INDEX = FINAL_INDEX - 14'd256 - 14'd1;
  localparam logic [8:0] CAPACITY = 9'd256;

  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] DROP = 2'd1;
  localparam logic [1:0] FILL = 2'd2;

  // Ingress register
  // The register takes the port only while wgt_tready is high and otherwise
  // keeps a beat that is still being used.
  logic         in_valid;
  logic         in_last;
  logic [127:0] in_lo;
  logic [127:0] in_hi;
  logic         in_consumed;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else if (wgt_tready) begin
      in_valid <= wgt_tvalid;
    end else begin
      in_valid <= in_valid & !in_consumed;
    end
  end

  always_ff @(posedge clk_lo) begin
    if (wgt_tready) begin
      in_last <= wgt_tlast;
      in_lo <= wgt_tdata[127:0];
    end
  end

  always_ff @(posedge clk_hi) begin
    if (wgt_tready) begin
      in_hi <= wgt_tdata[255:128];
    end
  end

  // Layer position
  logic [1:0]  phase;
  logic [13:0] index;
  logic [1:0]  param_word;
  logic        param_half;
  logic        room;
  logic        index_param;
  logic        index_final;

  assign index_param = index < PARAM_BEATS;
  assign index_final = index == FINAL_INDEX;

  // Beat classification
  logic param_beat;
  logic weight_beat;
  logic fill_param;
  logic fill_weight;
  logic drop_beat;
  logic param_step;
  logic param_beat_end;
  logic beat_in;
  logic layer_end;
  logic early;
  logic late;

  assign param_beat = (phase == NORMAL) & in_valid & index_param;
  assign weight_beat = (phase == NORMAL) & in_valid & !index_param;
  assign fill_param = (phase == FILL) & index_param;
  assign fill_weight = (phase == FILL) & !index_param & room;
  assign drop_beat = (phase == DROP) & in_valid;

  assign param_step = param_beat | fill_param;
  assign param_beat_end = param_step & (param_word == 2'd3);
  assign beat_in = weight_beat | fill_weight;
  assign layer_end = beat_in & index_final;
  assign early = (param_beat & (param_word == 2'd3) & in_last) | (weight_beat & in_last & !index_final);
  assign late = weight_beat & index_final & !in_last;
  assign in_consumed = (param_beat & (param_word == 2'd3)) | weight_beat | drop_beat;

  // Next position
  logic [1:0]  phase_next;
  logic [13:0] index_next;

  always_comb begin
    phase_next = phase;
    if (early) begin
      phase_next = FILL;
    end else if (late) begin
      phase_next = DROP;
    end else if (layer_end | (drop_beat & in_last)) begin
      phase_next = NORMAL;
    end
  end

  always_comb begin
    index_next = index;
    if (layer_end) begin
      index_next = 14'd0;
    end else if (param_beat_end | beat_in) begin
      index_next = index + 14'd1;
    end
  end

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      phase <= NORMAL;
      index <= 14'd0;
      param_word <= 2'd0;
      param_half <= 1'b0;
    end else begin
      phase <= phase_next;
      index <= index_next;
      if (param_step) begin
        param_word <= param_word + 2'd1;
      end
      if (layer_end) begin
        param_half <= !param_half;
      end
    end
  end

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      layer_done <= 1'b0;
      err_tlast_early <= 1'b0;
      err_tlast_late <= 1'b0;
    end else begin
      layer_done <= layer_end;
      err_tlast_early <= early;
      err_tlast_late <= late;
    end
  end

  // Parameter writes
  // Word 4b + j of the half holds bits 64j + 63 to 64j of parameter beat b.
  // Missing parameters after an early wgt_tlast are written as zero.
  logic [63:0] param_word_data;

  always_comb begin
    case (param_word)
      2'd0: param_word_data = in_lo[63:0];
      2'd1: param_word_data = in_lo[127:64];
      2'd2: param_word_data = in_hi[63:0];
      default: param_word_data = in_hi[127:64];
    endcase
  end

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      param_wr_en <= 2'b00;
    end else if (param_step) begin
      param_wr_en <= param_half ? 2'b10 : 2'b01;
    end else begin
      param_wr_en <= 2'b00;
    end
  end

  always_ff @(posedge clk_lo) begin
    if (param_step) begin
      param_wr_addr <= {index[4:0], param_word};
      param_wr_data <= fill_param ? 64'd0 : param_word_data;
    end
  end

  // Write registers
  // Each bank has a write register holding one pair, the earlier beat in the
  // low 128 bits. A read of the bank goes first, and the pair then waits one
  // cycle. It never waits longer, because a bank is read at most once in four
  // cycles and its next pair needs three cycles to arrive.
  logic [1:0]   slot;
  logic [511:0] pair_lo;
  logic [511:0] pair_hi;
  logic [1:0]   pair_full;
  logic [1:0]   pair_write;
  logic [1:0]   pair_want;
  logic [5:0]   write_addr [2];
  logic [1:0]   read_hit;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      slot <= 2'd0;
    end else if (beat_in) begin
      slot <= slot + 2'd1;
    end
  end

  // Half-beat slots, one constant select each. A variable part-select into
  // an array element is read differently by Yosys.
  for (genvar position = 0; position < 4; position++) begin : slots
    always_ff @(posedge clk_lo) begin
      if (beat_in & (slot == 2'(position))) begin
        pair_lo[128 * position +: 128] <= fill_weight ? 128'd0 : in_lo;
      end
    end

    always_ff @(posedge clk_hi) begin
      if (beat_in & (slot == 2'(position))) begin
        pair_hi[128 * position +: 128] <= fill_weight ? 128'd0 : in_hi;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : pairs
    assign pair_want[bank] = pair_full[bank] | (beat_in & (slot == {1'(bank), 1'b1}));
    assign pair_write[bank] = pair_want[bank] & !read_hit[bank];

    always_ff @(posedge clk_lo) begin
      if (rst) begin
        pair_full[bank] <= 1'b0;
        write_addr[bank] <= 6'd0;
      end else begin
        pair_full[bank] <= pair_want[bank] & !pair_write[bank];
        if (pair_write[bank]) begin
          write_addr[bank] <= write_addr[bank] + 6'd1;
        end
      end
    end
  end

  // Read order
  // Words are read in the order they were written, which alternates banks.
  // A word is readable once its write has been presented to the bank.
  logic       beat_odd;
  logic [6:0] read_word;
  logic [7:0] words_stored;
  logic       read_now;
  logic       write_now;

  assign read_now = beat_take & !beat_odd;
  assign read_hit[0] = read_now & !read_word[0];
  assign read_hit[1] = read_now & read_word[0];
  assign beat_ready = beat_odd | (words_stored != 8'd0) | write_now;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      beat_odd <= 1'b0;
      read_word <= 7'd0;
      words_stored <= 8'd0;
    end else begin
      if (beat_take) begin
        beat_odd <= !beat_odd;
      end
      if (read_now) begin
        read_word <= read_word + 7'd1;
      end
      words_stored <= words_stored + 8'(write_now) - 8'(read_now);
    end
  end

  // Bank controls, one copy per half
  logic [1:0] bank_ce_next;
  logic [5:0] bank_addr_next [2];
  logic [1:0] bank_ce_lo;
  logic [1:0] bank_we_lo;
  logic [5:0] bank_addr_lo [2];
  logic [1:0] bank_ce_hi;
  logic [1:0] bank_we_hi;
  logic [5:0] bank_addr_hi [2];

  for (genvar bank = 0; bank < 2; bank++) begin : controls
    assign bank_ce_next[bank] = read_hit[bank] | pair_write[bank];
    assign bank_addr_next[bank] = read_hit[bank] ? read_word[6:1] : write_addr[bank];

    always_ff @(posedge clk_lo) begin
      if (rst) begin
        bank_ce_lo[bank] <= 1'b0;
        bank_we_lo[bank] <= 1'b0;
      end else begin
        bank_ce_lo[bank] <= bank_ce_next[bank];
        bank_we_lo[bank] <= pair_write[bank];
      end
    end

    always_ff @(posedge clk_lo) begin
      if (bank_ce_next[bank]) begin
        bank_addr_lo[bank] <= bank_addr_next[bank];
      end
    end

    always_ff @(posedge clk_hi) begin
      if (rst) begin
        bank_ce_hi[bank] <= 1'b0;
        bank_we_hi[bank] <= 1'b0;
      end else begin
        bank_ce_hi[bank] <= bank_ce_next[bank];
        bank_we_hi[bank] <= pair_write[bank];
      end
    end

    always_ff @(posedge clk_hi) begin
      if (bank_ce_next[bank]) begin
        bank_addr_hi[bank] <= bank_addr_next[bank];
      end
    end
  end

  assign write_now = |bank_we_lo;

  // Banks
  logic [255:0] bank_rdata_lo [2];
  logic [255:0] bank_rdata_hi [2];

  for (genvar bank = 0; bank < 2; bank++) begin : banks
    wkv_mem_64x256 u_bank_lo (
      .clk     (clk_lo),
      .hold    (memory_hold),
      .ce      (bank_ce_lo[bank]),
      .we      (bank_we_lo[bank]),
      .addr    (bank_addr_lo[bank]),
      .wdata   (pair_lo[256 * bank +: 256]),
      .rdata   (bank_rdata_lo[bank])
    );

    wkv_mem_64x256 u_bank_hi (
      .clk     (clk_hi),
      .hold    (memory_hold),
      .ce      (bank_ce_hi[bank]),
      .we      (bank_we_hi[bank]),
      .addr    (bank_addr_hi[bank]),
      .wdata   (pair_hi[256 * bank +: 256]),
      .rdata   (bank_rdata_hi[bank])
    );
  end

  // Read registers
  // A bank's output is valid only in the cycle after its read, so the whole
  // word is registered there and both beats are taken from the register.
  logic read_issue;
  logic read_issue_bank;
  logic read_load_lo;
  logic read_bank_lo;
  logic read_load_hi;
  logic read_bank_hi;
  logic [255:0] read_lo;
  logic [255:0] read_hi;

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      read_issue <= 1'b0;
      read_load_lo <= 1'b0;
    end else begin
      read_issue <= read_now;
      read_load_lo <= read_issue;
    end
  end

  always_ff @(posedge clk_hi) begin
    if (rst) begin
      read_load_hi <= 1'b0;
    end else begin
      read_load_hi <= read_issue;
    end
  end

  always_ff @(posedge clk_lo) begin
    read_issue_bank <= read_word[0];
    read_bank_lo <= read_issue_bank;
  end

  always_ff @(posedge clk_hi) begin
    read_bank_hi <= read_issue_bank;
  end

  // Each read register loads in one cycle of two and sits on a gate opened
  // by its load flag.
  logic read_lo_clk;
  logic read_hi_clk;

  wkv_clock_gate u_read_lo_gate (
    .clk         (clk_lo),
    .enable      (read_load_lo),
    .test_enable (scan_en),
    .gated_clk   (read_lo_clk)
  );

  wkv_clock_gate u_read_hi_gate (
    .clk         (clk_hi),
    .enable      (read_load_hi),
    .test_enable (scan_en),
    .gated_clk   (read_hi_clk)
  );

  always_ff @(posedge read_lo_clk) begin
    read_lo <= read_bank_lo ? bank_rdata_lo[1] : bank_rdata_lo[0];
  end

  always_ff @(posedge read_hi_clk) begin
    read_hi <= read_bank_hi ? bank_rdata_hi[1] : bank_rdata_hi[0];
  end

  // Beat select
  // The beat taken in cycle D is presented in cycle D + 3.
  logic odd_1;
  logic odd_2;
  logic odd_lo;
  logic odd_hi;

  always_ff @(posedge clk_lo) begin
    odd_1 <= beat_odd;
    odd_2 <= odd_1;
    odd_lo <= odd_2;
  end

  always_ff @(posedge clk_hi) begin
    odd_hi <= odd_2;
  end

  assign beat_data[127:0] = odd_lo ? read_lo[255:128] : read_lo[127:0];
  assign beat_data[255:128] = odd_hi ? read_hi[255:128] : read_hi[127:0];

  // Flow control
  // A beat is counted from the ingress register until it is taken. The
  // acceptance in the next cycle is granted only if it fits after this
  // cycle's acceptance, and a beat taken now that turns out to be a parameter
  // beat blocks the port for the three cycles of its writes. Both look at the
  // port's wgt_tvalid, so that wgt_tready never falls without a transfer
  // while the engine waits for a beat. wgt_tvalid only selects between terms
  // computed from registers, two gates ahead of the wgt_tready register.
  logic [8:0] held;
  logic [8:0] held_now;
  logic [8:0] beat_limit;
  logic       tail_region;
  logic       taken;
  logic       room_next;
  logic       in_keeps;
  logic       param_next;

  assign taken = wgt_tready & wgt_tvalid;
  assign held_now = held + 9'(beat_in);
  assign beat_limit = tail_region ? 9'(TAIL_BEATS) : CAPACITY;
  assign room_next = taken ? (held_now + 9'd1 < beat_limit) : (held_now < beat_limit);

  // A kept beat blocks the port unless it is a parameter beat writing its
  // last word next cycle.
  assign in_keeps = in_valid & !in_consumed & !(param_beat & (param_word == 2'd2));
  assign param_next = taken & (phase_next == NORMAL) & (index_next < PARAM_BEATS);

  always_ff @(posedge clk_lo) begin
    if (rst) begin
      held <= 9'd0;
      tail_region <= 1'b0;
      room <= 1'b0;
      wgt_tready <= 1'b0;
    end else begin
      held <= held + 9'(beat_in) - 9'(beat_take);
      tail_region <= index_next >= TAIL_INDEX;
      room <= room_next;
      wgt_tready <= room_next & (phase_next != FILL) & !in_keeps & !param_next;
    end
  end

endmodule
