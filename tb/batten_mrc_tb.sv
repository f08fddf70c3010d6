`timescale 1ns / 1ps

// block under test, from the design description's defines
`ifndef MRC_READS
`define MRC_READS 4
`endif
`ifndef MRC_DUT
`define MRC_DUT batten_mrc
`endif
`ifndef MRC_ADAPT_DISTANCE
`define MRC_ADAPT_DISTANCE 24
`endif
`define MRC_TEXT(name) `"name`"

module batten_mrc_tb;

  localparam int N_READS = `MRC_READS;
`ifdef MRC_CASE_SET
  localparam string CASE_FOLDER = {"tests/cases/", `MRC_TEXT(`MRC_CASE_SET), "/"};
`else
  localparam string CASE_FOLDER = "tests/cases/";
`endif
  localparam int STREAM_MAX = 65536;
  localparam int OUTPUT_MAX = 16384;
  localparam int CONFIG_MAX = 256;
  localparam int LOG_MAX = 4096;
  localparam int ERROR_LIMIT = 20;

  // handshake phase limit in fabric cycles
  localparam int ACCESS_LIMIT = 100;

  // edges that sample a reset low before the outputs behind it must be low:
  // the third rising edge for s_axis_tready and m_axis_tvalid, since the pin
  // is synchronized. cfg_ack has no stated cycle and gets the same.
  localparam int CORE_QUIET_EDGES = 3;
  localparam int FABRIC_QUIET_EDGES = 3;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_CONFIG = 8'h03;
  localparam logic [7:0] ADDR_SCAN = 8'h04;
  localparam logic [7:0] ADDR_WEIGHT = 8'h05;
  localparam logic [7:0] ADDR_ADAPT = 8'h06;
  localparam logic [7:0] ADDR_WHITEN = 8'h07;
  localparam logic [7:0] ADDR_PR_TARGET = 8'h08;
  localparam logic [7:0] ADDR_DET_TARGET0 = 8'h09;
  localparam logic [7:0] ADDR_DET_TARGET1 = 8'h0A;
  localparam logic [7:0] ADDR_SECTOR_ERASURES = 8'h0B;
  localparam logic [7:0] ADDR_SECTOR_LOW_REL = 8'h0C;
  localparam logic [7:0] ADDR_SCALE = 8'h10;

  localparam logic [31:0] CMD_START = 32'h1;
  localparam logic [31:0] CMD_ABORT = 32'h2;

  localparam logic [31:0] BUSY = 32'h0000_0001;
  localparam logic [31:0] DISCARD = 32'h0000_0002;
  localparam logic [31:0] DONE = 32'h0000_0100;
  localparam logic [31:0] ABORTED = 32'h0000_0200;
  localparam logic [31:0] ERR_READ = 32'h0001_0000;
  localparam logic [31:0] ERR_LAST = 32'h0002_0000;
  localparam logic [31:0] ERR_OVERRUN = 32'h0004_0000;
  localparam logic [31:0] ERR_START = 32'h0008_0000;
  localparam logic [31:0] ERR_CONFIG = 32'h0010_0000;
  localparam logic [31:0] ERR_ADDR = 32'h0020_0000;
  localparam logic [31:0] STICKY = DONE | ABORTED | ERR_READ | ERR_LAST | ERR_OVERRUN | ERR_START | ERR_CONFIG | ERR_ADDR;

  localparam logic [31:0] ID_VALUE = 32'h4D52_4300 | N_READS;
  localparam logic [31:0] READ_EN_ALL = (32'h1 << N_READS) - 1;
  localparam logic [31:0] CONFIG_RESET = 32'h0003_2400 | READ_EN_ALL;
  localparam logic [47:0] CLOSING_BEAT = 48'h0000_0000_FF00;
  localparam int REL_LOW_RESET = 5;

  // sink and source modes
  localparam int SINK_QUIET = 0;
  localparam int SINK_COMPARE = 1;
  localparam int SINK_COLLECT = 2;
  localparam int READY_ALWAYS = 0;
  localparam int READY_NEVER = 1;
  localparam int READY_LIMIT = 2;
  localparam int READY_RANDOM = 3;

  string test_name = "";
  int error_count = 0;
  bit finished = 1'b0;

  // clocks

  real core_period_ns;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fabric_rst_n = 1'b0;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 1.111;
    high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    forever begin
      #(core_period_ns - high_ns) core_clk = 1'b1;
      #(high_ns) core_clk = 1'b0;
    end
  end

  // odd phase against core_clk
  initial begin
    #0.37;
    forever #1.0 fabric_clk = ~fabric_clk;
  end

  // design

  logic [63:0] s_axis_tdata = '0;
  logic [2:0] s_axis_tuser = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [47:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [7:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  logic [287:0] pt_in = '0;
  wire [287:0] pt_out;
  logic scan_en = 1'b0;
  logic [8:0] scan_in = '0;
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

  // result reporting

  // the simulator lets the calling process run on after $finish, so later messages are held back
  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    if (finished) return;
    error_count++;
    if (error_count <= ERROR_LIMIT) begin
      $display("BENCH FAIL %s at %0.3f ns: %s", test_name, $realtime, message);
    end
    if (error_count == ERROR_LIMIT) finish_run();
  endtask

  task automatic note(input string message);
    if (!finished) $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endtask

  // core bookkeeping

  longint core_cycle = 0;
  int core_reset_edges = 0;
  bit armed = 1'b0;

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
  end

  // sample source

  logic [67:0] stream_mem [0:STREAM_MAX-1];
  int stream_count = 0;
  int stream_next = 0;
  int source_accepted = 0;
  bit source_on = 1'b0;
  bit source_withdraw = 1'b0;
  bit source_flush = 1'b0;
  int source_gap_percent = 0;
  int source_pause_permille = 0;
  int source_pause_left = 0;
  int source_gate = -1;
  longint source_first_cycle = -1;
  longint source_last_cycle = -1;
  longint source_previous_cycle = -1;
  real source_first_ns = 0.0;

  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (source_gate >= 0 && source_accepted >= source_gate) begin
        fail($sformatf("s_axis beat %0d accepted while the sector is idle", source_accepted));
      end
      if (source_first_cycle < 0) begin
        source_first_cycle = core_cycle;
        source_first_ns = $realtime;
      end
      source_previous_cycle = source_last_cycle;
      source_last_cycle = core_cycle;
      source_accepted++;
    end
    if (source_withdraw || source_flush) begin
      s_axis_tvalid <= 1'b0;
    end else if (!s_axis_tvalid || s_axis_tready) begin
      if (source_pause_left > 0) begin
        source_pause_left--;
        s_axis_tvalid <= 1'b0;
      end else if (source_on && stream_next < stream_count && $urandom_range(0, 99) >= source_gap_percent) begin
        {s_axis_tlast, s_axis_tuser, s_axis_tdata} <= stream_mem[stream_next];
        s_axis_tvalid <= 1'b1;
        stream_next++;
        if ($urandom_range(0, 999) < source_pause_permille) source_pause_left = $urandom_range(50, 400);
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // decision sink

  logic [48:0] expected_mem [0:OUTPUT_MAX-1];
  int expected_count = 0;
  logic [48:0] log_mem [0:LOG_MAX-1];
  int log_count = 0;
  int sink_mode = SINK_QUIET;
  int sink_ready_mode = READY_NEVER;
  int sink_limit = 0;
  int sink_index = 0;
  int sink_accepted = 0;
  int ready_block_left = 0;
  int ready_percent = 100;
  longint sink_first_cycle = -1;
  longint sink_last_cycle = -1;
  real sink_last_ns = 0.0;

  task automatic report_mismatch(input int index, input logic [48:0] expected, input logic [48:0] actual);
    string fields = "";
    for (int i = 0; i < 8; i++) begin
      if (expected[i] !== actual[i]) fields = {fields, $sformatf(" decision%0d", i)};
      if (expected[8 + i] !== actual[8 + i]) fields = {fields, $sformatf(" erasure%0d", i)};
      if (expected[16 + 4 * i +: 4] !== actual[16 + 4 * i +: 4]) fields = {fields, $sformatf(" rel%0d", i)};
    end
    if (expected[48] !== actual[48]) fields = {fields, " tlast"};
    fail($sformatf("output beat %0d (samples %0d to %0d): expected %0d/%012h, got %0d/%012h, differs in%s",
                   index, 8 * index, 8 * index + 7, expected[48], expected[47:0], actual[48], actual[47:0], fields));
  endtask

  always @(posedge core_clk) begin
    if (armed && m_axis_tvalid && m_axis_tready) begin
      sink_accepted++;
      if (sink_first_cycle < 0) sink_first_cycle = core_cycle;
      sink_last_cycle = core_cycle;
      sink_last_ns = $realtime;
      case (sink_mode)
        SINK_COMPARE: begin
          if (sink_index >= expected_count) begin
            fail($sformatf("output beat %0d beyond the %0d expected (%0d/%012h)", sink_index, expected_count,
                           m_axis_tlast, m_axis_tdata));
          end else if ({m_axis_tlast, m_axis_tdata} !== expected_mem[sink_index]) begin
            report_mismatch(sink_index, expected_mem[sink_index], {m_axis_tlast, m_axis_tdata});
          end
          sink_index++;
        end
        SINK_COLLECT: begin
          if (log_count < LOG_MAX) log_mem[log_count] = {m_axis_tlast, m_axis_tdata};
          log_count++;
        end
        default: begin
          fail($sformatf("unexpected output beat %0d/%012h", m_axis_tlast, m_axis_tdata));
        end
      endcase
    end
    case (sink_ready_mode)
      READY_ALWAYS: m_axis_tready <= 1'b1;
      READY_LIMIT: m_axis_tready <= (sink_accepted < sink_limit);
      READY_RANDOM: begin
        if (ready_block_left == 0) begin
          ready_block_left = $urandom_range(4, 120);
          case ($urandom_range(0, 4))
            0: ready_percent = 0;
            1: ready_percent = 25;
            2: ready_percent = 50;
            3: ready_percent = 85;
            default: ready_percent = 100;
          endcase
        end
        ready_block_left--;
        m_axis_tready <= ($urandom_range(0, 99) < ready_percent);
      end
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // stream monitors

  logic m_prev_offer = 1'b0;
  logic [48:0] m_prev_beat = '0;
  int m_offer_cycles = 0;
  bit slot_check = 1'b0;
  logic [7:0] ready_phases = '0;

  always @(posedge core_clk) begin
    if (armed) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
        fail("unknown level on s_axis_tready, m_axis_tvalid or m_axis_tlast");
      end
      if (core_reset_edges >= CORE_QUIET_EDGES) begin
        if (s_axis_tready) fail($sformatf("s_axis_tready high in core reset cycle %0d", core_reset_edges));
        if (m_axis_tvalid) fail($sformatf("m_axis_tvalid high in core reset cycle %0d", core_reset_edges));
      end
      if (m_prev_offer && core_rst_n && core_reset_edges == 0) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid withdrawn before the beat was accepted");
        end else if ({m_axis_tlast, m_axis_tdata} !== m_prev_beat) begin
          fail($sformatf("m_axis beat changed while on offer: %0d/%012h to %0d/%012h", m_prev_beat[48],
                         m_prev_beat[47:0], m_axis_tlast, m_axis_tdata));
        end
      end

      // slot 0 of every frame belongs to the combiner, so the input can never be ready in all eight phases
      if (!core_rst_n || core_reset_edges != 0) begin
        ready_phases <= '0;
      end else if (slot_check && s_axis_tready) begin
        ready_phases[core_cycle[2:0]] <= 1'b1;
        if ((ready_phases | (8'h1 << core_cycle[2:0])) == 8'hFF) begin
          fail("s_axis_tready high in every phase of the eight-cycle SRAM frame");
          ready_phases <= '0;
        end
      end
    end
    m_prev_offer <= m_axis_tvalid && !m_axis_tready;
    m_prev_beat <= {m_axis_tlast, m_axis_tdata};
    m_offer_cycles <= (m_axis_tvalid && !m_axis_tready) ? m_offer_cycles + 1 : 0;
  end

  // register port monitor

  int fabric_reset_edges = 0;
  logic cfg_prev_req = 1'b0;
  logic cfg_prev_ack = 1'b0;
  logic [31:0] cfg_prev_rdata = '0;
  int ack_rises = 0;
  bit access_is_read = 1'b0;

  always @(posedge fabric_clk) begin
    fabric_reset_edges <= fabric_rst_n ? 0 : fabric_reset_edges + 1;
    if (armed) begin
      if ($isunknown(cfg_ack)) fail("unknown level on cfg_ack");
      if (fabric_reset_edges >= FABRIC_QUIET_EDGES && cfg_ack) fail("cfg_ack high during fabric reset");
      if (cfg_ack && !cfg_prev_ack) ack_rises++;

      // the requester drops cfg_req with the reset, which the front end sees only after its synchronizer
      if (fabric_rst_n && fabric_reset_edges == 0) begin
        if (cfg_ack && !cfg_prev_ack && !cfg_prev_req) fail("cfg_ack rose without cfg_req");
        if (!cfg_ack && cfg_prev_ack && cfg_prev_req) fail("cfg_ack fell while cfg_req was still high");
        if (cfg_ack && cfg_prev_ack && access_is_read && cfg_rdata !== cfg_prev_rdata) begin
          fail("cfg_rdata changed while cfg_ack was high");
        end
      end
    end
    cfg_prev_req <= cfg_req;
    cfg_prev_ack <= cfg_ack;
    cfg_prev_rdata <= cfg_rdata;
  end

  // pass-through bus

  bit pt_toggle = 1'b1;
  logic [287:0] pt_history [0:1];
  int pt_edges = 0;

  always @(posedge fabric_clk) begin
    logic [287:0] next;
    if (pt_edges >= 2 && pt_out !== pt_history[1]) fail("pt_out is not pt_in of two fabric cycles earlier");
    pt_history[1] <= pt_history[0];
    pt_history[0] <= pt_in;
    if (pt_edges < 2) pt_edges <= pt_edges + 1;
    if (scan_en) pt_edges <= 0;
    if (pt_toggle) begin
      for (int i = 0; i < 9; i++) next[32 * i +: 32] = $urandom;
      pt_in <= next;
    end
  end

  // window schedule
  //
  // A window's pass starts after the window's last beat and takes one step a slot in slots 1 to 7, so
  // step 127 comes at least 145 cycles after step 0 and writes word 125 eight cycles after that.
  // Combining waits for that write, so no beat of a window can leave within 153 cycles of the
  // window's last input beat.
  localparam int WINDOW_PASS_CYCLES = 153;
  localparam int WINDOW_MAX = 64;

  bit window_check = 1'b0;
  int window_beats = 0;
  int window_inputs = 0;
  int window_outputs = 0;
  longint window_loaded [0:WINDOW_MAX-1];
  longint window_least = -1;

  always @(posedge core_clk) begin
    int window;
    if (window_check) begin
      if (s_axis_tvalid && s_axis_tready) begin
        window_inputs++;
        if (window_inputs % window_beats == 0 && window_inputs / window_beats <= WINDOW_MAX) begin
          window_loaded[window_inputs / window_beats - 1] = core_cycle;
        end
      end
      if (armed && m_axis_tvalid && m_axis_tready) begin
        if (window_outputs % 128 == 0) begin
          window = window_outputs / 128;
          if (window >= WINDOW_MAX) begin
            window_check = 1'b0;
          end else if (window_inputs < (window + 1) * window_beats) begin
            fail($sformatf("first beat of window %0d left before the window's last input beat", window));
          end else if (core_cycle - window_loaded[window] < WINDOW_PASS_CYCLES) begin
            fail($sformatf("first beat of window %0d left %0d cycles after the window's last input beat", window,
                           core_cycle - window_loaded[window]));
          end else if (window_least < 0 || core_cycle - window_loaded[window] < window_least) begin
            window_least = core_cycle - window_loaded[window];
          end
        end
        window_outputs++;
      end
    end
  end

  // watchdog, in core cycles

  initial begin
    real limit_ns;
    #0.01;
    case (test_name)
      "workload": limit_ns = 150000.0 * core_period_ns;
      "stream_errors": limit_ns = 250000.0 * core_period_ns;
      default: limit_ns = 60000.0 * core_period_ns;
    endcase
    #(limit_ns);
    fail($sformatf("watchdog expired after %0.0f ns", limit_ns));
    finish_run();
  end

  // register port driver
  // cfg_* change only at the falling edge of fabric_clk, half a cycle away from the rising edge at
  // which the front end samples cfg_req and updates cfg_ack. Driven at the rising edge itself, a
  // request reached the front end at that edge in one simulator and at the next one in another.
  bit raise_pending = 1'b0;
  logic [40:0] raise_fields;

  always @(negedge fabric_clk) begin
    if (raise_pending) begin
      {cfg_we, cfg_addr, cfg_wdata} <= raise_fields;
      cfg_req <= 1'b1;
      raise_pending = 1'b0;
    end
  end

  task automatic reg_raise_now(input bit write, input logic [7:0] address, input logic [31:0] data);
    access_is_read = !write;
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
  endtask

  // returns at the next rising edge, and the request follows at the falling edge after it
  task automatic reg_raise(input bit write, input logic [7:0] address, input logic [31:0] data);
    @(posedge fabric_clk);
    access_is_read = !write;
    raise_fields = {write, address, data};
    raise_pending = 1'b1;
  endtask

  // also takes back a request that is still waiting for its falling edge
  task automatic reg_lower();
    raise_pending = 1'b0;
    cfg_req <= 1'b0;
  endtask

  // scramble the fields once acknowledged, so that a late capture shows
  task automatic reg_drop();
    reg_lower();
    cfg_we <= $urandom_range(0, 1);
    cfg_addr <= $urandom;
    cfg_wdata <= $urandom;
  endtask

  // cfg_ack is looked at while fabric_clk is low, and cfg_req is lowered there as soon as it is seen
  task automatic reg_wait_ack(input int limit, output bit seen, output logic [31:0] data);
    int waited = 0;
    seen = 1'b0;
    while (!seen && waited < limit) begin
      if (fabric_clk) @(negedge fabric_clk);
      waited++;
      if (cfg_ack === 1'b1) begin
        seen = 1'b1;
        data = cfg_rdata;
        reg_lower();
      end
      @(posedge fabric_clk);
    end
  endtask

  task automatic reg_wait_release(input int limit);
    int waited = 0;
    while (cfg_ack !== 1'b0 && waited < limit) begin
      @(posedge fabric_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0) fail($sformatf("cfg_ack still high %0d fabric cycles after cfg_req fell", limit));
  endtask

  // cleared by any write to WEIGHT, refused ones too, and set again by a core reset
  bit rel_low_at_reset = 1'b1;

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    bit seen;
    read_data = '0;
    if (write && address == ADDR_WEIGHT) rel_low_at_reset = 1'b0;
    reg_raise(write, address, data);
    reg_wait_ack(ACCESS_LIMIT, seen, read_data);
    if (!seen) begin
      fail($sformatf("no cfg_ack for %s of register 0x%02h", write ? "write" : "read", address));
      finish_run();
    end
    reg_drop();
    reg_wait_release(ACCESS_LIMIT);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s: register 0x%02h reads %08h, expected %08h", what, address, value, expected));
    end
  endtask

  task automatic expect_status(input logic [31:0] expected, input string what);
    reg_expect(ADDR_STATUS, expected, {what, ", STATUS"});
  endtask

  task automatic clear_status();
    reg_write(ADDR_STATUS, STICKY);
  endtask

  // register map

  function automatic logic [31:0] reset_value(input logic [7:0] address);
    case (address)
      ADDR_ID: return ID_VALUE;
      ADDR_CONFIG: return CONFIG_RESET;
      ADDR_SCAN: return 32'h4080_0200;
      ADDR_WEIGHT: return 32'h0000_5502;
      ADDR_ADAPT: return 32'h0804_4018;
      ADDR_WHITEN: return 32'h0000_0040;
      ADDR_PR_TARGET: return 32'h0008_1008;
      ADDR_DET_TARGET0: return 32'h0008_1008;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] writable_bits(input logic [7:0] address);
    case (address)
      ADDR_CONFIG: return 32'h0003_3F00 | READ_EN_ALL;
      ADDR_SCAN: return 32'hFFFF_07FF;
      ADDR_WEIGHT: return 32'h0000_FF07;
      ADDR_ADAPT: return 32'h0F0F_F3FF;
      ADDR_WHITEN: return 32'h00FF_FFFF;
      ADDR_PR_TARGET: return 32'h00FF_FFFF;
      ADDR_DET_TARGET0: return 32'h3F3F_3F3F;
      ADDR_DET_TARGET1: return 32'h0000_003F;
      default: return 32'h0;
    endcase
  endfunction

  task automatic expect_reset_values(input string what);
    for (int address = 0; address < 32; address++) begin
      reg_expect(address[7:0], reset_value(address[7:0]), what);
    end
    reg_expect(8'h40, 32'h0, what);
    reg_expect(8'h80, 32'h0, what);
    reg_expect(8'hFF, 32'h0, what);
  endtask

  task automatic restore_defaults();
    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
      reg_write(address[7:0], reset_value(address[7:0]));
    end
  endtask

  // resets

  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    repeat (8) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    repeat (4) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    repeat (8) @(posedge core_clk);
    armed = 1'b1;
    rel_low_at_reset = 1'b1;
    repeat (16) @(posedge core_clk);
  endtask

  // A netlist with stitched chains shifts scan_in while scan_en is 1, so its flops may
  // hold anything until both resets have acted and no port is judged in between.
  task automatic scan_shift_then_reset();
    armed = 1'b0;
    @(negedge core_clk);
    scan_en <= 1'b1;
    repeat (24) begin
      scan_in <= $urandom;
      @(negedge core_clk);
    end
    scan_en <= 1'b0;
    scan_in <= '0;
    power_on_reset();
  endtask

  // the pin is asynchronous, so both edges are placed mid-cycle to keep the bench free of races
  task automatic core_reset_assert();
    @(negedge core_clk);
    core_rst_n <= 1'b0;
  endtask

  task automatic core_reset_release();
    @(negedge core_clk);
    core_rst_n <= 1'b1;
    rel_low_at_reset = 1'b1;
  endtask

  task automatic fabric_reset_assert();
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b0;
  endtask

  // case files

  logic [31:0] case_counts [0:2];
  logic [39:0] case_config [0:CONFIG_MAX-1];
  logic [67:0] case_input [0:STREAM_MAX-1];
  logic [48:0] case_expected [0:OUTPUT_MAX-1];
  logic [31:0] case2_counts [0:2];
  logic [39:0] case2_config [0:CONFIG_MAX-1];
  logic [67:0] case2_input [0:STREAM_MAX-1];
  logic [48:0] case2_expected [0:OUTPUT_MAX-1];
  int case_config_count, case_input_count, case_expected_count;
  int case2_config_count, case2_input_count, case2_expected_count;
  string case_name = "";

  // REL_LOW of the count check, then SECTOR_ERASURES and SECTOR_LOW_REL after the last beat
  logic [31:0] case_quality [0:2];
  logic [31:0] case2_quality [0:2];

  // the simulator only warns about a missing file, so the last entry that a
  // count promises is preset to all ones, which no case file holds there
  task automatic require_entry(input bit missing, input string path);
    if (missing) begin
      fail($sformatf("case file %s is missing or shorter than its count", path));
      finish_run();
    end
  endtask

  task automatic check_counts(input string path, input int configs, input int inputs, input int outputs);
    if (configs < 0 || configs > CONFIG_MAX || inputs <= 0 || inputs > STREAM_MAX || outputs <= 0 || outputs > OUTPUT_MAX) begin
      fail($sformatf("%s gives unusable counts %0d, %0d, %0d", path, configs, inputs, outputs));
      finish_run();
    end
  endtask

  task automatic load_case(input string name);
    string base = {CASE_FOLDER, name, "/"};
    case_name = name;
    case_counts[0] = 0;
    case_counts[1] = 0;
    case_counts[2] = 0;
    $readmemh({base, "counts.hex"}, case_counts);
    case_config_count = case_counts[0];
    case_input_count = case_counts[1];
    case_expected_count = case_counts[2];
    check_counts({base, "counts.hex"}, case_config_count, case_input_count, case_expected_count);
    if (case_config_count > 0) begin
      case_config[case_config_count - 1] = '1;
      $readmemh({base, "config.hex"}, case_config, 0, case_config_count - 1);
      require_entry(case_config[case_config_count - 1] === '1, {base, "config.hex"});
    end
    case_input[case_input_count - 1] = '1;
    $readmemh({base, "input.hex"}, case_input, 0, case_input_count - 1);
    require_entry(case_input[case_input_count - 1] === '1, {base, "input.hex"});
    case_expected[case_expected_count - 1] = '1;
    $readmemh({base, "expected.hex"}, case_expected, 0, case_expected_count - 1);
    require_entry(case_expected[case_expected_count - 1] === '1, {base, "expected.hex"});
    case_quality[2] = '1;
    $readmemh({base, "quality.hex"}, case_quality, 0, 2);
    require_entry(case_quality[2] === '1, {base, "quality.hex"});
    check_case_data(name, case_config, case_config_count, case_input, case_input_count, case_expected_count);
    check_case_quality(name, case_quality, case_expected, case_expected_count);
    note($sformatf("case %s: %0d config writes, %0d input beats, %0d output beats", name, case_config_count,
                   case_input_count, case_expected_count));
  endtask

  task automatic load_second_sector(input string name);
    string base = {CASE_FOLDER, name, "/"};
    case2_counts[0] = 0;
    case2_counts[1] = 0;
    case2_counts[2] = 0;
    $readmemh({base, "counts2.hex"}, case2_counts);
    case2_config_count = case2_counts[0];
    case2_input_count = case2_counts[1];
    case2_expected_count = case2_counts[2];
    check_counts({base, "counts2.hex"}, case2_config_count, case2_input_count, case2_expected_count);
    if (case2_config_count > 0) begin
      case2_config[case2_config_count - 1] = '1;
      $readmemh({base, "config2.hex"}, case2_config, 0, case2_config_count - 1);
      require_entry(case2_config[case2_config_count - 1] === '1, {base, "config2.hex"});
    end
    case2_input[case2_input_count - 1] = '1;
    $readmemh({base, "input2.hex"}, case2_input, 0, case2_input_count - 1);
    require_entry(case2_input[case2_input_count - 1] === '1, {base, "input2.hex"});
    case2_expected[case2_expected_count - 1] = '1;
    $readmemh({base, "expected2.hex"}, case2_expected, 0, case2_expected_count - 1);
    require_entry(case2_expected[case2_expected_count - 1] === '1, {base, "expected2.hex"});
    case2_quality[2] = '1;
    $readmemh({base, "quality2.hex"}, case2_quality, 0, 2);
    require_entry(case2_quality[2] === '1, {base, "quality2.hex"});
    check_case_data({name, " second sector"}, case2_config, case2_config_count, case2_input, case2_input_count,
                    case2_expected_count);
    check_case_quality({name, " second sector"}, case2_quality, case2_expected, case2_expected_count);
    note($sformatf("case %s second sector: %0d config writes, %0d input beats, %0d output beats", name,
                   case2_config_count, case2_input_count, case2_expected_count));
  endtask

  // configuration from a case, with the register defaults for what it leaves out
  function automatic logic [31:0] case_register(input logic [39:0] config_list [0:CONFIG_MAX-1], input int count,
                                                input logic [7:0] address);
    logic [31:0] value = reset_value(address);
    for (int i = 0; i < count; i++) begin
      if (config_list[i][39:32] == address) value = config_list[i][31:0];
    end
    return value;
  endfunction

  // a case must match its own configuration: beat counts, tlast placement and output length
  task automatic check_case_data(input string name, input logic [39:0] config_list [0:CONFIG_MAX-1],
                                 input int config_count, input logic [67:0] input_list [0:STREAM_MAX-1],
                                 input int input_count, input int output_count);
    logic [31:0] config_value = case_register(config_list, config_count, ADDR_CONFIG);
    int windows = config_value[13:8];
    int read_enable = config_value[N_READS-1:0];
    int beats [0:7];
    int enabled = 0;
    for (int r = 0; r < 8; r++) beats[r] = 0;
    for (int r = 0; r < N_READS; r++) if (read_enable[r]) enabled++;
    for (int i = 0; i < input_count; i++) begin
      int read = input_list[i][66:64];
      if (read >= N_READS || !read_enable[read]) begin
        fail($sformatf("case %s: input beat %0d names read %0d, which is not enabled", name, i, read));
      end else begin
        beats[read]++;
        if (input_list[i][67] !== (beats[read] % 128 == 0)) begin
          fail($sformatf("case %s: input beat %0d has tlast %0d at beat %0d of its read", name, i,
                         input_list[i][67], beats[read]));
        end
      end
    end
    if (input_count != windows * 128 * enabled) begin
      fail($sformatf("case %s: %0d input beats for %0d windows of %0d reads", name, input_count, windows, enabled));
    end
    if (output_count != windows * 128) begin
      fail($sformatf("case %s: %0d output beats for %0d windows", name, output_count, windows));
    end
  endtask

  // sector quality counts of output beats
  task automatic add_beat_quality(input logic [47:0] data, input int rel_low, inout int erasures, inout int low);
    for (int i = 0; i < 8; i++) begin
      int rel = data[16 + 4 * i +: 4];
      if (data[8 + i]) erasures++;
      else if (rel <= rel_low) low++;
    end
  endtask

  // the counts file must agree with the expected beats
  task automatic check_case_quality(input string name, input logic [31:0] quality [0:2],
                                    input logic [48:0] expected_list [0:OUTPUT_MAX-1], input int count);
    int erasures = 0;
    int low = 0;
    if (quality[0] > 15) fail($sformatf("case %s: REL_LOW %0d in its quality file", name, quality[0]));
    for (int k = 0; k < count; k++) add_beat_quality(expected_list[k][47:0], quality[0], erasures, low);
    if (erasures != quality[1] || low != quality[2]) begin
      fail($sformatf("case %s: quality file gives %0d and %0d, its expected beats %0d and %0d", name, quality[1],
                     quality[2], erasures, low));
    end
  endtask

  // counts over expected beats first to first + count - 1
  task automatic expected_quality(input int first, input int count, input int rel_low, output int erasures,
                                  output int low);
    erasures = 0;
    low = 0;
    for (int k = first; k < first + count; k++) add_beat_quality(expected_mem[k][47:0], rel_low, erasures, low);
  endtask

  task automatic expect_counts(input int erasures, input int low, input string what);
    reg_expect(ADDR_SECTOR_ERASURES, erasures, {what, ", SECTOR_ERASURES"});
    reg_expect(ADDR_SECTOR_LOW_REL, low, {what, ", SECTOR_LOW_REL"});
  endtask

  function automatic logic [31:0] case_weight(input int sector);
    logic [31:0] weight = sector == 2 ? case_register(case2_config, case2_config_count, ADDR_WEIGHT)
                                      : case_register(case_config, case_config_count, ADDR_WEIGHT);
    int rel_low = sector == 2 ? case2_quality[0] : case_quality[0];
    weight[15:12] = rel_low[3:0];
    return weight;
  endfunction

  // the case files write WEIGHT with REL_LOW 0, so REL_LOW is written again unless it holds the
  // case's value from reset
  task automatic apply_rel_low(input int sector);
    int rel_low = sector == 2 ? case2_quality[0] : case_quality[0];
    int count = sector == 2 ? case2_config_count : case_config_count;
    bit written = 1'b0;
    for (int i = 0; i < count; i++) begin
      logic [39:0] entry = sector == 2 ? case2_config[i] : case_config[i];
      if (entry[39:32] == ADDR_WEIGHT) written = 1'b1;
    end
    if (written || !rel_low_at_reset || rel_low != REL_LOW_RESET) reg_write(ADDR_WEIGHT, case_weight(sector));
  endtask

  task automatic apply_case_config(input int sector);
    int count = sector == 2 ? case2_config_count : case_config_count;
    for (int i = 0; i < count; i++) begin
      logic [39:0] entry = sector == 2 ? case2_config[i] : case_config[i];
      if (entry[39:32] != ADDR_CONTROL) reg_write(entry[39:32], entry[31:0]);
    end
    apply_rel_low(sector);
  endtask

  // stream and expectation set-up

  // a beat left on offer is withdrawn, so that it cannot open the next sector
  task automatic stream_reset();
    source_on = 1'b0;
    @(negedge core_clk);
    source_flush = 1'b1;
    @(negedge core_clk);
    source_flush = 1'b0;
    stream_count = 0;
    stream_next = 0;
    source_accepted = 0;
    source_first_cycle = -1;
  endtask

  task automatic stream_push(input logic [67:0] beat);
    if (stream_count >= STREAM_MAX) begin
      fail("stream buffer overflow in the bench");
      finish_run();
    end
    stream_mem[stream_count] = beat;
    stream_count++;
  endtask

  task automatic stream_add_case(input int sector);
    int count = sector == 2 ? case2_input_count : case_input_count;
    for (int i = 0; i < count; i++) stream_push(sector == 2 ? case2_input[i] : case_input[i]);
  endtask

  function automatic logic [67:0] random_beat(input bit last, input int read);
    logic [63:0] data = {$urandom, $urandom};
    return {last, read[2:0], data};
  endfunction

  task automatic stream_add_junk(input int count);
    for (int i = 0; i < count; i++) stream_push(random_beat(1'b0, $urandom_range(0, N_READS - 1)));
  endtask

  task automatic expected_reset();
    expected_count = 0;
    sink_index = 0;
  endtask

  task automatic expected_add_case(input int sector);
    int count = sector == 2 ? case2_expected_count : case_expected_count;
    for (int i = 0; i < count; i++) begin
      expected_mem[expected_count] = sector == 2 ? case2_expected[i] : case_expected[i];
      expected_count++;
    end
  endtask

  task automatic sink_set(input int mode, input int ready_mode);
    sink_mode = mode;
    sink_ready_mode = ready_mode;
  endtask

  task automatic sink_restart(input int mode, input int ready_mode);
    sink_index = 0;
    sink_accepted = 0;
    sink_first_cycle = -1;
    sink_last_cycle = -1;
    log_count = 0;
    sink_set(mode, ready_mode);
  endtask

  // waiting

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_inputs(input int count, input int limit, input string what);
    int waited = 0;
    while (source_accepted < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (source_accepted < count) begin
      fail($sformatf("%s: %0d of %0d input beats accepted after %0d cycles", what, source_accepted, count, limit));
      finish_run();
    end
  endtask

  task automatic wait_outputs(input int count, input int limit, input string what);
    int waited = 0;
    while (sink_accepted < count && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (sink_accepted < count) begin
      fail($sformatf("%s: %0d of %0d output beats after %0d cycles", what, sink_accepted, count, limit));
      finish_run();
    end
  endtask

  task automatic wait_offer(input int cycles, input int limit, input string what);
    int waited = 0;
    while (m_offer_cycles < cycles && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (m_offer_cycles < cycles) begin
      fail($sformatf("%s: no m_axis beat held on offer within %0d cycles", what, limit));
      finish_run();
    end
  endtask

  task automatic wait_ready(input bit level, input int limit, input string what);
    int waited = 0;
    while (s_axis_tready !== level && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (s_axis_tready !== level) fail($sformatf("%s: s_axis_tready not %0d within %0d cycles", what, level, limit));
  endtask

  // cycle budget for a sector: load, pass, combine and drain with margin
  function automatic int sector_limit(input int inputs, input int outputs, input int slowdown);
    return slowdown * (2 * inputs + 10 * outputs) + 20000;
  endfunction

  // sector runs

  // the stream holds whole windows in order, so every window_beats accepted beats close a window
  task automatic window_check_begin(input logic [39:0] config_list [0:CONFIG_MAX-1], input int count);
    logic [31:0] config_value = case_register(config_list, count, ADDR_CONFIG);
    int enabled = 0;
    for (int r = 0; r < N_READS; r++) if (config_value[r]) enabled++;
    window_beats = 128 * enabled;
    window_inputs = 0;
    window_outputs = 0;
    window_least = -1;
    window_check = 1'b1;
  endtask

  task automatic window_check_end(input string label);
    if (window_check && window_least >= 0) begin
      note($sformatf("%s: first beat of a window at least %0d cycles after its last input beat", label, window_least));
    end
    window_check = 1'b0;
  endtask

  // from idle the input is offered before START, so that an early acceptance is caught
  task automatic case_sector_begin(input string label, input int ready_mode, input int gap_percent,
                                   input int pause_permille);
    logic [31:0] status;
    bit discarding;
    stream_reset();
    stream_add_case(1);
    expected_reset();
    expected_add_case(1);
    apply_case_config(1);
    clear_status();
    reg_read(ADDR_STATUS, status);
    if ((status & ~DISCARD) != 0) fail($sformatf("%s: STATUS %08h before START", label, status));
    discarding = status[1];
    sink_restart(SINK_COMPARE, ready_mode);
    window_check_begin(case_config, case_config_count);
    source_gap_percent = gap_percent;
    source_pause_permille = pause_permille;
    if (!discarding) begin
      source_gate = 0;
      source_on = 1'b1;
      wait_core(32);
      source_gate = -1;
    end
    reg_write(ADDR_CONTROL, CMD_START);
    source_gate = case_input_count;
    source_on = 1'b1;
    slot_check = 1'b1;
  endtask

  task automatic case_sector_end(input string label, input int slowdown);
    int limit = sector_limit(case_input_count, case_expected_count, slowdown);
    wait_inputs(case_input_count, limit, label);
    wait_outputs(case_expected_count, limit, label);
    window_check_end(label);
    sink_set(SINK_QUIET, READY_ALWAYS);
    wait_core(64);
    expect_status(DONE, {label, " after the last beat"});
    expect_counts(case_quality[1], case_quality[2], {label, " after the last beat"});
    source_gate = -1;
    source_gap_percent = 0;
    source_pause_permille = 0;
  endtask

  task automatic case_sector(input string label, input int ready_mode, input int gap_percent, input int pause_permille,
                             input int slowdown);
    case_sector_begin(label, ready_mode, gap_percent, pause_permille);
    case_sector_end(label, slowdown);
  endtask

  task automatic print_figures();
    $display("FIGURE sector_cycles %0d", sink_last_cycle - source_first_cycle);
    $display("FIGURE stream_cycles %0d", sink_last_cycle - sink_first_cycle);
    $display("FIGURE sector_start_ns %0d", $rtoi(source_first_ns));
    $display("FIGURE sector_end_ns %0d", $rtoi(sink_last_ns) + 1);
  endtask

  // adaptation loop
  //
  // one enabled read with no defect flags has base weight 15 on every sample.
  // With p0 = p1 = p2 = 0 the ideal sample is 0, and with ERR_THR = 0 and
  // STEP_UP = 0 samples of value 0 leave the accumulator at 512 (scale 8). The
  // first nonzero sample, at ADAPT_FIRST, takes it to 511 (scale 7). REL_SHIFT = 4
  // turns Q = 15 * scale into reliability 7 before the change and 6 after it,
  // so the first sample whose reliability drops is the first that uses the
  // update, and the ports show the distance in samples.
  //
  // the tentative decision for sample j is bit 8 of the survivor after the
  // add-compare-select of sample j + 8 and is registered one advance later.
  // While the pipeline advances every cycle, consecutive samples are one cycle
  // apart, so the loop from that register to the add-compare-select of the
  // first sample with the new weight takes (distance - 8 - 1) cycles.
  localparam int ADAPT_FIRST = 200;
  localparam int ADAPT_DISTANCE = `MRC_ADAPT_DISTANCE;

  task automatic adaptation_loop();
    int first_changed = -1;
    int rel_before;
    int distance;
    stream_reset();
    for (int beat = 0; beat < 128; beat++) begin
      logic [63:0] data = '0;
      for (int i = 0; i < 8; i++) data[8 * i +: 8] = (8 * beat + i >= ADAPT_FIRST) ? 8'd20 : 8'd0;
      stream_push({beat == 127, 3'd0, data});
    end
    reg_write(ADDR_CONFIG, 32'h0003_0101);
    reg_write(ADDR_SCAN, 32'h0000_07FF);
    reg_write(ADDR_WEIGHT, 32'h0000_0400);
    reg_write(ADDR_ADAPT, 32'h0801_0000);
    reg_write(ADDR_PR_TARGET, 32'h0000_0000);
    clear_status();
    sink_restart(SINK_COLLECT, READY_ALWAYS);
    source_on = 1'b1;
    reg_write(ADDR_CONTROL, CMD_START);
    wait_inputs(128, 20000, "adaptation sector");
    wait_outputs(128, 20000, "adaptation sector");
    sink_set(SINK_QUIET, READY_ALWAYS);
    wait_core(64);
    expect_status(DONE, "adaptation sector");
    if (log_mem[127][48] !== 1'b1) fail("adaptation sector: no tlast on beat 127");
    rel_before = log_mem[0][19:16];
    for (int n = 0; n < 1024 && first_changed < 0; n++) begin
      logic [48:0] beat = log_mem[n / 8];
      if (beat[8 + n % 8] !== 1'b0) fail($sformatf("adaptation sector: sample %0d flagged as an erasure", n));
      if (beat[16 + 4 * (n % 8) +: 4] != rel_before) first_changed = n;
    end
    if (rel_before != 7) fail($sformatf("adaptation sector: reliability %0d at scale 8, expected 7", rel_before));
    if (first_changed < 0) begin
      fail("adaptation sector: the reliability never changed");
      return;
    end
    distance = first_changed - ADAPT_FIRST;
    note($sformatf("first reliability change at sample %0d, %0d samples after the first update", first_changed,
                   distance));
    if (log_mem[first_changed / 8][16 + 4 * (first_changed % 8) +: 4] != 6) begin
      fail("adaptation sector: reliability after the first update is not 6");
    end
    if (distance != ADAPT_DISTANCE) begin
      fail($sformatf("adaptation sector: scale update used %0d samples later, expected %0d", distance,
                     ADAPT_DISTANCE));
    end
    $display("FIGURE adapt_loop_cycles %0d", distance - 8 - 1);
  endtask

  // tests

  task automatic test_workload();
    load_case("workload");
    case_sector("workload", READY_ALWAYS, 0, 0, 1);
    print_figures();
    adaptation_loop();
  endtask

  task automatic test_case(input string name);
    load_case(name);
    case_sector(name, READY_ALWAYS, 0, 0, 1);
    print_figures();
  endtask

  // With the input five times slower than combining, the combiner reaches words 126 and 127
  // of each window before the next pass has completed them and must wait there. The first
  // sector leaves other words in those places, so a read that does not wait shows. The guard
  // sectors then put lone raw flags on every lane of a word.
  task automatic test_boundary();
    test_case("boundary");
    case_sector("boundary, starved input", READY_ALWAYS, 85, 0, 4);
    two_sectors("guard");
  endtask

  // scale limits
  //
  // With p0 = p1 = p2 = 0 the ideal sample is 0, so a read of zeros always agrees and a read
  // of +-100 never does. No flag can rise (TA_THR = 2047, DROP_THR = 0), so every read updates
  // on every sample, including the ones whose base weight is 0. Steps of 15 take every
  // accumulator to its limit within 35 samples. The reads swap roles at sample 512 and the
  // output is stalled before that, so that both limits are read back on every read. Roles repeat
  // every four reads, so read 4 agrees first and disagrees after the swap, like read 0.
  localparam int LIMIT_SWAP = 512;
  localparam int LIMIT_STALL_BEATS = 40;

  function automatic int limit_role(input int read, input bit swapped);
    return (read + (swapped ? 2 : 0)) % 4;
  endfunction

  function automatic logic [7:0] limit_sample(input int read, input int n);
    case (limit_role(read, n >= LIMIT_SWAP))
      0, 1: return 8'd0;
      2: return 8'd100;
      default: return -8'sd100;
    endcase
  endfunction

  task automatic expect_scales(input bit swapped, input string what);
    for (int r = 0; r < N_READS; r++) begin
      reg_expect(ADDR_SCALE + r, limit_role(r, swapped) >= 2 ? 32'd64 : 32'd1023, what);
    end
  endtask

  task automatic scale_limits();
    stream_reset();
    for (int beat = 0; beat < 128; beat++) begin
      for (int r = 0; r < N_READS; r++) begin
        logic [63:0] data;
        for (int i = 0; i < 8; i++) data[8 * i +: 8] = limit_sample(r, 8 * beat + i);
        stream_push({beat == 127, r[2:0], data});
      end
    end
    reg_write(ADDR_CONFIG, 32'h0003_0100 | READ_EN_ALL);
    reg_write(ADDR_SCAN, 32'h0000_07FF);
    reg_write(ADDR_WEIGHT, 32'h0000_0502);
    reg_write(ADDR_ADAPT, 32'h080F_F00A);
    reg_write(ADDR_PR_TARGET, 32'h0000_0000);
    clear_status();
    sink_restart(SINK_COLLECT, READY_LIMIT);
    sink_limit = LIMIT_STALL_BEATS;
    source_on = 1'b1;
    reg_write(ADDR_CONTROL, CMD_START);
    slot_check = 1'b1;
    for (int r = 0; r < N_READS; r++) reg_expect(ADDR_SCALE + r, 32'd512, "scale limits at the start");
    wait_outputs(LIMIT_STALL_BEATS, 20000, "scale limits, first half");
    wait_offer(32, 4000, "scale limits, first half");
    expect_scales(1'b0, "scale limits, first half");
    sink_set(SINK_COLLECT, READY_ALWAYS);
    wait_inputs(128 * N_READS, 20000, "scale limits sector");
    wait_outputs(128, 20000, "scale limits sector");
    sink_set(SINK_QUIET, READY_ALWAYS);
    wait_core(64);
    expect_status(DONE, "scale limits sector");
    if (log_mem[127][48] !== 1'b1) fail("scale limits sector: no tlast on beat 127");
    for (int n = 0; n < 1024; n++) begin
      if (log_mem[n / 8][8 + n % 8] !== 1'b0) fail($sformatf("scale limits sector: sample %0d erased", n));
    end
    expect_scales(1'b1, "scale limits, second half");
    slot_check = 1'b0;
  endtask

  // the probe sectors make every decision the sign of a difference of combined samples
  task automatic test_erased();
    test_case("erased");
    two_sectors("probe");
    scale_limits();
  endtask

  // configuration written in mid-sector must be refused, and the sector keeps its own
  task automatic test_backpressure();
    logic [31:0] kept [0:15];
    load_case("tworead");
    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
      kept[address] = case_register(case_config, case_config_count, address[7:0]);
    end
    kept[ADDR_WEIGHT] = case_weight(1);
    case_sector_begin("backpressure", READY_RANDOM, 45, 4);
    wait_outputs(16, sector_limit(case_input_count, 16, 4), "backpressure");
    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
      reg_write(address[7:0], ~kept[address]);
    end
    expect_status(BUSY | ERR_CONFIG, "configuration written in mid-sector");
    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
      reg_expect(address[7:0], kept[address], "configuration written in mid-sector");
    end
    for (int r = 0; r < N_READS; r++) begin
      logic [31:0] unused;
      reg_read(ADDR_SCALE + r, unused);
    end
    reg_write(ADDR_STATUS, ERR_CONFIG);
    case_sector_end("backpressure", 4);

    // stalls at every stage, seen through decisions that follow each combined sample
    load_case("probe");
    case_sector("probe, backpressure", READY_RANDOM, 30, 2, 4);
  endtask

  // the second sector's beats are on offer while the first one ends
  task automatic two_sectors(input string name);
    int first_outputs;
    load_case(name);
    load_second_sector(name);
    stream_reset();
    stream_add_case(1);
    stream_add_case(2);
    expected_reset();
    expected_add_case(1);
    expected_add_case(2);
    apply_case_config(1);
    clear_status();
    sink_restart(SINK_COMPARE, READY_ALWAYS);
    source_gate = 0;
    source_on = 1'b1;
    wait_core(16);
    source_gate = -1;
    reg_write(ADDR_CONTROL, CMD_START);
    source_gate = case_input_count;
    slot_check = 1'b1;
    wait_inputs(case_input_count, sector_limit(case_input_count, case_expected_count, 1), {name, " first sector"});
    first_outputs = case_expected_count;
    wait_outputs(first_outputs, sector_limit(case_input_count, case_expected_count, 1), {name, " first sector"});
    if (s_axis_tvalid !== 1'b1) fail({name, ": second sector's first beat not on offer at the end of the first"});
    expect_counts(case_quality[1], case_quality[2], {name, " first sector"});
    apply_case_config(2);
    source_gate = -1;
    reg_write(ADDR_CONTROL, CMD_START);
    wait_inputs(case_input_count + case2_input_count, sector_limit(case2_input_count, case2_expected_count, 1),
                {name, " second sector"});
    wait_outputs(first_outputs + case2_expected_count, sector_limit(case2_input_count, case2_expected_count, 1),
                 {name, " second sector"});
    sink_set(SINK_QUIET, READY_ALWAYS);
    wait_core(64);
    expect_status(DONE, {name, " after two sectors"});
    expect_counts(case2_quality[1], case2_quality[2], {name, " second sector"});
  endtask

  // A read that the second sector leaves out keeps its start scale, and a read enabled alone adapts
  // away from it, so that each SCALE_r shows its own read's accumulator.
  task automatic expect_second_scales(input string name);
    logic [31:0] config_value = case_register(case2_config, case2_config_count, ADDR_CONFIG);
    logic [31:0] adapt = case_register(case2_config, case2_config_count, ADDR_ADAPT);
    logic [31:0] start = (adapt[27:24] == 0 ? 1 : adapt[27:24]) * 64;
    logic [31:0] value;
    int enabled = 0;
    for (int r = 0; r < N_READS; r++) if (config_value[r]) enabled++;
    for (int r = 0; r < N_READS; r++) begin
      if (!config_value[r]) begin
        reg_expect(ADDR_SCALE + r, start, {name, " second sector, read left out"});
      end else if (enabled == 1) begin
        reg_read(ADDR_SCALE + r, value);
        if (value == start) fail($sformatf("%s second sector: SCALE_%0d of the read enabled alone kept %0d", name, r, value));
      end
    end
  endtask

  task automatic test_sectors();
    two_sectors("short");
    expect_second_scales("short");
    two_sectors("spread");
    expect_second_scales("spread");
  endtask

  // long idle after set-up, with the pass-through held, for idle activity
  localparam int IDLE_CYCLES = 10000;

  task automatic test_idle();
    logic [47:0] quiet_tdata;
    logic [31:0] quiet_rdata;
    logic [287:0] quiet_pt;
    real idle_start_ns;
    load_case("short");
    apply_case_config(1);
    clear_status();
    sink_restart(SINK_QUIET, READY_ALWAYS);
    pt_toggle = 1'b0;
    wait_core(16);
    quiet_tdata = m_axis_tdata;
    quiet_rdata = cfg_rdata;
    quiet_pt = pt_out;
    idle_start_ns = $realtime;
    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0 || m_axis_tlast !== 1'b0 || cfg_ack !== 1'b0) begin
        fail("control output active while idle");
        break;
      end
      if (m_axis_tdata !== quiet_tdata || cfg_rdata !== quiet_rdata || pt_out !== quiet_pt) begin
        fail("data output toggled while idle");
        break;
      end
    end
    $display("FIGURE idle_start_ns %0d", $rtoi(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", $rtoi($realtime));
    pt_toggle = 1'b1;
    case_sector("short after idle", READY_ALWAYS, 0, 0, 1);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int cleared = 0;
    int kept = 0;

    // reset values, also after a scan shift, read-back and reserved bits
    expect_reset_values("after reset");
    scan_shift_then_reset();
    expect_reset_values("after scan shift and reset");
    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
      logic [7:0] a = address[7:0];
      reg_write(a, 32'hFFFF_FFFF);
      reg_expect(a, writable_bits(a), "all ones written");
      reg_write(a, 32'hA5A5_A5A5);
      reg_expect(a, 32'hA5A5_A5A5 & writable_bits(a), "A5 pattern written");
      reg_write(a, 32'h5A5A_5A5A);
      reg_expect(a, 32'h5A5A_5A5A & writable_bits(a), "5A pattern written");
      reg_write(a, 32'h0000_0000);
      reg_expect(a, 32'h0, "zero written");
    end
    restore_defaults();
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    for (int address = 8'h0B; address < 8'h10; address++) reg_write(address[7:0], 32'hFFFF_FFFF);
    for (int address = 8'h10; address < 8'h20; address++) reg_write(address[7:0], 32'hFFFF_FFFF);
    reg_write(8'h80, 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    expect_status(ERR_ADDR, "read-only and unmapped writes");
    reg_write(ADDR_STATUS, ERR_ADDR);
    expect_reset_values("read-only and unmapped writes");

    // refused starts
    reg_write(ADDR_CONFIG, CONFIG_RESET & ~32'h0000_3F00);
    reg_write(ADDR_CONTROL, CMD_START);
    expect_status(ERR_START, "START with WINDOWS = 0");
    reg_write(ADDR_STATUS, ~ERR_START);
    expect_status(ERR_START, "W1C of other bits");

    // writes elsewhere leave the sticky bits alone
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_write(ADDR_CONFIG, (CONFIG_RESET & ~32'h0000_3F00) | 32'hFFFC_0000);
    reg_expect(ADDR_CONFIG, CONFIG_RESET & ~32'h0000_3F00, "reserved CONFIG bits written");
    for (int address = 8'h0B; address < 8'h20; address++) reg_write(address[7:0], 32'hFFFF_FFFF);
    reg_write(8'hFF, 32'hFFFF_FFFF);
    expect_status(ERR_START | ERR_ADDR, "writes to other registers");
    reg_write(ADDR_STATUS, ERR_START | ERR_ADDR);
    expect_status(32'h0, "W1C of ERR_START");
    reg_write(ADDR_CONFIG, CONFIG_RESET & ~READ_EN_ALL);
    reg_write(ADDR_CONTROL, CMD_START);
    expect_status(ERR_START, "START with no read enabled");
    clear_status();
    reg_write(ADDR_CONFIG, CONFIG_RESET);
    reg_write(ADDR_CONTROL, CMD_START | CMD_ABORT);
    expect_status(32'h0, "START and ABORT while idle");
    reg_write(ADDR_CONTROL, CMD_ABORT);
    expect_status(32'h0, "ABORT while idle");
    if (s_axis_tready !== 1'b0) fail("s_axis_tready high while idle");

    // a sector without input
    reg_write(ADDR_CONTROL, CMD_START);
    slot_check = 1'b1;
    expect_status(BUSY, "after START");
    wait_ready(1'b1, 64, "window 0 after START");
    for (int r = 0; r < N_READS; r++) reg_expect(ADDR_SCALE + r, 32'd512, "SCALE at the sector start");
    reg_write(ADDR_CONFIG, 32'h0000_0101);
    reg_write(ADDR_ADAPT, 32'h0000_0000);
    expect_status(BUSY | ERR_CONFIG, "configuration write while busy");
    reg_expect(ADDR_CONFIG, CONFIG_RESET, "configuration write while busy");
    reg_expect(ADDR_ADAPT, reset_value(ADDR_ADAPT), "configuration write while busy");
    reg_write(ADDR_STATUS, ERR_CONFIG);
    reg_write(ADDR_CONTROL, CMD_START);
    expect_status(BUSY | ERR_START, "START while busy");
    reg_write(ADDR_STATUS, ERR_START);
    expect_status(BUSY, "W1C while busy");

    // status set and W1C around the write: an error event placed well before
    // the request must be cleared, one placed after the acknowledge must stay
    for (int offset = -24; offset <= 40; offset += 4) begin
      longint event_cycle;
      logic [31:0] status;
      bit seen;
      longint raise_cycle, ack_cycle;
      fork
        begin
          wait_core(offset + 24);
          stream_reset();
          stream_push(random_beat(1'b0, 5));
          source_on = 1'b1;
          while (source_accepted == 0) @(posedge core_clk);
          event_cycle = core_cycle;
          source_on = 1'b0;
        end
        begin
          wait_core(24);
          reg_raise(1'b1, ADDR_STATUS, ERR_READ);
          raise_cycle = core_cycle;
          reg_wait_ack(ACCESS_LIMIT, seen, status);
          ack_cycle = core_cycle;
          if (!seen) fail("no cfg_ack for the W1C write");
          reg_drop();
          reg_wait_release(ACCESS_LIMIT);
        end
      join
      reg_read(ADDR_STATUS, status);
      if (event_cycle < raise_cycle - 2 && status[16]) fail("ERR_READ survived a W1C issued after its event");
      if (event_cycle > ack_cycle + 2 && !status[16]) fail("ERR_READ lost for an event after the W1C");
      if (status[16]) kept++;
      else cleared++;
      reg_write(ADDR_STATUS, ERR_READ);
    end
    note($sformatf("W1C sweep: ERR_READ cleared %0d times, kept %0d times", cleared, kept));
    expect_status(BUSY, "after the W1C sweep");

    // abort without output, discard, then START from discarding
    slot_check = 1'b0;
    reg_write(ADDR_CONTROL, CMD_START | CMD_ABORT);
    expect_status(DISCARD | ABORTED, "START and ABORT while busy");
    wait_ready(1'b1, 16, "discard after ABORT");
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low while discarding");
        break;
      end
    end
    reg_write(ADDR_CONTROL, CMD_ABORT);
    expect_status(DISCARD | ABORTED, "ABORT while discarding");
    reg_write(ADDR_STATUS, ABORTED);
    expect_status(DISCARD, "W1C of ABORTED");
    reg_write(ADDR_CONTROL, CMD_START | CMD_ABORT);
    expect_status(DISCARD, "START and ABORT while discarding");
    reg_write(ADDR_ADAPT, 32'h0004_4018);
    expect_status(DISCARD, "configuration write while discarding");
    reg_expect(ADDR_ADAPT, 32'h0004_4018, "configuration write while discarding");
    reg_write(ADDR_CONTROL, CMD_START);
    slot_check = 1'b1;
    expect_status(BUSY, "START from discarding");
    for (int r = 0; r < N_READS; r++) reg_expect(ADDR_SCALE + r, 32'd64, "SCALE with SCALE_INIT = 0");
    slot_check = 1'b0;
    reg_write(ADDR_CONTROL, CMD_ABORT);
    expect_status(DISCARD | ABORTED, "ABORT while busy");
    address_errors();
  endtask

  // ERR_ADDR: a write to an address that holds no writable register
  task automatic refused_write(input logic [7:0] address);
    string what = $sformatf("write to 0x%02h", address);
    reg_write(address, 32'hFFFF_FFFF);
    reg_expect(address, reset_value(address), what);
    expect_status(ERR_ADDR, what);
    reg_write(ADDR_STATUS, ERR_ADDR);
    expect_status(32'h0, {what, ", W1C of ERR_ADDR"});
  endtask

  // an access taken twice shows as a second rise of cfg_ack once the port is quiet
  // the count is read on a falling edge, since the monitor adds to it on the rising one
  task automatic expect_one_ack(input int rises_before, input string what);
    repeat (ACCESS_LIMIT) @(posedge fabric_clk);
    @(negedge fabric_clk);
    if (ack_rises != rises_before + 1) fail($sformatf("%s: %0d acknowledges for one request", what, ack_rises - rises_before));
  endtask

  task automatic address_errors();
    logic [31:0] value;
    bit seen;
    int rises_before;

    // writable registers and reads leave it clear
    core_reset_assert();
    wait_core(8);
    core_reset_release();
    wait_core(8);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFC);
    reg_write(ADDR_CONTROL, CMD_ABORT);
    restore_defaults();
    expect_reset_values("writes to every writable register");
    expect_status(32'h0, "reads of the register map");

    // one write of each kind of refused address
    refused_write(ADDR_ID);
    for (int address = ADDR_SECTOR_ERASURES; address <= ADDR_SCALE + N_READS; address++) refused_write(address[7:0]);
    refused_write(8'hFF);

    // while busy, next to the other sticky bits
    reg_write(ADDR_CONTROL, CMD_START);
    expect_status(BUSY, "ERR_ADDR sector without input");
    for (int address = ADDR_CONFIG; address <= ADDR_DET_TARGET1; address++) begin
      reg_write(address[7:0], ~reset_value(address[7:0]));
    end
    expect_status(BUSY | ERR_CONFIG, "configuration writes while busy");
    reg_write(ADDR_CONTROL, CMD_START);
    reg_write(ADDR_SECTOR_ERASURES, 32'hFFFF_FFFF);
    expect_status(BUSY | ERR_CONFIG | ERR_START | ERR_ADDR, "write to 0x0B while busy");
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_STATUS, ERR_CONFIG | ~STICKY);
    expect_status(BUSY | ERR_START | ERR_ADDR, "W1C of ERR_CONFIG");
    reg_write(ADDR_STATUS, ERR_ADDR);
    expect_status(BUSY | ERR_START, "W1C of ERR_ADDR while busy");
    reg_write(ADDR_STATUS, ERR_START);
    reg_write(8'hFF, 32'h0);
    reg_write(ADDR_CONTROL, CMD_ABORT);
    expect_status(DISCARD | ABORTED | ERR_ADDR, "ABORT after a write to 0xFF");
    reg_write(ADDR_STATUS, ABORTED);
    expect_status(DISCARD | ERR_ADDR, "W1C of ABORTED");

    // kept through START and a whole sector
    load_case("short");
    stream_reset();
    stream_add_case(1);
    expected_reset();
    expected_add_case(1);
    apply_case_config(1);
    sink_restart(SINK_COMPARE, READY_ALWAYS);
    reg_write(ADDR_CONTROL, CMD_START);
    source_on = 1'b1;
    slot_check = 1'b1;
    expect_status(BUSY | ERR_ADDR, "START with ERR_ADDR set");
    wait_inputs(case_input_count, sector_limit(case_input_count, case_expected_count, 1), "ERR_ADDR sector");
    wait_outputs(case_expected_count, sector_limit(case_input_count, case_expected_count, 1), "ERR_ADDR sector");
    sink_set(SINK_QUIET, READY_ALWAYS);
    slot_check = 1'b0;
    wait_core(64);
    expect_status(DONE | ERR_ADDR, "ERR_ADDR sector after the last beat");

    // kept through a fabric reset, read in the first cycle after it
    fabric_reset_assert();
    repeat (5) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    rises_before = ack_rises;
    reg_raise_now(1'b0, ADDR_STATUS, 32'h0);
    reg_wait_ack(ACCESS_LIMIT, seen, value);
    if (!seen) begin
      fail("no cfg_ack for a STATUS read raised in the first cycle after fabric reset");
      finish_run();
    end
    reg_drop();
    reg_wait_release(ACCESS_LIMIT);
    expect_one_ack(rises_before, "STATUS read in the first cycle after fabric reset");
    if (value !== (DONE | ERR_ADDR)) fail($sformatf("STATUS %08h after fabric reset, expected DONE and ERR_ADDR", value));

    // cleared by a core reset, and set again by a write pending across one
    core_reset_assert();
    wait_core(8);
    core_reset_release();
    rises_before = ack_rises;
    expect_status(32'h0, "first access after core reset");
    expect_one_ack(rises_before, "first access after core reset");
    core_reset_assert();
    wait_core(4);
    rises_before = ack_rises;
    reg_raise(1'b1, ADDR_SECTOR_LOW_REL, 32'hFFFF_FFFF);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge core_clk);
      if (cfg_ack !== 1'b0) fail("cfg_ack high for a write pending during core reset");
    end
    core_reset_release();
    reg_wait_ack(4 * ACCESS_LIMIT, seen, value);
    if (!seen) begin
      fail("write to 0x0C pending during core reset never acknowledged");
      finish_run();
    end
    reg_drop();
    reg_wait_release(ACCESS_LIMIT);
    expect_one_ack(rises_before, "write to 0x0C pending during core reset");
    expect_status(ERR_ADDR, "write to 0x0C pending during core reset");
    reg_write(ADDR_STATUS, ERR_ADDR);
    expect_status(32'h0, "W1C of ERR_ADDR after core reset");
  endtask

  // load a sector and stall its output, so that beats are on offer on both
  // streams and the pipeline's clock gates are closed
  task automatic stalled_sector(input string label);
    stream_reset();
    stream_add_case(1);
    stream_add_junk(64);
    expected_reset();
    expected_add_case(1);
    apply_case_config(1);
    clear_status();
    sink_restart(SINK_COMPARE, READY_LIMIT);
    sink_limit = 4;
    source_withdraw = 1'b0;
    source_on = 1'b1;
    reg_write(ADDR_CONTROL, CMD_START);
    slot_check = 1'b1;
    wait_outputs(4, sector_limit(case_input_count, 16, 1), label);
    wait_offer(64, 4000, label);
    if (s_axis_tvalid !== 1'b1) fail({label, ": no s_axis beat on offer"});
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    bit seen;
    load_case("short");

    // reset with the port idle
    stalled_sector("core reset, port idle");
    sink_set(SINK_QUIET, READY_NEVER);
    slot_check = 1'b0;
    core_reset_assert();
    wait_core(4);
    source_gate = source_accepted;
    sink_set(SINK_QUIET, READY_ALWAYS);
    wait_core(8);
    if (s_axis_tvalid !== 1'b1) fail("no s_axis beat on offer during core reset");
    core_reset_release();
    fork
      begin
        for (int cycle = 0; cycle < 200; cycle++) begin
          @(posedge core_clk);
          if (s_axis_tready !== 1'b0) begin
            fail($sformatf("s_axis_tready high %0d cycles after core reset with no START", cycle));
            break;
          end
        end
      end
      reg_expect(ADDR_CONFIG, CONFIG_RESET, "first access after core reset");
    join
    expect_reset_values("after core reset");
    source_withdraw = 1'b1;
    wait_core(2);
    source_gate = -1;

    // request raised during the reset
    stalled_sector("core reset, request pending");
    sink_set(SINK_QUIET, READY_NEVER);
    source_withdraw = 1'b1;
    slot_check = 1'b0;
    core_reset_assert();
    reg_raise(1'b1, ADDR_CONTROL, CMD_START);
    wait_core(4);
    sink_set(SINK_QUIET, READY_ALWAYS);
    for (int cycle = 0; cycle < 16; cycle++) begin
      @(posedge core_clk);
      if (cfg_ack !== 1'b0) fail("cfg_ack high for a request pending during core reset");
    end
    core_reset_release();
    reg_wait_ack(4 * ACCESS_LIMIT, seen, value);
    if (!seen) begin
      fail("request pending during core reset never acknowledged");
      finish_run();
    end
    reg_drop();
    reg_wait_release(ACCESS_LIMIT);
    expect_status(BUSY, "START pending during core reset");
    reg_write(ADDR_CONTROL, CMD_ABORT);
    expect_status(DISCARD | ABORTED, "ABORT after the pending START");

    // reset at every point of a START handshake
    for (int delay = 0; delay < 14; delay++) begin
      int rises_before;
      bit acked_before = 1'b0;
      longint reset_ns, ack_ns;
      core_reset_assert();
      wait_core(8);
      core_reset_release();
      wait_core(8);
      rises_before = ack_rises;
      reg_raise(1'b1, ADDR_CONTROL, CMD_START);
      repeat (delay) begin
        @(posedge fabric_clk);
        if (cfg_ack === 1'b1) acked_before = 1'b1;
      end
      core_reset_assert();
      reset_ns = $rtoi($realtime);
      wait_core(8);
      core_reset_release();
      if (!acked_before) begin
        reg_wait_ack(4 * ACCESS_LIMIT, seen, value);
        if (!seen) begin
          fail($sformatf("START reset after %0d fabric cycles never acknowledged", delay));
          finish_run();
        end
      end
      ack_ns = $rtoi($realtime);
      reg_drop();
      reg_wait_release(4 * ACCESS_LIMIT);
      if (ack_rises != rises_before + 1) fail($sformatf("%0d acknowledges for one request", ack_rises - rises_before));
      reg_read(ADDR_STATUS, value);
      if (value[19]) fail($sformatf("START reset after %0d fabric cycles executed twice", delay));
      if (acked_before && value != 32'h0) begin
        fail($sformatf("START acknowledged before core reset survived it: STATUS %08h", value));
      end
      if (!acked_before && ack_ns > reset_ns + 40 && value != BUSY) begin
        fail($sformatf("START pending during core reset not executed: STATUS %08h", value));
      end
      if (value != 32'h0 && value != BUSY) fail($sformatf("STATUS %08h after START and core reset", value));
    end

    // a clean sector after it all
    core_reset_assert();
    wait_core(8);
    core_reset_release();
    wait_core(8);
    source_withdraw = 1'b0;
    expect_reset_values("before the last sector");
    case_sector("short after core reset", READY_ALWAYS, 0, 0, 1);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] value;
    logic [31:0] config_value;
    bit seen;
    load_case("short");
    config_value = case_register(case_config, case_config_count, ADDR_CONFIG);
    apply_case_config(1);

    // idle port, then a START raised in the first cycle after the reset
    for (int delay = 0; delay < 10; delay++) begin
      fabric_reset_assert();
      repeat (5) @(posedge fabric_clk);
      @(negedge fabric_clk);
      if (cfg_ack !== 1'b0) fail("cfg_ack high during fabric reset");
      fabric_rst_n <= 1'b1;
      reg_raise_now(1'b1, ADDR_CONTROL, CMD_START);
      reg_wait_ack(ACCESS_LIMIT, seen, value);
      if (!seen) begin
        fail("no cfg_ack for a START raised in the first cycle after fabric reset");
        finish_run();
      end
      reg_drop();
      reg_wait_release(ACCESS_LIMIT);
      expect_status(BUSY, "START in the first cycle after fabric reset");

      // a request cut by fabric reset is executed once or not at all
      reg_write(ADDR_CONTROL, CMD_ABORT);
      expect_status(DISCARD | ABORTED, "ABORT after fabric reset");
      reg_raise(1'b1, ADDR_CONTROL, CMD_START);
      repeat (delay) @(posedge fabric_clk);
      fabric_reset_assert();
      reg_lower();
      repeat (4) @(posedge fabric_clk);
      @(negedge fabric_clk);
      fabric_rst_n <= 1'b1;
      @(posedge fabric_clk);
      reg_read(ADDR_STATUS, value);
      if (value != (DISCARD | ABORTED) && value != (BUSY | ABORTED)) begin
        fail($sformatf("STATUS %08h after a START cut by fabric reset after %0d cycles", value, delay));
      end
      if (value[0]) reg_write(ADDR_CONTROL, CMD_ABORT);
      clear_status();
    end

    // fabric reset in mid-traffic with a request in flight
    case_sector_begin("short across fabric resets", READY_RANDOM, 10, 0);
    wait_outputs(2, sector_limit(case_input_count, 16, 3), "short across fabric resets");
    for (int delay = 0; delay < 16; delay += 3) begin
      if (sink_accepted + 48 >= case_expected_count) break;
      reg_raise(1'b1, ADDR_CONFIG, ~config_value);
      repeat (delay) @(posedge fabric_clk);
      fabric_reset_assert();
      reg_lower();
      repeat (4) @(posedge fabric_clk);
      @(negedge fabric_clk);
      fabric_rst_n <= 1'b1;
      reg_read(ADDR_CONFIG, value);
      if (value !== config_value) fail($sformatf("CONFIG %08h after a write cut by fabric reset", value));
      reg_read(ADDR_STATUS, value);
      if ((value & ~(BUSY | ERR_CONFIG)) != 0 || !value[0]) begin
        fail($sformatf("STATUS %08h in mid-sector after fabric reset", value));
      end
      reg_write(ADDR_STATUS, ERR_CONFIG);
    end
    case_sector_end("short across fabric resets", 3);
  endtask

  // bench-made beats for the protocol checks
  task automatic offer_beats(input int count, input bit last_on_final, input int read, input string what);
    stream_reset();
    for (int i = 0; i < count; i++) stream_push(random_beat(last_on_final && i == count - 1, read));
    source_on = 1'b1;
    wait_inputs(count, 4000, what);
    source_on = 1'b0;
    wait_core(4);
  endtask

  task automatic expect_error(input logic [31:0] bits, input string what);
    expect_status(BUSY | bits, what);
    if (bits != 0) begin
      reg_write(ADDR_STATUS, bits);
      expect_status(BUSY, {what, ", cleared"});
    end
  endtask

  task automatic test_stream_errors();
    logic [47:0] offered;
    logic [31:0] config_value;
    int read_enable;
    int beats [0:7];
    int enabled = 0;
    bit overrun_done = 1'b0;
    bit missing_done = 1'b0;
    bit disabled_done = 1'b0;
    load_case("short");

    // error kinds one at a time, in a one-window sector with reads 0 to 2 alone enabled
    reg_write(ADDR_CONFIG, 32'h0003_0107);
    clear_status();
    reg_write(ADDR_CONTROL, CMD_START);
    slot_check = 1'b1;
    expect_status(BUSY, "error sector started");
    for (int read = N_READS; read < 8; read++) begin
      offer_beats(1, 1'b0, read, $sformatf("read index %0d", read));
      expect_error(ERR_READ, $sformatf("read index %0d", read));
    end
    for (int read = 3; read < N_READS; read++) begin
      offer_beats(1, 1'b0, read, $sformatf("disabled read %0d", read));
      expect_error(ERR_READ, $sformatf("disabled read %0d", read));
    end
    offer_beats(1, 1'b1, 0, "tlast on beat 1");
    expect_error(ERR_LAST, "tlast on beat 1");
    offer_beats(126, 1'b0, 0, "beats 2 to 127");
    expect_error(32'h0, "beats 2 to 127");
    offer_beats(1, 1'b0, 0, "no tlast on beat 128");
    expect_error(ERR_LAST, "no tlast on beat 128");
    offer_beats(1, 1'b0, 0, "beat 129");
    expect_error(ERR_OVERRUN, "beat 129");
    offer_beats(1, 1'b1, 0, "beat 130 with tlast");
    expect_error(ERR_OVERRUN | ERR_LAST, "beat 130 with tlast");
    stream_reset();
    for (int i = 0; i < 256; i++) stream_push(random_beat(i >= 254, 1 + i % 2));
    sink_restart(SINK_COLLECT, READY_LIMIT);
    sink_limit = 3;
    source_on = 1'b1;
    wait_inputs(256, 8000, "reads 1 and 2");
    source_on = 1'b0;
    expect_error(32'h0, "reads 1 and 2");

    // abort with a beat on offer
    wait_outputs(3, 8000, "error sector output");
    wait_offer(32, 4000, "error sector output");
    offered = m_axis_tdata;
    slot_check = 1'b0;
    reg_write(ADDR_CONTROL, CMD_ABORT);
    wait_core(16);
    reg_read(ADDR_STATUS, config_value);
    if ((config_value & (BUSY | DONE | ERR_READ | ERR_LAST | ERR_OVERRUN | ERR_START | ERR_CONFIG)) != BUSY) begin
      fail($sformatf("STATUS %08h while the closing beat waits, expected BUSY", config_value));
    end
    sink_limit = 1000;
    wait_core(200);
    if (log_count != 5) begin
      fail($sformatf("%0d output beats around ABORT, expected 3, the offered one and the closing one", log_count));
    end else begin
      if (log_mem[3] !== {1'b0, offered}) fail($sformatf("beat on offer at ABORT changed to %013h", log_mem[3]));
      if (log_mem[4] !== {1'b1, CLOSING_BEAT}) fail($sformatf("closing beat %013h", log_mem[4]));
    end
    expect_status(DISCARD | ABORTED, "after the closing beat");
    begin
      int erasures = 0;
      int low = 0;
      for (int k = 0; k < log_count && k < LOG_MAX; k++) begin
        add_beat_quality(log_mem[k][47:0], REL_LOW_RESET, erasures, low);
      end
      expect_counts(erasures, low, "beats around ABORT and the closing beat");
    end
    sink_set(SINK_QUIET, READY_ALWAYS);

    // discarding: every beat accepted and dropped
    stream_reset();
    stream_add_junk(40);
    source_on = 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge core_clk);
      if (s_axis_tready !== 1'b1) begin
        fail("s_axis_tready low while discarding");
        break;
      end
    end
    wait_inputs(40, 200, "discarding");
    source_on = 1'b0;
    wait_core(64);
    reg_read(ADDR_STATUS, config_value);
    if ((config_value & (BUSY | DISCARD | DONE | ABORTED)) != (DISCARD | ABORTED)) begin
      fail($sformatf("STATUS %08h after beats while discarding", config_value));
    end

    // a clean sector from discarding
    case_sector("short after ABORT", READY_ALWAYS, 0, 0, 1);

    // the same sector with bad beats woven in; the output must not change
    config_value = case_register(case_config, case_config_count, ADDR_CONFIG);
    read_enable = config_value[N_READS-1:0];
    for (int r = 0; r < 8; r++) beats[r] = 0;
    for (int r = 0; r < N_READS; r++) if (read_enable[r]) enabled++;
    stream_reset();
    for (int i = 0; i < case_input_count; i++) begin
      logic [67:0] beat = case_input[i];
      int read = beat[66:64];
      int window = beats[read] / 128;
      if (i == 5 && !beat[67]) beat[67] = 1'b1;
      if (!missing_done && beat[67] && i != 5) begin
        beat[67] = 1'b0;
        missing_done = 1'b1;
      end
      stream_push(beat);
      beats[read]++;
      if (i == 3) begin
        stream_push(random_beat(1'b0, N_READS));
        stream_push(random_beat(1'b0, 7));
      end
      if (i == 9 && !disabled_done) begin
        for (int r = 0; r < N_READS; r++) begin
          if (!read_enable[r] && !disabled_done) begin
            stream_push(random_beat(1'b0, r));
            disabled_done = 1'b1;
          end
        end
      end
      if (!overrun_done && beats[read] % 128 == 0 && enabled > 1) begin
        bit window_open = 1'b0;
        for (int r = 0; r < N_READS; r++) begin
          if (read_enable[r] && beats[r] < 128 * (window + 1)) window_open = 1'b1;
        end
        if (window_open) begin
          stream_push(random_beat(1'b0, read));
          overrun_done = 1'b1;
        end
      end
    end
    if (!overrun_done) fail("short case gives no place for an overrun beat");
    expected_reset();
    expected_add_case(1);
    clear_status();
    sink_restart(SINK_COMPARE, READY_ALWAYS);
    source_on = 1'b1;
    reg_write(ADDR_CONTROL, CMD_START);
    slot_check = 1'b1;
    wait_inputs(stream_count, sector_limit(stream_count, case_expected_count, 1), "short with bad beats");
    wait_outputs(case_expected_count, sector_limit(stream_count, case_expected_count, 1), "short with bad beats");
    sink_set(SINK_QUIET, READY_ALWAYS);
    wait_core(64);
    expect_status(DONE | ERR_READ | ERR_LAST | ERR_OVERRUN, "short with bad beats");
    abort_against_overrun();
    abort_against_beat();
  endtask

  // ABORT against an overrun beat with tlast
  //
  // Read 0 has its 128 beats and the window waits for the other reads, so one more beat of read 0
  // overruns and, with tlast, sets ERR_OVERRUN and ERR_LAST together. The beat is swept across the
  // cycle in which ABORT clears the input. Taken before it, the beat sets both bits, and taken after
  // it, neither. One bit alone means that one of the two events outlived the clear. The input is
  // never ready in the last slot of a frame, so the sweep is made twice, three cycles apart against
  // the frame.
  localparam int OVERRUN_SWEEP = 10;

  task automatic abort_against_overrun();
    int both = 0;
    int neither = 0;
    reg_write(ADDR_CONFIG, 32'h0003_0100 | READ_EN_ALL);
    for (int step = 0; step < 2 * OVERRUN_SWEEP; step++) begin
      int offset = step % OVERRUN_SWEEP;
      logic [31:0] status;
      stream_reset();
      for (int i = 0; i <= 128; i++) stream_push(random_beat(i >= 127, 0));
      stream_count = 128;
      clear_status();
      reg_write(ADDR_CONTROL, CMD_START);
      source_on = 1'b1;
      slot_check = 1'b1;
      wait_inputs(128, 4000, "read 0 of an open window");
      slot_check = 1'b0;
      wait_core(3 * (step / OVERRUN_SWEEP));
      fork
        begin
          wait_core(offset);
          @(negedge core_clk);
          stream_count = 129;
        end
        reg_write(ADDR_CONTROL, CMD_ABORT);
      join
      wait_inputs(129, 400, "overrun beat against ABORT");
      source_on = 1'b0;
      reg_read(ADDR_STATUS, status);
      if ((status & ~(ERR_OVERRUN | ERR_LAST)) != (DISCARD | ABORTED)) begin
        fail($sformatf("STATUS %08h after ABORT against an overrun beat", status));
      end
      case (status & (ERR_OVERRUN | ERR_LAST))
        ERR_OVERRUN | ERR_LAST: both++;
        32'h0: neither++;
        default: fail($sformatf("STATUS %08h: one error bit of an overrun beat with tlast", status));
      endcase
    end
    note($sformatf("overrun beat against ABORT: both error bits %0d times, neither %0d times", both, neither));
    if (both == 0 || neither == 0) fail("the overrun beat did not cross the ABORT");
  endtask

  // ABORT against a registered beat
  //
  // A beat that the input takes in the cycle before ABORT clears it is dropped without a trace at
  // the ports, so two marker beats follow each ABORT of the sweep. The first has read index 7 and
  // sets ERR_READ only if it is taken before the clear. The second is the next beat of the load
  // with tlast inverted and sets ERR_LAST only if it is stored. ERR_READ without ERR_LAST, with the
  // two taken at consecutive edges, means that the second one was taken in the cycle before the
  // clear. Nothing else is offered from the end of the load to the markers, so an ABORT that meets
  // neither marker meets no beat. The request crosses into the core in a number of cycles that
  // varies with the period and the phase, so each miss moves the markers one cycle towards the
  // ABORT for the next point, unless the input held the first marker back in the cycle before a
  // slot 0.
  localparam int ABORT_SWEEP = 40;
  localparam int MARKER_LEAD = 4;
  localparam int SWEEP_INPUT_MAX = 2048;
  localparam int SWEEP_OUTPUT_MAX = 256;

  logic [67:0] sweep_input [0:SWEEP_INPUT_MAX-1];
  logic [48:0] sweep_expected [0:SWEEP_OUTPUT_MAX-1];
  logic [39:0] sweep_config [0:CONFIG_MAX-1];
  int sweep_input_count, sweep_expected_count, sweep_config_count;

  task automatic abort_against_beat();
    logic [31:0] weight;
    int rel_low;
    int lead = MARKER_LEAD;
    int met = 0;
    int early = 0;
    int late = 0;
    int unresolved = 0;

    // the two-window guard case is loaded up to each point, and the short case follows
    load_case("guard");
    if (case_input_count > SWEEP_INPUT_MAX || case_expected_count > SWEEP_OUTPUT_MAX) begin
      fail("guard case too long for the ABORT sweep");
      return;
    end
    for (int i = 0; i < case_input_count; i++) sweep_input[i] = case_input[i];
    for (int i = 0; i < case_expected_count; i++) sweep_expected[i] = case_expected[i];
    for (int i = 0; i < case_config_count; i++) sweep_config[i] = case_config[i];
    sweep_input_count = case_input_count;
    sweep_expected_count = case_expected_count;
    sweep_config_count = case_config_count;
    weight = case_weight(1);
    rel_low = case_quality[0];
    load_case("short");

    for (int point = 0; point < ABORT_SWEEP; point++) begin
      int beats = (2 * point + 1) * sweep_input_count / (2 * ABORT_SWEEP);
      logic [67:0] marked = sweep_input[beats];
      logic [31:0] status;
      longint release_cycle;
      bit held;
      string label = $sformatf("ABORT after %0d beats", beats);
      marked[67] = ~marked[67];

      // load up to the point, markers held back
      stream_reset();
      for (int i = 0; i < beats; i++) stream_push(sweep_input[i]);
      stream_push(random_beat(1'b0, 7));
      stream_push(marked);
      stream_count = beats;
      for (int i = 0; i < sweep_config_count; i++) begin
        if (sweep_config[i][39:32] != ADDR_CONTROL) reg_write(sweep_config[i][39:32], sweep_config[i][31:0]);
      end
      reg_write(ADDR_WEIGHT, weight);
      clear_status();
      sink_restart(SINK_COLLECT, READY_ALWAYS);
      reg_write(ADDR_CONTROL, CMD_START);
      source_on = 1'b1;
      slot_check = 1'b1;
      wait_inputs(beats, sector_limit(beats, 0, 1), label);
      slot_check = 1'b0;

      // markers released a lead after the request rises
      fork
        reg_write(ADDR_CONTROL, CMD_ABORT);
        begin
          @(posedge cfg_req);
          wait_core(lead);
          @(negedge core_clk);
          stream_count = beats + 2;
          release_cycle = core_cycle;
        end
      join
      wait_inputs(beats + 2, 400, {label, ", markers"});
      held = source_previous_cycle > release_cycle + 1;
      source_on = 1'b0;
      wait_core(64);
      reg_read(ADDR_STATUS, status);
      if ((status & ~(ERR_READ | ERR_LAST)) != (DISCARD | ABORTED)) fail($sformatf("%s: STATUS %08h", label, status));
      if ((status & ERR_READ) == 0) begin
        if ((status & ERR_LAST) != 0) fail($sformatf("%s: ERR_LAST without ERR_READ", label));
        early++;
        if (lead > 0 && !held) lead--;
      end else if ((status & ERR_LAST) != 0) begin
        late++;
        if (!held) lead++;
      end else if (source_last_cycle - source_previous_cycle == 1) begin
        met++;
      end else begin
        unresolved++;
      end

      // beats of the model up to ABORT, then the closing beat
      if (log_count == 1 || log_count > sweep_expected_count) begin
        fail($sformatf("%s: %0d output beats", label, log_count));
      end else begin
        int erasures = 0;
        int low = 0;
        for (int k = 0; k < log_count - 1; k++) begin
          if (log_mem[k] !== sweep_expected[k]) begin
            fail($sformatf("%s: output beat %0d is %013h, expected %013h", label, k, log_mem[k], sweep_expected[k]));
            break;
          end
        end
        if (log_count > 0 && log_mem[log_count - 1] !== {1'b1, CLOSING_BEAT}) begin
          fail($sformatf("%s: closing beat %013h", label, log_mem[log_count - 1]));
        end
        for (int k = 0; k < log_count; k++) add_beat_quality(log_mem[k][47:0], rel_low, erasures, low);
        expect_counts(erasures, low, label);
      end
      sink_set(SINK_QUIET, READY_ALWAYS);

      // a clean sector after it
      restore_defaults();
      case_sector({"short after ", label}, READY_ALWAYS, 0, 0, 1);
    end

    note($sformatf("ABORT against a registered beat: %0d of %0d met one, %0d came before the markers, %0d after them, %0d unresolved",
                   met, ABORT_SWEEP, early, late, unresolved));
    if (met == 0) fail("no ABORT of the sweep met a registered beat");
  endtask

  // sector quality counts
  //
  // The guard case's first sector has erasures and reliabilities from 1 to 14 in its 256 beats.
  // Its output is stalled after a number of beats, so that the counts stand still while they
  // are read, and one beat at a time is then let through.
  localparam int QUALITY_STALL_BEATS = 40;
  localparam int QUALITY_SWEEP_CYCLES = 48;
  localparam int QUALITY_READ_DELAY = 8;
  localparam int QUALITY_RESET_BEATS = 24;

  task automatic expect_stalled_counts(input int rel_low, input string what);
    int erasures;
    int low;
    expected_quality(0, sink_accepted, rel_low, erasures, low);
    if (erasures == 0 || low == 0) fail($sformatf("%s: the stalled beats give no count to check", what));
    expect_counts(erasures, low, what);
  endtask

  // the counts of the sector before stand until START, which clears them before any beat leaves
  task automatic quality_sector_begin(input string label, input int rel_low, input int beats,
                                      input int erasures_before, input int low_before);
    logic [31:0] weight = case_weight(1);
    stream_reset();
    stream_add_case(1);
    expected_reset();
    expected_add_case(1);
    apply_case_config(1);
    weight[15:12] = rel_low[3:0];
    reg_write(ADDR_WEIGHT, weight);
    clear_status();
    expect_counts(erasures_before, low_before, {label, ", before START"});
    sink_restart(SINK_COMPARE, READY_LIMIT);
    sink_limit = beats;
    reg_write(ADDR_CONTROL, CMD_START);
    source_on = 1'b1;
    slot_check = 1'b1;
    expect_counts(0, 0, {label, ", after START"});
    wait_outputs(beats, sector_limit(case_input_count, beats, 1), label);
    wait_offer(16, 4000, label);
    expect_stalled_counts(rel_low, {label, ", output stalled"});
  endtask

  task automatic test_quality();
    int erasures;
    int low;
    int without_beat;
    int with_beat;
    int missed = 0;
    int counted = 0;
    longint first_missed;
    longint last_counted;
    int early = 0;
    int late = 0;
    int offered;
    logic [31:0] value;
    bit seen;
    load_case("guard");

    // a whole sector at the case's REL_LOW
    case_sector("quality, whole sector", READY_ALWAYS, 0, 0, 1);

    // REL_LOW = 15 counts every unerased sample; writing it leaves the counts alone
    quality_sector_begin("quality, REL_LOW 15", 15, QUALITY_STALL_BEATS, case_quality[1], case_quality[2]);
    reg_write(ADDR_CONTROL, CMD_START);
    expect_status(BUSY | ERR_START, "START refused in mid-sector");
    reg_write(ADDR_STATUS, ERR_START);
    expect_stalled_counts(15, "START refused in mid-sector");

    // one beat let through at a swept distance from a read: a read includes every beat
    // transferred before cfg_req rose and none after cfg_ack rose, and a beat that one read
    // misses is missed by every read that it follows more closely. The distance is taken from
    // cfg_req's rise, not from the sweep's offset, because at a core period that does not divide
    // the fabric period the synchronizer takes the request one core cycle earlier or later from
    // one read to the next.
    for (int offset = 0; offset <= QUALITY_SWEEP_CYCLES; offset++) begin
      int accepted = sink_accepted;
      longint raise_cycle;
      longint ack_cycle;
      expected_quality(0, accepted, 15, erasures, without_beat);
      expected_quality(0, accepted + 1, 15, erasures, with_beat);
      fork
        begin
          wait_core(offset);
          sink_limit = accepted + 1;
        end
        begin
          wait_core(QUALITY_READ_DELAY);
          reg_raise(1'b0, ADDR_SECTOR_LOW_REL, 32'h0);
          raise_cycle = core_cycle;
          reg_wait_ack(ACCESS_LIMIT, seen, value);
          ack_cycle = core_cycle;
          if (!seen) begin
            fail("no cfg_ack for a read of SECTOR_LOW_REL");
            finish_run();
          end
          reg_drop();
          reg_wait_release(ACCESS_LIMIT);
        end
      join
      wait_outputs(accepted + 1, 400, "read against a count update");
      wait_offer(4, 400, "read against a count update");
      if (sink_last_cycle < raise_cycle) early++;
      if (sink_last_cycle > ack_cycle) late++;
      if (sink_last_cycle < raise_cycle && value != with_beat) begin
        fail($sformatf("SECTOR_LOW_REL %0d misses beat %0d, transferred before cfg_req rose", value, accepted));
      end
      if (sink_last_cycle > ack_cycle && value != without_beat) begin
        fail($sformatf("SECTOR_LOW_REL %0d counts beat %0d, transferred after cfg_ack rose", value, accepted));
      end
      if (value != without_beat && value != with_beat) begin
        fail($sformatf("SECTOR_LOW_REL %0d read against beat %0d, expected %0d or %0d", value, accepted,
                       without_beat, with_beat));
      end else if (without_beat != with_beat) begin
        longint distance = sink_last_cycle - raise_cycle;
        if (value == with_beat) begin
          if (missed > 0 && distance > first_missed) begin
            fail($sformatf("SECTOR_LOW_REL counts beat %0d transferred %0d cycles after cfg_req rose, a read missed one at %0d",
                           accepted, distance, first_missed));
          end
          if (counted == 0 || distance > last_counted) last_counted = distance;
          counted++;
        end else begin
          if (counted > 0 && distance < last_counted) begin
            fail($sformatf("SECTOR_LOW_REL misses beat %0d transferred %0d cycles after cfg_req rose, a read counted one at %0d",
                           accepted, distance, last_counted));
          end
          if (missed == 0 || distance < first_missed) first_missed = distance;
          missed++;
        end
      end
    end
    note($sformatf("read against a count update: beat counted %0d times and not yet %0d times", counted, missed));
    note($sformatf("%0d beats transferred before cfg_req rose and %0d after cfg_ack rose", early, late));
    if (missed == 0 || counted == 0 || early == 0 || late == 0) fail("the sweep did not cross the read's cycle");
    expect_stalled_counts(15, "after the sweep");

    // ABORT with a beat on offer: that beat and the closing beat are counted, and nothing after
    offered = sink_accepted;
    sink_set(SINK_COLLECT, READY_LIMIT);
    log_count = 0;
    slot_check = 1'b0;
    reg_write(ADDR_CONTROL, CMD_ABORT);
    wait_core(16);
    expect_status(BUSY | DISCARD | ABORTED, "ABORT in mid-sector, closing beat waiting");
    expect_stalled_counts(15, "ABORT in mid-sector, closing beat waiting");

    // a second ABORT while the closing beat waits has no effect, so ABORTED stays clear once written
    reg_write(ADDR_STATUS, ABORTED);
    reg_write(ADDR_CONTROL, CMD_ABORT);
    wait_core(16);
    expect_status(BUSY | DISCARD, "second ABORT while the closing beat waits");
    sink_limit = offered + 100;
    wait_core(100);
    if (log_count != 2) begin
      fail($sformatf("%0d beats after ABORT, expected the one on offer and the closing beat", log_count));
    end else begin
      if (log_mem[0] !== expected_mem[offered]) fail($sformatf("beat on offer at ABORT changed to %013h", log_mem[0]));
      if (log_mem[1] !== {1'b1, CLOSING_BEAT}) fail($sformatf("closing beat %013h", log_mem[1]));
    end
    expected_quality(0, offered + 1, 15, erasures, low);
    expect_counts(erasures + 8, low, "ABORT in mid-sector, after the closing beat");
    expect_status(DISCARD, "ABORT in mid-sector, after the closing beat");
    sink_set(SINK_QUIET, READY_ALWAYS);

    // discarded input leaves them alone
    stream_reset();
    stream_add_junk(64);
    source_on = 1'b1;
    wait_inputs(64, 400, "discarding after ABORT");
    source_on = 1'b0;
    wait_core(32);
    expect_counts(erasures + 8, low, "discarding after ABORT");

    // core reset in mid-sector, with a read raised in the first fabric cycle after it
    quality_sector_begin("quality, core reset", case_quality[0], QUALITY_RESET_BEATS, erasures + 8, low);
    core_reset_assert();
    wait_core(8);
    core_reset_release();
    reg_read(ADDR_SECTOR_ERASURES, value);
    if (value !== 32'h0) fail($sformatf("SECTOR_ERASURES %08h in the first access after core reset", value));
    reg_expect(ADDR_SECTOR_LOW_REL, 32'h0, "after core reset");
    reg_expect(ADDR_WEIGHT, reset_value(ADDR_WEIGHT), "REL_LOW after core reset");
    stream_reset();
    sink_set(SINK_QUIET, READY_ALWAYS);
    slot_check = 1'b0;
    wait_core(16);
    expect_status(32'h0, "after core reset in mid-sector");

    // fabric reset in mid-sector, with a read raised in the first cycle after it, then the rest
    quality_sector_begin("quality, fabric reset", case_quality[0], QUALITY_RESET_BEATS, 0, 0);
    expected_quality(0, QUALITY_RESET_BEATS, case_quality[0], erasures, low);
    fabric_reset_assert();
    repeat (5) @(posedge fabric_clk);
    @(negedge fabric_clk);
    fabric_rst_n <= 1'b1;
    reg_raise_now(1'b0, ADDR_SECTOR_LOW_REL, 32'h0);
    reg_wait_ack(ACCESS_LIMIT, seen, value);
    if (!seen) begin
      fail("no cfg_ack for a read raised in the first cycle after fabric reset");
      finish_run();
    end
    reg_drop();
    reg_wait_release(ACCESS_LIMIT);
    if (value != low) fail($sformatf("SECTOR_LOW_REL %0d after fabric reset, expected %0d", value, low));
    expect_counts(erasures, low, "after fabric reset in mid-sector");
    sink_set(SINK_COMPARE, READY_ALWAYS);
    case_sector_end("quality, after fabric reset", 1);
  endtask

  // run selection

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    power_on_reset();
    note("reset done");
    case (test_name)
      "workload": test_workload();
      "tworead": test_case("tworead");
      "idle": test_idle();
      "registers": test_registers();
      "core_reset": test_core_reset();
      "fabric_reset": test_fabric_reset();
      "backpressure": test_backpressure();
      "boundary": test_boundary();
      "sectors": test_sectors();
      "erased": test_erased();
      "stream_errors": test_stream_errors();
      "quality": test_quality();
      default: fail({"unknown test ", test_name});
    endcase
    wait_core(16);
    finish_run();
  end

endmodule
