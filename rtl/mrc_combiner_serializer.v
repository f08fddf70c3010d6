module mrc_combiner_serializer #(
  parameter N_READS = 4
) (
  input  wire                              clk,
  input  wire                              rst,
  input  wire                              clear,
  input  wire                              scan_en,
  input  wire [N_READS-1:0]                read_en,
  input  wire                              word_valid,
  input  wire [64*N_READS-1:0]             sample_rdata,
  input  wire [64*((N_READS+3)/4)-1:0]     defect_rdata,
  input  wire [64*((N_READS+1)/2)-1:0]     weight_rdata,
  input  wire                              take,
  output reg                               buffer_free,
  output wire                              head_valid,
  output wire                              empty,
  output wire [8*N_READS-1:0]              head_sample,
  output wire [N_READS-1:0]                head_erased,
  output wire [4*N_READS-1:0]              head_weight
);

  reg  [1:0] occupied;
  reg        head_set;
  reg        fill_set;
  reg  [2:0] lane;

  wire       lane_last = take & (lane == 3'd7);

  // occupancy after this edge, including a word captured now
  wire [1:0] occupied_next;

  assign occupied_next[0] = (occupied[0] & ~(lane_last & ~head_set)) | (word_valid & ~fill_set);
  assign occupied_next[1] = (occupied[1] & ~(lane_last & head_set)) | (word_valid & fill_set);

  assign head_valid = head_set ? occupied[1] : occupied[0];
  assign empty      = ~(occupied[0] | occupied[1]);

  // set control
  wire control_enable = word_valid | take;
  wire control_clock;

  mrc_clock_gate u_control_gate (
    .clk     (clk),
    .enable  (control_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (control_clock)
  );

  always @(posedge control_clock) begin
    if (rst | clear) begin
      occupied    <= 2'b00;
      head_set    <= 1'b0;
      fill_set    <= 1'b0;
      lane        <= 3'd0;
      buffer_free <= 1'b1;
    end else if (control_enable) begin
      occupied    <= occupied_next;
      head_set    <= head_set ^ lane_last;
      fill_set    <= fill_set ^ word_valid;
      lane        <= lane + {2'b00, take};
      buffer_free <= ~(occupied_next[0] & occupied_next[1]);
    end
  end

  // word sets, gated per set and read
  genvar r;
  generate
    for (r = 0; r < N_READS; r = r + 1) begin : g_read
      wire [63:0] sample_word = sample_rdata[64*r +: 64];
      wire [15:0] defect_word = defect_rdata[64*(r/4) + 16*(r%4) +: 16];
      wire [31:0] weight_word = weight_rdata[64*(r/2) + 32*(r%2) +: 32];
      wire [7:0]  erased_word;

      genvar j;
      for (j = 0; j < 8; j = j + 1) begin : g_lane
        assign erased_word[j] = defect_word[2*j] | defect_word[2*j+1];
      end

      reg  [63:0] sample_set0;
      reg  [63:0] sample_set1;
      reg  [7:0]  erased_set0;
      reg  [7:0]  erased_set1;
      reg  [31:0] weight_set0;
      reg  [31:0] weight_set1;

      wire        set0_enable = word_valid & ~fill_set & read_en[r];
      wire        set1_enable = word_valid & fill_set & read_en[r];
      wire        set0_clock;
      wire        set1_clock;

      mrc_clock_gate u_set0_gate (
        .clk     (clk),
        .enable  (set0_enable),
        .rst     (rst),
        .clear   (clear),
        .scan_en (scan_en),
        .gclk    (set0_clock)
      );

      mrc_clock_gate u_set1_gate (
        .clk     (clk),
        .enable  (set1_enable),
        .rst     (rst),
        .clear   (clear),
        .scan_en (scan_en),
        .gclk    (set1_clock)
      );

      always @(posedge set0_clock) begin
        if (rst | clear) begin
          sample_set0 <= 64'd0;
          erased_set0 <= 8'd0;
          weight_set0 <= 32'd0;
        end else if (set0_enable) begin
          sample_set0 <= sample_word;
          erased_set0 <= erased_word;
          weight_set0 <= weight_word;
        end
      end

      always @(posedge set1_clock) begin
        if (rst | clear) begin
          sample_set1 <= 64'd0;
          erased_set1 <= 8'd0;
          weight_set1 <= 32'd0;
        end else if (set1_enable) begin
          sample_set1 <= sample_word;
          erased_set1 <= erased_word;
          weight_set1 <= weight_word;
        end
      end

      // head lane
      wire [63:0] sample_head_set = head_set ? sample_set1 : sample_set0;
      wire [7:0]  erased_head_set = head_set ? erased_set1 : erased_set0;
      wire [31:0] weight_head_set = head_set ? weight_set1 : weight_set0;

      assign head_sample[8*r +: 8] = sample_head_set[8*lane +: 8];
      assign head_erased[r]        = erased_head_set[lane];
      assign head_weight[4*r +: 4] = weight_head_set[4*lane +: 4];
    end
  endgenerate

endmodule
