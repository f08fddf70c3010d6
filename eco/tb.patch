--- a/tb/batten_mrc_tb.sv
+++ b/tb/batten_mrc_tb.sv
@@ -30,6 +30,8 @@
   localparam logic [7:0] ADDR_PR_TARGET = 8'h08;
   localparam logic [7:0] ADDR_DET_TARGET0 = 8'h09;
   localparam logic [7:0] ADDR_DET_TARGET1 = 8'h0A;
+  localparam logic [7:0] ADDR_SECTOR_ERASURES = 8'h0B;
+  localparam logic [7:0] ADDR_SECTOR_LOW_REL = 8'h0C;
   localparam logic [7:0] ADDR_SCALE = 8'h10;
 
   localparam logic [31:0] CMD_START = 32'h1;
@@ -50,6 +52,7 @@
   localparam logic [31:0] READ_EN_ALL = (32'h1 << N_READS) - 1;
   localparam logic [31:0] CONFIG_RESET = 32'h0003_2400 | READ_EN_ALL;
   localparam logic [47:0] CLOSING_BEAT = 48'h0000_0000_FF00;
+  localparam int REL_LOW_RESET = 5;
 
   // sink and source modes
   localparam int SINK_QUIET = 0;
@@ -445,10 +448,14 @@
     if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack still high %0d fabric cycles after cfg_req fell", limit));
   endtask
 
+  // cleared by any write to WEIGHT, refused ones too, and set again by a core reset
+  bit rel_low_at_reset = 1'b1;
+
   task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data);
     bit seen;
     read_data = '0;
+    if (write && address == ADDR_WEIGHT) rel_low_at_reset = 1'b0;
     reg_raise(write, address, data);
     reg_wait_ack(ACCESS_LIMIT, seen, read_data);
     if (!seen) begin
@@ -491,7 +498,7 @@
       ADDR_ID: return ID_VALUE;
       ADDR_CONFIG: return CONFIG_RESET;
       ADDR_SCAN: return 32'h4080_0200;
-      ADDR_WEIGHT: return 32'h0000_0502;
+      ADDR_WEIGHT: return 32'h0000_5502;
       ADDR_ADAPT: return 32'h0804_4018;
       ADDR_WHITEN: return 32'h0000_0040;
       ADDR_PR_TARGET: return 32'h0008_1008;
@@ -504,7 +511,7 @@
     case (address)
       ADDR_CONFIG: return 32'h0003_3F00 | READ_EN_ALL;
       ADDR_SCAN: return 32'hFFFF_07FF;
-      ADDR_WEIGHT: return 32'h0000_0F07;
+      ADDR_WEIGHT: return 32'h0000_FF07;
       ADDR_ADAPT: return 32'h0F0F_F3FF;
       ADDR_WHITEN: return 32'h00FF_FFFF;
       ADDR_PR_TARGET: return 32'h00FF_FFFF;
@@ -542,6 +549,7 @@
     core_rst_n <= 1'b1;
     repeat (8) @(posedge core_clk);
     armed = 1'b1;
+    rel_low_at_reset = 1'b1;
     repeat (16) @(posedge core_clk);
   endtask
 
@@ -569,6 +577,7 @@
   task automatic core_reset_release();
     @(negedge core_clk);
     core_rst_n <= 1'b1;
+    rel_low_at_reset = 1'b1;
   endtask
 
   task automatic fabric_reset_assert();
@@ -590,6 +599,10 @@
   int case2_config_count, case2_input_count, case2_expected_count;
   string case_name = "";
 
+  // REL_LOW of the count check, then SECTOR_ERASURES and SECTOR_LOW_REL after the last beat
+  logic [31:0] case_quality [0:2];
+  logic [31:0] case2_quality [0:2];
+
   // the simulator only warns about a missing file, so the last entry that a
   // count promises is preset to all ones, which no case file holds there
   task automatic require_entry(input bit missing, input string path);
