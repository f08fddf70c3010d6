--- a/rtl/batten_mrc.v
+++ b/rtl/batten_mrc.v
@@ -76,6 +76,9 @@
   wire [3:0]            guard;
   wire [2:0]            wshift;
   wire [3:0]            rel_shift;
+  wire [3:0]            rel_low;
+  wire [15:0]           sector_erasures;
+  wire [15:0]           sector_low_rel;
   wire [9:0]            err_thr;
   wire [3:0]            step_up;
   wire [3:0]            step_down;
@@ -138,6 +141,8 @@
     .ev_err_last    (err_last),
     .ev_err_overrun (err_overrun),
     .scale_acc      (scale_acc),
+    .sector_erasures (sector_erasures),
+    .sector_low_rel (sector_low_rel),
     .acc_rdata      (acc_rdata),
     .cmd_start      (cmd_start),
     .cmd_abort      (cmd_abort),
@@ -149,6 +154,7 @@
     .guard          (guard),
     .wshift         (wshift),
     .rel_shift      (rel_shift),
+    .rel_low        (rel_low),
     .err_thr        (err_thr),
     .step_up        (step_up),
     .step_down      (step_down),
@@ -476,4 +482,17 @@
     .sector_formed (sector_formed)
   );
 
+  // sector quality counts of the accepted output beats
+  mrc_quality u_quality (
+    .clk      (core_clk),
+    .rst      (rst),
+    .clear    (start),
+    .scan_en  (scan_en),
+    .accept   (m_axis_tvalid & m_axis_tready),
+    .beat     (m_axis_tdata),
+    .rel_low  (rel_low),
+    .erasures (sector_erasures),
+    .low_rel  (sector_low_rel)
+  );
+
 endmodule
--- a/rtl/mrc_quality.v
+++ b/rtl/mrc_quality.v
@@ -0,0 +1,78 @@
+module mrc_quality (
+  input  wire        clk,
+  input  wire        rst,
+  input  wire        clear,
+  input  wire        scan_en,
+
+  input  wire        accept,
+  input  wire [47:0] beat,
+  input  wire [3:0]  rel_low,
+
+  output reg  [15:0] erasures,
+  output reg  [15:0] low_rel
+);
+
+  // sector quality counts: samples of the accepted output beats that left as erasures, and
+  // unerased samples whose reliability is at or below REL_LOW
+  // A sector holds at most 63 windows of 1,024 samples and one closing beat, so 16 bits never wrap.
+  reg [3:0] beat_erasures;
+  reg [3:0] beat_low;
+  integer   lane;
+
+  always @(*) begin
+    beat_erasures = 4'd0;
+    beat_low = 4'd0;
+    for (lane = 0; lane < 8; lane = lane + 1) begin
+      beat_erasures = beat_erasures + {3'd0, beat[8 + lane]};
+      beat_low = beat_low + {3'd0, ~beat[8 + lane] & (beat[16 + 4*lane +: 4] <= rel_low)};
+    end
+  end
+
+  // The beat's own counts are registered first and added a cycle later, since the output
+  // register, REL_LOW and the counters lie far apart.
+  reg       pending;
+  reg [3:0] pending_erasures;
+  reg [3:0] pending_low;
+  wire      stage_clk;
+
+  mrc_clock_gate u_stage_gate (
+    .clk     (clk),
+    .enable  (accept | pending),
+    .rst     (rst),
+    .clear   (clear),
+    .scan_en (scan_en),
+    .gclk    (stage_clk)
+  );
+
+  always @(posedge stage_clk)
+    if (rst | clear) begin
+      pending <= 1'b0;
+      pending_erasures <= 4'd0;
+      pending_low <= 4'd0;
+    end else begin
+      pending <= accept;
+      pending_erasures <= beat_erasures;
+      pending_low <= beat_low;
+    end
+
+  wire count_clk;
+
+  mrc_clock_gate u_count_gate (
+    .clk     (clk),
+    .enable  (pending),
+    .rst     (rst),
+    .clear   (clear),
+    .scan_en (scan_en),
+    .gclk    (count_clk)
+  );
+
+  always @(posedge count_clk)
+    if (rst | clear) begin
+      erasures <= 16'd0;
+      low_rel <= 16'd0;
+    end else if (pending) begin
+      erasures <= erasures + {12'd0, pending_erasures};
+      low_rel <= low_rel + {12'd0, pending_low};
+    end
+
+endmodule
--- a/rtl/mrc_registers.v
+++ b/rtl/mrc_registers.v
@@ -21,6 +21,8 @@
   input  wire                  ev_err_last,
   input  wire                  ev_err_overrun,
   input  wire [10*N_READS-1:0] scale_acc,
+  input  wire [15:0]           sector_erasures,
+  input  wire [15:0]           sector_low_rel,
 
   // commands
   output wire                  cmd_start,
@@ -35,6 +37,7 @@
   output reg  [3:0]            guard,
   output reg  [2:0]            wshift,
   output reg  [3:0]            rel_shift,
+  output reg  [3:0]            rel_low,
   output reg  [9:0]            err_thr,
   output reg  [3:0]            step_up,
   output reg  [3:0]            step_down,
@@ -63,6 +66,8 @@
   localparam [7:0] ADDR_PR_TARGET = 8'h08;
   localparam [7:0] ADDR_DET_TARGET0 = 8'h09;
   localparam [7:0] ADDR_DET_TARGET1 = 8'h0A;
+  localparam [7:0] ADDR_SECTOR_ERASURES = 8'h0B;
+  localparam [7:0] ADDR_SECTOR_LOW_REL = 8'h0C;
   localparam [7:0] ADDR_SCALE = 8'h10;
   localparam [31:0] ID_VALUE = 32'h4D524300 | N_READS;
 
@@ -192,9 +197,11 @@
     if (rst) begin
       wshift <= 3'd2;
       rel_shift <= 4'd5;
+      rel_low <= 4'd5;
     end else if (write_weight) begin
       wshift <= acc_wdata[2:0];
       rel_shift <= acc_wdata[11:8];
+      rel_low <= acc_wdata[15:12];
     end
 
   // ADAPT
@@ -335,12 +342,14 @@
       ADDR_STATUS: read_value = {11'd0, err_config, err_start, err_overrun, err_last, err_read, 6'd0, aborted, done, 6'd0, discard, busy};
       ADDR_CONFIG: read_value = {14'd0, depth_sel, 2'd0, windows, {(8-N_READS){1'b0}}, read_en};
       ADDR_SCAN: read_value = {guard, drop_thr, 5'd0, ta_thr};
-      ADDR_WEIGHT: read_value = {20'd0, rel_shift, 5'd0, wshift};
+      ADDR_WEIGHT: read_value = {16'd0, rel_low, rel_shift, 5'd0, wshift};
       ADDR_ADAPT: read_value = {4'd0, scale_init, 4'd0, step_down, step_up, 2'd0, err_thr};
       ADDR_WHITEN: read_value = {8'd0, wc2, wc1, wc0};
       ADDR_PR_TARGET: read_value = {8'd0, pr2, pr1, pr0};
       ADDR_DET_TARGET0: read_value = {2'd0, h3, 2'd0, h2, 2'd0, h1, 2'd0, h0};
       ADDR_DET_TARGET1: read_value = {26'd0, h4};
+      ADDR_SECTOR_ERASURES: read_value = {16'd0, sector_erasures};
+      ADDR_SECTOR_LOW_REL: read_value = {16'd0, sector_low_rel};
       default: read_value = {22'd0, scale_value};
     endcase
   end
