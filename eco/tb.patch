--- a/tb/batten_mrc_tb.sv
+++ b/tb/batten_mrc_tb.sv
@@ -46,7 +46,8 @@
   localparam logic [31:0] ERR_OVERRUN = 32'h0004_0000;
   localparam logic [31:0] ERR_START = 32'h0008_0000;
   localparam logic [31:0] ERR_CONFIG = 32'h0010_0000;
-  localparam logic [31:0] STICKY = DONE | ABORTED | ERR_READ | ERR_LAST | ERR_OVERRUN | ERR_START | ERR_CONFIG;
+  localparam logic [31:0] ERR_ADDR = 32'h0020_0000;
+  localparam logic [31:0] STICKY = DONE | ABORTED | ERR_READ | ERR_LAST | ERR_OVERRUN | ERR_START | ERR_CONFIG | ERR_ADDR;
 
   localparam logic [31:0] ID_VALUE = 32'h4D52_4300 | N_READS;
   localparam logic [31:0] READ_EN_ALL = (32'h1 << N_READS) - 1;
@@ -1328,6 +1329,8 @@
     reg_write(8'h80, 32'hFFFF_FFFF);
     reg_write(8'hFF, 32'hFFFF_FFFF);
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    expect_status(ERR_ADDR, "read-only and unmapped writes");
+    reg_write(ADDR_STATUS, ERR_ADDR);
     expect_reset_values("read-only and unmapped writes");
 
     // refused starts
@@ -1344,8 +1347,8 @@
     reg_expect(ADDR_CONFIG, CONFIG_RESET & ~32'h0000_3F00, "reserved CONFIG bits written");
     for (int address = 8'h0B; address < 8'h20; address++) reg_write(address[7:0], 32'hFFFF_FFFF);
     reg_write(8'hFF, 32'hFFFF_FFFF);
-    expect_status(ERR_START, "writes to other registers");
-    reg_write(ADDR_STATUS, ERR_START);
+    expect_status(ERR_START | ERR_ADDR, "writes to other registers");
+    reg_write(ADDR_STATUS, ERR_START | ERR_ADDR);
     expect_status(32'h0, "W1C of ERR_START");
     reg_write(ADDR_CONFIG, CONFIG_RESET & ~READ_EN_ALL);
     reg_write(ADDR_CONTROL, CMD_START);
@@ -1441,6 +1444,119 @@
     slot_check = 1'b0;
     reg_write(ADDR_CONTROL, CMD_ABORT);
     expect_status(DISCARD | ABORTED, "ABORT while busy");
+    address_errors();
+  endtask
+
+  // ERR_ADDR: a write to an address that holds no writable register
+  task automatic refused_write(input logic [7:0] address);
+    string what = $sformatf("write to 0x%02h", address);
+    reg_write(address, 32'hFFFF_FFFF);
+    reg_expect(address, reset_value(address), what);
+    expect_status(ERR_ADDR, what);
+    reg_write(ADDR_STATUS, ERR_ADDR);
+    expect_status(32'h0, {what, ", W1C of ERR_ADDR"});
+  endtask
+
+  task automatic address_errors();
+    logic [31:0] value;
+    bit seen;
+
+    // writable registers and reads leave it clear
+    core_reset_assert();
+    wait_core(8);
+    core_reset_release();
+    wait_core(8);
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
+    reg_write(ADDR_CONTROL, CMD_ABORT);
+    restore_defaults();
+    expect_reset_values("writes to every writable register");
+    expect_status(32'h0, "reads of the register map");
+
+    // one write of each kind of refused address
+    refused_write(ADDR_ID);
+    for (int address = ADDR_SECTOR_ERASURES; address <= ADDR_SCALE + N_READS; address++) refused_write(address[7:0]);
+    refused_write(8'hFF);
+
+    // while busy, next to the other sticky bits
+    reg_write(ADDR_CONTROL, CMD_START);
+    expect_status(BUSY, "ERR_ADDR sector without input");
+    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
+      reg_write(address[7:0], ~reset_value(address[7:0]));
+    end
+    expect_status(BUSY | ERR_CONFIG, "configuration writes while busy");
+    reg_write(ADDR_CONTROL, CMD_START);
+    reg_write(ADDR_SECTOR_ERASURES, 32'hFFFF_FFFF);
+    expect_status(BUSY | ERR_CONFIG | ERR_START | ERR_ADDR, "write to 0x0B while busy");
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_write(ADDR_STATUS, ERR_CONFIG | ~STICKY);
+    expect_status(BUSY | ERR_START | ERR_ADDR, "W1C of ERR_CONFIG");
+    reg_write(ADDR_STATUS, ERR_ADDR);
+    expect_status(BUSY | ERR_START, "W1C of ERR_ADDR while busy");
+    reg_write(ADDR_STATUS, ERR_START);
+    reg_write(8'hFF, 32'h0);
+    reg_write(ADDR_CONTROL, CMD_ABORT);
+    expect_status(DISCARD | ABORTED | ERR_ADDR, "ABORT after a write to 0xFF");
+    reg_write(ADDR_STATUS, ABORTED);
+    expect_status(DISCARD | ERR_ADDR, "W1C of ABORTED");
+
+    // kept through START and a whole sector
+    load_case("short");
+    stream_reset();
+    stream_add_case(1);
+    expected_reset();
+    expected_add_case(1);
+    apply_case_config(1);
+    sink_restart(SINK_COMPARE, READY_ALWAYS);
+    reg_write(ADDR_CONTROL, CMD_START);
+    source_on = 1'b1;
+    slot_check = 1'b1;
+    expect_status(BUSY | ERR_ADDR, "START with ERR_ADDR set");
+    wait_inputs(case_input_count, sector_limit(case_input_count, case_expected_count, 1), "ERR_ADDR sector");
+    wait_outputs(case_expected_count, sector_limit(case_input_count, case_expected_count, 1), "ERR_ADDR sector");
+    sink_set(SINK_QUIET, READY_ALWAYS);
+    slot_check = 1'b0;
+    wait_core(64);
+    expect_status(DONE | ERR_ADDR, "ERR_ADDR sector after the last beat");
+
+    // kept through a fabric reset, read in the first cycle after it
+    fabric_reset_assert();
+    repeat (6) @(posedge fabric_clk);
+    fabric_rst_n <= 1'b1;
+    reg_raise_now(1'b0, ADDR_STATUS, 32'h0);
+    reg_wait_ack(ACCESS_LIMIT, seen, value);
+    if (!seen) begin
+      fail("no cfg_ack for a STATUS read raised in the first cycle after fabric reset");
+      finish_run();
+    end
+    reg_drop();
+    reg_wait_release(ACCESS_LIMIT);
+    if (value !== (DONE | ERR_ADDR)) fail($sformatf("STATUS %08h after fabric reset, expected DONE and ERR_ADDR", value));
+
+    // cleared by a core reset, and set again by a write pending across one
+    core_reset_assert();
+    wait_core(8);
+    core_reset_release();
+    expect_status(32'h0, "first access after core reset");
+    core_reset_assert();
+    wait_core(4);
+    reg_raise(1'b1, ADDR_SECTOR_LOW_REL, 32'hFFFF_FFFF);
+    for (int cycle = 0; cycle < 16; cycle++) begin
+      @(posedge core_clk);
+      if (cfg_ack !== 1'b0) fail("cfg_ack high for a write pending during core reset");
+    end
+    core_reset_release();
+    reg_wait_ack(4 * ACCESS_LIMIT, seen, value);
+    if (!seen) begin
+      fail("write to 0x0C pending during core reset never acknowledged");
+      finish_run();
+    end
+    reg_drop();
+    reg_wait_release(ACCESS_LIMIT);
+    expect_status(ERR_ADDR, "write to 0x0C pending during core reset");
+    reg_write(ADDR_STATUS, ERR_ADDR);
+    expect_status(32'h0, "W1C of ERR_ADDR after core reset");
   endtask
 
   // load a sector and stall its output, so that beats are on offer on both
