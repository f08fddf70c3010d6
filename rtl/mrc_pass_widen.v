module mrc_pass_widen #(
  parameter RADIUS = 1,
  parameter WIDTH  = 8
) (
  input  wire [WIDTH-1:0]          value,
  input  wire                      enable,
  output wire [WIDTH-2*RADIUS-1:0] widened
);

  // span i of level l covers value[i] to value[i + 2^(l+1)]; each level joins two spans of the one before
  genvar level;
  genvar i;
  generate
    for (level = 0; (1 << level) <= RADIUS; level = level + 1) begin : step
      localparam REACH = 1 << level;
      wire [WIDTH-2*REACH-1:0] span;

      for (i = 0; i < WIDTH - 2 * REACH; i = i + 1) begin : position
        if (level == 0) begin : first
          assign span[i] = value[i] | value[i+1] | value[i+2];
        end else begin : joined
          assign span[i] = step[level-1].span[i] | step[level-1].span[i+REACH];
        end
      end
    end
  endgenerate

  localparam LAST = RADIUS >= 8 ? 3 : RADIUS >= 4 ? 2 : RADIUS >= 2 ? 1 : 0;

  assign widened = enable ? step[LAST].span : value[WIDTH-RADIUS-1:RADIUS];

endmodule
