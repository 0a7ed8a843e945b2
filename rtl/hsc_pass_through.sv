// Two register stages on the pass-through bus.
module hsc_pass_through (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         pt_in_valid,
  input  logic [127:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [127:0] pt_out_data
);

  // STAGE 1
  logic stage_valid;
  logic [127:0] stage_data;
  logic stage_clk;

  hsc_clock_gate stage_gate (
    .clk(clk),
    .enable(pt_in_valid),
    .test_enable(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge clk) begin
    stage_valid <= pt_in_valid;
  end

  always_ff @(posedge stage_clk) begin
    stage_data <= pt_in_data;
  end

  // STAGE 2
  logic out_clk;

  hsc_clock_gate out_gate (
    .clk(clk),
    .enable(stage_valid),
    .test_enable(scan_en),
    .gated_clk(out_clk)
  );

  always_ff @(posedge clk) begin
    pt_out_valid <= stage_valid;
  end

  always_ff @(posedge out_clk) begin
    pt_out_data <= stage_data;
  end

endmodule
