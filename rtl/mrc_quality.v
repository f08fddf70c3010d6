module mrc_quality (
  input  wire        clk,
  input  wire        rst,
  input  wire        clear,
  input  wire        scan_en,

  input  wire        accept,
  input  wire [47:0] beat,
  input  wire [3:0]  rel_low,

  output reg  [15:0] erasures,
  output reg  [15:0] low_rel
);

  // sector quality counts: samples of the accepted output beats that left as erasures, and
  // unerased samples whose reliability is at or below REL_LOW
  // A sector holds at most 63 windows of 1,024 samples and one closing beat, so 16 bits never wrap.
  reg [3:0] beat_erasures;
  reg [3:0] beat_low;
  integer   lane;

  always @(*) begin
    beat_erasures = 4'd0;
    beat_low = 4'd0;
    for (lane = 0; lane < 8; lane = lane + 1) begin
      beat_erasures = beat_erasures + {3'd0, beat[8 + lane]};
      beat_low = beat_low + {3'd0, ~beat[8 + lane] & (beat[16 + 4*lane +: 4] <= rel_low)};
    end
  end

  // The beat's own counts are registered first and added a cycle later, since the output
  // register, REL_LOW and the counters lie far apart.
  reg       pending;
  reg [3:0] pending_erasures;
  reg [3:0] pending_low;
  wire      stage_clk;

  mrc_clock_gate u_stage_gate (
    .clk     (clk),
    .enable  (accept | pending),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (stage_clk)
  );

  always @(posedge stage_clk)
    if (rst | clear) begin
      pending <= 1'b0;
      pending_erasures <= 4'd0;
      pending_low <= 4'd0;
    end else begin
      pending <= accept;
      pending_erasures <= beat_erasures;
      pending_low <= beat_low;
    end

  wire count_clk;

  mrc_clock_gate u_count_gate (
    .clk     (clk),
    .enable  (pending),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  always @(posedge count_clk)
    if (rst | clear) begin
      erasures <= 16'd0;
      low_rel <= 16'd0;
    end else if (pending) begin
      erasures <= erasures + {12'd0, pending_erasures};
      low_rel <= low_rel + {12'd0, pending_low};
    end

endmodule
