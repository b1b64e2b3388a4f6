// Query intake

module sne_intake #(
  parameter int FRAME  = 12,
  parameter int ENTRY  = 3,
  parameter int QDEPTH = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_pin_n,

  // Query port
  input  logic         qry_valid,
  output logic         qry_ready,
  input  logic [255:0] qry_data,

  // Control and credits
  input  logic         intake_enable,
  input  logic [47:0]  origin,
  input  logic         credit_return,
  input  logic         two_frame_accepted,

  // Query register for the gather scheduler
  output logic         query_load,
  output logic [47:0]  query_point,
  output logic [175:0] query_slots,
  output logic [15:0]  query_mask,
  output logic [3:0]   query_seq,

  // Sequence number in force after this edge, for point writes
  output logic [3:0]   write_seq,

  output logic         engine_entry,
  output logic         query_accepted,

  // Query table read port
  input  logic [3:0]   table_seq,
  output logic [11:0]  table_tag,
  output logic [50:0]  table_flip
);

  localparam int PHASE_BITS  = $clog2(FRAME);
  localparam int CREDIT_BITS = $clog2(QDEPTH + 1);

  logic [PHASE_BITS-1:0]  phase;
  logic                   frame_end;
  logic                   accept;
  logic [CREDIT_BITS-1:0] credits_used;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   skip_frame;
  logic [3:0]             next_seq;
  logic [ENTRY-1:0]       entry_history;
  logic [11:0]            query_tag;
  logic [47:0]            query_origin;
  logic [50:0]            query_flip;
  logic                   flip_load;
  logic [50:0]            flip_value;
  logic [11:0]            tag_table  [16];
  logic [50:0]            flip_table [16];

  assign accept         = qry_valid & qry_ready;
  assign query_accepted = accept;
  assign frame_end      = (phase == PHASE_BITS'(FRAME - 1));

  // Frame phase counter
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase <= '0;
    else if (frame_end)
      phase <= '0;
    else
      phase <= phase + 1'b1;
  end

  // Count credits in use
  always_comb begin
    credits_next = credits_used;
    if (accept)
      credits_next = credits_next + 1'b1;
    if (credit_return)
      credits_next = credits_next - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      credits_used <= '0;
    else
      credits_used <= credits_next;
  end

  // Skip the frame after a two-frame query
  always_ff @(posedge clk) begin
    if (!rst_n)
      skip_frame <= 1'b0;
    else if (two_frame_accepted)
      skip_frame <= 1'b1;
    else if (frame_end)
      skip_frame <= 1'b0;
  end

  // Ready for the next phase-0 cycle
  // The raw reset clears the port at the first edge that samples it low. At the
  // edge that ends the reset the other state is still being cleared, so only the
  // enable counts there.
  always_ff @(posedge clk) begin
    if (!rst_pin_n)
      qry_ready <= 1'b0;
    else if (!rst_n)
      qry_ready <= intake_enable;
    else
      qry_ready <= frame_end && intake_enable && !skip_frame
                   && (credits_next < CREDIT_BITS'(QDEPTH));
  end

  // Sequence numbers
  always_ff @(posedge clk) begin
    if (!rst_n)
      next_seq <= '0;
    else if (accept)
      next_seq <= next_seq + 1'b1;
  end

  assign write_seq = accept ? next_seq + 1'b1 : next_seq;

  // Capture the query
  always_ff @(posedge clk) begin
    if (!rst_n)
      query_load <= 1'b0;
    else
      query_load <= accept;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      query_point  <= qry_data[47:0];
      query_slots  <= qry_data[223:48];
      query_mask   <= qry_data[239:224];
      query_tag    <= qry_data[251:240];
      query_seq    <= next_seq;
      query_origin <= origin;
    end
  end

  // Form the flip reference per axis
  for (genvar axis = 0; axis < 3; axis++) begin : g_flip
    assign query_flip[17*axis +: 17] = {query_origin[16*axis+15], query_origin[16*axis +: 16]}
                                       - {query_point[16*axis+15], query_point[16*axis +: 16]};
  end

  // Write tag and flip reference
  // The flip reference is written one edge after the tag, because the
  // subtraction and the table write enable do not fit one cycle at SS. The
  // table is read near the end of the latency, and query_seq holds until the
  // next acceptance a frame later.
  always_ff @(posedge clk) begin
    if (!rst_n)
      flip_load <= 1'b0;
    else
      flip_load <= query_load;
  end

  always_ff @(posedge clk) begin
    if (query_load) begin
      tag_table[query_seq] <= query_tag;
      flip_value <= query_flip;
    end
    if (flip_load)
      flip_table[query_seq] <= flip_value;
  end

  assign table_tag  = tag_table[table_seq];
  assign table_flip = flip_table[table_seq];

  // Engine entry E frames after acceptance
  always_ff @(posedge clk) begin
    if (!rst_n)
      entry_history <= '0;
    else if (phase == '0)
      entry_history <= {entry_history[ENTRY-2:0], accept};
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      engine_entry <= 1'b0;
    else
      engine_entry <= frame_end && entry_history[ENTRY-1];
  end

endmodule