@@ -628,7 +641,11 @@
     case_expected[case_expected_count - 1] = '1;
     $readmemh({base, "expected.hex"}, case_expected, 0, case_expected_count - 1);
     require_entry(case_expected[case_expected_count - 1] === '1, {base, "expected.hex"});
+    case_quality[2] = '1;
+    $readmemh({base, "quality.hex"}, case_quality, 0, 2);
+    require_entry(case_quality[2] === '1, {base, "quality.hex"});
     check_case_data(name, case_config, case_config_count, case_input, case_input_count, case_expected_count);
+    check_case_quality(name, case_quality, case_expected, case_expected_count);
     note($sformatf("case %s: %0d config writes, %0d input beats, %0d output beats", name, case_config_count,
                    case_input_count, case_expected_count));
   endtask
@@ -654,8 +671,12 @@
     case2_expected[case2_expected_count - 1] = '1;
     $readmemh({base, "expected2.hex"}, case2_expected, 0, case2_expected_count - 1);
     require_entry(case2_expected[case2_expected_count - 1] === '1, {base, "expected2.hex"});
+    case2_quality[2] = '1;
+    $readmemh({base, "quality2.hex"}, case2_quality, 0, 2);
+    require_entry(case2_quality[2] === '1, {base, "quality2.hex"});
     check_case_data({name, " second sector"}, case2_config, case2_config_count, case2_input, case2_input_count,
                     case2_expected_count);
+    check_case_quality({name, " second sector"}, case2_quality, case2_expected, case2_expected_count);
     note($sformatf("case %s second sector: %0d config writes, %0d input beats, %0d output beats", name,
                    case2_config_count, case2_input_count, case2_expected_count));
   endtask
@@ -701,12 +722,69 @@
     end
   endtask
 
+  // sector quality counts of output beats
+  task automatic add_beat_quality(input logic [47:0] data, input int rel_low, inout int erasures, inout int low);
+    for (int i = 0; i < 8; i++) begin
+      int rel = data[16 + 4 * i +: 4];
+      if (data[8 + i]) erasures++;
+      else if (rel <= rel_low) low++;
+    end
+  endtask
+
+  // the counts file must agree with the expected beats
+  task automatic check_case_quality(input string name, input logic [31:0] quality [0:2],
+                                    input logic [48:0] expected_list [0:OUTPUT_MAX-1], input int count);
+    int erasures = 0;
+    int low = 0;
+    if (quality[0] > 15) fail($sformatf("case %s: REL_LOW %0d in its quality file", name, quality[0]));
+    for (int k = 0; k < count; k++) add_beat_quality(expected_list[k][47:0], quality[0], erasures, low);
+    if (erasures != quality[1] || low != quality[2]) begin
+      fail($sformatf("case %s: quality file gives %0d and %0d, its expected beats %0d and %0d", name, quality[1],
+                     quality[2], erasures, low));
+    end
+  endtask
+
+  // counts over expected beats first to first + count - 1
+  task automatic expected_quality(input int first, input int count, input int rel_low, output int erasures,
+                                  output int low);
+    erasures = 0;
+    low = 0;
+    for (int k = first; k < first + count; k++) add_beat_quality(expected_mem[k][47:0], rel_low, erasures, low);
+  endtask
+
+  task automatic expect_counts(input int erasures, input int low, input string what);
+    reg_expect(ADDR_SECTOR_ERASURES, erasures, {what, ", SECTOR_ERASURES"});
+    reg_expect(ADDR_SECTOR_LOW_REL, low, {what, ", SECTOR_LOW_REL"});
+  endtask
+
+  function automatic logic [31:0] case_weight(input int sector);
+    logic [31:0] weight = sector == 2 ? case_register(case2_config, case2_config_count, ADDR_WEIGHT)
+                                      : case_register(case_config, case_config_count, ADDR_WEIGHT);
+    int rel_low = sector == 2 ? case2_quality[0] : case_quality[0];
+    weight[15:12] = rel_low[3:0];
+    return weight;
+  endfunction
+
+  // the case files write WEIGHT with REL_LOW 0, so REL_LOW is written again unless it holds the
+  // case's value from reset
+  task automatic apply_rel_low(input int sector);
+    int rel_low = sector == 2 ? case2_quality[0] : case_quality[0];
+    int count = sector == 2 ? case2_config_count : case_config_count;
+    bit written = 1'b0;
+    for (int i = 0; i < count; i++) begin
+      logic [39:0] entry = sector == 2 ? case2_config[i] : case_config[i];
+      if (entry[39:32] == ADDR_WEIGHT) written = 1'b1;
+    end
+    if (written || !rel_low_at_reset || rel_low != REL_LOW_RESET) reg_write(ADDR_WEIGHT, case_weight(sector));
+  endtask
+
   task automatic apply_case_config(input int sector);
     int count = sector == 2 ? case2_config_count : case_config_count;
     for (int i = 0; i < count; i++) begin
       logic [39:0] entry = sector == 2 ? case2_config[i] : case_config[i];
       if (entry[39:32] != ADDR_CONTROL) reg_write(entry[39:32], entry[31:0]);
     end
+    apply_rel_low(sector);
   endtask
 
   // stream and expectation set-up
@@ -868,6 +946,7 @@
     sink_set(SINK_QUIET, READY_ALWAYS);
     wait_core(64);
     expect_status(DONE, {label, " after the last beat"});
+    expect_counts(case_quality[1], case_quality[2], {label, " after the last beat"});
     source_gate = -1;
     source_gap_percent = 0;
     source_pause_permille = 0;
@@ -1055,6 +1134,7 @@
     for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
       kept[address] = case_register(case_config, case_config_count, address[7:0]);
     end
+    kept[ADDR_WEIGHT] = case_weight(1);
     case_sector_begin("backpressure", READY_RANDOM, 45, 4);
     wait_outputs(16, sector_limit(case_input_count, 16, 4), "backpressure");
     for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
@@ -1101,6 +1181,7 @@
     first_outputs = case_expected_count;
     wait_outputs(first_outputs, sector_limit(case_input_count, case_expected_count, 1), {name, " first sector"});
     if (s_axis_tvalid !== 1'b1) fail({name, ": second sector's first beat not on offer at the end of the first"});
+    expect_counts(case_quality[1], case_quality[2], {name, " first sector"});
     apply_case_config(2);
     source_gate = -1;
     reg_write(ADDR_CONTROL, CMD_START);
@@ -1111,6 +1192,7 @@
     sink_set(SINK_QUIET, READY_ALWAYS);
     wait_core(64);
     expect_status(DONE, {name, " after two sectors"});
+    expect_counts(case2_quality[1], case2_quality[2], {name, " second sector"});
   endtask
 
   task automatic test_sectors();
@@ -1569,6 +1651,14 @@
       if (log_mem[4] !== {1'b1, CLOSING_BEAT}) fail($sformatf("closing beat %013h", log_mem[4]));
     end
     expect_status(DISCARD | ABORTED, "after the closing beat");
+    begin
+      int erasures = 0;
+      int low = 0;
+      for (int k = 0; k < log_count && k < LOG_MAX; k++) begin
+        add_beat_quality(log_mem[k][47:0], REL_LOW_RESET, erasures, low);
+      end
+      expect_counts(erasures, low, "beats around ABORT and the closing beat");
+    end
     sink_set(SINK_QUIET, READY_ALWAYS);
 
     // discarding: every beat accepted and dropped
@@ -1648,6 +1738,193 @@
     expect_status(DONE | ERR_READ | ERR_LAST | ERR_OVERRUN, "short with bad beats");
   endtask
 
+  // sector quality counts
+  //
+  // The guard case's first sector has erasures and reliabilities from 1 to 14 in its 256 beats.
+  // Its output is stalled after a number of beats, so that the counts stand still while they
+  // are read, and one beat at a time is then let through.
+  localparam int QUALITY_STALL_BEATS = 40;
+  localparam int QUALITY_SWEEP_CYCLES = 48;
+  localparam int QUALITY_READ_DELAY = 8;
+  localparam int QUALITY_RESET_BEATS = 24;
+
+  task automatic expect_stalled_counts(input int rel_low, input string what);
+    int erasures;
+    int low;
+    expected_quality(0, sink_accepted, rel_low, erasures, low);
+    if (erasures == 0 || low == 0) fail($sformatf("%s: the stalled beats give no count to check", what));
+    expect_counts(erasures, low, what);
+  endtask
+
+  // the counts of the sector before stand until START, which clears them before any beat leaves
+  task automatic quality_sector_begin(input string label, input int rel_low, input int beats,
+                                      input int erasures_before, input int low_before);
+    logic [31:0] weight = case_weight(1);
+    stream_reset();
+    stream_add_case(1);
+    expected_reset();
+    expected_add_case(1);
+    apply_case_config(1);
+    weight[15:12] = rel_low[3:0];
+    reg_write(ADDR_WEIGHT, weight);
+    clear_status();
+    expect_counts(erasures_before, low_before, {label, ", before START"});
+    sink_restart(SINK_COMPARE, READY_LIMIT);
+    sink_limit = beats;
+    reg_write(ADDR_CONTROL, CMD_START);
+    source_on = 1'b1;
+    slot_check = 1'b1;
+    expect_counts(0, 0, {label, ", after START"});
+    wait_outputs(beats, sector_limit(case_input_count, beats, 1), label);
+    wait_offer(16, 4000, label);
+    expect_stalled_counts(rel_low, {label, ", output stalled"});
+  endtask
+
+  task automatic test_quality();
+    int erasures;
+    int low;
+    int without_beat;
+    int with_beat;
+    int missed = 0;
+    int counted = 0;
+    int early = 0;
+    int late = 0;
+    int offered;
+    logic [31:0] value;
+    bit seen;
+    load_case("guard");
+
+    // a whole sector at the case's REL_LOW
+    case_sector("quality, whole sector", READY_ALWAYS, 0, 0, 1);
+
+    // REL_LOW = 15 counts every unerased sample; writing it leaves the counts alone
+    quality_sector_begin("quality, REL_LOW 15", 15, QUALITY_STALL_BEATS, case_quality[1], case_quality[2]);
+    reg_write(ADDR_CONTROL, CMD_START);
+    expect_status(BUSY | ERR_START, "START refused in mid-sector");
+    reg_write(ADDR_STATUS, ERR_START);
+    expect_stalled_counts(15, "START refused in mid-sector");
+
+    // one beat let through at a swept distance from a read: a read includes every beat
+    // transferred before cfg_req rose and none after cfg_ack rose, and once the beat misses a
+    // read it misses every later one
+    for (int offset = 0; offset <= QUALITY_SWEEP_CYCLES; offset++) begin
+      int accepted = sink_accepted;
+      longint raise_cycle;
+      longint ack_cycle;
+      expected_quality(0, accepted, 15, erasures, without_beat);
+      expected_quality(0, accepted + 1, 15, erasures, with_beat);
+      fork
+        begin
+          wait_core(offset);
+          sink_limit = accepted + 1;
+        end
+        begin
+          wait_core(QUALITY_READ_DELAY);
+          reg_raise(1'b0, ADDR_SECTOR_LOW_REL, 32'h0);
+          raise_cycle = core_cycle;
+          reg_wait_ack(ACCESS_LIMIT, seen, value);
+          ack_cycle = core_cycle;
+          if (!seen) begin
+            fail("no cfg_ack for a read of SECTOR_LOW_REL");
+            finish_run();
+          end
+          reg_drop();
+          reg_wait_release(ACCESS_LIMIT);
+        end
+      join
+      wait_outputs(accepted + 1, 400, "read against a count update");
+      wait_offer(4, 400, "read against a count update");
+      if (sink_last_cycle < raise_cycle) early++;
+      if (sink_last_cycle > ack_cycle) late++;
+      if (sink_last_cycle < raise_cycle && value != with_beat) begin
+        fail($sformatf("SECTOR_LOW_REL %0d misses beat %0d, transferred before cfg_req rose", value, accepted));
+      end
+      if (sink_last_cycle > ack_cycle && value != without_beat) begin
+        fail($sformatf("SECTOR_LOW_REL %0d counts beat %0d, transferred after cfg_ack rose", value, accepted));
+      end
+      if (value != without_beat && value != with_beat) begin
+        fail($sformatf("SECTOR_LOW_REL %0d read against beat %0d, expected %0d or %0d", value, accepted,
+                       without_beat, with_beat));
+      end else if (without_beat != with_beat) begin
+        if (value == with_beat && missed > 0) begin
+          fail($sformatf("SECTOR_LOW_REL counts beat %0d accepted %0d cycles after a later read began", accepted,
+                         offset));
+        end
+        if (value == with_beat) counted++;
+        else missed++;
+      end
+    end
+    note($sformatf("read against a count update: beat counted %0d times and not yet %0d times", counted, missed));
+    note($sformatf("%0d beats transferred before cfg_req rose and %0d after cfg_ack rose", early, late));
+    if (missed == 0 || counted == 0 || early == 0 || late == 0) fail("the sweep did not cross the read's cycle");
+    expect_stalled_counts(15, "after the sweep");
+
+    // ABORT with a beat on offer: that beat and the closing beat are counted, and nothing after
+    offered = sink_accepted;
+    sink_set(SINK_COLLECT, READY_LIMIT);
+    log_count = 0;
+    slot_check = 1'b0;
+    reg_write(ADDR_CONTROL, CMD_ABORT);
+    wait_core(16);
+    expect_status(BUSY | DISCARD | ABORTED, "ABORT in mid-sector, closing beat waiting");
+    expect_stalled_counts(15, "ABORT in mid-sector, closing beat waiting");
+    sink_limit = offered + 100;
+    wait_core(100);
+    if (log_count != 2) begin
+      fail($sformatf("%0d beats after ABORT, expected the one on offer and the closing beat", log_count));
+    end else begin
+      if (log_mem[0] !== expected_mem[offered]) fail($sformatf("beat on offer at ABORT changed to %013h", log_mem[0]));
+      if (log_mem[1] !== {1'b1, CLOSING_BEAT}) fail($sformatf("closing beat %013h", log_mem[1]));
+    end
+    expected_quality(0, offered + 1, 15, erasures, low);
+    expect_counts(erasures + 8, low, "ABORT in mid-sector, after the closing beat");
+    expect_status(DISCARD | ABORTED, "ABORT in mid-sector, after the closing beat");
+    sink_set(SINK_QUIET, READY_ALWAYS);
+
+    // discarded input leaves them alone
+    stream_reset();
+    stream_add_junk(64);
+    source_on = 1'b1;
+    wait_inputs(64, 400, "discarding after ABORT");
+    source_on = 1'b0;
+    wait_core(32);
+    expect_counts(erasures + 8, low, "discarding after ABORT");
+
+    // core reset in mid-sector, with a read raised in the first fabric cycle after it
+    quality_sector_begin("quality, core reset", case_quality[0], QUALITY_RESET_BEATS, erasures + 8, low);
+    core_reset_assert();
+    wait_core(8);
+    core_reset_release();
+    reg_read(ADDR_SECTOR_ERASURES, value);
+    if (value !== 32'h0) fail($sformatf("SECTOR_ERASURES %08h in the first access after core reset", value));
+    reg_expect(ADDR_SECTOR_LOW_REL, 32'h0, "after core reset");
+    reg_expect(ADDR_WEIGHT, reset_value(ADDR_WEIGHT), "REL_LOW after core reset");
+    stream_reset();
+    sink_set(SINK_QUIET, READY_ALWAYS);
+    slot_check = 1'b0;
+    wait_core(16);
+    expect_status(32'h0, "after core reset in mid-sector");
+
+    // fabric reset in mid-sector, with a read raised in the first cycle after it, then the rest
+    quality_sector_begin("quality, fabric reset", case_quality[0], QUALITY_RESET_BEATS, 0, 0);
+    expected_quality(0, QUALITY_RESET_BEATS, case_quality[0], erasures, low);
+    fabric_reset_assert();
+    repeat (6) @(posedge fabric_clk);
+    fabric_rst_n <= 1'b1;
+    reg_raise_now(1'b0, ADDR_SECTOR_LOW_REL, 32'h0);
+    reg_wait_ack(ACCESS_LIMIT, seen, value);
+    if (!seen) begin
+      fail("no cfg_ack for a read raised in the first cycle after fabric reset");
+      finish_run();
+    end
+    reg_drop();
+    reg_wait_release(ACCESS_LIMIT);
+    if (value != low) fail($sformatf("SECTOR_LOW_REL %0d after fabric reset, expected %0d", value, low));
+    expect_counts(erasures, low, "after fabric reset in mid-sector");
+    sink_set(SINK_COMPARE, READY_ALWAYS);
+    case_sector_end("quality, after fabric reset", 1);
+  endtask
+
   // run selection
 
   initial begin
@@ -1666,6 +1943,7 @@
       "sectors": test_sectors();
       "erased": test_erased();
       "stream_errors": test_stream_errors();
+      "quality": test_quality();
       default: fail({"unknown test ", test_name});
     endcase
     wait_core(16);
