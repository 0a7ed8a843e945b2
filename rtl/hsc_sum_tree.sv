// Correction from unity and the rounded generator terms.
module hsc_sum_tree #(
  parameter int TERMS = 3
) (
  input  logic                clk,
  input  logic [26*TERMS-1:0] state_i,
  input  logic [26*TERMS-1:0] state_q,
  output logic [17:0]         correction_i,
  output logic [17:0]         correction_q
);

  // rnd(state, 8) then sat(., 18). A tie (low byte 0x80) rounds up only for a positive state.
  function automatic logic [17:0] round_term(input logic signed [25:0] state);
    logic up;
    logic signed [18:0] rounded;

    up = state[7] & (~state[25] | (|state[6:0]));
    rounded = 19'(signed'(state[25:8])) + 19'(up);
    if (rounded > 19'sd131071) begin
      return 18'h1ffff;
    end
    return rounded[17:0];
  endfunction

  function automatic logic [17:0] saturate(input logic signed [20:0] value);
    if (value > 21'sd131071) begin
      return 18'h1ffff;
    end else if (value < -21'sd131072) begin
      return 18'h20000;
    end
    return value[17:0];
  endfunction

  // TERM ROUNDING, STAGE 1
  logic [TERMS-1:0][17:0] term_i;
  logic [TERMS-1:0][17:0] term_q;

  always_ff @(posedge clk) begin
    for (int term = 0; term < TERMS; term++) begin
      term_i[term] <= round_term(state_i[26*term +: 26]);
      term_q[term] <= round_term(state_q[26*term +: 26]);
    end
  end

  // SUM WITH UNITY, STAGE 2
  logic signed [20:0] sum_i;
  logic signed [20:0] sum_q;

  always_comb begin
    sum_i = 21'sd65536;
    sum_q = 21'sd0;
    for (int term = 0; term < TERMS; term++) begin
      sum_i = sum_i + 21'(signed'(term_i[term]));
      sum_q = sum_q + 21'(signed'(term_q[term]));
    end
  end

  always_ff @(posedge clk) begin
    correction_i <= saturate(sum_i);
    correction_q <= saturate(sum_q);
  end

endmodule
