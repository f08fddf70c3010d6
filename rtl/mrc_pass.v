module mrc_pass #(
  parameter N_READS = 4
) (
  input  wire                                clk,
  input  wire                                rst,
  input  wire                                clear,
  input  wire                                scan_en,
  input  wire                                step_valid,
  input  wire                                step_flush,
  input  wire [7:0]                          step_addr,
  input  wire [64*N_READS-1:0]               sample_rdata,
  input  wire [N_READS-1:0]                  read_en,
  input  wire [10:0]                         ta_thr,
  input  wire [11:0]                         drop_thr,
  input  wire [3:0]                          guard,
  input  wire [2:0]                          wshift,
  output wire                                wr_en,
  output wire [7:0]                          wr_addr,
  output wire [64*((N_READS+3)/4)-1:0]       defect_wdata,
  output wire [64*((N_READS+1)/2)-1:0]       weight_wdata
);

  localparam NDM = (N_READS + 3) / 4;
  localparam NWT = (N_READS + 1) / 2;

  // step pipeline, positions 1 to 7 in cycles after the step
  reg  [7:1] valid;
  reg        flush_1;
  reg  [1:0] steps_seen;
  reg  [7:0] live_2;
  reg  [7:0] live_3;
  reg  [7:2] write;
  reg  [7:0] addr_1;
  reg  [7:0] addr_2;
  reg  [7:0] addr_3;
  reg  [7:0] addr_4;
  reg  [7:0] addr_5;
  reg  [7:0] addr_6;
  reg  [7:0] addr_7;
  reg        write_8;
  reg  [7:0] addr_8;

  wire active = step_valid | (|valid) | write_8;
  wire gclk_control;

  mrc_clock_gate u_gate_control (
    .clk     (clk),
    .enable  (active),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_control)
  );

  // raw flags stay 0 up to sample 14 and in flush steps
  wire [7:0] live_1 = flush_1           ? 8'h00 :
                      steps_seen == 2'd0 ? 8'h00 :
                      steps_seen == 2'd1 ? 8'h80 :
                                           8'hff;

  always @(posedge gclk_control)
    if (rst | clear) begin
      valid      <= 7'd0;
      flush_1    <= 1'b0;
      steps_seen <= 2'd0;
      live_2     <= 8'd0;
      live_3     <= 8'd0;
      write      <= 6'd0;
      addr_1     <= 8'd0;
      addr_2     <= 8'd0;
      addr_3     <= 8'd0;
      addr_4     <= 8'd0;
      addr_5     <= 8'd0;
      addr_6     <= 8'd0;
      addr_7     <= 8'd0;
      write_8    <= 1'b0;
      addr_8     <= 8'd0;
    end else if (active) begin
      valid   <= {valid[6:1], step_valid};
      write_8 <= valid[7] & write[7];
      if (step_valid) begin
        flush_1 <= step_flush;
        addr_1  <= step_addr - 8'd2;
      end
      if (valid[1]) begin
        steps_seen <= steps_seen + {1'b0, ~steps_seen[1]};
        live_2     <= live_1;
        write[2]   <= steps_seen[1];
        addr_2     <= addr_1;
      end
      if (valid[2]) begin
        live_3   <= live_2;
        write[3] <= write[2];
        addr_3   <= addr_2;
      end
      if (valid[3]) begin
        write[4] <= write[3];
        addr_4   <= addr_3;
      end
      if (valid[4]) begin
        write[5] <= write[4];
        addr_5   <= addr_4;
      end
      if (valid[5]) begin
        write[6] <= write[5];
        addr_6   <= addr_5;
      end
      if (valid[6]) begin
        write[7] <= write[6];
        addr_7   <= addr_6;
      end
      if (valid[7])
        addr_8 <= addr_7;
    end

  assign wr_en   = write_8;
  assign wr_addr = addr_8;

  // defect scanners, flags and samples of the word two steps back at position 5
  wire capture = valid[1] & ~flush_1;
  wire [64*N_READS-1:0] scan_word;
  wire [8*N_READS-1:0]  ta_flags;
  wire [8*N_READS-1:0]  dropout_flags;

  genvar r;
  generate
    for (r = 0; r < N_READS; r = r + 1) begin : scanner
      mrc_defect_scan u_scan (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .scan_en       (scan_en),
        .read_enable   (read_en[r]),
        .capture       (capture),
        .stage_valid   (valid[4:2]),
        .live          (live_3),
        .sample_word   (sample_rdata[64*r+63:64*r]),
        .ta_thr        (ta_thr),
        .drop_thr      (drop_thr),
        .guard         (guard),
        .word_out      (scan_word[64*r+63:64*r]),
        .ta_flags      (ta_flags[8*r+7:8*r]),
        .dropout_flags (dropout_flags[8*r+7:8*r])
      );
    end
  endgenerate

  // mean of the unerased reads at position 6
  wire gclk_mean;

  mrc_clock_gate u_gate_mean (
    .clk     (clk),
    .enable  (valid[5]),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (gclk_mean)
  );

  reg  [63:0] mean;
  wire [63:0] mean_next;

  genvar j;
  generate
    for (j = 0; j < 8; j = j + 1) begin : lane
      reg [10:0] sum;
      reg [2:0]  count;
      integer    k;

      always @* begin
        sum   = 11'd0;
        count = 3'd0;
        for (k = 0; k < N_READS; k = k + 1)
          if (read_en[k] & ~ta_flags[8*k+j] & ~dropout_flags[8*k+j]) begin
            sum   = sum + {{3{scan_word[64*k+8*j+7]}}, scan_word[64*k+8*j +: 8]};
            count = count + 3'd1;
          end
      end

      // times R[c] and an arithmetic shift by 8; c = 1, 2 and 4 are plain shifts, and
      // the 16-bit products wrap only for counts that do not select them
      wire [15:0] sum_wide = {{5{sum[10]}}, sum};
      wire [7:0]  third;
      wire [7:0]  fifth;
      wire [7:0]  third_fraction_unused;
      wire [7:0]  fifth_fraction_unused;

      assign {third, third_fraction_unused} = (sum_wide << 6) + (sum_wide << 4) + (sum_wide << 2) + sum_wide;
      assign {fifth, fifth_fraction_unused} = (sum_wide << 5) + (sum_wide << 4) + (sum_wide << 1) + sum_wide;

      assign mean_next[8*j+7:8*j] = count == 3'd1 ? sum[7:0] :
                                    count == 3'd2 ? sum[8:1] :
                                    count == 3'd3 ? third :
                                    count == 3'd4 && N_READS >= 4 ? sum[9:2] :
                                    count == 3'd5 && N_READS >= 5 ? fifth :
                                                    8'd0;
    end
  endgenerate

  always @(posedge gclk_mean)
    if (rst | clear)
      mean <= 64'd0;
    else if (valid[5])
      mean <= mean_next;

  // base weights at position 7, held to position 8 so that the write falls in the slot of its step
  wire [16*N_READS-1:0] defect_field;
  wire [32*N_READS-1:0] weight_field;

  generate
    for (r = 0; r < N_READS; r = r + 1) begin : weight
      mrc_weight u_weight (
        .clk           (clk),
        .rst           (rst),
        .clear         (clear),
        .scan_en       (scan_en),
        .read_enable   (read_en[r]),
        .stage_valid   (valid[7:5]),
        .word_in       (scan_word[64*r+63:64*r]),
        .ta_flags      (ta_flags[8*r+7:8*r]),
        .dropout_flags (dropout_flags[8*r+7:8*r]),
        .mean          (mean),
        .wshift        (wshift),
        .defect_field  (defect_field[16*r+15:16*r]),
        .weight_field  (weight_field[32*r+31:32*r])
      );
    end
  endgenerate

  // unused fields of the last memory words are written as 0
  generate
    if (64*NDM > 16*N_READS) begin : defect_pad
      assign defect_wdata = {{(64*NDM-16*N_READS){1'b0}}, defect_field};
    end else begin : defect_full
      assign defect_wdata = defect_field;
    end

    if (64*NWT > 32*N_READS) begin : weight_pad
      assign weight_wdata = {{(64*NWT-32*N_READS){1'b0}}, weight_field};
    end else begin : weight_full
      assign weight_wdata = weight_field;
    end
  endgenerate

endmodule
