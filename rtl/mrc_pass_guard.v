module mrc_pass_guard (
  input  wire [37:0] raw,
  input  wire [3:0]  guard,
  output wire [7:0]  flags
);

  // raw[15 + j] lines up with output lane j. Each guard bit widens over a whole
  // interval, so the radii add up to the guard.
  wire [21:0] wide_8;
  wire [13:0] wide_4;
  wire [9:0]  wide_2;

  mrc_pass_widen #(.RADIUS(8), .WIDTH(38)) u_widen_8 (
    .value   (raw),
    .enable  (guard[3]),
    .widened (wide_8)
  );

  mrc_pass_widen #(.RADIUS(4), .WIDTH(22)) u_widen_4 (
    .value   (wide_8),
    .enable  (guard[2]),
    .widened (wide_4)
  );

  mrc_pass_widen #(.RADIUS(2), .WIDTH(14)) u_widen_2 (
    .value   (wide_4),
    .enable  (guard[1]),
    .widened (wide_2)
  );

  mrc_pass_widen #(.RADIUS(1), .WIDTH(10)) u_widen_1 (
    .value   (wide_2),
    .enable  (guard[0]),
    .widened (flags)
  );

endmodule
