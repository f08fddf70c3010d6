module mrc_input #(
  parameter N_READS = 4
) (
  input  wire               clk,
  input  wire               rst,
  input  wire               clear,
  input  wire               scan_en,

  input  wire [63:0]        s_axis_tdata,
  input  wire [2:0]         s_axis_tuser,
  input  wire               s_axis_tlast,
  input  wire               s_axis_tvalid,
  output reg                s_axis_tready,

  input  wire [N_READS-1:0] read_en,
  input  wire               discard,
  input  wire               ready_all,
  input  wire               load_permit,
  input  wire               load_half,

  output wire [N_READS-1:0] load_we,
  output wire [7:0]         load_addr,
  output wire [63:0]        load_data,
  output reg                window_done,
  output reg                err_read,
  output reg                err_last,
  output reg                err_overrun
);

  function [2:0] popcount;
    input [N_READS-1:0] bits;
    integer i;
    begin
      popcount = 3'd0;
      for (i = 0; i < N_READS; i = i + 1)
        popcount = popcount + {2'b00, bits[i]};
    end
  endfunction

  // port register
  reg                beat_valid;
  reg  [N_READS-1:0] beat_select;
  reg                beat_last;
  reg  [63:0]        beat_data;

  wire accept = s_axis_tvalid & s_axis_tready;
  wire take   = accept & ~discard & ~clear;

  wire [N_READS-1:0] port_select;

  genvar r;
  generate
    for (r = 0; r < N_READS; r = r + 1) begin : g_port_select
      assign port_select[r] = (s_axis_tuser == r);
    end
  endgenerate

  wire beat_clock;

  mrc_clock_gate u_beat_gate (
    .clk     (clk),
    .enable  (take),
    .rst     (rst),
    .clear   (1'b0),
    .scan_en (scan_en),
    .gclk    (beat_clock)
  );

  always @(posedge beat_clock) begin
    if (rst) begin
      beat_select <= {N_READS{1'b0}};
      beat_last   <= 1'b0;
      beat_data   <= 64'd0;
    end else if (take) begin
      beat_select <= port_select;
      beat_last   <= s_axis_tlast;
      beat_data   <= s_axis_tdata;
    end
  end

  wire valid_enable = take | beat_valid;
  wire valid_clock;

  mrc_clock_gate u_valid_gate (
    .clk     (clk),
    .enable  (valid_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (valid_clock)
  );

  always @(posedge valid_clock) begin
    if (rst | clear)
      beat_valid <= 1'b0;
    else if (valid_enable)
      beat_valid <= take;
  end

  // beat counts
  wire [8*N_READS-1:0] counts;
  wire [N_READS-1:0]   open;
  wire [N_READS-1:0]   at_last;
  reg  [6:0]           beat_count;
  reg  [9:0]           remaining;

  integer k;

  always @(*) begin
    beat_count = 7'd0;
    for (k = 0; k < N_READS; k = k + 1)
      beat_count = beat_count | ({7{beat_select[k]}} & counts[8*k +: 7]);
  end

  wire known_read   = |(beat_select & read_en);
  wire open_read    = |(beat_select & open);
  wire store        = beat_valid & ~clear & open_read;
  wire overrun      = beat_valid & known_read & ~open_read;
  wire last_expect  = |(beat_select & at_last);
  wire remaining_1  = (remaining == 10'd1);
  wire remaining_2  = (remaining == 10'd2);
  wire complete     = store & remaining_1;
  wire [9:0] window_beats = {popcount(read_en), 7'd0};

  generate
    for (r = 0; r < N_READS; r = r + 1) begin : g_count
      reg  [7:0] count;
      wire       count_enable = (store & beat_select[r]) | complete;
      wire       count_clock;

      assign open[r]          = read_en[r] & ~count[7];
      assign at_last[r]       = (count == 8'd127);
      assign counts[8*r +: 8] = count;

      mrc_clock_gate u_gate (
        .clk     (clk),
        .enable  (count_enable),
        .rst     (rst),
        .clear   (clear),
        .scan_en (scan_en),
        .gclk    (count_clock)
      );

      always @(posedge count_clock) begin
        if (rst | clear)
          count <= 8'd0;
        else if (complete)
          count <= 8'd0;
        else if (count_enable)
          count <= count + 8'd1;
      end
    end
  endgenerate

  wire remaining_clock;

  mrc_clock_gate u_remaining_gate (
    .clk     (clk),
    .enable  (store),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (remaining_clock)
  );

  always @(posedge remaining_clock) begin
    if (rst | clear)
      remaining <= window_beats;
    else if (complete)
      remaining <= window_beats;
    else if (store)
      remaining <= remaining - 10'd1;
  end

  // sample buffer write, one cycle after the beat
  assign load_we   = {N_READS{store}} & beat_select;
  assign load_addr = {load_half, beat_count};
  assign load_data = beat_data;

  // ready for the next cycle
  // The beat that completes a window must be the last one accepted, because its pass follows. The
  // registered beat is counted here, so that only the final beat's read index comes from the port.
  wire [N_READS-1:0] final_open    = open & ~({N_READS{store}} & beat_select & at_last);
  wire               final_pending = (remaining_2 & store) | (remaining_1 & ~store);
  wire               final_beat    = accept & final_pending & (|(port_select & final_open));

  always @(posedge clk) begin
    if (rst)
      s_axis_tready <= 1'b0;
    else
      s_axis_tready <= ready_all | (load_permit & ~complete & ~final_beat);
  end

  // stream events
  wire event_pending = window_done | err_read | err_last | err_overrun;
  wire event_enable  = beat_valid | event_pending;
  wire event_clock;

  mrc_clock_gate u_event_gate (
    .clk     (clk),
    .enable  (event_enable),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (event_clock)
  );

  always @(posedge event_clock) begin
    if (rst | clear) begin
      window_done <= 1'b0;
      err_read    <= 1'b0;
      err_last    <= 1'b0;
      err_overrun <= 1'b0;
    end else if (event_enable) begin
      window_done <= complete;
      err_read    <= beat_valid & ~known_read;
      err_last    <= (store & (beat_last ^ last_expect)) | (overrun & beat_last);
      err_overrun <= overrun;
    end
  end

endmodule
