module mrc_clock_gate (
  input  wire clk,
  input  wire enable,
  input  wire rst,
  input  wire clear,
  input  wire scan_en,
  output wire gclk
);

  // reset and clears open the gate so that they reach every gated flop
  wire gate_enable = enable | rst | clear;

  ICGx1_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gclk)
  );

endmodule
