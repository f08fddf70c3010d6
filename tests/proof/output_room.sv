module output_room_proof (
  input wire        clk,
  input wire        rst,
  input wire        clear,
  input wire        scan_en,
  input wire        advance,
  input wire        dec_valid,
  input wire        dec_bit,
  input wire [3:0]  dec_rel,
  input wire        dec_erase,
  input wire [12:0] beats_total,
  input wire        abort,
  input wire        m_axis_tready
);

  wire        out_room;
  wire [47:0] m_axis_tdata;
  wire        m_axis_tlast;
  wire        m_axis_tvalid;
  wire        last_accepted;
  wire        close_done;
  wire        sector_formed;

  mrc_output u_output (
    .clk           (clk),
    .rst           (rst),
    .clear         (clear),
    .scan_en       (scan_en),
    .advance       (advance),
    .dec_valid     (dec_valid),
    .dec_bit       (dec_bit),
    .dec_rel       (dec_rel),
    .dec_erase     (dec_erase),
    .beats_total   (beats_total),
    .abort         (abort),
    .out_room      (out_room),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .last_accepted (last_accepted),
    .close_done    (close_done),
    .sector_formed (sector_formed)
  );

  // free-running clock, one edge a step
  (* gclk *) reg step_clock;
  reg clock_seen = 1'b0;
  reg reset_seen = 1'b0;

  always @(posedge step_clock) begin
    assume (clk == !$past(clk));
  end

  always @(posedge clk) begin
    clock_seen <= 1'b1;
    reset_seen <= clock_seen;
  end

  // reset over the first two rising edges, then anything
  always @(*) begin
    if (!reset_seen) assume (rst);
  end

  // the combiner advances only with room
  always @(*) begin
    if (advance) assume (out_room);
  end

  // A take after the sector's last beat would need both, so the take's own sector_formed term
  // never decides.
  always @(*) begin
    if (reset_seen) assert (!(out_room && sector_formed));
    if (reset_seen) assert (!(advance && dec_valid && sector_formed));
  end

endmodule
