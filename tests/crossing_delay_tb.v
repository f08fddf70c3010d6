`timescale 1ns / 1ps

// Register port crossings at wire delays within the constraints' bounds.
//
// The register port's front end and core, with the reset synchronizers of both domains, are wired as
// in mrc_register_port, but every wire that crosses between the domains passes through a transport
// delay. Each trial holds a write pending while the core is in reset, ends that reset, and resets the
// core again for the interface's minimum of core_rst_n (CORE_RESET_CYCLES core cycles), starting 3 to
// 9 ns after the first reset ended. The write must be executed exactly once after the second reset,
// and acknowledged once.
//
// Every start of the second reset is tried twice. In the first trial the reset lasts the minimum at
// the phase at which it starts, so the synchronizer sees it on CORE_RESET_CYCLES edges. In the second
// both of its edges are resolved to the short side, as a synchronizer's first flop may resolve edges
// inside its sampling window: the reset falls 1 ps after a core_clk edge and rises 1 ps before the
// edge that ends the minimum, so it is seen on one edge fewer.
//
// Plusargs, all in ps and all required: core_period_ps, fabric_period_ps, and the longest delay that
// the constraints allow on each crossing: up_ps and ack_ps (core to front end), rdata_ps (core read
// data to front end), request_ps, confirm_ps and held_ps (front end to core). trials_per_set gives the
// number of starts for each set of delays (default 100), and core_reset_cycles, for a run by hand,
// replaces CORE_RESET_CYCLES.
//
// Delay sets: every combination of 0, half the bound and the bound on up, request and confirm, with 0
// or the bound on ack, read data and held fields. Within a set, the start of the second reset steps
// from 3.000 ns after the first reset ended by 6 ns / trials_per_set, and the fabric clock's phase
// against the core clock moves by 0.2371 ns a trial (one stretched fabric cycle while both domains are
// in reset), so the crossings meet many phases.
//
// Result: one line 'CROSSING MISS ...' for each failed trial, a line per delay set with misses, and
// 'CROSSING PASS' or 'CROSSING FAIL' at the end. A missing plusarg stops the run with $fatal.

module crossing_delay_tb;

  // the shortest core_rst_n that the interface allows, in core_clk cycles (Batten-MRC interface,
  // Ports)
  localparam integer CORE_RESET_CYCLES = 5;

  integer core_reset_cycles;
  integer core_period_ps;
  integer fabric_period_ps;
  integer up_ps;
  integer ack_ps;
  integer rdata_ps;
  integer request_ps;
  integer confirm_ps;
  integer held_ps;
  integer trials_per_set;

  real core_half;
  real fabric_half;
  real fabric_stretch = 0.0;
  reg  clocks_on = 1'b0;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg fabric_rst_n = 1'b0;

  // clocks
  initial begin
    wait (clocks_on);
    forever #(core_half) core_clk = ~core_clk;
  end

  // The fabric clock's phase moves once a trial, by one longer low phase while both domains are in
  // reset.
  initial begin
    wait (clocks_on);
    #0.3;
    forever begin
      #(fabric_half) fabric_clk = 1'b1;
      #(fabric_half) fabric_clk = 1'b0;
      if (fabric_stretch > 0.0) begin
        #(fabric_stretch);
        fabric_stretch = 0.0;
      end
    end
  end

  // design under test: reset synchronizers, front end and core
  wire core_rst;
  wire fabric_rst;

  mrc_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  mrc_reset_sync u_fabric_reset (
    .clk   (fabric_clk),
    .rst_n (fabric_rst_n),
    .rst   (fabric_rst)
  );

  reg         cfg_req = 1'b0;
  reg         cfg_we = 1'b0;
  reg  [7:0]  cfg_addr = 8'd0;
  reg  [31:0] cfg_wdata = 32'd0;
  wire        cfg_ack;
  wire [31:0] cfg_rdata;

  wire        front_request;
  wire        front_confirm;
  wire        held_we;
  wire [7:0]  held_addr;
  wire [31:0] held_wdata;
  wire        core_up;
  wire        core_ack;
  wire        acc_valid;
  wire        acc_we;
  wire [7:0]  acc_addr;
  wire [31:0] acc_wdata;
  reg  [31:0] acc_rdata = 32'd0;

  // crossing wires, each through a transport delay
  real d_up = 0.0;
  real d_ack = 0.0;
  real d_rdata = 0.0;
  real d_request = 0.0;
  real d_confirm = 0.0;
  real d_held = 0.0;

  reg         up_far;
  reg         ack_far;
  reg  [31:0] rdata_far;
  reg         request_far;
  reg         confirm_far;
  reg         held_we_far;
  reg  [7:0]  held_addr_far;
  reg  [31:0] held_wdata_far;

  always @(core_up) up_far <= #(d_up) core_up;
  always @(core_ack) ack_far <= #(d_ack) core_ack;
  always @(acc_rdata) rdata_far <= #(d_rdata) acc_rdata;
  always @(front_request) request_far <= #(d_request) front_request;
  always @(front_confirm) confirm_far <= #(d_confirm) front_confirm;
  always @(held_we) held_we_far <= #(d_held) held_we;
  always @(held_addr) held_addr_far <= #(d_held) held_addr;
  always @(held_wdata) held_wdata_far <= #(d_held) held_wdata;

  mrc_register_port_front u_front (
    .clk        (fabric_clk),
    .rst        (fabric_rst),
    .scan_en    (1'b0),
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
    .core_up    (up_far),
    .core_ack   (ack_far),
    .core_rdata (rdata_far)
  );

  mrc_register_port_core u_core (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (1'b0),
    .front_request (request_far),
    .front_confirm (confirm_far),
    .held_we       (held_we_far),
    .held_addr     (held_addr_far),
    .held_wdata    (held_wdata_far),
    .up            (core_up),
    .ack           (core_ack),
    .acc_valid     (acc_valid),
    .acc_we        (acc_we),
    .acc_addr      (acc_addr),
    .acc_wdata     (acc_wdata)
  );

  // register file stand-in: read data follows the last access
  always @(posedge core_clk)
    if (acc_valid) acc_rdata <= {acc_addr, acc_wdata[23:0]};

  // executions and acknowledges
  reg     second_reset = 1'b0;
  integer exec_before = 0;
  integer exec_after = 0;
  integer exec_wrong = 0;
  integer acks = 0;
  reg [31:0] expected_wdata = 32'd0;

  always @(posedge core_clk)
    if (acc_valid && acc_we) begin
      if (acc_addr !== 8'h00 || acc_wdata !== expected_wdata) exec_wrong = exec_wrong + 1;
      if (second_reset) exec_after = exec_after + 1;
      else exec_before = exec_before + 1;
    end

  always @(posedge cfg_ack) acks = acks + 1;

  // one trial
  integer trial_id = 0;
  integer misses = 0;
  integer short_misses = 0;
  integer set_misses = 0;
  reg     timed_out;

  task run_trial(input real offset, input short_edges);
    real core_period;
    begin
      core_period = core_period_ps / 1000.0;
      trial_id = trial_id + 1;
      cfg_req = 1'b0;
      fabric_rst_n = 1'b0;
      core_rst_n = 1'b0;
      repeat (4) @(posedge fabric_clk);
      fabric_stretch = ((trial_id * 237.1) - 2000.0 * $floor(trial_id * 237.1 / 2000.0)) / 1000.0 + 0.001;
      repeat (6) @(posedge fabric_clk);
      second_reset = 1'b0;
      exec_before = 0;
      exec_after = 0;
      exec_wrong = 0;
      acks = 0;
      @(negedge fabric_clk) fabric_rst_n = 1'b1;
      repeat (4) @(posedge fabric_clk);
      @(negedge fabric_clk) begin
        expected_wdata = trial_id;
        cfg_req = 1'b1;
        cfg_we = 1'b1;
        cfg_addr = 8'h00;
        cfg_wdata = trial_id;
      end
      repeat (8) @(posedge fabric_clk);
      // first core reset ends between core edges, the second starts 'offset' later
      @(posedge core_clk);
      #0.371 core_rst_n = 1'b1;
      #(offset);
      if (short_edges) begin
        // falls just after a core edge and rises just before the edge that ends the minimum
        @(posedge core_clk);
        #0.001 begin
          core_rst_n = 1'b0;
          second_reset = 1'b1;
        end
        #(core_reset_cycles * core_period - 0.002) core_rst_n = 1'b1;
      end else begin
        core_rst_n = 1'b0;
        second_reset = 1'b1;
        #(core_reset_cycles * core_period) core_rst_n = 1'b1;
      end
      // acknowledge, then the end of the access
      timed_out = 1'b0;
      fork : wait_ack
        begin
          wait (cfg_ack === 1'b1);
          disable wait_ack;
        end
        begin
          #2000;
          timed_out = 1'b1;
          disable wait_ack;
        end
      join
      @(negedge fabric_clk) cfg_req = 1'b0;
      repeat (4) @(posedge fabric_clk);
      // room for a late second execution
      #200;
      if (timed_out || exec_after != 1 || exec_before != 0 || exec_wrong != 0 || acks != 1
          || cfg_ack !== 1'b0) begin
        misses = misses + 1;
        set_misses = set_misses + 1;
        if (short_edges) short_misses = short_misses + 1;
        $display("CROSSING MISS trial %0d, second reset of %0d cycles %0s: delays up %0d ack %0d rdata %0d request %0d confirm %0d held %0d ps, second reset %.3f ns after the first ended: executions before %0d after %0d wrong %0d, acknowledges %0d%s",
                 trial_id, core_reset_cycles, short_edges ? "with both edges resolved short" : "at its own phase",
                 $rtoi(d_up * 1000.0 + 0.5), $rtoi(d_ack * 1000.0 + 0.5), $rtoi(d_rdata * 1000.0 + 0.5),
                 $rtoi(d_request * 1000.0 + 0.5), $rtoi(d_confirm * 1000.0 + 0.5), $rtoi(d_held * 1000.0 + 0.5),
                 offset, exec_before, exec_after, exec_wrong, acks, timed_out ? ", no acknowledge in 2 us" : "");
      end
    end
  endtask

  // plusargs
  task need(input [8*20-1:0] name, input integer found);
    if (!found) $fatal(1, "crossing_delay_tb: plusarg +%0s=<ps> is missing", name);
  endtask

  integer i_up, i_request, i_confirm, i_ack, i_rdata, i_held, k;
  integer sets = 0;
  integer trials = 0;
  integer values3 [0:2];

  initial begin
    need("core_period_ps", $value$plusargs("core_period_ps=%d", core_period_ps));
    need("fabric_period_ps", $value$plusargs("fabric_period_ps=%d", fabric_period_ps));
    need("up_ps", $value$plusargs("up_ps=%d", up_ps));
    need("ack_ps", $value$plusargs("ack_ps=%d", ack_ps));
    need("rdata_ps", $value$plusargs("rdata_ps=%d", rdata_ps));
    need("request_ps", $value$plusargs("request_ps=%d", request_ps));
    need("confirm_ps", $value$plusargs("confirm_ps=%d", confirm_ps));
    need("held_ps", $value$plusargs("held_ps=%d", held_ps));
    if (!$value$plusargs("trials_per_set=%d", trials_per_set)) trials_per_set = 100;
    if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles)) core_reset_cycles = CORE_RESET_CYCLES;
    if (core_period_ps <= 0 || fabric_period_ps <= 0 || trials_per_set <= 0 || core_reset_cycles < 2)
      $fatal(1, "crossing_delay_tb: periods and trials_per_set must be positive, core_reset_cycles at least 2");
    core_half = core_period_ps / 2000.0;
    fabric_half = fabric_period_ps / 2000.0;
    $display("crossing_delay_tb: core %0d ps, fabric %0d ps; bounds up %0d ack %0d rdata %0d request %0d confirm %0d held %0d ps; second reset %0d core cycles; %0d trials a set",
             core_period_ps, fabric_period_ps, up_ps, ack_ps, rdata_ps, request_ps, confirm_ps, held_ps,
             core_reset_cycles, 2 * trials_per_set);
    clocks_on = 1'b1;

    for (i_up = 0; i_up < 3; i_up = i_up + 1)
      for (i_request = 0; i_request < 3; i_request = i_request + 1)
        for (i_confirm = 0; i_confirm < 3; i_confirm = i_confirm + 1)
          for (i_ack = 0; i_ack < 2; i_ack = i_ack + 1)
            for (i_rdata = 0; i_rdata < 2; i_rdata = i_rdata + 1)
              for (i_held = 0; i_held < 2; i_held = i_held + 1) begin
                // delays change only while both domains are held in reset
                cfg_req = 1'b0;
                fabric_rst_n = 1'b0;
                core_rst_n = 1'b0;
                #50;
                d_up = up_ps * i_up / 2000.0;
                d_request = request_ps * i_request / 2000.0;
                d_confirm = confirm_ps * i_confirm / 2000.0;
                d_ack = ack_ps * i_ack / 1000.0;
                d_rdata = rdata_ps * i_rdata / 1000.0;
                d_held = held_ps * i_held / 1000.0;
                #50;
                set_misses = 0;
                for (k = 0; k < trials_per_set; k = k + 1) begin
                  run_trial(3.0 + 6.0 * k / trials_per_set, 1'b0);
                  run_trial(3.0 + 6.0 * k / trials_per_set, 1'b1);
                end
                sets = sets + 1;
                trials = trials + 2 * trials_per_set;
                if (set_misses)
                  $display("CROSSING SET up %0d ack %0d rdata %0d request %0d confirm %0d held %0d ps: write executed other than once in %0d of %0d trials",
                           up_ps * i_up / 2, ack_ps * i_ack, rdata_ps * i_rdata, request_ps * i_request / 2,
                           confirm_ps * i_confirm / 2, held_ps * i_held, set_misses, 2 * trials_per_set);
              end

    if (misses)
      $display("CROSSING FAIL: %0d of %0d trials in %0d delay sets executed the write other than once after a second reset of %0d core cycles (%0d of the %0d with its edges resolved short)",
               misses, trials, sets, core_reset_cycles, short_misses, trials / 2);
    else
      $display("CROSSING PASS: %0d trials in %0d delay sets, each write executed once after a second reset of %0d core cycles (half of them with its edges resolved short) and acknowledged once",
               trials, sets, core_reset_cycles);
    $finish;
  end

endmodule
