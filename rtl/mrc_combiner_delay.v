module mrc_combiner_delay #(
  parameter WIDTH = 36,
  parameter DEPTH = 21
) (
  input  wire             clk,
  input  wire             rst,
  input  wire             clear,
  input  wire             scan_en,
  input  wire             advance,
  input  wire             write_enable,
  input  wire [WIDTH-1:0] in_data,
  output wire [WIDTH-1:0] out_data
);

  localparam POINTER_WIDTH = (DEPTH > 1) ? $clog2(DEPTH) : 1;
  localparam SLOTS = 1 << POINTER_WIDTH;
  localparam integer LAST = DEPTH - 1;

  // a ring of entries, written and read at the same pointer, so that each
  // entry is read on the advance that overwrites it, DEPTH advances later
  reg  [POINTER_WIDTH-1:0] pointer;
  wire                     pointer_wrap = (pointer == LAST[POINTER_WIDTH-1:0]);
  wire                     pointer_clock;

  mrc_clock_gate u_pointer_gate (
    .clk     (clk),
    .enable  (advance),
    .rst     (rst),
    .clear   (clear),
    .scan_en (scan_en),
    .gclk    (pointer_clock)
  );

  always @(posedge pointer_clock) begin
    if (rst | clear) begin
      pointer <= {POINTER_WIDTH{1'b0}};
    end else if (advance) begin
      pointer <= pointer_wrap ? {POINTER_WIDTH{1'b0}} : pointer + 1'b1;
    end
  end

  // pointer values past the ring read zeros
  wire [WIDTH-1:0] entry [0:SLOTS-1];

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_entry
      reg  [WIDTH-1:0] data;
      wire             write = advance & write_enable & (pointer == i);
      wire             entry_clock;

      mrc_clock_gate u_entry_gate (
        .clk     (clk),
        .enable  (write),
        .rst     (rst),
        .clear   (clear),
        .scan_en (scan_en),
        .gclk    (entry_clock)
      );

      always @(posedge entry_clock) begin
        if (rst | clear) begin
          data <= {WIDTH{1'b0}};
        end else if (write) begin
          data <= in_data;
        end
      end

      assign entry[i] = data;
    end

    for (i = DEPTH; i < SLOTS; i = i + 1) begin : g_unused
      assign entry[i] = {WIDTH{1'b0}};
    end
  endgenerate

  assign out_data = entry[pointer];

endmodule
