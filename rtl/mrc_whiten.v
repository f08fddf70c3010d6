module mrc_whiten (
  input  wire       clk,
  input  wire       rst,
  input  wire       clear,
  input  wire       scan_en,
  input  wire       advance,
  input  wire       in_valid,
  input  wire [7:0] in_y,
  input  wire [3:0] in_rel,
  input  wire       in_erase,
  input  wire       in_filler,
  input  wire [7:0] c0,
  input  wire [7:0] c1,
  input  wire [7:0] c2,
  output reg        out_valid,
  output reg  [7:0] out_z,
  output reg  [3:0] out_g,
  output reg  [3:0] out_rel,
  output reg        out_erase,
  output reg        out_filler
);

  reg               tap_valid;
  reg  signed [7:0] y_1;
  reg  signed [7:0] y_2;
  reg         [3:0] rel_1;
  reg         [3:0] rel_2;
  reg signed [15:0] product_0;
  reg signed [15:0] product_1;
  reg signed [15:0] product_2;
  reg         [3:0] tap_g;
  reg         [3:0] tap_rel;
  reg               tap_erase;
  reg               tap_filler;

  wire load_input = advance & in_valid;
  wire load_output = advance & tap_valid;

  wire advance_clk;
  wire input_clk;
  wire output_clk;

  mrc_clock_gate u_gate_advance (
    .clk     (clk),
    .enable  (advance),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (advance_clk)
  );

  mrc_clock_gate u_gate_input (
    .clk     (clk),
    .enable  (load_input),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  mrc_clock_gate u_gate_output (
    .clk     (clk),
    .enable  (load_output),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  // stage valid bits
  always @(posedge advance_clk)
    if (rst | clear) begin
      tap_valid <= 1'b0;
      out_valid <= 1'b0;
    end else if (advance) begin
      tap_valid <= in_valid;
      out_valid <= tap_valid;
    end

  // tap products
  wire signed [7:0] y_0 = in_y;
  wire signed [7:0] tap_0 = c0;
  wire signed [7:0] tap_1 = c1;
  wire signed [7:0] tap_2 = c2;

  // lowest reliability of the three samples
  wire [3:0] rel_min_12 = (rel_1 < rel_2) ? rel_1 : rel_2;
  wire [3:0] rel_min = (in_rel < rel_min_12) ? in_rel : rel_min_12;

  always @(posedge input_clk)
    if (rst | clear) begin
      y_1 <= 8'sd0;
      y_2 <= 8'sd0;
      rel_1 <= 4'd0;
      rel_2 <= 4'd0;
      product_0 <= 16'sd0;
      product_1 <= 16'sd0;
      product_2 <= 16'sd0;
      tap_g <= 4'd0;
      tap_rel <= 4'd0;
      tap_erase <= 1'b0;
      tap_filler <= 1'b0;
    end else if (load_input) begin
      y_1 <= y_0;
      y_2 <= y_1;
      rel_1 <= in_rel;
      rel_2 <= rel_1;
      product_0 <= tap_0 * y_0;
      product_1 <= tap_1 * y_1;
      product_2 <= tap_2 * y_2;
      tap_g <= rel_min;
      tap_rel <= in_rel;
      tap_erase <= in_erase;
      tap_filler <= in_filler;
    end

  // sum, rounding and saturation
  wire signed [17:0] term_0 = {{2{product_0[15]}}, product_0};
  wire signed [17:0] term_1 = {{2{product_1[15]}}, product_1};
  wire signed [17:0] term_2 = {{2{product_2[15]}}, product_2};
  wire signed [17:0] tap_sum = term_0 + term_1 + term_2 + 18'sd32;
  wire signed [11:0] scaled = tap_sum[17:6];
  wire overflow = (scaled[11:7] != {5{scaled[7]}});
  wire [7:0] saturated = scaled[11] ? 8'h80 : 8'h7f;
  wire [7:0] z_next = overflow ? saturated : scaled[7:0];

  always @(posedge output_clk)
    if (rst | clear) begin
      out_z <= 8'd0;
      out_g <= 4'd0;
      out_rel <= 4'd0;
      out_erase <= 1'b0;
      out_filler <= 1'b0;
    end else if (load_output) begin
      out_z <= z_next;
      out_g <= tap_g;
      out_rel <= tap_rel;
      out_erase <= tap_erase;
      out_filler <= tap_filler;
    end

endmodule
