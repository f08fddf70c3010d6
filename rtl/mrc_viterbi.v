module mrc_viterbi (
  input  wire       clk,
  input  wire       rst,
  input  wire       clear,
  input  wire       scan_en,
  input  wire       advance,
  input  wire       in_valid,
  input  wire [7:0] in_z,
  input  wire [3:0] in_g,
  input  wire [3:0] in_rel,
  input  wire       in_erase,
  input  wire       in_filler,
  input  wire [5:0] h0,
  input  wire [5:0] h1,
  input  wire [5:0] h2,
  input  wire [5:0] h3,
  input  wire [5:0] h4,
  input  wire [1:0] depth_sel,
  output reg        dec_valid,
  output reg        dec_bit,
  output reg  [3:0] dec_rel,
  output reg        dec_erase,
  output reg        tent_valid,
  output reg        tent_bit
);

  genvar s;

  // survivors keep bits 4 to 30, because bits 0 to 3 always equal the state number and bit D - 1 goes straight to dec_bit
  reg         [10:0] survivor_a [0:15];
  reg          [3:0] survivor_b [0:15];
  reg          [3:0] survivor_c [0:15];
  reg          [7:0] survivor_d [0:15];
  reg         [11:0] path_metric [0:15];
  reg  signed  [7:0] lead [0:3];
  reg  signed  [7:0] trail_sum;
  reg  signed  [7:0] trail_difference;
  reg         [14:0] ideal_square [0:15];
  reg  signed [14:0] lead_product [0:3];
  reg  signed [16:0] trail_term [0:3];
  reg          [5:0] metric_offset;
  reg          [7:0] metric_one [0:15];
  reg          [7:0] metric_zero [0:15];
  reg         [74:0] history_a;
  reg         [19:0] history_b;
  reg         [19:0] history_c;
  reg         [39:0] history_d;

  reg        square_busy;
  reg  [1:0] square_index;
  reg        product_valid;
  reg        product_zero_weight;
  reg  [3:0] product_g;
  reg  [3:0] product_rel;
  reg        product_erase;
  reg        metric_valid;
  reg        metric_zero_weight;
  reg  [3:0] metric_rel;
  reg        metric_erase;
  reg  [4:0] step;
  reg        tent_pending;

  // depth groups
  wire depth_20 = (depth_sel != 2'd0);
  wire depth_24 = depth_sel[1];
  wire depth_32 = (depth_sel == 2'd3);
  wire [4:0] last_step = depth_sel[1] ? (depth_sel[0] ? 5'd31 : 5'd23) : (depth_sel[0] ? 5'd19 : 5'd15);
  wire decided = (step >= last_step);
  wire tentative = (step >= 5'd8);

  wire in_zero_weight = (in_g == 4'd0);
  wire load_input = advance & in_valid;
  wire load_product = load_input & ~in_zero_weight;
  wire load_stage = advance & product_valid;
  wire load_metric = load_stage & ~product_zero_weight;
  wire load_step = advance & metric_valid;
  wire load_20 = load_step & depth_20;
  wire load_24 = load_step & depth_24;
  wire load_32 = load_step & depth_32;
  wire load_decision = load_step & decided;
  wire load_tentative = advance & tent_pending;

  wire advance_clk;
  wire target_clk;
  wire square_clk;
  wire input_clk;
  wire product_clk;
  wire stage_clk;
  wire metric_clk;
  wire step_clk;
  wire depth_20_clk;
  wire depth_24_clk;
  wire depth_32_clk;
  wire decision_clk;
  wire tentative_clk;

  mrc_clock_gate u_gate_advance (
    .clk     (clk),
    .enable  (advance),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  // opens only on reset and clear
  mrc_clock_gate u_gate_target (
    .clk     (clk),
    .enable  (1'b0),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (target_clk)
  );

  mrc_clock_gate u_gate_square (
    .clk     (clk),
    .enable  (square_busy),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (square_clk)
  );

  mrc_clock_gate u_gate_input (
    .clk     (clk),
    .enable  (load_input),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  mrc_clock_gate u_gate_product (
    .clk     (clk),
    .enable  (load_product),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  mrc_clock_gate u_gate_stage (
    .clk     (clk),
    .enable  (load_stage),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  mrc_clock_gate u_gate_metric (
    .clk     (clk),
    .enable  (load_metric),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (metric_clk)
  );

  mrc_clock_gate u_gate_step (
    .clk     (clk),
    .enable  (load_step),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (step_clk)
  );

  mrc_clock_gate u_gate_depth_20 (
    .clk     (clk),
    .enable  (load_20),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (depth_20_clk)
  );

  mrc_clock_gate u_gate_depth_24 (
    .clk     (clk),
    .enable  (load_24),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (depth_24_clk)
  );

  mrc_clock_gate u_gate_depth_32 (
    .clk     (clk),
    .enable  (load_32),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (depth_32_clk)
  );

  mrc_clock_gate u_gate_decision (
    .clk     (clk),
    .enable  (load_decision),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (decision_clk)
  );

  mrc_clock_gate u_gate_tentative (
    .clk     (clk),
    .enable  (load_tentative),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (tentative_clk)
  );

  // stage valid bits
  always @(posedge advance_clk)
    if (rst | clear) begin
      product_valid <= 1'b0;
      metric_valid <= 1'b0;
      dec_valid <= 1'b0;
      tent_pending <= 1'b0;
      tent_valid <= 1'b0;
    end else if (advance) begin
      product_valid <= in_valid;
      metric_valid <= product_valid;
      dec_valid <= metric_valid & decided;
      tent_pending <= metric_valid & tentative;
      tent_valid <= tent_pending;
    end

  // target sums, taken at clear
  wire signed [7:0] target_0 = {{2{h0[5]}}, h0};
  wire signed [7:0] target_1 = {{2{h1[5]}}, h1};
  wire signed [7:0] target_2 = {{2{h2[5]}}, h2};
  wire signed [7:0] target_3 = {{2{h3[5]}}, h3};
  wire signed [7:0] target_4 = {{2{h4[5]}}, h4};

  always @(posedge target_clk)
    if (rst) begin
      trail_sum <= 8'sd0;
      trail_difference <= 8'sd0;
    end else if (clear) begin
      trail_sum <= target_3 + target_4;
      trail_difference <= target_3 - target_4;
    end

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_lead
      wire signed [7:0] term_1 = (s % 2 == 1) ? target_1 : -target_1;
      wire signed [7:0] term_2 = (s / 2 == 1) ? target_2 : -target_2;

      always @(posedge target_clk)
        if (rst) begin
          lead[s] <= 8'sd0;
        end else if (clear) begin
          lead[s] <= target_0 + term_1 + term_2;
        end
    end
  endgenerate

  // squares of the ideal values, four states a cycle in the four cycles after clear
  // the first sample with a nonzero weight (sample 2) needs them six advances after clear at the earliest
  always @(posedge square_clk)
    if (rst) begin
      square_busy <= 1'b0;
      square_index <= 2'd0;
    end else if (clear) begin
      square_busy <= 1'b1;
      square_index <= 2'd0;
    end else if (square_busy) begin
      square_busy <= (square_index != 2'd3);
      square_index <= square_index + 2'd1;
    end

  wire signed [8:0] lead_selected = {lead[square_index][7], lead[square_index]};
  wire signed [8:0] trail_sum_wide = {trail_sum[7], trail_sum};
  wire signed [8:0] trail_difference_wide = {trail_difference[7], trail_difference};

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_square
      wire signed [8:0] trail_term = (s == 0) ? -trail_sum_wide : (s == 1) ? trail_difference_wide : (s == 2) ? -trail_difference_wide : trail_sum_wide;
      wire signed [8:0] value = lead_selected + trail_term;
      wire signed [17:0] square = value * value;

      always @(posedge square_clk)
        if (rst) begin
          ideal_square[4 * s] <= 15'd0;
          ideal_square[4 * s + 1] <= 15'd0;
          ideal_square[4 * s + 2] <= 15'd0;
          ideal_square[4 * s + 3] <= 15'd0;
        end else if (square_busy) begin
          ideal_square[4 * s] <= ideal_square[4 * s + 1];
          ideal_square[4 * s + 1] <= ideal_square[4 * s + 2];
          ideal_square[4 * s + 2] <= ideal_square[4 * s + 3];
          ideal_square[4 * s + 3] <= square[14:0];
        end
    end
  endgenerate

  // branch metrics, first stage
  wire signed [7:0] sample = in_z;

  always @(posedge input_clk)
    if (rst | clear) begin
      product_zero_weight <= 1'b0;
      product_rel <= 4'd0;
      product_erase <= 1'b0;
    end else if (load_input) begin
      product_zero_weight <= in_zero_weight;
      product_rel <= in_rel;
      product_erase <= in_erase;
    end

  always @(posedge product_clk)
    if (rst | clear) begin
      product_g <= 4'd0;
    end else if (load_product) begin
      product_g <= in_g;
    end

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_product
      always @(posedge product_clk)
        if (rst | clear) begin
          lead_product[s] <= 15'sd0;
        end else if (load_product) begin
          lead_product[s] <= sample * lead[s];
        end
    end
  endgenerate

  // trail terms z*z - 2*z*T for T = -(h3 + h4), h3 - h4, -(h3 - h4), h3 + h4
  wire signed [15:0] sample_square = sample * sample;
  wire signed [14:0] trail_sum_product = sample * trail_sum;
  wire signed [14:0] trail_difference_product = sample * trail_difference;
  wire signed [16:0] square_wide = {1'b0, sample_square};
  wire signed [16:0] twice_sum_product = {trail_sum_product[14], trail_sum_product, 1'b0};
  wire signed [16:0] twice_difference_product = {trail_difference_product[14], trail_difference_product, 1'b0};

  // brings g*z*z up to a multiple of 64
  wire [9:0] offset_product = in_g * sample_square[5:0];

  always @(posedge product_clk)
    if (rst | clear) begin
      metric_offset <= 6'd0;
    end else if (load_product) begin
      metric_offset <= 6'd0 - offset_product[5:0];
    end

  always @(posedge product_clk)
    if (rst | clear) begin
      trail_term[0] <= 17'sd0;
      trail_term[1] <= 17'sd0;
      trail_term[2] <= 17'sd0;
      trail_term[3] <= 17'sd0;
    end else if (load_product) begin
      trail_term[0] <= square_wide + twice_sum_product;
      trail_term[1] <= square_wide - twice_difference_product;
      trail_term[2] <= square_wide + twice_difference_product;
      trail_term[3] <= square_wide - twice_sum_product;
    end

  // branch metrics, second stage
  wire signed [4:0] weight = {1'b0, product_g};

  always @(posedge stage_clk)
    if (rst | clear) begin
      metric_zero_weight <= 1'b0;
      metric_rel <= 4'd0;
      metric_erase <= 1'b0;
    end else if (load_stage) begin
      metric_zero_weight <= product_zero_weight;
      metric_rel <= product_rel;
      metric_erase <= product_erase;
    end

  wire signed [18:0] weighted_lead [0:3];
  wire signed [20:0] weighted_trail [0:3];

  generate
    for (s = 0; s < 4; s = s + 1) begin : g_weighted_lead
      assign weighted_lead[s] = weight * lead_product[s];
      assign weighted_trail[s] = weight * trail_term[s];
    end
  endgenerate

  wire [20:0] offset = {15'd0, metric_offset};

  // antipodal branches share the weighted square, lead product and trail terms
  generate
    for (s = 0; s < 16; s = s + 1) begin : g_metric
      localparam integer LEAD = s % 4;
      localparam integer TRAIL = s / 4;

      wire        [18:0] square_scaled = product_g * ideal_square[s];
      wire        [20:0] weighted_square = {2'b00, square_scaled};
      wire        [20:0] lead_term = {weighted_lead[LEAD][18], weighted_lead[LEAD], 1'b0};
      wire        [20:0] trail_one = weighted_trail[TRAIL];
      wire        [20:0] trail_zero = weighted_trail[3 - TRAIL];
      // each sum is g*(z - v)^2 + P, never negative and below 2^21, so wrapping arithmetic gives it exactly
      wire        [20:0] sum_one = weighted_square - lead_term + trail_one + offset;
      wire        [20:0] sum_zero = weighted_square + lead_term + trail_zero + offset;

      // metric_clk ticks only for load_metric, reset and clear, so the data needs no enable of its own
      always @(posedge metric_clk)
        if (rst | clear) begin
          metric_one[s] <= 8'd0;
          metric_zero[15 - s] <= 8'd0;
        end else begin
          metric_one[s] <= (|sum_one[20:14]) ? 8'd255 : sum_one[13:6];
          metric_zero[15 - s] <= (|sum_zero[20:14]) ? 8'd255 : sum_zero[13:6];
        end
    end
  endgenerate

  // add, compare, select
  wire [15:0] select;

  generate
    for (s = 0; s < 16; s = s + 1) begin : g_acs
      localparam integer P0 = s / 2;
      localparam integer P1 = s / 2 + 8;

      wire [7:0] metric_0 = (s % 2 == 1) ? metric_one[P0] : metric_zero[P0];
      wire [7:0] metric_1 = (s % 2 == 1) ? metric_one[P1] : metric_zero[P1];
      // metrics are held rather than cleared while the weight is 0, so they are masked here
      wire [11:0] branch_0 = metric_zero_weight ? 12'd0 : {4'd0, metric_0};
      wire [11:0] branch_1 = metric_zero_weight ? 12'd0 : {4'd0, metric_1};
      wire [11:0] candidate_0 = path_metric[P0] + branch_0;
      wire [11:0] candidate_1 = path_metric[P1] + branch_1;
      wire [11:0] difference = path_metric[P1] - path_metric[P0] + branch_1 - branch_0;
      wire [10:0] chosen_a = select[s] ? survivor_a[P1] : survivor_a[P0];
      wire  [3:0] chosen_b = select[s] ? survivor_b[P1] : survivor_b[P0];
      wire  [3:0] chosen_c = select[s] ? survivor_c[P1] : survivor_c[P0];
      wire  [6:0] chosen_d = select[s] ? survivor_d[P1][6:0] : survivor_d[P0][6:0];

      // only a difference of exactly 2^11 would differ from the rule, and the spread bound keeps differences below it
      assign select[s] = difference[11];

      always @(posedge step_clk)
        if (rst | clear) begin
          path_metric[s] <= 12'd0;
          survivor_a[s] <= 11'd0;
        end else if (load_step) begin
          path_metric[s] <= select[s] ? candidate_1 : candidate_0;
          survivor_a[s] <= {chosen_a[9:0], select[s]};
        end

      always @(posedge depth_20_clk)
        if (rst | clear) begin
          survivor_b[s] <= 4'd0;
        end else if (load_20) begin
          survivor_b[s] <= {chosen_b[2:0], chosen_a[10]};
        end

      always @(posedge depth_24_clk)
        if (rst | clear) begin
          survivor_c[s] <= 4'd0;
        end else if (load_24) begin
          survivor_c[s] <= {chosen_c[2:0], chosen_b[3]};
        end

      always @(posedge depth_32_clk)
        if (rst | clear) begin
          survivor_d[s] <= 8'd0;
        end else if (load_32) begin
          survivor_d[s] <= {chosen_d[6:0], chosen_c[3]};
        end
    end
  endgenerate

  // bit D - 2 of the two predecessors of state 0
  wire decision_0_old = depth_sel[1] ? (depth_sel[0] ? survivor_d[0][7] : survivor_c[0][3]) : (depth_sel[0] ? survivor_b[0][3] : survivor_a[0][10]);
  wire decision_8_old = depth_sel[1] ? (depth_sel[0] ? survivor_d[8][7] : survivor_c[8][3]) : (depth_sel[0] ? survivor_b[8][3] : survivor_a[8][10]);
  wire decision_next = select[0] ? decision_8_old : decision_0_old;

  // reliability and erasure history, five bits a sample
  wire [4:0] history_decided = depth_sel[1] ? (depth_sel[0] ? history_d[39:35] : history_c[19:15]) : (depth_sel[0] ? history_b[19:15] : history_a[74:70]);

  always @(posedge step_clk)
    if (rst | clear) begin
      step <= 5'd0;
      history_a <= 75'd0;
    end else if (load_step) begin
      step <= step + {4'd0, ~(&step)};
      history_a <= {history_a[69:0], metric_rel, metric_erase};
    end

  always @(posedge depth_20_clk)
    if (rst | clear) begin
      history_b <= 20'd0;
    end else if (load_20) begin
      history_b <= {history_b[14:0], history_a[74:70]};
    end

  always @(posedge depth_24_clk)
    if (rst | clear) begin
      history_c <= 20'd0;
    end else if (load_24) begin
      history_c <= {history_c[14:0], history_b[19:15]};
    end

  always @(posedge depth_32_clk)
    if (rst | clear) begin
      history_d <= 40'd0;
    end else if (load_32) begin
      history_d <= {history_d[34:0], history_c[19:15]};
    end

  // decisions
  always @(posedge decision_clk)
    if (rst | clear) begin
      dec_bit <= 1'b0;
      dec_rel <= 4'd0;
      dec_erase <= 1'b0;
    end else if (load_decision) begin
      dec_bit <= decision_next;
      dec_rel <= history_decided[4:1];
      dec_erase <= history_decided[0];
    end

  always @(posedge tentative_clk)
    if (rst | clear) begin
      tent_bit <= 1'b0;
    end else if (load_tentative) begin
      tent_bit <= survivor_a[0][4];
    end

endmodule
