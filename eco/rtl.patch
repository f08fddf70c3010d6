--- a/rtl/mrc_registers.v
+++ b/rtl/mrc_registers.v
@@ -78,6 +78,7 @@
   reg err_overrun;
   reg err_start;
   reg err_config;
+  reg err_addr;
 
   // access decode
   wire write = acc_valid & acc_we;
@@ -85,6 +86,7 @@
   wire config_addr = (acc_addr >= ADDR_CONFIG) & (acc_addr <= ADDR_DET_TARGET1);
   wire config_open = write & config_addr & ~busy;
   wire config_refused = write & config_addr & busy;
+  wire addr_refused = write & ~((acc_addr == ADDR_CONTROL) | (acc_addr == ADDR_STATUS) | config_addr);
 
   // commands
   // START and ABORT together count as ABORT alone.
@@ -100,7 +102,7 @@
   // sticky status bits
   // An event in the same cycle as a write of 1 to its bit leaves the bit set.
   wire status_write = write & (acc_addr == ADDR_STATUS);
-  wire status_event = ev_done | ev_aborted | ev_err_read | ev_err_last | ev_err_overrun | start_refused | config_refused;
+  wire status_event = ev_done | ev_aborted | ev_err_read | ev_err_last | ev_err_overrun | start_refused | config_refused | addr_refused;
   wire status_enable = status_write | status_event;
   wire status_clk;
 
@@ -122,6 +124,7 @@
       err_overrun <= 1'b0;
       err_start <= 1'b0;
       err_config <= 1'b0;
+      err_addr <= 1'b0;
     end else if (status_enable) begin
       done <= ev_done | (done & ~(status_write & acc_wdata[8]));
       aborted <= ev_aborted | (aborted & ~(status_write & acc_wdata[9]));
@@ -130,6 +133,7 @@
       err_overrun <= ev_err_overrun | (err_overrun & ~(status_write & acc_wdata[18]));
       err_start <= start_refused | (err_start & ~(status_write & acc_wdata[19]));
       err_config <= config_refused | (err_config & ~(status_write & acc_wdata[20]));
+      err_addr <= addr_refused | (err_addr & ~(status_write & acc_wdata[21]));
     end
 
   // CONFIG
@@ -339,7 +343,7 @@
     read_value = 32'd0;
     case (acc_addr)
       ADDR_ID: read_value = ID_VALUE;
-      ADDR_STATUS: read_value = {11'd0, err_config, err_start, err_overrun, err_last, err_read, 6'd0, aborted, done, 6'd0, discard, busy};
+      ADDR_STATUS: read_value = {10'd0, err_addr, err_config, err_start, err_overrun, err_last, err_read, 6'd0, aborted, done, 6'd0, discard, busy};
       ADDR_CONFIG: read_value = {14'd0, depth_sel, 2'd0, windows, {(8-N_READS){1'b0}}, read_en};
       ADDR_SCAN: read_value = {guard, drop_thr, 5'd0, ta_thr};
       ADDR_WEIGHT: read_value = {16'd0, rel_low, rel_shift, 5'd0, wshift};
