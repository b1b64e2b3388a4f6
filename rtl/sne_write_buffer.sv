// Point write buffer

module sne_write_buffer #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   rst_pin_n,

  // Point write port
  input  logic                   pw_valid,
  output logic                   pw_ready,
  input  logic [10:0]            pw_slot,
  input  logic [47:0]            pw_point,
  input  logic [3:0]             write_seq,
  output logic                   write_accepted,

  // Reads issued this cycle
  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0][10:0] read_slot,

  // Reads still to be issued for the current query
  input  logic [15:0]            pending_mask,
  input  logic [175:0]           query_slots,
  input  logic [3:0]             query_seq,

  // Forwarding lookup, one cycle after issue
  input  logic [LANES-1:0]       lookup_valid,
  input  logic [LANES-1:0][10:0] lookup_slot,
  input  logic [3:0]             lookup_seq,
  output logic [LANES-1:0]       forward_hit,
  output logic [LANES-1:0][47:0] forward_point,

  // Head write to the banks
  output logic                   retire_valid,
  output logic [10:0]            retire_slot,
  output logic [47:0]            retire_point
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0]       entry_valid;
  logic [DEPTH-1:0][10:0] entry_slot;
  logic [DEPTH-1:0][47:0] entry_point;
  logic [DEPTH-1:0][3:0]  entry_seq;
  logic                   accept;
  logic [10:0]            head_slot;
  logic                   bank_busy;
  logic                   slot_pending;
  logic [3:0]             head_age;
  logic [DEPTH-1:0]       shifted_valid;
  logic [DEPTH-1:0]       next_valid;
  logic [DEPTH-1:0]       insert;
  logic [10:0]            head_next;
  logic [1:0][10:0]       compare_slot;

  assign accept         = pw_valid & pw_ready;
  assign write_accepted = accept;
  assign head_slot      = entry_slot[0];

  // Hold the head while its bank is read
  always_comb begin
    logic [10:0] request;
    bank_busy = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      request   = read_slot[lane];
      bank_busy = bank_busy | (read_valid[lane] && request[2:0] == head_slot[2:0]);
    end
  end

  // Hold the head while an older query still reads its slot
  // The head is younger than the current query when the query's sequence number
  // is below its own, compared modulo 16 over half the range.
  assign head_age = query_seq - entry_seq[0];

  // Copy the head slot for the comparators
  // Each copy serves eight of the sixteen slot comparators.
  assign head_next = insert[0] ? pw_slot : (retire_valid ? entry_slot[1] : entry_slot[0]);

  sne_fanout_copies #(
    .WIDTH  (11),
    .COPIES (2)
  ) u_compare_copies (
    .clk (clk),
    .d   ({2{head_next}}),
    .q   (compare_slot)
  );

  always_comb begin
    slot_pending = 1'b0;
    for (int i = 0; i < 16; i++)
      slot_pending = slot_pending | (pending_mask[i] && query_slots[11*i +: 11] == compare_slot[i / 8]);
  end

  assign retire_valid = entry_valid[0] && !bank_busy && !(slot_pending && head_age[3]);
  assign retire_slot  = head_slot;
  assign retire_point = entry_point[0];

  // Shift out the head and append the new write
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      if (retire_valid)
        shifted_valid[e] = (e < DEPTH - 1) ? entry_valid[(e + 1) % DEPTH] : 1'b0;
      else
        shifted_valid[e] = entry_valid[e];
      insert[e]     = accept && !shifted_valid[e] && (e == 0 || shifted_valid[(e + DEPTH - 1) % DEPTH]);
      next_valid[e] = shifted_valid[e] | insert[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_valid <= '0;
    else
      entry_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (insert[e]) begin
        entry_slot[e]  <= pw_slot;
        entry_point[e] <= pw_point;
        entry_seq[e]   <= write_seq;
      end else if (retire_valid && e < DEPTH - 1) begin
        entry_slot[e]  <= entry_slot[(e + 1) % DEPTH];
        entry_point[e] <= entry_point[(e + 1) % DEPTH];
        entry_seq[e]   <= entry_seq[(e + 1) % DEPTH];
      end
    end
  end

  // Ready while an entry is free after this edge
  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      pw_ready <= 1'b0;
    else if (!rst_n)
      pw_ready <= 1'b1;
    else
      pw_ready <= !next_valid[DEPTH-1];
  end

  // Forward from the youngest older write
  always_comb begin
    logic [3:0] age;
    for (int lane = 0; lane < LANES; lane++) begin
      forward_hit[lane]   = 1'b0;
      forward_point[lane] = entry_point[0];
      for (int e = 0; e < DEPTH; e++) begin
        age = lookup_seq - entry_seq[e];
        if (lookup_valid[lane] && entry_valid[e] && entry_slot[e] == lookup_slot[lane] && !age[3]) begin
          forward_hit[lane]   = 1'b1;
          forward_point[lane] = entry_point[e];
        end
      end
    end
  end

endmodule
