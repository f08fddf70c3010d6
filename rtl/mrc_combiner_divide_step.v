module mrc_combiner_divide_step #(
  parameter QW = 10
) (
  input  wire [QW+1:0] partial,
  input  wire [QW-1:0] divisor,
  output wire [1:0]    digit,
  output wire [QW-1:0] remainder
);

  // radix-4 step: partial is below four divisors, so the three trial
  // subtractions run side by side and the largest fitting one is kept
  wire [QW+2:0] trial1 = {1'b0, partial} - {3'b000, divisor};
  wire [QW+2:0] trial2 = {1'b0, partial} - {2'b00, divisor, 1'b0};

  // three divisors are taken off as one and two together, so that no stage
  // has to carry 3Q
  wire [QW+2:0] trial3 = {1'b0, partial} - {3'b000, divisor} - {2'b00, divisor, 1'b0};

  wire fits1 = ~trial1[QW+2];
  wire fits2 = ~trial2[QW+2];
  wire fits3 = ~trial3[QW+2];

  assign digit[1] = fits2;
  assign digit[0] = fits3 | (fits1 & ~fits2);

  assign remainder = fits3 ? trial3[QW-1:0] :
                     fits2 ? trial2[QW-1:0] :
                     fits1 ? trial1[QW-1:0] :
                             partial[QW-1:0];

endmodule
