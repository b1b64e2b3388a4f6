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

  // A bank over this count makes a two-frame query
  localparam int BANK_LIMIT = (LANES == 2) ? 2 : 14;

  logic [15:0]       remaining;
  logic              active;
  logic              two_frame;
  logic [15:0][10:0] slot;
  logic [15:0][2:0]  bank;
  logic [15:0]       current;
  logic              busy;
  logic              two_frame_decision;
  logic [15:0]       first_pick;
  logic [2:0]        first_bank;
  logic [LANES-1:0][15:0] lane_pick;
  logic [LANES-1:0]        lane_valid;
  logic [LANES-1:0][10:0]  lane_slot;
  logic [15:0]       issued;
  logic [15:0]       left_after;
  logic              close_now;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot[i] = query_slots[11*i +: 11];
      bank[i] = query_slots[11*i +: 3];
    end
  end

  // Take the new query in its first cycle
  assign current      = query_load ? query_mask : remaining;
  assign busy         = query_load | active;
  assign pending_mask = current;

  // Count neighbors per bank
  always_comb begin
    logic [4:0] count;
    two_frame_decision = 1'b0;
    for (int b = 0; b < 8; b++) begin
      count = '0;
      for (int i = 0; i < 16; i++)
        count = count + 5'(query_mask[i] && bank[i] == 3'(b));
      if (count > 5'(BANK_LIMIT))
        two_frame_decision = 1'b1;
    end
  end

  // Pick the first neighbor in slot order
  assign first_pick = current & (~current + 1'b1);

  always_comb begin
    first_bank = '0;
    for (int i = 0; i < 16; i++)
      first_bank = first_bank | (first_pick[i] ? bank[i] : 3'b000);
  end

  // Pair it with the first neighbor in another bank
  // The first cycle of every query issues one read, because the one-frame
  // decision is registered only at its end. The bound of ceil(V/2) + 1 cycles
  // still holds.
  generate
    if (LANES == 2) begin : g_pair
      logic [15:0] candidates;
      logic [15:0] second_pick;
      logic        second_valid;

      always_comb begin
        for (int i = 0; i < 16; i++)
          candidates[i] = current[i] && !first_pick[i] && bank[i] != first_bank;
      end

      assign second_pick  = candidates & (~candidates + 1'b1);
      assign second_valid = !query_load && !two_frame && (candidates != '0);
      assign lane_pick    = {(second_valid ? second_pick : 16'h0000), first_pick};
    end else begin : g_single
      assign lane_pick = first_pick;
    end
  endgenerate

  assign issued     = first_pick | lane_pick[LANES-1];
  assign left_after = current & ~issued;
  assign close_now  = busy && (left_after == '0);

  // Select the slot of each lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_valid[lane] = lane_pick[lane] != '0;

    always_comb begin
      lane_slot[lane] = '0;
      for (int i = 0; i < 16; i++)
        lane_slot[lane] = lane_slot[lane] | (lane_pick[lane][i] ? slot[i] : 11'h000);
    end
  end

  // Track the current query
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      remaining          <= '0;
      active             <= 1'b0;
      two_frame          <= 1'b0;
      two_frame_accepted <= 1'b0;
    end else begin
      remaining          <= left_after;
      active             <= busy && !close_now;
      two_frame_accepted <= query_load && two_frame_decision;
      if (query_load)
        two_frame <= two_frame_decision;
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
