module mrc_register_port_core (
  input  wire        clk,
  input  wire        rst,
  input  wire        scan_en,

  // from the front end
  input  wire        front_request,
  input  wire        front_confirm,
  input  wire        held_we,
  input  wire [7:0]  held_addr,
  input  wire [31:0] held_wdata,

  // to the front end
  output reg         up,
  output reg         ack,

  // register access
  output reg         acc_valid,
  output reg         acc_we,
  output reg  [7:0]  acc_addr,
  output reg  [31:0] acc_wdata
);

  wire request_seen;
  wire confirm_seen;
  wire access_clk;
  reg  ready;

  // front end request and confirmation
  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_request_sync (
    .clk (clk),
    .rst (rst),
    .d   (front_request),
    .q   (request_seen)
  );

  mrc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (0)
  ) u_confirm_sync (
    .clk (clk),
    .rst (rst),
    .d   (front_confirm),
    .q   (confirm_seen)
  );

  // coming up after reset
  // The confirmation must be seen on two samples in a row. A core_rst_n of the minimum five core
  // cycles is seen on at least four core edges at any phase, since the reset synchronizer's first
  // flop may see its fall one edge late and its rise one edge early. After a reset seen on four
  // edges, the two samples are taken four and five core periods after the edge at which up fell. A
  // confirmation left over from before this reset falls, and the request rises, two fabric periods
  // after the front end last took up high, and reach the core after the delay of up into the front
  // end and their own into the core. The guard therefore needs
  //   d(up) + d(confirm or request) < 5 core periods - 2 fabric periods,
  // 1,000 ps at 1.0 GHz and 500 MHz, and the functional constraints bound each of the two to 400 ps.
  wire quiet = confirm_seen & ~request_seen;

  // access on a rising request level
  // Up rises only while the request is low, and the acknowledge stays high until the request
  // falls, so each rising edge of the request starts one access.
  wire start = up & request_seen & ~ack & ~acc_valid;

  always @(posedge clk)
    if (rst) begin
      ready <= 1'b0;
      up <= 1'b0;
      acc_valid <= 1'b0;
      ack <= 1'b0;
    end else begin
      ready <= quiet & ~up;
      up <= up | (ready & quiet);
      acc_valid <= start;
      ack <= request_seen & (ack | acc_valid);
    end

  // captured fields
  mrc_clock_gate u_access_gate (
    .clk     (clk),
    .enable  (start),
    .rst     (1'b0),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (access_clk)
  );

  always @(posedge access_clk)
    if (start) begin
      acc_we <= held_we;
      acc_addr <= held_addr;
      acc_wdata <= held_wdata;
    end

endmodule
