module mrc_register_port_front (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // register port pins
  input  wire        cfg_req,
  input  wire        cfg_we,
  input  wire [7:0]  cfg_addr,
  input  wire [31:0] cfg_wdata,
  output reg         cfg_ack,
  output reg  [31:0] cfg_rdata,

  // to the core side
  output reg         request,
  output reg         confirm,
  output reg         held_we,
  output reg  [7:0]  held_addr,
  output reg  [31:0] held_wdata,

  // from the core side
  input  wire        core_up,
  input  wire        core_ack,
  input  wire [31:0] core_rdata
);

  wire up_seen;
  wire ack_seen;
  wire held_clk;
  wire rdata_clk;
  reg  pending;

  // core state and acknowledge
  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_up_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_up),
    .q   (up_seen)
  );

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_ack_sync (
    .clk (clk),
    .rst (rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // request and completion
  wire accept = cfg_req & ~pending & ~cfg_ack & ~rst;
  wire done = pending & request & up_seen & ack_seen;
  wire read_done = done & ~held_we;

  // held fields
  // These have no reset and their gate ignores rst, so that a fabric reset cannot change them
  // while the core side may still be capturing them.
  mrc_clock_gate u_held_gate (
    .clk     (clk),
    .enable  (accept),
    .rst     (1'b0),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always @(posedge held_clk)
    if (accept) begin
      held_we <= cfg_we;
      held_addr <= cfg_addr;
      held_wdata <= cfg_wdata;
    end

  // handshake
  // The request level is raised only while the core is seen up and its previous acknowledge has
  // fallen, and is dropped when the core is seen down, so a pending access is carried out again
  // once the core is back. An acknowledged access completes whatever the core does.
  always @(posedge clk)
    if (rst) begin
      pending <= 1'b0;
      request <= 1'b0;
      confirm <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      pending <= accept | (pending & ~done);
      request <= pending & up_seen & ~ack_seen;
      confirm <= ~up_seen & ~request;
      cfg_ack <= done | (cfg_ack & cfg_req);
    end

  // read data
  mrc_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  (read_done),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always @(posedge rdata_clk)
    if (rst)
      cfg_rdata <= 32'd0;
    else if (read_done)
      cfg_rdata <= core_rdata;

endmodule
