module mrc_scale (
  input  wire              clk,
  input  wire              rst,
  input  wire              clear,
  input  wire              scan_en,
  input  wire              advance,
  input  wire              read_enable,
  input  wire              update,
  input  wire signed [7:0] sample,
  input  wire signed [9:0] ideal,
  input  wire [9:0]        err_thr,
  input  wire [3:0]        step_up,
  input  wire [3:0]        step_down,
  input  wire [3:0]        scale_init,
  output wire [3:0]        scale,
  output reg  [9:0]        acc
);

  // error against the ideal sample
  reg               update_pending;
  reg signed [10:0] error;

  wire flag_enable  = advance & read_enable;
  wire error_enable = advance & update;
  wire flag_clock;
  wire error_clock;

  mrc_clock_gate u_flag_gate (
    .clk     (clk),
    .enable  (flag_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (flag_clock)
  );

  mrc_clock_gate u_error_gate (
    .clk     (clk),
    .enable  (error_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (error_clock)
  );

  always @(posedge flag_clock) begin
    if (rst | clear) begin
      update_pending <= 1'b0;
    end else if (flag_enable) begin
      update_pending <= update;
    end
  end

  always @(posedge error_clock) begin
    if (rst | clear) begin
      error <= 11'sd0;
    end else if (error_enable) begin
      error <= {{3{sample[7]}}, sample} - {ideal[9], ideal};
    end
  end

  // threshold test on the magnitude
  wire signed [11:0] threshold    = {2'b00, err_thr};
  wire signed [11:0] error_wide   = {error[10], error};
  wire               below_upper  = (error_wide <= threshold);
  wire               above_lower  = (error_wide + threshold >= 12'sd0);
  wire               agrees      = error[10] ? above_lower : below_upper;

  // saturating steps
  wire [10:0] raised  = {1'b0, acc} + {7'd0, step_up};
  wire [10:0] lowered = {1'b0, acc} - {7'd0, step_down};
  wire [9:0]  acc_up   = raised[10] ? 10'd1023 : raised[9:0];
  wire [9:0]  acc_down = (lowered[10] | (lowered[9:6] == 4'd0)) ? 10'd64 : lowered[9:0];

  wire [3:0] init_scale = (scale_init == 4'd0) ? 4'd1 : scale_init;

  wire acc_enable = advance & update_pending;
  wire acc_clock;

  mrc_clock_gate u_acc_gate (
    .clk     (clk),
    .enable  (acc_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (acc_clock)
  );

  // reset leaves 0 for the SCALE register; a sector start loads the initial scale
  always @(posedge acc_clock) begin
    if (rst) begin
      acc <= 10'd0;
    end else if (clear) begin
      acc <= {init_scale, 6'd0};
    end else if (acc_enable) begin
      acc <= agrees ? acc_up : acc_down;
    end
  end

  assign scale = acc[9:6];

endmodule
