// Sample delay, complex correction multiply and output register.
module hsc_sample_path (
  input  logic        clk,
  input  logic        sample_reset,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic [17:0] correction_i,
  input  logic [17:0] correction_q,
  output logic        m_axis_tvalid,
  output logic [31:0] m_axis_tdata
);

  // VALID PIPELINE
  logic [5:1] valid;

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:1], sample_valid};
    end
  end

  // SAMPLE DELAY
  logic [31:0] delay_1;
  logic [31:0] delay_2;

  always_ff @(posedge clk) begin
    delay_1 <= sample_data;
    delay_2 <= delay_1;
  end

  // The third delay register holds the Booth digits of the sample, not the sample itself.
  logic [7:0] one_i;
  logic [7:0] two_i;
  logic [7:0] negate_i;
  logic [7:0] one_q;
  logic [7:0] two_q;
  logic [7:0] negate_q;
  logic [7:0] one_i_delay;
  logic [7:0] two_i_delay;
  logic [7:0] negate_i_delay;
  logic [7:0] one_q_delay;
  logic [7:0] two_q_delay;
  logic [7:0] negate_q_delay;

  hsc_booth_recode recode_i (.value(delay_2[15:0]), .one(one_i), .two(two_i), .negate(negate_i));
  hsc_booth_recode recode_q (.value(delay_2[31:16]), .one(one_q), .two(two_q), .negate(negate_q));

  always_ff @(posedge clk) begin
    one_i_delay <= one_i;
    two_i_delay <= two_i;
    negate_i_delay <= negate_i;
    one_q_delay <= one_q;
    two_q_delay <= two_q;
    negate_q_delay <= negate_q;
  end

  // COMPLEX MULTIPLY
  logic signed [18:0] high_i;
  logic signed [18:0] high_q;
  logic round_up_i;
  logic round_up_q;

  // Inverting the sign of every digit negates x.q exactly, -2^15 included.
  hsc_correction_multiply multiply_i (
    .clk(clk),
    .one_a(one_i_delay),
    .two_a(two_i_delay),
    .negate_a(negate_i_delay),
    .multiplicand_a(correction_i),
    .one_b(one_q_delay),
    .two_b(two_q_delay),
    .negate_b(~negate_q_delay),
    .multiplicand_b(correction_q),
    .product_high(high_i),
    .round_up(round_up_i)
  );

  hsc_correction_multiply multiply_q (
    .clk(clk),
    .one_a(one_i_delay),
    .two_a(two_i_delay),
    .negate_a(negate_i_delay),
    .multiplicand_a(correction_q),
    .one_b(one_q_delay),
    .two_b(two_q_delay),
    .negate_b(negate_q_delay),
    .multiplicand_b(correction_i),
    .product_high(high_q),
    .round_up(round_up_q)
  );

  // SATURATION AND OUTPUT
  function automatic logic [15:0] saturate(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'h7fff;
    end else if (value < -19'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  logic signed [18:0] rounded_i;
  logic signed [18:0] rounded_q;

  assign rounded_i = high_i + 19'(round_up_i);
  assign rounded_q = high_q + 19'(round_up_q);

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      m_axis_tdata <= '0;
    end else if (valid[5]) begin
      m_axis_tdata <= {saturate(rounded_q), saturate(rounded_i)};
    end
  end

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      m_axis_tvalid <= 1'b0;
    end else begin
      m_axis_tvalid <= valid[5];
    end
  end

endmodule
