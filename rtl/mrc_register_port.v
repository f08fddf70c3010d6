module mrc_register_port (
  input  wire        fabric_clk,
  input  wire        fabric_rst,
  input  wire        core_clk,
  input  wire        core_rst,
  input  wire        scan_en,

  // fabric side
  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output wire        cfg_ack,
  output wire [31:0] cfg_rdata,

  // core side
  output wire        acc_valid,
  output wire        acc_we,
  output wire [7:0]  acc_addr,
  output wire [31:0] acc_wdata,
  input  wire [31:0] acc_rdata
);

  // crossing levels and held fields
  wire        front_request;
  wire        front_confirm;
  wire        held_we;
  wire [7:0]  held_addr;
  wire [31:0] held_wdata;
  wire        core_up;
  wire        core_ack;

  mrc_register_port_front u_front (
    .clk        (fabric_clk),
    .rst        (fabric_rst),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .request    (front_request),
    .confirm    (front_confirm),
    .held_we    (held_we),
    .held_addr  (held_addr),
    .held_wdata (held_wdata),
    .core_up    (core_up),
    .core_ack   (core_ack),
    .core_rdata (acc_rdata)
  );

  mrc_register_port_core u_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .front_request (front_request),
    .front_confirm (front_confirm),
    .held_we       (held_we),
    .held_addr     (held_addr),
    .held_wdata    (held_wdata),
    .up            (core_up),
    .ack           (core_ack),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata)
  );

endmodule
