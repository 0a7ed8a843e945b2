// Scan shift test of a layout netlist.
`timescale 1ns / 1ps

module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int RANDOM_BITS = 600;
  localparam int RUN_BITS = 64;
  localparam int PATTERN_BITS = RANDOM_BITS + 2 * RUN_BITS;

  logic clk = 0;
  logic ring_clk = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  wire s_axis_tready, m_axis_tvalid, hop_ready, ring_out_valid, pt_out_valid;
  wire [31:0] m_axis_tdata;
  wire [7:0] ring_out_data;
  wire [127:0] pt_out_data;

  braintree_hsc dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .scan_en(1'b1), .test_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .s_axis_tdata(32'd0), .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid),
    .hop_valid(1'b0), .hop_band(2'd0), .hop_start(24'd0), .hop_ready(hop_ready),
    .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .pt_in_valid(1'b0), .pt_in_data(128'd0), .pt_out_valid(pt_out_valid), .pt_out_data(pt_out_data));

  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];
  int compared [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  real half_period = 5.0;

  // PATTERN
  // A 15-bit LFSR from a different seed per chain, so crossed chains show, then 0101 and 0011 runs.
  task automatic make_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [14:0] lfsr = 15'h1 + 15'd4099 * chain;
      for (int bit_index = 0; bit_index < RANDOM_BITS; bit_index++) begin
        pattern[chain][bit_index] = lfsr[0];
        lfsr = {lfsr[0] ^ lfsr[1], lfsr[14:1]};
      end
      for (int bit_index = 0; bit_index < RUN_BITS; bit_index++) begin
        pattern[chain][RANDOM_BITS + bit_index] = bit_index[0];
        pattern[chain][RANDOM_BITS + RUN_BITS + bit_index] = bit_index[1];
      end
    end
  endtask

  // SHIFT
  // Only the named clock pulses, so a flop on the other clock stalls its chain.
  task automatic shift(input int first, input int last, input bit use_ring_clk);
    int cycles = PATTERN_BITS;
    for (int chain = first; chain <= last; chain++)
      if (PATTERN_BITS + length[chain] > cycles) cycles = PATTERN_BITS + length[chain];
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = first; chain <= last; chain++)
        scan_in[chain] = cycle < PATTERN_BITS ? pattern[chain][cycle] : 1'b0;
      #(half_period);
      if (use_ring_clk) ring_clk = 1; else clk = 1;
      #(half_period);
      if (use_ring_clk) ring_clk = 0; else clk = 0;
      // After edge number cycle, the last flop holds the bit that entered at edge cycle - length + 1.
      for (int chain = first; chain <= last; chain++) begin
        int entered = cycle - length[chain] + 1;
        if (entered >= 0 && entered < PATTERN_BITS) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][entered] ^ invert[chain])) begin
            if (wrong[chain] == 0) first_wrong[chain] = entered;
            wrong[chain]++;
          end
        end
      end
    end
  endtask

  initial begin
    string name;
    int value;
    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value) || value < 1) begin
        $display("FAIL chain %0d: no length given", chain);
        $finish;
      end
      length[chain] = value;
      name = $sformatf("invert%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("FAIL chain %0d: no polarity given", chain);
        $finish;
      end
      invert[chain] = value;
    end
    make_patterns();

    shift(0, 6, 0);
    shift(7, 7, 1);

    for (int chain = 0; chain < CHAINS; chain++) begin
      string clock_name;
      string polarity;
      clock_name = chain == 7 ? "ring_clk" : "clk";
      polarity = "";
      if (invert[chain]) polarity = ", inverted";
      if (compared[chain] == PATTERN_BITS && wrong[chain] == 0)
        $display("pass chain %0d on %s: %0d flops, %0d bits back after %0d clocks%s", chain, clock_name,
                 length[chain], compared[chain], length[chain], polarity);
      else
        $display("FAIL chain %0d on %s: %0d flops, %0d of %0d bits wrong, first at bit %0d", chain, clock_name,
                 length[chain], wrong[chain], compared[chain], first_wrong[chain]);
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
