module mrc_weight (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        scan_en,
  input  wire        read_enable,
  input  wire [2:0]  stage_valid,
  input  wire [63:0] word_in,
  input  wire [7:0]  ta_flags,
  input  wire [7:0]  dropout_flags,
  input  wire [63:0] mean,
  input  wire [2:0]  wshift,
  output reg  [15:0] defect_field,
  output reg  [31:0] weight_field
);

  // stage_valid[k] marks a step at position k+5, counted in cycles after the step
  wire enable_5 = stage_valid[0] & read_enable;
  wire enable_6 = stage_valid[1] & read_enable;
  wire enable_7 = stage_valid[2] & read_enable;

  wire gclk_5;
  wire gclk_6;
  wire gclk_7;

  mrc_clock_gate u_gate_5 (
    .clk     (clk),
    .enable  (enable_5),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_5)
  );

  mrc_clock_gate u_gate_6 (
    .clk     (clk),
    .enable  (enable_6),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_6)
  );

  mrc_clock_gate u_gate_7 (
    .clk     (clk),
    .enable  (enable_7),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_7)
  );

  // samples and flags wait for the mean
  reg [63:0] word_6;
  reg [7:0]  ta_6;
  reg [7:0]  dropout_6;

  always @(posedge gclk_5)
    if (rst | clear) begin
      word_6    <= 64'd0;
      ta_6      <= 8'd0;
      dropout_6 <= 8'd0;
    end else if (enable_5) begin
      word_6    <= word_in;
      ta_6      <= ta_flags;
      dropout_6 <= dropout_flags;
    end

  // residual against the mean and base weight
  wire [15:0] defect_next;
  wire [31:0] weight_next;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : lane
      wire [7:0] sample = word_6[8*j+7:8*j];
      wire [7:0] lane_mean = mean[8*j+7:8*j];
      wire [8:0] residual = {sample[7], sample} - {lane_mean[7], lane_mean};
      wire [7:0] distance = residual[8] ? -residual[7:0] : residual[7:0];
      wire [7:0] scaled = distance >> wshift;
      wire       erased = ta_6[j] | dropout_6[j];

      assign weight_next[4*j+3:4*j] = (erased | (|scaled[7:4])) ? 4'd0 : ~scaled[3:0];
      assign defect_next[2*j]       = ta_6[j];
      assign defect_next[2*j+1]     = dropout_6[j];
    end
  endgenerate

  reg [15:0] defect_7;
  reg [31:0] weight_7;

  always @(posedge gclk_6)
    if (rst | clear) begin
      defect_7 <= 16'd0;
      weight_7 <= 32'd0;
    end else if (enable_6) begin
      defect_7 <= defect_next;
      weight_7 <= weight_next;
    end

  always @(posedge gclk_7)
    if (rst | clear) begin
      defect_field <= 16'd0;
      weight_field <= 32'd0;
    end else if (enable_7) begin
      defect_field <= defect_7;
      weight_field <= weight_7;
    end

endmodule
