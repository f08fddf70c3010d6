module mrc_pass_through (
  input  wire         clk,
  input  wire [287:0] pt_in,
  output wire [287:0] pt_out
);

  reg [287:0] west_stage;
  reg [287:0] east_stage;

  // The bus keeps running through a fabric reset, so neither stage has a reset or a clock gate.
  always @(posedge clk) begin
    west_stage <= pt_in;
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule
