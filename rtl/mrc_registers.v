module mrc_registers #(
  parameter N_READS = 4
) (
  input  wire                  clk,
  input  wire                  rst,
  input  wire                  scan_en,

  // access from the register port
  input  wire                  acc_valid,
  input  wire                  acc_we,
  input  wire [7:0]            acc_addr,
  input  wire [31:0]           acc_wdata,
  output reg  [31:0]           acc_rdata,

  // sequencer state and events
  input  wire                  busy,
  input  wire                  discard,
  input  wire                  ev_done,
  input  wire                  ev_aborted,
  input  wire                  ev_err_read,
  input  wire                  ev_err_last,
  input  wire                  ev_err_overrun,
  input  wire [10*N_READS-1:0] scale_acc,
  input  wire [15:0]           sector_erasures,
  input  wire [15:0]           sector_low_rel,

  // commands
  output wire                  cmd_start,
  output wire                  cmd_abort,

  // configuration
  output reg  [N_READS-1:0]    read_en,
  output reg  [5:0]            windows,
  output reg  [1:0]            depth_sel,
  output reg  [10:0]           ta_thr,
  output reg  [11:0]           drop_thr,
  output reg  [3:0]            guard,
  output reg  [2:0]            wshift,
  output reg  [3:0]            rel_shift,
  output reg  [3:0]            rel_low,
  output reg  [9:0]            err_thr,
  output reg  [3:0]            step_up,
  output reg  [3:0]            step_down,
  output reg  [3:0]            scale_init,
  output reg  [7:0]            wc0,
  output reg  [7:0]            wc1,
  output reg  [7:0]            wc2,
  output reg  [7:0]            pr0,
  output reg  [7:0]            pr1,
  output reg  [7:0]            pr2,
  output reg  [5:0]            h0,
  output reg  [5:0]            h1,
  output reg  [5:0]            h2,
  output reg  [5:0]            h3,
  output reg  [5:0]            h4
);

  localparam [7:0] ADDR_ID = 8'h00;
  localparam [7:0] ADDR_CONTROL = 8'h01;
  localparam [7:0] ADDR_STATUS = 8'h02;
  localparam [7:0] ADDR_CONFIG = 8'h03;
  localparam [7:0] ADDR_SCAN = 8'h04;
  localparam [7:0] ADDR_WEIGHT = 8'h05;
  localparam [7:0] ADDR_ADAPT = 8'h06;
  localparam [7:0] ADDR_WHITEN = 8'h07;
  localparam [7:0] ADDR_PR_TARGET = 8'h08;
  localparam [7:0] ADDR_DET_TARGET0 = 8'h09;
  localparam [7:0] ADDR_DET_TARGET1 = 8'h0A;
  localparam [7:0] ADDR_SECTOR_ERASURES = 8'h0B;
  localparam [7:0] ADDR_SECTOR_LOW_REL = 8'h0C;
  localparam [7:0] ADDR_SCALE = 8'h10;
  localparam [31:0] ID_VALUE = 32'h4D524300 | N_READS;

  reg done;
  reg aborted;
  reg err_read;
  reg err_last;
  reg err_overrun;
  reg err_start;
  reg err_config;
  reg err_addr;

  // access decode
  wire write = acc_valid & acc_we;
  wire read = acc_valid & ~acc_we;
  wire config_addr = (acc_addr >= ADDR_CONFIG) & (acc_addr <= ADDR_DET_TARGET1);
  wire config_open = write & config_addr & ~busy;
  wire config_refused = write & config_addr & busy;
  wire addr_refused = write & ~((acc_addr == ADDR_CONTROL) | (acc_addr == ADDR_STATUS) | config_addr);

  // commands
  // START and ABORT together count as ABORT alone.
  wire control_write = write & (acc_addr == ADDR_CONTROL);
  wire start_asked = control_write & acc_wdata[0] & ~acc_wdata[1];
  wire start_allowed = ~busy & (windows != 6'd0) & (|read_en);

  assign cmd_start = start_asked & start_allowed;
  assign cmd_abort = control_write & acc_wdata[1] & busy;

  wire start_refused = start_asked & ~start_allowed;

  // sticky status bits
  // An event in the same cycle as a write of 1 to its bit leaves the bit set.
  wire status_write = write & (acc_addr == ADDR_STATUS);
  wire status_event = ev_done | ev_aborted | ev_err_read | ev_err_last | ev_err_overrun | start_refused | config_refused | addr_refused;
  wire status_enable = status_write | status_event;
  wire status_clk;

  mrc_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (status_enable),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always @(posedge status_clk)
    if (rst) begin
      done <= 1'b0;
      aborted <= 1'b0;
      err_read <= 1'b0;
      err_last <= 1'b0;
      err_overrun <= 1'b0;
      err_start <= 1'b0;
      err_config <= 1'b0;
      err_addr <= 1'b0;
    end else if (status_enable) begin
      done <= ev_done | (done & ~(status_write & acc_wdata[8]));
      aborted <= ev_aborted | (aborted & ~(status_write & acc_wdata[9]));
      err_read <= ev_err_read | (err_read & ~(status_write & acc_wdata[16]));
      err_last <= ev_err_last | (err_last & ~(status_write & acc_wdata[17]));
      err_overrun <= ev_err_overrun | (err_overrun & ~(status_write & acc_wdata[18]));
      err_start <= start_refused | (err_start & ~(status_write & acc_wdata[19]));
      err_config <= config_refused | (err_config & ~(status_write & acc_wdata[20]));
      err_addr <= addr_refused | (err_addr & ~(status_write & acc_wdata[21]));
    end

  // CONFIG
  wire write_config = config_open & (acc_addr == ADDR_CONFIG);
  wire config_clk;

  mrc_clock_gate u_config_gate (
    .clk     (clk),
    .enable  (write_config),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (config_clk)
  );

  always @(posedge config_clk)
    if (rst) begin
      read_en <= {N_READS{1'b1}};
      windows <= 6'd36;
      depth_sel <= 2'd3;
    end else if (write_config) begin
      read_en <= acc_wdata[N_READS-1:0];
      windows <= acc_wdata[13:8];
      depth_sel <= acc_wdata[17:16];
    end

  // SCAN
  wire write_scan = config_open & (acc_addr == ADDR_SCAN);
  wire scan_clk;

  mrc_clock_gate u_scan_gate (
    .clk     (clk),
    .enable  (write_scan),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (scan_clk)
  );

  always @(posedge scan_clk)
    if (rst) begin
      ta_thr <= 11'd512;
      drop_thr <= 12'd128;
      guard <= 4'd4;
    end else if (write_scan) begin
      ta_thr <= acc_wdata[10:0];
      drop_thr <= acc_wdata[27:16];
      guard <= acc_wdata[31:28];
    end

  // WEIGHT
  wire write_weight = config_open & (acc_addr == ADDR_WEIGHT);
  wire weight_clk;

  mrc_clock_gate u_weight_gate (
    .clk     (clk),
    .enable  (write_weight),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (weight_clk)
  );

  always @(posedge weight_clk)
    if (rst) begin
      wshift <= 3'd2;
      rel_shift <= 4'd5;
      rel_low <= 4'd5;
    end else if (write_weight) begin
      wshift <= acc_wdata[2:0];
      rel_shift <= acc_wdata[11:8];
      rel_low <= acc_wdata[15:12];
    end

  // ADAPT
  wire write_adapt = config_open & (acc_addr == ADDR_ADAPT);
  wire adapt_clk;

  mrc_clock_gate u_adapt_gate (
    .clk     (clk),
    .enable  (write_adapt),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (adapt_clk)
  );

  always @(posedge adapt_clk)
    if (rst) begin
      err_thr <= 10'd24;
      step_up <= 4'd4;
      step_down <= 4'd4;
      scale_init <= 4'd8;
    end else if (write_adapt) begin
      err_thr <= acc_wdata[9:0];
      step_up <= acc_wdata[15:12];
      step_down <= acc_wdata[19:16];
      scale_init <= acc_wdata[27:24];
    end

  // WHITEN
  wire write_whiten = config_open & (acc_addr == ADDR_WHITEN);
  wire whiten_clk;

  mrc_clock_gate u_whiten_gate (
    .clk     (clk),
    .enable  (write_whiten),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (whiten_clk)
  );

  always @(posedge whiten_clk)
    if (rst) begin
      wc0 <= 8'd64;
      wc1 <= 8'd0;
      wc2 <= 8'd0;
    end else if (write_whiten) begin
      wc0 <= acc_wdata[7:0];
      wc1 <= acc_wdata[15:8];
      wc2 <= acc_wdata[23:16];
    end

  // PR_TARGET
  wire write_pr_target = config_open & (acc_addr == ADDR_PR_TARGET);
  wire pr_target_clk;

  mrc_clock_gate u_pr_target_gate (
    .clk     (clk),
    .enable  (write_pr_target),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (pr_target_clk)
  );

  always @(posedge pr_target_clk)
    if (rst) begin
      pr0 <= 8'd8;
      pr1 <= 8'd16;
      pr2 <= 8'd8;
    end else if (write_pr_target) begin
      pr0 <= acc_wdata[7:0];
      pr1 <= acc_wdata[15:8];
      pr2 <= acc_wdata[23:16];
    end

  // DET_TARGET0
  wire write_det_target0 = config_open & (acc_addr == ADDR_DET_TARGET0);
  wire det_target0_clk;

  mrc_clock_gate u_det_target0_gate (
    .clk     (clk),
    .enable  (write_det_target0),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (det_target0_clk)
  );

  always @(posedge det_target0_clk)
    if (rst) begin
      h0 <= 6'd8;
      h1 <= 6'd16;
      h2 <= 6'd8;
      h3 <= 6'd0;
    end else if (write_det_target0) begin
      h0 <= acc_wdata[5:0];
      h1 <= acc_wdata[13:8];
      h2 <= acc_wdata[21:16];
      h3 <= acc_wdata[29:24];
    end

  // DET_TARGET1
  wire write_det_target1 = config_open & (acc_addr == ADDR_DET_TARGET1);
  wire det_target1_clk;

  mrc_clock_gate u_det_target1_gate (
    .clk     (clk),
    .enable  (write_det_target1),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (det_target1_clk)
  );

  always @(posedge det_target1_clk)
    if (rst)
      h4 <= 6'd0;
    else if (write_det_target1)
      h4 <= acc_wdata[5:0];

  // read mux
  reg [9:0]  scale_value;
  reg [31:0] read_value;
  integer    r;

  always @(*) begin
    scale_value = 10'd0;
    for (r = 0; r < N_READS; r = r + 1)
      if (acc_addr == ADDR_SCALE + r[7:0])
        scale_value = scale_acc[10*r +: 10];
  end

  always @(*) begin
    read_value = 32'd0;
    case (acc_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {10'd0, err_addr, err_config, err_start, err_overrun, err_last, err_read, 6'd0, aborted, done, 6'd0, discard, busy};
      ADDR_CONFIG: read_value = {14'd0, depth_sel, 2'd0, windows, {(8-N_READS){1'b0}}, read_en};
      ADDR_SCAN: read_value = {guard, drop_thr, 5'd0, ta_thr};
      ADDR_WEIGHT: read_value = {16'd0, rel_low, rel_shift, 5'd0, wshift};
      ADDR_ADAPT: read_value = {4'd0, scale_init, 4'd0, step_down, step_up, 2'd0, err_thr};
      ADDR_WHITEN: read_value = {8'd0, wc2, wc1, wc0};
      ADDR_PR_TARGET: read_value = {8'd0, pr2, pr1, pr0};
      ADDR_DET_TARGET0: read_value = {2'd0, h3, 2'd0, h2, 2'd0, h1, 2'd0, h0};
      ADDR_DET_TARGET1: read_value = {26'd0, h4};
      ADDR_SECTOR_ERASURES: read_value = {16'd0, sector_erasures};
      ADDR_SECTOR_LOW_REL: read_value = {16'd0, sector_low_rel};
      default: read_value = {22'd0, scale_value};
    endcase
  end

  // read data
  // The register has no reset and changes only on a read, so it stays stable while the port
  // returns it to the fabric side, across a core reset too.
  wire read_clk;

  mrc_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read),
    .rst     (1'b0),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always @(posedge read_clk)
    if (read)
      acc_rdata <= read_value;

endmodule
