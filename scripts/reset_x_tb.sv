// Reset test of a layout netlist whose flip-flops start unknown.
`timescale 1ns / 1ps

module reset_x_tb;
  real clk_period = 1.0;
  real ring_period = 10.0;
  int watch_ring_periods = 8;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 1;
  logic ring_rst_n = 1;
  logic pt_in_valid = 0;
  wire [7:0] scan_out;
  wire s_axis_tready, m_axis_tvalid, hop_ready, ring_out_valid, pt_out_valid;
  wire [31:0] m_axis_tdata;
  wire [7:0] ring_out_data;
  wire [127:0] pt_out_data;

  braintree_hsc dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .scan_en(1'b0), .test_mode(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .s_axis_tdata(32'd0), .s_axis_tvalid(1'b0), .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata), .m_axis_tvalid(m_axis_tvalid),
    .hop_valid(1'b0), .hop_band(2'd0), .hop_start(24'd0), .hop_ready(hop_ready),
    .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .pt_in_valid(pt_in_valid), .pt_in_data(128'd0), .pt_out_valid(pt_out_valid), .pt_out_data(pt_out_data));

  // SAMPLING
  localparam int OUTPUTS = 7;
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "hop_ready", "ring_out_valid",
                             "m_axis_tdata", "ring_out_data", "pt_out_valid"};
  int samples [OUTPUTS];
  int unknown [OUTPUTS];
  real first_unknown [OUTPUTS];
  logic [31:0] last_value [OUTPUTS];
  bit watching = 0;

  function automatic logic [31:0] output_value(int index);
    case (index)
      0: return s_axis_tready;
      1: return m_axis_tvalid;
      2: return hop_ready;
      3: return ring_out_valid;
      4: return m_axis_tdata;
      5: return ring_out_data;
      default: return pt_out_valid;
    endcase
  endfunction

  always @(negedge clk) if (watching)
    for (int index = 0; index < OUTPUTS; index++) begin
      logic [31:0] value;
      value = output_value(index);
      samples[index]++;
      last_value[index] = value;
      if ($isunknown(value)) begin
        if (unknown[index] == 0) first_unknown[index] = $realtime;
        unknown[index]++;
      end
    end

  initial begin
    real release_time;
    int unknown_bits;
    int unknown_before;
    void'($value$plusargs("clk_ns=%f", clk_period));
    void'($value$plusargs("ring_ns=%f", ring_period));

    // CLOCKS
    // The ring clock is offset by a quarter of the sample period, so no two edges meet.
    fork
      forever begin
        #(clk_period / 2) clk = 1;
        #(clk_period / 2) clk = 0;
      end
      begin
        #(clk_period / 4);
        forever begin
          #(ring_period / 2) ring_clk = 1;
          #(ring_period / 2) ring_clk = 0;
        end
      end
    join_none

    // RESET
    // The outputs are looked at after the first clk edge, to show that the flops start unknown.
    #(0.75 * clk_period);
    unknown_before = 0;
    for (int index = 0; index < OUTPUTS; index++) if ($isunknown(output_value(index))) unknown_before++;
    if (unknown_before > 0)
      $display("pass start: %0d of %0d outputs unknown after the first clk edge", unknown_before, OUTPUTS);
    else
      $display("FAIL start: every output known after the first clk edge, so the flops did not start unknown");
    #(2 * ring_period - 0.45 * clk_period);
    rst_n = 0;
    ring_rst_n = 0;
    #(4 * ring_period);
    rst_n = 1;
    ring_rst_n = 1;
    release_time = $realtime;
    watching = 1;
    #(watch_ring_periods * ring_period);
    watching = 0;

    for (int index = 0; index < OUTPUTS; index++)
      if (samples[index] > 0 && unknown[index] == 0)
        $display("pass %s: known at all %0d clk samples from the end of reset, last value 'h%0h", names[index],
                 samples[index], last_value[index]);
      else
        $display("FAIL %s: X or Z at %0d of %0d clk samples, first %0.3f ns after the end of reset", names[index],
                 unknown[index], samples[index], first_unknown[index] - release_time);

    // One beat of zeros through the pass-through, which holds unknown data until a beat passes.
    @(posedge clk);
    #(clk_period / 4) pt_in_valid = 1;
    @(posedge clk);
    #(clk_period / 4) pt_in_valid = 0;
    repeat (2) @(posedge clk);
    #(clk_period / 4);
    unknown_bits = 0;
    for (int index = 0; index < 128; index++) if ($isunknown(pt_out_data[index])) unknown_bits++;
    if (unknown_bits > 0)
      $display("FAIL pt_out_data: %0d unknown bits two clocks after a beat of zeros", unknown_bits);
    else
      $display("pass pt_out_data: known two clocks after a beat of zeros, value 'h%0h", pt_out_data);
    $display("RESET DONE");
    $finish;
  end
endmodule
