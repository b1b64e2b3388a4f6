// Gather scheduler

module sne_gather #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // Query register
  input  logic                   query_load,
  input  logic [175:0]           query_slots,
  input  logic [15:0]            query_mask,
  input  logic [3:0]             query_seq,

  // Neighbors of the current query not yet issued
  output logic [15:0]            pending_mask,

  output logic                   two_frame_accepted,

  // Read requests, one per lane
  output logic [LANES-1:0]       read_valid,
  output logic [LANES-1:0][10:0] read_slot,
  output logic                   read_close,
  output logic [3:0]             read_seq
);

  logic [15:0]             remaining;
  logic                    active;
  logic [15:0][10:0]       slot;
  logic [15:0][2:0]        bank;
  logic [15:0]             load_mask;
  logic [15:0]             current;
  logic                    busy;
  logic [15:0]             first_pick;
  logic [10:0]             first_slot;
  logic                    two_frame_decision;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][10:0]  lane_slot;
  logic [15:0]             issued;
  logic [15:0]             left_after;
  logic                    close_now;

  // Written as wide ORs rather than a negation, which maps to a carry chain
  function automatic logic [15:0] lowest_bit(input logic [15:0] value);
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      result[i] = value[i] && (value & ((16'h0001 << i) - 16'h0001)) == '0;
    return result;
  endfunction

  // Count up to three, saturating, as a balanced tree
  function automatic logic over_two(input logic [15:0] value);
    logic [7:0][1:0] pairs;
    logic [3:0][1:0] quads;
    logic [1:0][1:0] octets;
    logic [2:0]      total;
    for (int i = 0; i < 8; i++)
      pairs[i] = {value[2*i] & value[2*i+1], value[2*i] ^ value[2*i+1]};
    for (int i = 0; i < 4; i++) begin
      total    = 3'(pairs[2*i]) + 3'(pairs[2*i+1]);
      quads[i] = total > 3'd3 ? 2'd3 : total[1:0];
    end
    for (int i = 0; i < 2; i++) begin
      total     = 3'(quads[2*i]) + 3'(quads[2*i+1]);
      octets[i] = total > 3'd3 ? 2'd3 : total[1:0];
    end
    total = 3'(octets[0]) + 3'(octets[1]);
    return total > 3'd2;
  endfunction

  function automatic logic at_most_one(input logic [15:0] value);
    logic [15:0] any;
    logic [15:0] several;
    any = value;
    several = '0;
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        several[i] = several[i] | several[i+width] | (any[i] & any[i+width]);
        any[i] = any[i] | any[i+width];
      end
    end
    return !several[0];
  endfunction

  function automatic logic [15:0] highest_bit(input logic [15:0] value);
    logic [15:0] mirrored;
    logic [15:0] result;
    for (int i = 0; i < 16; i++)
      mirrored[i] = value[15-i];
    mirrored = lowest_bit(mirrored);
    for (int i = 0; i < 16; i++)
      result[i] = mirrored[15-i];
    return result;
  endfunction

  function automatic logic [3:0] index_of(input logic [15:0] one_hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++)
      index = index | (one_hot[i] ? 4'(i) : 4'd0);
    return index;
  endfunction

  function automatic logic [10:0] slot_of(input logic [15:0] one_hot, input logic [15:0][10:0] slots);
    logic [10:0] selected;
    selected = '0;
    for (int i = 0; i < 16; i++)
      selected = selected | (one_hot[i] ? slots[i] : 11'h000);
    return selected;
  endfunction

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot[i] = query_slots[11*i +: 11];
      bank[i] = query_slots[11*i +: 3];
    end
  end

  // Take the new query in its first cycle
  // remaining is zero in that cycle, since the previous query closed with nothing
  // left, so the mask only needs gating. The gate keeps query_load and the mask
  // bits out of the pick and slot logic behind it.
  sne_operand_gate #(
    .WIDTH (16)
  ) u_mask_gate (
    .enable ({16{query_load}}),
    .d      (query_mask),
    .q      (load_mask)
  );

  assign current      = load_mask | remaining;
  assign busy         = query_load | active;
  assign pending_mask = current;

  // Pick the first neighbor in slot order
  assign first_pick = lowest_bit(current);
  assign first_slot = slot_of(first_pick, slot);

  generate
    if (LANES == 2) begin : g_two_lanes
      logic [7:0][15:0] member;
      logic [7:0][15:0] low_member;
      logic [7:0][15:0] high_member;
      logic [7:0]       has_first;
      logic [7:0]       has_second;
      logic [7:0]       has_third;
      logic [7:0]       holds_first_pick;
      logic             two_frame;
      logic [7:0]       head_valid;
      logic [7:0]       tail_valid;
      logic [7:0][10:0] head_slot;
      logic [7:0][10:0] tail_slot;
      logic [7:0][3:0]  head_index;
      logic [7:0][3:0]  tail_index;
      logic             pairing;
      logic [7:0]       queued;
      logic             pair_done;
      logic [7:0][10:0] front_slot;
      logic [7:0][3:0]  front_index;
      logic [7:0]       low_bank;
      logic [7:0]       next_bank;
      logic [7:0]       pop;
      logic [1:0][10:0] pair_slot;
      logic [1:0][3:0]  pair_index;

      // Sort the neighbors into bank queues
      // A one-frame query has at most two neighbors in a bank, so the lowest and
      // highest members are the whole queue and no second priority search is needed.
      for (genvar b = 0; b < 8; b++) begin : g_bank
        always_comb begin
          for (int i = 0; i < 16; i++)
            member[b][i] = query_mask[i] && bank[i] == 3'(b);
        end

        assign low_member[b]       = lowest_bit(member[b]);
        assign high_member[b]      = highest_bit(member[b]);
        assign has_first[b]        = member[b] != '0;
        assign has_second[b]       = (member[b] & ~low_member[b]) != '0;

        assign has_third[b]        = over_two(member[b]);
        assign holds_first_pick[b] = (member[b] & first_pick) != '0;
      end

      assign two_frame_decision = has_third != '0;

      // Pair the two lowest banks with work left
      assign pairing   = !query_load && !two_frame;
      assign queued    = head_valid | tail_valid;
      assign low_bank  = 8'(lowest_bit({8'h00, queued}));
      assign next_bank = 8'(lowest_bit({8'h00, queued & ~low_bank}));
      assign pop       = pairing ? (low_bank | next_bank) : 8'h00;

      always_comb begin
        pair_slot  = '0;
        pair_index = '0;
        for (int b = 0; b < 8; b++) begin
          pair_slot[0]  = pair_slot[0]  | (low_bank[b]  ? front_slot[b]  : 11'h000);
          pair_slot[1]  = pair_slot[1]  | (next_bank[b] ? front_slot[b]  : 11'h000);
          pair_index[0] = pair_index[0] | (low_bank[b]  ? front_index[b] : 4'h0);
          pair_index[1] = pair_index[1] | (next_bank[b] ? front_index[b] : 4'h0);
        end
      end

      assign lane_valid[0] = pairing ? (low_bank != '0) : (first_pick != '0);
      assign lane_slot[0]  = pairing ? pair_slot[0] : first_slot;
      assign lane_valid[1] = pairing && next_bank != '0;
      assign lane_slot[1]  = pair_slot[1];

      // Close when no queue keeps an entry after this cycle
      always_comb begin
        pair_done = 1'b1;
        for (int b = 0; b < 8; b++)
          if (pop[b] ? (head_valid[b] && tail_valid[b]) : queued[b])
            pair_done = 1'b0;
      end

      assign close_now = busy && (pairing ? pair_done : left_after == '0);

      always_comb begin
        issued = first_pick;
        if (pairing) begin
          issued = '0;
          if (low_bank != '0)
            issued[pair_index[0]] = 1'b1;
          if (next_bank != '0)
            issued[pair_index[1]] = 1'b1;
        end
      end

      // Load the queues in the first cycle, pop them while pairing
      // The bank that holds the first read of the query starts with its head
      // already used, which keeps that decision off the wide slot multiplexers.
      // The queues of a two-frame query are loaded but never used.
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          two_frame  <= 1'b0;
          head_valid <= '0;
          tail_valid <= '0;
        end else if (query_load) begin
          two_frame  <= two_frame_decision;
          head_valid <= has_first & ~holds_first_pick;
          tail_valid <= has_second;
        end else begin
          for (int b = 0; b < 8; b++) begin
            if (pop[b] && head_valid[b])
              head_valid[b] <= 1'b0;
            else if (pop[b])
              tail_valid[b] <= 1'b0;
          end
        end
      end

      always_ff @(posedge clk) begin
        for (int b = 0; b < 8; b++) begin
          if (query_load) begin
            head_slot[b]  <= slot_of(low_member[b], slot);
            head_index[b] <= index_of(low_member[b]);
            tail_slot[b]  <= slot_of(high_member[b], slot);
            tail_index[b] <= index_of(high_member[b]);
          end
        end
      end

      for (genvar b = 0; b < 8; b++) begin : g_front
        assign front_slot[b]  = head_valid[b] ? head_slot[b] : tail_slot[b];
        assign front_index[b] = head_valid[b] ? head_index[b] : tail_index[b];
      end
    end else begin : g_one_lane
      // Find a bank with 15 or more neighbors
      // A bank holds more than 14 neighbors when at most one of the 16 entries
      // misses it. The misses are checked by a tree instead of a 16-step count,
      // which does not fit one cycle after the query registers at SS.
      always_comb begin
        logic [15:0] misses;
        two_frame_decision = 1'b0;
        for (int b = 0; b < 8; b++) begin
          for (int i = 0; i < 16; i++)
            misses[i] = !(query_mask[i] && bank[i] == 3'(b));
          if (at_most_one(misses))
            two_frame_decision = 1'b1;
        end
      end

      assign lane_valid = first_pick != '0;
      assign lane_slot  = first_slot;
      assign issued     = first_pick;
      assign close_now  = busy && left_after == '0;
    end
  endgenerate

  assign left_after = current & ~issued;

  // Track the current query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining          <= '0;
      active             <= 1'b0;
      two_frame_accepted <= 1'b0;
    end else begin
      remaining          <= left_after;
      active             <= busy && !close_now;
      two_frame_accepted <= query_load && two_frame_decision;
    end
  end

  // Register the read requests
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      read_close <= 1'b0;
    end else begin
      read_valid <= lane_valid;
      read_close <= close_now;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= lane_slot;
    read_seq  <= query_seq;
  end

endmodule
