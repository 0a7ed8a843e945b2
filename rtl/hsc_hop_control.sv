// Sample index, hop descriptor buffer and hop start strobes.
module hsc_hop_control (
  input  logic        clk,
  input  logic        sample_reset,
  input  logic        early_reset,
  input  logic        hop_valid,
  input  logic [1:0]  hop_band,
  input  logic [23:0] hop_start,
  output logic        hop_ready,
  input  logic        sample_valid,
  input  logic        sample_offer,            // s_axis_tvalid pin, for hop_ready only
  input  logic        sample_ready,
  output logic        stage_load,
  output logic [1:0]  stage_band,
  output logic        reload,
  input  logic        status_clear,
  output logic        rejected,
  output logic [7:0]  rejected_count,
  output logic [1:0]  band,
  output logic        band_active,
  output logic [1:0]  held,
  output logic [23:0] index
);

  // PORT REGISTERS
  logic        offer_valid;
  logic        offer_ready;
  logic [1:0]  offer_band;
  logic [23:0] offer_start;

  always_ff @(posedge clk) begin
    offer_valid <= hop_valid;
    offer_ready <= hop_ready;
    offer_band <= hop_band;
    offer_start <= hop_start;
  end

  // SAMPLE INDEX
  // count is the index at the last edge, lead_low the lowest legal start and ahead the start staged next
  logic [23:0] count;
  logic [23:0] lead_low;
  logic [23:0] ahead;
  logic [23:0] count_next;
  logic [23:0] ahead_next;

  always_comb begin
    count_next = count + {23'd0, sample_valid};
    ahead_next = ahead + {23'd0, sample_valid};
  end

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      count <= '0;
      lead_low <= 24'd32;
      ahead <= 24'd16;
    end else begin
      count <= count_next;
      lead_low <= lead_low + {23'd0, sample_valid};
      ahead <= ahead_next;
    end
  end

  // DESCRIPTOR BUFFER
  logic [23:0] slot_start [3];                 // slot 0 is the oldest
  logic [23:0] slot_low [3];                   // start + 32, the lowest legal next start
  logic [1:0]  slot_band [3];
  logic [1:0]  held_count;
  logic        start_match;
  logic        stage_match;
  logic        start_next;                     // the next sample starts the oldest hop

  // START STROBES
  always_comb begin
    reload = sample_valid & start_match;
    stage_load = sample_valid & stage_match;
    stage_band = slot_band[0];
  end

  always_comb begin
    start_next = (held_count != 2'd0) && (count_next == slot_start[0]);
  end

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      start_match <= 1'b0;
      stage_match <= 1'b0;
    end else begin
      start_match <= start_next;
      stage_match <= (held_count != 2'd0) && (ahead_next == slot_start[0]);
    end
  end

  // LEAD AND SPACING
  // A start is legal when it lies in [base + 32, base + 2^23) modulo 2^24. The lower bound is kept in a
  // register and the upper bound is the base with bit 23 inverted, so each check is two comparisons. They
  // are written as trees because a subtractor's carry chain leaves too little of the clock for the update.
  function automatic logic below(input logic [23:0] a, input logic [23:0] b);
    logic [23:0] less;
    logic [23:0] equal;
    less = ~a & b;
    equal = ~(a ^ b);
    for (int span = 1; span < 24; span = 2 * span) begin
      for (int low = 0; low + span < 24; low = low + 2 * span) begin
        less[low] = less[low + span] | (equal[low + span] & less[low]);
        equal[low] = equal[low + span] & equal[low];
      end
    end
    return less[0];
  endfunction

  function automatic logic in_window(input logic [23:0] start, input logic [23:0] base, input logic [23:0] low);
    logic above_low;
    logic below_high;
    logic no_wrap;
    above_low = !below(start, low);
    below_high = below(start, {~base[23], base[22:0]});
    no_wrap = !base[23] || (&base[22:5]);
    return no_wrap ? (above_low & below_high) : (above_low | below_high);
  endfunction

  logic [1:0]  remaining;
  logic [23:0] newest_start;
  logic [23:0] newest_low;
  logic [23:0] offer_low;
  logic        lead_ok;
  logic        spacing_ok;
  logic        transfer;
  logic        accept;
  logic        reject;
  logic [1:0]  held_next;

  always_comb begin
    remaining = held_count - {1'b0, reload};
    newest_start = slot_start[0];
    newest_low = slot_low[0];
    if (held_count == 2'd2) begin
      newest_start = slot_start[1];
      newest_low = slot_low[1];
    end
    if (held_count == 2'd3) begin
      newest_start = slot_start[2];
      newest_low = slot_low[2];
    end

    lead_ok = in_window(offer_start, count, lead_low);
    spacing_ok = in_window(offer_start, newest_start, newest_low);
    offer_low = {offer_start[23:5] + 19'd1, offer_start[4:0]};

    transfer = offer_valid & offer_ready;
    accept = transfer && lead_ok && (remaining == 2'd0 || spacing_ok);
    reject = transfer && !accept;
    held_next = remaining + {1'b0, accept};
  end

  // BUFFER UPDATE
  always_ff @(posedge clk) begin
    if (reload) begin
      slot_start[0] <= slot_start[1];
      slot_low[0] <= slot_low[1];
      slot_band[0] <= slot_band[1];
      slot_start[1] <= slot_start[2];
      slot_low[1] <= slot_low[2];
      slot_band[1] <= slot_band[2];
    end

    if (accept) begin
      slot_start[remaining] <= offer_start;
      slot_low[remaining] <= offer_low;
      slot_band[remaining] <= offer_band;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      held_count <= 2'd0;
    end else begin
      held_count <= held_next;
    end
  end

  // READY
  // The buffer drops a started descriptor one clock after the start edge, but hop_ready must
  // already count it as gone, so the s_axis_tvalid pin enters the ready register through one gate.
  logic       start_at_edge;

  always_comb begin
    start_at_edge = start_next & sample_offer & sample_ready;
  end

  always_ff @(posedge clk) begin
    hop_ready <= !early_reset && !sample_reset && (held_next <= 2'd1 || (held_next == 2'd2 && start_at_edge));
  end

  // STATUS
  logic [1:0] band_last;
  logic       band_seen;

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      band_last <= 2'd0;
      band_seen <= 1'b0;
    end else if (reload) begin
      band_last <= slot_band[0];
      band_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_reset) begin
      rejected <= 1'b0;
      rejected_count <= 8'd0;
    end else if (status_clear) begin
      rejected <= reject;
      rejected_count <= {7'd0, reject};
    end else if (reject) begin
      rejected <= 1'b1;
      if (rejected_count != 8'hff) begin
        rejected_count <= rejected_count + 8'd1;
      end
    end
  end

  // the read sees every event up to the edge before the one that serves it
  always_comb begin
    band = reload ? slot_band[0] : band_last;
    band_active = reload | band_seen;
    held = remaining;
    index = count_next;
  end

endmodule
