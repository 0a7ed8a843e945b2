// One settling term with its staging register, active step factor and four-clock loop.
module hsc_generator (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         sample_reset,
  input  logic         stage_load,
  input  logic [119:0] stage_entry,
  input  logic         reload,
  output logic [25:0]  state_i,
  output logic [25:0]  state_q
);

  localparam int DIGITS = 8;
  localparam int ROWS = 2 * DIGITS + 1;
  localparam int WIDTH = 43;

  // ARITHMETIC
  typedef logic [WIDTH-1:0] row_t;

  typedef struct packed {
    logic [DIGITS-1:0] one;
    logic [DIGITS-1:0] two;
    logic [DIGITS-1:0] negate;
  } digits_t;

  // Radix-4 Booth digits
  function automatic digits_t recode(input logic [15:0] factor);
    digits_t digits;
    logic [16:0] padded;

    padded = {factor, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [2:0] group;

      group = padded[2*digit +: 3];
      digits.one[digit] = group[1] ^ group[0];
      digits.two[digit] = (group == 3'b011) | (group == 3'b100);
      digits.negate[digit] = group[2];
    end
    return digits;
  endfunction

  // Each row carries its sign bit inverted, and this constant restores the sign extension of all sixteen.
  function automatic row_t sign_bias();
    row_t bias;

    bias = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      bias = bias - (row_t'(2) << (26 + 2 * digit));
    end
    return bias;
  endfunction

  localparam row_t SIGN_BIAS = sign_bias();

  // Rows of multiplicand_a * factor_a + multiplicand_b * factor_b + 2^14 - 1
  function automatic logic [ROWS-1:0][WIDTH-1:0] product_rows(
    input logic [25:0] multiplicand_a,
    input digits_t     digits_a,
    input logic [25:0] multiplicand_b,
    input digits_t     digits_b
  );
    logic [ROWS-1:0][WIDTH-1:0] rows;

    for (int digit = 0; digit < DIGITS; digit++) begin
      logic [26:0] selected_a;
      logic [26:0] selected_b;

      selected_a = ({27{digits_a.one[digit]}} & {multiplicand_a[25], multiplicand_a})
                 | ({27{digits_a.two[digit]}} & {multiplicand_a, 1'b0});
      selected_b = ({27{digits_b.one[digit]}} & {multiplicand_b[25], multiplicand_b})
                 | ({27{digits_b.two[digit]}} & {multiplicand_b, 1'b0});
      selected_a = selected_a ^ {27{digits_a.negate[digit]}};
      selected_b = selected_b ^ {27{digits_b.negate[digit]}};
      rows[digit] = WIDTH'({~selected_a[26], selected_a[25:0]}) << (2 * digit);
      rows[DIGITS+digit] = WIDTH'({~selected_b[26], selected_b[25:0]}) << (2 * digit);
      // A negative digit's +1 goes into a free low bit of the next row.
      if (digit > 0) begin
        rows[digit][2*digit-2] = digits_a.negate[digit-1];
        rows[DIGITS+digit][2*digit-2] = digits_b.negate[digit-1];
      end
    end

    // The +1 of the last two digits shares bits 15:14 with the rounding constant.
    rows[ROWS-1] = SIGN_BIAS;
    rows[ROWS-1][13:0] = '1;
    rows[ROWS-1][14] = digits_a.negate[DIGITS-1] ^ digits_b.negate[DIGITS-1];
    rows[ROWS-1][15] = digits_a.negate[DIGITS-1] & digits_b.negate[DIGITS-1];
    return rows;
  endfunction

  function automatic logic [1:0][WIDTH-1:0] add_3_2(input row_t first, input row_t second, input row_t third);
    row_t sum;
    row_t carry;

    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // Seventeen rows to two in six levels of 3:2 adders
  function automatic logic [1:0][WIDTH-1:0] reduce(input logic [ROWS-1:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level_1;
    logic [7:0][WIDTH-1:0] level_2;
    logic [5:0][WIDTH-1:0] level_3;
    logic [3:0][WIDTH-1:0] level_4;
    logic [2:0][WIDTH-1:0] level_5;

    for (int group = 0; group < 5; group++) begin
      level_1[2*group +: 2] = add_3_2(rows[3*group], rows[3*group+1], rows[3*group+2]);
    end
    level_1[11:10] = rows[16:15];

    for (int group = 0; group < 4; group++) begin
      level_2[2*group +: 2] = add_3_2(level_1[3*group], level_1[3*group+1], level_1[3*group+2]);
    end

    for (int group = 0; group < 2; group++) begin
      level_3[2*group +: 2] = add_3_2(level_2[3*group], level_2[3*group+1], level_2[3*group+2]);
    end
    level_3[5:4] = level_2[7:6];

    for (int group = 0; group < 2; group++) begin
      level_4[2*group +: 2] = add_3_2(level_3[3*group], level_3[3*group+1], level_3[3*group+2]);
    end

    level_5[1:0] = add_3_2(level_4[0], level_4[1], level_4[2]);
    level_5[2] = level_4[3];

    return add_3_2(level_5[0], level_5[1], level_5[2]);
  endfunction

  function automatic logic [25:0] saturate(input logic [27:0] value);
    if (value[27:25] == 3'b000 || value[27:25] == 3'b111) begin
      return value[25:0];
    end
    return value[27] ? 26'h2000000 : 26'h1ffffff;
  endfunction

  // STAGING REGISTER
  logic         stage_clk;
  logic [119:0] staged;

  hsc_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_load),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    staged <= stage_entry;
  end

  // LOOP CLOCK
  logic loop_clk;
  logic active;

  hsc_clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (active | reload | sample_reset),
    .test_enable (scan_en),
    .gated_clk   (loop_clk)
  );

  // ACTIVE STEP FACTOR
  digits_t ri_digits;
  digits_t rq_digits;
  digits_t rq_negated;   // -rq for the I component

  always_ff @(posedge loop_clk) begin
    if (reload) begin
      ri_digits <= recode(staged[15:0]);
      rq_digits <= recode(staged[31:16]);
    end
  end

  assign rq_negated = '{one: rq_digits.one, two: rq_digits.two, negate: ~rq_digits.negate};

  // STAGE 1 PARTIAL PRODUCTS TO CARRY-SAVE
  logic [1:0][WIDTH-1:0] carry_save_i;   // zi*ri - zq*rq + 2^14 - 1
  logic [1:0][WIDTH-1:0] carry_save_q;   // zi*rq + zq*ri + 2^14 - 1

  always_ff @(posedge loop_clk) begin
    carry_save_i <= reduce(product_rows(state_i, ri_digits, state_q, rq_negated));
    carry_save_q <= reduce(product_rows(state_i, rq_digits, state_q, ri_digits));
  end

  // STAGE 2 CARRY-PROPAGATE ADD
  row_t        total_i;
  row_t        total_q;
  logic [27:0] high_i;
  logic [27:0] high_q;
  logic        low_ones_i;
  logic        low_ones_q;

  assign total_i = carry_save_i[0] + carry_save_i[1];
  assign total_q = carry_save_q[0] + carry_save_q[1];

  always_ff @(posedge loop_clk) begin
    high_i <= total_i[42:15];
    high_q <= total_q[42:15];
    low_ones_i <= &total_i[14:0];
    low_ones_q <= &total_q[14:0];
  end

  // STAGE 3 ROUNDING
  // With 2^14 - 1 already added, only a tie with a non-negative result still needs its +1.
  logic        round_up_i;
  logic        round_up_q;
  logic [27:0] rounded_i;
  logic [27:0] rounded_q;

  assign round_up_i = low_ones_i & ~high_i[27];
  assign round_up_q = low_ones_q & ~high_q[27];

  always_ff @(posedge loop_clk) begin
    rounded_i <= high_i + 28'(round_up_i);
    rounded_q <= high_q + 28'(round_up_q);
  end

  // STAGE 4 SATURATION AND RELOAD SELECT
  logic [2:0]  reload_delay;   // reload one, two and three edges ago
  logic [1:0]  load_index;
  logic [10:0] amplitude_i;
  logic [10:0] amplitude_q;

  // A1 to A3 are read from the staging register in the three clocks after the reload, so it must not be
  // loaded again before the fourth. The hop spacing keeps the next staging copy at least 16 clocks later.
  always_comb begin
    if (reload) begin
      load_index = 2'd0;
    end else if (reload_delay[0]) begin
      load_index = 2'd1;
    end else if (reload_delay[1]) begin
      load_index = 2'd2;
    end else begin
      load_index = 2'd3;
    end
  end

  assign amplitude_i = staged[32 + 22*load_index +: 11];
  assign amplitude_q = staged[43 + 22*load_index +: 11];

  always_ff @(posedge loop_clk) begin
    if (sample_reset) begin
      active <= 1'b0;
      reload_delay <= '0;
      state_i <= '0;
      state_q <= '0;
    end else begin
      if (reload) begin
        active <= 1'b1;
      end
      reload_delay <= {reload_delay[1:0], reload};
      if (reload || reload_delay != '0) begin
        state_i <= {{2{amplitude_i[10]}}, amplitude_i, 13'd0};
        state_q <= {{2{amplitude_q[10]}}, amplitude_q, 13'd0};
      end else begin
        state_i <= saturate(rounded_i);
        state_q <= saturate(rounded_q);
      end
    end
  end

endmodule
