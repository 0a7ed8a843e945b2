// Radix-4 Booth digits of a signed 16-bit multiplier.
module hsc_booth_recode (
  input  logic [15:0] value,
  output logic [7:0]  one,     // digit is +1 or -1
  output logic [7:0]  two,     // digit is +2 or -2
  output logic [7:0]  negate   // digit is negative
);

  logic [16:0] padded;

  assign padded = {value, 1'b0};

  always_comb begin
    for (int digit = 0; digit < 8; digit++) begin
      one[digit] = padded[2*digit+1] ^ padded[2*digit];
      two[digit] = (padded[2*digit+2] & ~padded[2*digit+1] & ~padded[2*digit])
                 | (~padded[2*digit+2] & padded[2*digit+1] & padded[2*digit]);
      negate[digit] = padded[2*digit+2];
    end
  end

endmodule
