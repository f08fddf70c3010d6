`timescale 1ns / 1ps

`ifndef MRC_DUT
`define MRC_DUT batten_mrc
`endif

module scan_shift_tb;

  localparam CHAINS = 9;
  localparam MAX_LENGTH = 2000;
  localparam STREAM_BITS = 3 * MAX_LENGTH + 256;
  localparam EXTRA_BITS = 64;
  localparam REPORT_LIMIT = 5;

  reg core_clk = 1'b0;
  reg fabric_clk = 1'b0;
  reg scan_en = 1'b1;
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  wire s_axis_tready;
  wire [47:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  wire cfg_ack;
  wire [31:0] cfg_rdata;
  wire [287:0] pt_out;

  // shift clocks at 10 ns
  // fabric_clk trails core_clk by 1 ns, so that a flop of the other clock inside a chain
  // takes its neighbour's new value and the chain comes out one shift short
  always #5 core_clk = ~core_clk;

  initial begin
    #1;
    forever #5 fabric_clk = ~fabric_clk;
  end

  `MRC_DUT dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(1'b1),
    .s_axis_tdata(64'd0),
    .s_axis_tuser(3'd0),
    .s_axis_tlast(1'b0),
    .s_axis_tvalid(1'b0),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .cfg_req(1'b0),
    .cfg_we(1'b0),
    .cfg_addr(8'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .pt_in(288'd0),
    .pt_out(pt_out),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  integer length [0:CHAINS-1];
  integer errors [0:CHAINS-1];
  integer marker_after [0:CHAINS-1];
  reg [STREAM_BITS-1:0] stream [0:CHAINS-1];
  reg [15:0] lfsr;
  reg [8*32-1:0] plusarg;
  reg expected;
  reg inverted;
  integer chain;
  integer bit_index;
  integer cycle;
  integer longest;
  integer random_bits;
  integer marker_bit;
  integer cycles;
  integer failures;

  initial begin
    failures = 0;
    longest = 0;

    // chain lengths
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $sformat(plusarg, "scan_length_%0d=%%d", chain);
      length[chain] = 0;
      if (!$value$plusargs(plusarg, length[chain])) begin
        $display("SCAN FAIL no length given for chain %0d (+scan_length_%0d)", chain, chain);
        failures = failures + 1;
      end else if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d length %0d is outside 1 to %0d", chain, length[chain], MAX_LENGTH);
        failures = failures + 1;
      end
      if (length[chain] > longest) longest = length[chain];
      errors[chain] = 0;
      marker_after[chain] = -1;
    end
    if (failures != 0) begin
      $display("SCAN FAIL");
      $finish;
    end

    // patterns
    // Every chain gets its own pseudo-random sequence, longer than the longest chain, then
    // zeros that fill it, then a single one and zeros until the one has left every chain.
    random_bits = longest + EXTRA_BITS;
    marker_bit = random_bits + longest;
    cycles = marker_bit + longest + EXTRA_BITS;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      lfsr = 16'hace1 ^ (chain * 16'h1f35);
      for (bit_index = 0; bit_index < STREAM_BITS; bit_index = bit_index + 1) begin
        if (bit_index < random_bits) begin
          stream[chain][bit_index] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end else begin
          stream[chain][bit_index] = (bit_index == marker_bit);
        end
      end
    end

    // shift
    // scan_in changes with both clocks away from their edges, and scan_out is read 1 ns before
    // the next core edge. Bit k of a stream enters at edge k+1 and must leave after L more edges.
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        scan_in[chain] = stream[chain][cycle];
      end
      #4;
      for (chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (cycle >= length[chain]) begin
          inverted = length[chain] % 2;
          expected = stream[chain][cycle - length[chain]] ^ inverted;
          if (scan_out[chain] !== expected) begin
            if (errors[chain] < REPORT_LIMIT) begin
              $display("SCAN FAIL chain %0d after %0d shifts: scan_out is %b, expected %b (stream bit %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
            errors[chain] = errors[chain] + 1;
          end
          if (cycle > marker_bit && marker_after[chain] < 0 && scan_out[chain] === ~inverted) begin
            marker_after[chain] = cycle - marker_bit;
          end
        end
      end
      #6;
    end

    // results
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (marker_after[chain] != length[chain]) begin
        $display("SCAN FAIL chain %0d passed its single one after %0d shifts, not %0d",
                 chain, marker_after[chain], length[chain]);
        errors[chain] = errors[chain] + 1;
      end
      $display("SCAN chain %0d: length %0d, scan_out %0s, %0d shifts checked, one out after %0d shifts, %0d errors",
               chain, length[chain], (length[chain] % 2) ? "inverted" : "true", cycles - length[chain],
               marker_after[chain], errors[chain]);
      if (errors[chain] != 0) failures = failures + 1;
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains flushed together in %0d shifts", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
