module mrc_defect_scan (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire        capture,
  input  wire [2:0]  stage_valid,
  input  wire [7:0]  live,
  input  wire [63:0] sample_word,
  input  wire [10:0] ta_thr,
  input  wire [11:0] drop_thr,
  input  wire [3:0]  guard,
  output reg  [63:0] word_out,
  output reg  [7:0]  ta_flags,
  output reg  [7:0]  dropout_flags
);

  // stage_valid[k] marks a step at position k+2, counted in cycles after the step
  wire capture_enable = capture & read_enable;
  wire enable_2 = stage_valid[0] & read_enable;
  wire enable_3 = stage_valid[1] & read_enable;
  wire enable_4 = stage_valid[2] & read_enable;

  wire gclk_capture;
  wire gclk_2;
  wire gclk_3;
  wire gclk_4;

  mrc_clock_gate u_gate_capture (
    .clk     (clk),
    .enable  (capture_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_capture)
  );

  mrc_clock_gate u_gate_2 (
    .clk     (clk),
    .enable  (enable_2),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_2)
  );

  mrc_clock_gate u_gate_3 (
    .clk     (clk),
    .enable  (enable_3),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_3)
  );

  mrc_clock_gate u_gate_4 (
    .clk     (clk),
    .enable  (enable_4),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_4)
  );

  // sample capture, the cycle after the read
  reg [63:0] current;

  always @(posedge gclk_capture)
    if (rst | clear)
      current <= 64'd0;
    else if (capture_enable)
      current <= sample_word;

  // lane deltas against the word two steps back, summed within groups of four
  reg  [63:0] previous;
  reg  [63:0] oldest;
  reg  [63:0] word_3;
  reg  [87:0] base_part;
  reg  [87:0] envelope_part;
  wire [87:0] base_part_next;
  wire [87:0] envelope_part_next;

  genvar i;
  generate
    for (i = 0; i < 8; i = i + 1) begin : lane_delta
      wire [7:0]  entering = current[8*i+7:8*i];
      wire [7:0]  leaving  = oldest[8*i+7:8*i];
      wire [7:0]  entering_magnitude = entering[7] ? -entering : entering;
      wire [7:0]  leaving_magnitude  = leaving[7] ? -leaving : leaving;
      wire [10:0] base_delta = {{3{entering[7]}}, entering} - {{3{leaving[7]}}, leaving};
      wire [10:0] envelope_delta = {3'd0, entering_magnitude} - {3'd0, leaving_magnitude};
    end

    for (i = 0; i < 2; i = i + 1) begin : group_sum
      wire [10:0] base_low      = lane_delta[4*i].base_delta + lane_delta[4*i+1].base_delta;
      wire [10:0] base_high     = lane_delta[4*i+2].base_delta + lane_delta[4*i+3].base_delta;
      wire [10:0] envelope_low  = lane_delta[4*i].envelope_delta + lane_delta[4*i+1].envelope_delta;
      wire [10:0] envelope_high = lane_delta[4*i+2].envelope_delta + lane_delta[4*i+3].envelope_delta;

      assign base_part_next[44*i+10:44*i]    = lane_delta[4*i].base_delta;
      assign base_part_next[44*i+21:44*i+11] = base_low;
      assign base_part_next[44*i+32:44*i+22] = base_low + lane_delta[4*i+2].base_delta;
      assign base_part_next[44*i+43:44*i+33] = base_low + base_high;

      assign envelope_part_next[44*i+10:44*i]    = lane_delta[4*i].envelope_delta;
      assign envelope_part_next[44*i+21:44*i+11] = envelope_low;
      assign envelope_part_next[44*i+32:44*i+22] = envelope_low + lane_delta[4*i+2].envelope_delta;
      assign envelope_part_next[44*i+43:44*i+33] = envelope_low + envelope_high;
    end
  endgenerate

  always @(posedge gclk_2)
    if (rst | clear) begin
      previous      <= 64'd0;
      oldest        <= 64'd0;
      word_3        <= 64'd0;
      base_part     <= 88'd0;
      envelope_part <= 88'd0;
    end else if (enable_2) begin
      previous      <= current;
      oldest        <= previous;
      word_3        <= oldest;
      base_part     <= base_part_next;
      envelope_part <= envelope_part_next;
    end

  // moving sums and raw flags; the sums are kept modulo 2^12, which holds the
  // baseline exactly as a signed value and the envelope as an unsigned one
  reg  [11:0] base_sum;
  reg  [11:0] envelope_sum;
  reg  [63:0] word_4;
  reg  [7:0]  ta_raw;
  reg  [7:0]  dropout_raw;
  wire [95:0] base_total;
  wire [95:0] envelope_total;
  wire [7:0]  ta_raw_next;
  wire [7:0]  dropout_raw_next;

  wire signed [12:0] ta_high = {2'd0, ta_thr};
  wire signed [12:0] ta_low  = -ta_high;

  wire [11:0] base_high_offset     = base_sum + {base_part[43], base_part[43:33]};
  wire [11:0] envelope_high_offset = envelope_sum + {envelope_part[43], envelope_part[43:33]};

  generate
    for (i = 0; i < 8; i = i + 1) begin : lane_flag
      wire [11:0] base_lane     = {base_part[11*i+10], base_part[11*i+10:11*i]};
      wire [11:0] envelope_lane = {envelope_part[11*i+10], envelope_part[11*i+10:11*i]};
      wire [11:0] base_offset     = i < 4 ? base_sum : base_high_offset;
      wire [11:0] envelope_offset = i < 4 ? envelope_sum : envelope_high_offset;

      assign base_total[12*i+11:12*i]     = base_offset + base_lane;
      assign envelope_total[12*i+11:12*i] = envelope_offset + envelope_lane;

      wire signed [12:0] baseline = {base_total[12*i+11], base_total[12*i+11:12*i]};

      assign ta_raw_next[i]      = live[i] & ((baseline > ta_high) | (baseline < ta_low));
      assign dropout_raw_next[i] = live[i] & (envelope_total[12*i+11:12*i] < drop_thr);
    end
  endgenerate

  always @(posedge gclk_3)
    if (rst | clear) begin
      base_sum     <= 12'd0;
      envelope_sum <= 12'd0;
      word_4       <= 64'd0;
      ta_raw       <= 8'd0;
      dropout_raw  <= 8'd0;
    end else if (enable_3) begin
      base_sum     <= base_total[95:84];
      envelope_sum <= envelope_total[95:84];
      word_4       <= word_3;
      ta_raw       <= ta_raw_next;
      dropout_raw  <= dropout_raw_next;
    end

  // guard widening over two words each side; the history holds the raw flags of the
  // three words before, newest at the top, and lanes 1 to 7 of the word before those
  reg  [30:0] ta_history;
  reg  [30:0] dropout_history;
  wire [7:0]  ta_guarded;
  wire [7:0]  dropout_guarded;

  mrc_pass_guard u_ta_guard (
    .raw   ({ta_raw[6:0], ta_history}),
    .guard (guard),
    .flags (ta_guarded)
  );

  mrc_pass_guard u_dropout_guard (
    .raw   ({dropout_raw[6:0], dropout_history}),
    .guard (guard),
    .flags (dropout_guarded)
  );

  always @(posedge gclk_4)
    if (rst | clear) begin
      ta_history      <= 31'd0;
      dropout_history <= 31'd0;
      word_out        <= 64'd0;
      ta_flags        <= 8'd0;
      dropout_flags   <= 8'd0;
    end else if (enable_4) begin
      ta_history      <= {ta_raw, ta_history[30:15], ta_history[14:8]};
      dropout_history <= {dropout_raw, dropout_history[30:15], dropout_history[14:8]};
      word_out        <= word_4;
      ta_flags        <= ta_guarded;
      dropout_flags   <= dropout_guarded;
    end

endmodule
