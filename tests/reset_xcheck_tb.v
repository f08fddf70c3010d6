`timescale 1ns / 1ps

`ifndef MRC_DUT
`define MRC_DUT batten_mrc
`endif

module reset_xcheck_tb;

  localparam ACCESS_LIMIT = 200;
  localparam SECTOR_BEATS = 512;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;

  // clocks
  always #0.5555 core_clk = ~core_clk;

  initial begin
    #0.3;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  reg [63:0] s_axis_tdata;
  reg [2:0] s_axis_tuser;
  reg s_axis_tlast;
  reg s_axis_tvalid;
  wire s_axis_tready;
  wire [47:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  reg m_axis_tready = 1'b1;
  reg cfg_req = 1'b0;
  reg cfg_we = 1'b0;
  reg [7:0] cfg_addr = 8'd0;
  reg [31:0] cfg_wdata = 32'd0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  reg [287:0] pt_in = 288'd0;
  wire [287:0] pt_out;
  reg scan_en = 1'b0;
  reg [8:0] scan_in = 9'd0;
  wire [8:0] scan_out;

  `MRC_DUT dut (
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

  // unknown control outputs
  reg checking = 1'b0;
  integer x_count = 0;
  reg [8*24-1:0] phase = "power-on reset";

  task check_outputs;
    begin
      if (checking) begin
        if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) report_x("s_axis_tready", s_axis_tready);
        if (m_axis_tvalid !== 1'b0 && m_axis_tvalid !== 1'b1) report_x("m_axis_tvalid", m_axis_tvalid);
        if (m_axis_tlast !== 1'b0 && m_axis_tlast !== 1'b1) report_x("m_axis_tlast", m_axis_tlast);
        if (cfg_ack !== 1'b0 && cfg_ack !== 1'b1) report_x("cfg_ack", cfg_ack);
        if (^scan_out === 1'bx) report_x("scan_out", 1'bx);
      end
    end
  endtask

  task report_x(input [8*16-1:0] name, input value);
    begin
      x_count = x_count + 1;
      if (x_count <= 10) $display("XCHECK FAIL %0s is %b at %0.3f ns, %0s", name, value, $realtime, phase);
    end
  endtask

  always @(s_axis_tready or m_axis_tvalid or m_axis_tlast or cfg_ack or scan_out or checking) check_outputs;
  always @(posedge core_clk) check_outputs;
  always @(posedge fabric_clk) check_outputs;

  // sample source: reads interleaved, tlast on the 128th beat of each read
  integer beat = 0;
  reg source_on = 1'b0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) beat <= beat + 1;
  end

  always @(*) begin
    s_axis_tvalid = source_on && beat < SECTOR_BEATS;
    s_axis_tuser = beat % 4;
    s_axis_tlast = (beat / 4) == 127;
    s_axis_tdata = {8{beat[7:0] ^ 8'h5a}} ^ {beat[5:0], 58'd0};
  end

  // traffic seen at the ports
  integer input_beats = 0;
  integer output_beats = 0;
  integer last_beats = 0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1) input_beats <= input_beats + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) output_beats <= output_beats + 1;
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && m_axis_tlast === 1'b1) last_beats <= last_beats + 1;
  end

  // pass-through bus keeps moving
  always @(posedge fabric_clk) pt_in <= {pt_in[286:0], ~pt_in[287]};

  // register port
  task reg_access(input write, input [7:0] address, input [31:0] data);
    integer cycles;
    begin
      @(posedge fabric_clk);
      cfg_we <= write;
      cfg_addr <= address;
      cfg_wdata <= data;
      cfg_req <= 1'b1;
      cycles = 0;
      while (cfg_ack !== 1'b1 && cycles < ACCESS_LIMIT) begin
        @(posedge fabric_clk);
        cycles = cycles + 1;
      end
      if (cfg_ack !== 1'b1) begin
        $display("XCHECK FAIL no cfg_ack for register 0x%02h at %0.3f ns, %0s", address, $realtime, phase);
        x_count = x_count + 1;
      end
      cfg_req <= 1'b0;
      cycles = 0;
      while (cfg_ack !== 1'b0 && cycles < ACCESS_LIMIT) begin
        @(posedge fabric_clk);
        cycles = cycles + 1;
      end
    end
  endtask

  task start_sector;
    begin
      // four reads, one window, survivor depth 32
      reg_access(1'b1, 8'h03, 32'h0003_010F);
      reg_access(1'b1, 8'h02, 32'hFFFF_FF00);
      beat = 0;
      source_on = 1'b1;
      reg_access(1'b1, 8'h01, 32'h0000_0001);
    end
  endtask

  task wait_for_outputs(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (output_beats < count && cycles < 4000) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      if (output_beats < count) begin
        $display("XCHECK FAIL only %0d output beats at %0.3f ns, %0s", output_beats, $realtime, phase);
        x_count = x_count + 1;
      end
    end
  endtask

  task wait_for_last(input integer count);
    integer cycles;
    begin
      cycles = 0;
      while (last_beats < count && cycles < 4000) begin
        @(posedge core_clk);
        cycles = cycles + 1;
      end
      if (last_beats < count) begin
        $display("XCHECK FAIL no last beat by %0.3f ns, %0s", $realtime, phase);
        x_count = x_count + 1;
      end
    end
  endtask

  task core_cycles(input integer count);
    begin
      repeat (count) @(posedge core_clk);
    end
  endtask

  initial begin
    #20000;
    $display("XCHECK FAIL time-out at %0.3f ns, %0s", $realtime, phase);
    $finish;
  end

  initial begin
    // both resets from the unknown state, each for four cycles of its own clock
    fork
      begin
        repeat (4) @(posedge core_clk);
        #0.2 core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge fabric_clk);
        #0.2 fabric_rst_n = 1'b1;
      end
    join
    checking = 1'b1;
    phase = "after power-on reset";
    core_cycles(8);

    // normal operation: a sector of one window up to its last beat
    phase = "first sector";
    start_sector;
    wait_for_last(1);

    // core reset alone while beats leave
    phase = "second sector";
    start_sector;
    wait_for_outputs(output_beats + 48);
    phase = "core reset";
    @(posedge core_clk);
    #0.2 core_rst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #0.2 core_rst_n = 1'b1;
    phase = "after core reset";
    source_on = 1'b0;
    core_cycles(16);
    reg_access(1'b0, 8'h00, 32'd0);

    // fabric reset alone with a request in flight, while beats arrive
    phase = "third sector";
    start_sector;
    core_cycles(300);
    phase = "fabric reset";
    @(posedge fabric_clk);
    cfg_we <= 1'b0;
    cfg_addr <= 8'h02;
    cfg_req <= 1'b1;
    repeat (3) @(posedge fabric_clk);
    #0.2 fabric_rst_n = 1'b0;
    cfg_req <= 1'b0;
    repeat (4) @(posedge fabric_clk);
    #0.2 fabric_rst_n = 1'b1;
    phase = "after fabric reset";
    reg_access(1'b0, 8'h00, 32'd0);
    wait_for_last(2);

    $display("%0d input beats, %0d output beats, %0d with tlast", input_beats, output_beats, last_beats);
    if (x_count == 0) $display("XCHECK PASS");
    else $display("XCHECK FAIL %0d unknown values or stalled accesses", x_count);
    $finish;
  end

endmodule
