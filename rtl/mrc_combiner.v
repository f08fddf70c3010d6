module mrc_combiner #(
  parameter N_READS = 4
) (
  input  wire                          clk,
  input  wire                          rst,
  input  wire                          clear,
  input  wire                          scan_en,

  // memory words
  input  wire                          word_valid,
  input  wire [64*N_READS-1:0]         sample_rdata,
  input  wire [64*((N_READS+3)/4)-1:0] defect_rdata,
  input  wire [64*((N_READS+1)/2)-1:0] weight_rdata,
  output wire                          buffer_free,

  // pipeline control
  input  wire                          drain,
  input  wire                          out_room,
  output wire                          advance,

  // tentative decisions
  input  wire                          tent_valid,
  input  wire                          tent_bit,

  // configuration
  input  wire [N_READS-1:0]            read_en,
  input  wire [3:0]                    rel_shift,
  input  wire [9:0]                    err_thr,
  input  wire [3:0]                    step_up,
  input  wire [3:0]                    step_down,
  input  wire [3:0]                    scale_init,
  input  wire [7:0]                    pr0,
  input  wire [7:0]                    pr1,
  input  wire [7:0]                    pr2,

  // combined sample
  output reg                           y_valid,
  output reg  [7:0]                    y,
  output reg  [3:0]                    y_rel,
  output reg                           y_erase,
  output reg                           y_filler,
  output wire [10*N_READS-1:0]         scale_acc
);

  // weight sum width; the product sum is below 128 weight sums
  localparam QW = (N_READS > 4) ? 11 : 10;
  localparam PW = QW + 8;

  // serializer
  wire                     head_valid;
  wire                     serializer_empty;
  wire [8*N_READS-1:0]     head_sample;
  wire [N_READS-1:0]       head_erased;
  wire [4*N_READS-1:0]     head_weight;

  // the last word of a sector may still be on its way while drain is high
  wire filler_mode = drain & serializer_empty & ~word_valid;

  assign advance = (head_valid | filler_mode) & out_room;

  mrc_combiner_serializer #(
    .N_READS (N_READS)
  ) u_serializer (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .read_en      (read_en),
    .word_valid   (word_valid),
    .sample_rdata (sample_rdata),
    .defect_rdata (defect_rdata),
    .weight_rdata (weight_rdata),
    .take         (advance & head_valid),
    .buffer_free  (buffer_free),
    .head_valid   (head_valid),
    .empty        (serializer_empty),
    .head_sample  (head_sample),
    .head_erased  (head_erased),
    .head_weight  (head_weight)
  );

  wire [N_READS-1:0] head_use = {N_READS{head_valid}} & read_en & ~head_erased;

  // stage flags
  reg                e_valid;
  reg                e_filler;
  reg [N_READS-1:0]  e_use;
  reg                p_valid;
  reg                p_filler;
  reg [N_READS-1:0]  p_use;
  reg                s_valid;
  reg                s_filler;
  reg                s_zero;
  reg                d1_valid;
  reg                d1_filler;
  reg                d1_zero;
  reg                d2_valid;
  reg                d2_filler;
  reg                d2_zero;
  reg                d3_valid;
  reg                d3_filler;
  reg                d3_zero;
  reg                d4_valid;
  reg                d4_filler;
  reg                d4_zero;
  reg [QW-1:0]       p_weight_sum;

  // ideal sample from the tentative decisions, a = -1 before the sector
  reg  [1:0] history;
  wire       history_enable = advance & tent_valid;
  wire       history_clock;

  mrc_clock_gate u_history_gate (
    .clk     (clk),
    .enable  (history_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (history_clock)
  );

  always @(posedge history_clock) begin
    if (rst | clear) begin
      history <= 2'b00;
    end else if (history_enable) begin
      history <= {history[0], tent_bit};
    end
  end

  wire signed [9:0] ideal_tap0 = tent_bit   ? {{2{pr0[7]}}, pr0} : -{{2{pr0[7]}}, pr0};
  wire signed [9:0] ideal_tap1 = history[0] ? {{2{pr1[7]}}, pr1} : -{{2{pr1[7]}}, pr1};
  wire signed [9:0] ideal_tap2 = history[1] ? {{2{pr2[7]}}, pr2} : -{{2{pr2[7]}}, pr2};
  wire signed [9:0] ideal      = ideal_tap0 + ideal_tap1 + ideal_tap2;

  // effective weights and products, operands held for unused reads
  wire [8*N_READS-1:0]  e_sample_all;
  wire [8*N_READS-1:0]  e_weight_all;
  wire [16*N_READS-1:0] p_product_all;
  wire [N_READS-1:0]    scale_update;
  wire [8*N_READS-1:0]  delayed_sample;

  genvar r;
  generate
    for (r = 0; r < N_READS; r = r + 1) begin : g_read
      wire [3:0] scale;
      reg  [7:0] e_sample;
      reg  [7:0] e_weight;

      wire operand_enable = advance & head_use[r];
      wire operand_clock;

      mrc_clock_gate u_operand_gate (
        .clk     (clk),
        .enable  (operand_enable),
        .rst     (rst),
        .clear   (clear),
        .scan_en (scan_en),
        .gclk    (operand_clock)
      );

      always @(posedge operand_clock) begin
        if (rst | clear) begin
          e_sample <= 8'd0;
          e_weight <= 8'd0;
        end else if (operand_enable) begin
          e_sample <= head_sample[8*r +: 8];
          e_weight <= head_weight[4*r +: 4] * scale;
        end
      end

      wire signed [7:0]  sample_operand = e_sample;
      wire signed [8:0]  weight_operand = {1'b0, e_weight};
      reg  signed [15:0] p_product;
      wire               product_enable = advance & e_use[r];
      wire               product_clock;

      mrc_clock_gate u_product_gate (
        .clk     (clk),
        .enable  (product_enable),
        .rst     (rst),
        .clear   (clear),
        .scan_en (scan_en),
        .gclk    (product_clock)
      );

      always @(posedge product_clock) begin
        if (rst | clear) begin
          p_product <= 16'sd0;
        end else if (product_enable) begin
          p_product <= sample_operand * weight_operand;
        end
      end

      assign e_sample_all[8*r +: 8]    = e_sample;
      assign e_weight_all[8*r +: 8]    = e_weight;
      assign p_product_all[16*r +: 16] = p_product;

      mrc_scale u_scale (
        .clk         (clk),
        .rst         (rst),
        .clear       (clear),
        .scan_en     (scan_en),
        .advance     (advance),
        .read_enable (read_en[r]),
        .update      (scale_update[r]),
        .sample      (delayed_sample[8*r +: 8]),
        .ideal       (ideal),
        .err_thr     (err_thr),
        .step_up     (step_up),
        .step_down   (step_down),
        .scale_init  (scale_init),
        .scale       (scale),
        .acc         (scale_acc[10*r +: 10])
      );
    end
  endgenerate

  // weight sum, masked
  reg [QW-1:0] weight_sum;
  integer      k;

  always @(*) begin
    weight_sum = {QW{1'b0}};
    for (k = 0; k < N_READS; k = k + 1) begin
      if (e_use[k]) begin
        weight_sum = weight_sum + {{(QW-8){1'b0}}, e_weight_all[8*k +: 8]};
      end
    end
  end

  // pipeline flags and weight sum
  wire flag_clock;

  mrc_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (advance),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (flag_clock)
  );

  always @(posedge flag_clock) begin
    if (rst | clear) begin
      e_valid   <= 1'b0;
      e_filler  <= 1'b0;
      e_use     <= {N_READS{1'b0}};
      p_valid   <= 1'b0;
      p_filler  <= 1'b0;
      p_use     <= {N_READS{1'b0}};
      s_valid   <= 1'b0;
      s_filler  <= 1'b0;
      s_zero    <= 1'b1;
      d1_valid  <= 1'b0;
      d1_filler <= 1'b0;
      d1_zero   <= 1'b1;
      d2_valid  <= 1'b0;
      d2_filler <= 1'b0;
      d2_zero   <= 1'b1;
      d3_valid  <= 1'b0;
      d3_filler <= 1'b0;
      d3_zero   <= 1'b1;
      d4_valid  <= 1'b0;
      d4_filler <= 1'b0;
      d4_zero   <= 1'b1;
      p_weight_sum <= {QW{1'b0}};
    end else if (advance) begin
      e_valid   <= 1'b1;
      e_filler  <= ~head_valid;
      e_use     <= head_use;
      p_valid   <= e_valid;
      p_filler  <= e_filler;
      p_use     <= e_use;
      s_valid   <= p_valid;
      s_filler  <= p_filler;
      s_zero    <= (p_weight_sum == {QW{1'b0}});
      d1_valid  <= s_valid;
      d1_filler <= s_filler;
      d1_zero   <= s_zero;
      d2_valid  <= d1_valid;
      d2_filler <= d1_filler;
      d2_zero   <= d1_zero;
      d3_valid  <= d2_valid;
      d3_filler <= d2_filler;
      d3_zero   <= d2_zero;
      d4_valid  <= d3_valid;
      d4_filler <= d3_filler;
      d4_zero   <= d3_zero;
      p_weight_sum <= weight_sum;
    end
  end

  // product sum, masked
  reg signed [PW-1:0] product_sum;

  always @(*) begin
    product_sum = {PW{1'b0}};
    for (k = 0; k < N_READS; k = k + 1) begin
      if (p_use[k]) begin
        product_sum = product_sum + {{(PW-16){p_product_all[16*k+15]}}, p_product_all[16*k +: 16]};
      end
    end
  end

  // sum stage, held for zero weight sums
  // A negative sum is stored as its ones' complement (|P| - 1), and its
  // rounding threshold on the remainder is one lower to make up for it.
  wire          product_sign      = product_sum[PW-1];
  wire [PW-2:0] product_magnitude = product_sum[PW-2:0] ^ {(PW-1){product_sign}};

  reg           s_sign;
  reg [PW-2:0]  s_magnitude;
  reg [QW-1:0]  s_weight;

  wire s_enable = advance & (p_weight_sum != {QW{1'b0}});
  wire s_clock;

  mrc_clock_gate u_s_gate (
    .clk     (clk),
    .enable  (s_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (s_clock)
  );

  always @(posedge s_clock) begin
    if (rst | clear) begin
      s_sign      <= 1'b0;
      s_magnitude <= {(PW-1){1'b0}};
      s_weight    <= {QW{1'b0}};
    end else if (s_enable) begin
      s_sign      <= product_sign;
      s_magnitude <= product_magnitude;
      s_weight    <= p_weight_sum;
    end
  end

  // The result waits in a ring after the last division stage. Its depth
  // follows from the stage count, so that the sum stage still reaches the
  // output register five advances later, as with four division stages.
  localparam DIVIDE_STAGES = 3;
  localparam RING_DEPTH    = 5 - DIVIDE_STAGES;

  // division steps 1 and 2
  wire [1:0]    step1_digit;
  wire [QW-1:0] step1_remainder;

  mrc_combiner_divide_step #(
    .QW (QW)
  ) u_step1 (
    .partial   (s_magnitude[PW-2:5]),
    .divisor   (s_weight),
    .digit     (step1_digit),
    .remainder (step1_remainder)
  );

  wire [1:0]    step2_digit;
  wire [QW-1:0] step2_remainder;

  mrc_combiner_divide_step #(
    .QW (QW)
  ) u_step2 (
    .partial   ({step1_remainder, s_magnitude[4:3]}),
    .divisor   (s_weight),
    .digit     (step2_digit),
    .remainder (step2_remainder)
  );

  reg           d1_sign;
  reg [QW+2:0]  d1_partial;
  reg [3:0]     d1_quotient;
  reg [QW-1:0]  d1_weight;

  wire d1_enable = advance & ~s_zero;
  wire d1_clock;

  mrc_clock_gate u_d1_gate (
    .clk     (clk),
    .enable  (d1_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (d1_clock)
  );

  always @(posedge d1_clock) begin
    if (rst | clear) begin
      d1_sign     <= 1'b0;
      d1_partial  <= {(QW+3){1'b0}};
      d1_quotient <= 4'd0;
      d1_weight   <= {QW{1'b0}};
    end else if (d1_enable) begin
      d1_sign     <= s_sign;
      d1_partial  <= {step2_remainder, s_magnitude[2:0]};
      d1_quotient <= {step1_digit, step2_digit};
      d1_weight   <= s_weight;
    end
  end

  // division step 3
  wire [1:0]    step3_digit;
  wire [QW-1:0] step3_remainder;

  mrc_combiner_divide_step #(
    .QW (QW)
  ) u_step3 (
    .partial   (d1_partial[QW+2:1]),
    .divisor   (d1_weight),
    .digit     (step3_digit),
    .remainder (step3_remainder)
  );

  // The rounding thresholds, ceil(Q/2) - sign and Q plus that, are formed
  // beside step 3 and registered with its remainder, so that the last stage
  // holds only the comparisons, the increment and the sign.
  wire          half_carry  = d1_weight[0] ^ d1_sign;
  wire          half_borrow = d1_sign & ~d1_weight[0];
  wire [QW-1:0] half        = {1'b0, d1_weight[QW-1:1]} + {{(QW-1){half_borrow}}, half_carry};
  wire [QW:0]   half3       = {1'b0, d1_weight} + {1'b0, half};

  reg           d2_sign;
  reg [QW:0]    d2_partial;
  reg [5:0]     d2_quotient;
  reg [QW-1:0]  d2_weight;
  reg [QW-1:0]  d2_half;
  reg [QW:0]    d2_half3;

  wire d2_enable = advance & ~d1_zero;
  wire d2_clock;

  mrc_clock_gate u_d2_gate (
    .clk     (clk),
    .enable  (d2_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (d2_clock)
  );

  always @(posedge d2_clock) begin
    if (rst | clear) begin
      d2_sign     <= 1'b0;
      d2_partial  <= {(QW+1){1'b0}};
      d2_quotient <= 6'd0;
      d2_weight   <= {QW{1'b0}};
      d2_half     <= {QW{1'b0}};
      d2_half3    <= {(QW+1){1'b0}};
    end else if (d2_enable) begin
      d2_sign     <= d1_sign;
      d2_partial  <= {step3_remainder, d1_partial[0]};
      d2_quotient <= {d1_quotient, step3_digit};
      d2_weight   <= d1_weight;
      d2_half     <= half;
      d2_half3    <= half3;
    end
  end

  // Step 4 and the rounding bit compare the same partial remainder with Q
  // and both thresholds side by side, so that the rounding does not wait for
  // the last subtraction.
  wire        step4_fits = ({1'b0, d2_weight} <= d2_partial);
  wire        round_low  = ({1'b0, d2_half} <= d2_partial);
  wire        round_up   = (d2_half3 <= d2_partial);
  wire        round      = step4_fits ? round_up : round_low;
  wire [6:0]  quotient   = {d2_quotient, step4_fits};

  // The weighted mean stays within -128 to 127, so the rounded quotient fits
  // eight bits and sat8 needs no logic. A negative result is the complement
  // of the quotient plus one minus the rounding bit.
  wire [7:0] rounded = ({1'b0, quotient} ^ {8{d2_sign}}) + {7'd0, round ^ d2_sign};

  // reliability
  wire [QW-1:0] weight_shifted = d2_weight >> rel_shift;
  wire [3:0]    reliability    = (weight_shifted[QW-1:4] != {(QW-4){1'b0}}) ? 4'd15 :
                                 (weight_shifted[3:0] == 4'd0)             ? 4'd1  :
                                                                             weight_shifted[3:0];

  // result ring, not written for zero weight sums
  wire [7:0] ring_y;
  wire [3:0] ring_rel;

  mrc_combiner_delay #(
    .WIDTH (12),
    .DEPTH (RING_DEPTH)
  ) u_result_ring (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .advance      (advance),
    .write_enable (~d2_zero),
    .in_data      ({reliability, rounded}),
    .out_data     ({ring_rel, ring_y})
  );

  // output register
  wire y_clock;

  mrc_clock_gate u_y_gate (
    .clk     (clk),
    .enable  (advance),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (y_clock)
  );

  always @(posedge y_clock) begin
    if (rst | clear) begin
      y_valid  <= 1'b0;
      y        <= 8'd0;
      y_rel    <= 4'd0;
      y_erase  <= 1'b0;
      y_filler <= 1'b0;
    end else if (advance) begin
      y_valid  <= d4_valid;
      y        <= d4_zero ? 8'd0 : ring_y;
      y_rel    <= d4_zero ? 4'd0 : ring_rel;
      y_erase  <= d4_zero;
      y_filler <= d4_filler;
    end
  end

  // samples and use flags wait 21 advances in the ring after the operand
  // registers, so that they meet the tentative decision of the same sample
  wire [N_READS-1:0] delayed_use;

  mrc_combiner_delay #(
    .WIDTH (9*N_READS),
    .DEPTH (21)
  ) u_delay (
    .clk          (clk),
    .rst          (rst),
    .clear        (clear),
    .scan_en      (scan_en),
    .advance      (advance),
    .write_enable (1'b1),
    .in_data      ({e_use, e_sample_all}),
    .out_data     ({delayed_use, delayed_sample})
  );

  assign scale_update = delayed_use & {N_READS{tent_valid}};

endmodule
