module mrc_reset_sync (
  input  wire clk,
  input  wire rst_n,
  output wire rst
);

  reg stage1;
  reg stage2;

  // the pin is asynchronous, so it is sampled twice before use
  always @(posedge clk) begin
    stage1 <= ~rst_n;
    stage2 <= stage1;
  end

  assign rst = stage2;

endmodule
