// Band entries and shadow entry of one generator term.
module hsc_table_slice (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         table_clear,
  input  logic         shadow_write,
  input  logic [119:0] write_data,
  input  logic         commit,
  input  logic [1:0]   commit_band,
  output logic [479:0] entries,
  output logic [119:0] shadow
);

  // SHADOW ENTRY
  logic shadow_clk;

  hsc_clock_gate shadow_gate (
    .clk(clk),
    .enable(shadow_write | table_clear),
    .test_enable(scan_en),
    .gated_clk(shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (table_clear) begin
      shadow <= '0;
    end else begin
      shadow <= write_data;
    end
  end

  // BAND ENTRIES
  for (genvar band = 0; band < 4; band++) begin : entry
    logic entry_clk;
    logic [119:0] value;

    hsc_clock_gate entry_gate (
      .clk(clk),
      .enable((commit & (commit_band == 2'(band))) | table_clear),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (table_clear) begin
        value <= '0;
      end else begin
        value <= shadow;
      end
    end

    assign entries[120*band +: 120] = value;
  end

endmodule
