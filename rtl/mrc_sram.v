module mrc_sram (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,
  input  wire        ce,
  input  wire        we,
  input  wire [7:0]  addr,
  input  wire [63:0] wdata,
  output wire [63:0] rdata
);

  wire gclk;

  mrc_clock_gate u_gate (
    .clk     (clk),
    .enable  (ce),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_ram (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (gclk),
    .ce_in   (ce)
  );

endmodule
