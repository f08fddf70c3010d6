module batten_mrc_r5 (
  input  wire         core_clk,
  input  wire         core_rst_n,
  input  wire         fabric_clk,
  input  wire         fabric_rst_n,

  // samples in
  input  wire [63:0]  s_axis_tdata,
  input  wire [2:0]   s_axis_tuser,
  input  wire         s_axis_tlast,
  input  wire         s_axis_tvalid,
  output wire         s_axis_tready,

  // decisions out
  output wire [47:0]  m_axis_tdata,
  output wire         m_axis_tlast,
  output wire         m_axis_tvalid,
  input  wire         m_axis_tready,

  // register port
  input  wire         cfg_req,
  input  wire         cfg_we,
  input  wire [7:0]   cfg_addr,
  input  wire [31:0]  cfg_wdata,
  output wire         cfg_ack,
  output wire [31:0]  cfg_rdata,

  // pass-through bus
  input  wire [287:0] pt_in,
  output wire [287:0] pt_out,

  // test
  input  wire         scan_en,
  input  wire [8:0]   scan_in,
  output wire [8:0]   scan_out
);

  batten_mrc #(
    .N_READS(5)
  ) u_core (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pt_in(pt_in),
    .pt_out(pt_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
