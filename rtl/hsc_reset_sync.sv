// Reset synchronizer with an early output for the ready registers.
module hsc_reset_sync (
  input  logic clk,
  input  logic reset_n,       // raw pin
  input  logic test_mode,
  output logic early_reset,
  output logic reset
);

  logic first_n;
  logic second_n;
  logic third_n;
  logic sync_n;
  logic logic_n;

  // SYNCHRONIZER
  always_ff @(posedge clk) begin
    first_n <= reset_n;
    second_n <= first_n;
  end

  assign sync_n = test_mode ? reset_n : second_n;

  // LOGIC RESET STAGE
  always_ff @(posedge clk) begin
    third_n <= sync_n;
  end

  assign logic_n = test_mode ? reset_n : third_n;

  // OUTPUTS
  assign early_reset = ~sync_n;
  assign reset = ~logic_n;

endmodule
