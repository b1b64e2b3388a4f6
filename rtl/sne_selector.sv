// Eigenvector selector

// Keep the selector apart, so its adders are not relaxed to paths elsewhere in the chip
(* keep_hierarchy *)
module sne_selector (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         done_valid,
    input  logic [3:0]   done_seq,
    input  logic         done_degenerate,
    input  logic [65:0]  done_diagonal,
    input  logic [215:0] done_vectors,

    output logic [3:0]   table_seq,
    input  logic [11:0]  table_tag,
    input  logic [50:0]  table_flip,

    output logic         sel_valid,
    output logic [60:0]  sel_normal
);

  localparam longint CS = 42185;
  localparam longint CS_PART_0 = 73;
  localparam longint CS_PART_1 = 1152;
  localparam longint CS_PART_2 = 8192;
  localparam longint CS_PART_3 = 32768;
  localparam logic [39:0] CS_OFFSET = 40'(-(CS <<< 23));
  localparam logic [33:0] DOT_OFFSET = 34'(2 ** 31);

  logic [5:1] valid;
  logic [4:1] degenerate;
  logic [3:0] degenerate_5;

  // Find the smallest diagonal entry
  logic signed [21:0] diagonal_0;
  logic signed [21:0] diagonal_1;
  logic signed [21:0] diagonal_2;
  logic [1:0]         column;

  assign diagonal_0 = done_diagonal[21:0];
  assign diagonal_1 = done_diagonal[43:22];
  assign diagonal_2 = done_diagonal[65:44];

  always_comb begin
    if (diagonal_0 <= diagonal_1 && diagonal_0 <= diagonal_2) begin
      column = 2'd0;
    end else if (diagonal_1 <= diagonal_2) begin
      column = 2'd1;
    end else begin
      column = 2'd2;
    end
  end

  // Stage 1: take the column
  // The column is held in four copies, one for each group of bits of the gain
  // constant, so that every copy drives only its own rows of the multiplier.
  logic [3:0][2:0][23:0] chosen_next;
  logic [3:0][2:0][23:0] chosen;
  logic [3:0]            chosen_seq;

  always_comb begin
    for (int row = 0; row < 3; row++) begin
      chosen_next[0][row] = done_vectors[24 * (3 * row + int'(column)) +: 24];
    end
    chosen_next[1] = chosen_next[0];
    chosen_next[2] = chosen_next[0];
    chosen_next[3] = chosen_next[0];
  end

  sne_fanout_copies #(
    .WIDTH  (72),
    .COPIES (4)
  ) u_chosen (
    .clk (clk),
    .d   (chosen_next),
    .q   (chosen)
  );

  always_ff @(posedge clk) begin
    chosen_seq <= done_seq;
    degenerate[1] <= done_degenerate;
  end

  // Stage 2: correct the gain and read the query table
  // Products are taken on values offset by 2^23, so the multipliers have no sign extension.
  logic [3:0][2:0][23:0] chosen_biased;
  logic [2:0][39:0]      corrected;
  logic [3:0][2:0][15:0] normal_next;
  logic [3:0][2:0][15:0] normal;
  logic [3:0][2:0][16:0] flip_next;
  logic [3:0][2:0][16:0] flip_reference;
  logic [11:0]           tag_2;

  assign table_seq = chosen_seq;

  for (genvar row = 0; row < 3; row++) begin : g_gain
    for (genvar copy = 0; copy < 4; copy++) begin : g_copy
      assign chosen_biased[copy][row] = {~chosen[copy][row][23], chosen[copy][row][22:0]};
    end

    assign corrected[row] = 40'(chosen_biased[0][row]) * 40'(CS_PART_0)
                          + 40'(chosen_biased[1][row]) * 40'(CS_PART_1)
                          + 40'(chosen_biased[2][row]) * 40'(CS_PART_2)
                          + 40'(chosen_biased[3][row]) * 40'(CS_PART_3)
                          + CS_OFFSET;
  end

  // Hold the normal and the flip reference in four copies
  // Copy k of each feeds one row of blocks of the flip product below. Copy 3 also
  // feeds the bias terms, and normal copy 3 the next stage.
  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      for (int row = 0; row < 3; row++) begin
        normal_next[copy][row] = corrected[row][39:24];
        flip_next[copy][row] = table_flip[17 * row +: 17];
      end
    end
  end

  sne_fanout_copies #(
    .WIDTH  (48),
    .COPIES (4)
  ) u_normal (
    .clk (clk),
    .d   (normal_next),
    .q   (normal)
  );

  sne_fanout_copies #(
    .WIDTH  (51),
    .COPIES (4)
  ) u_flip_reference (
    .clk (clk),
    .d   (flip_next),
    .q   (flip_reference)
  );

  always_ff @(posedge clk) begin
    tag_2 <= table_tag;
    degenerate[2] <= degenerate[1];
  end

  // Stage 3: multiply by the flip reference
  // With n + 2^15 and f + 2^16 unsigned, n f is their product less 2^16 (n + 2^15),
  // less 2^15 (f + 2^16), plus 2^31. The product is summed from four by four
  // blocks, and block (a, b) takes its normal bits from copy b and its flip bits
  // from copy a. Part 3 on either side is the narrowest, because copy 3 also
  // feeds the bias term.
  logic [3:0][2:0][15:0] normal_biased;
  logic [3:0][2:0][16:0] flip_biased;
  logic [2:0][3:0][3:0][33:0] block;
  logic [2:0][33:0] product;
  logic [2:0][33:0] term;
  logic [2:0][33:0] term_q;
  logic [2:0][15:0] normal_3;
  logic [11:0]      tag_3;

  for (genvar row = 0; row < 3; row++) begin : g_term
    for (genvar copy = 0; copy < 4; copy++) begin : g_copy
      assign normal_biased[copy][row] = {~normal[copy][row][15], normal[copy][row][14:0]};
      assign flip_biased[copy][row] = {~flip_reference[copy][row][16], flip_reference[copy][row][15:0]};
    end

    for (genvar a = 0; a < 4; a++) begin : g_normal_part
      localparam int NORMAL_LOW = (a == 0) ? 0 : (a == 1) ? 5 : (a == 2) ? 10 : 14;
      localparam int NORMAL_HIGH = (a == 0) ? 4 : (a == 1) ? 9 : (a == 2) ? 13 : 15;
      for (genvar b = 0; b < 4; b++) begin : g_flip_part
        localparam int FLIP_LOW = (b == 0) ? 0 : (b == 1) ? 8 : (b == 2) ? 13 : 5;
        localparam int FLIP_HIGH = (b == 0) ? 4 : (b == 1) ? 12 : (b == 2) ? 16 : 7;
        assign block[row][a][b] = (34'(normal_biased[b][row][NORMAL_HIGH:NORMAL_LOW])
                                   * 34'(flip_biased[a][row][FLIP_HIGH:FLIP_LOW])) << (NORMAL_LOW + FLIP_LOW);
      end
    end

    always_comb begin
      product[row] = '0;
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          product[row] = product[row] + block[row][a][b];
        end
      end
    end

    assign term[row] = product[row]
                     - {2'b00, flip_biased[3][row], 15'd0}
                     - {2'b00, normal_biased[3][row], 16'd0}
                     + DOT_OFFSET;
  end

  always_ff @(posedge clk) begin
    term_q <= term;
    normal_3 <= normal[3];
    tag_3 <= tag_2;
    degenerate[3] <= degenerate[2];
  end

  // Stage 4: sign of the dot product
  logic [35:0] dot;
  logic [2:0]  flip_4;
  logic [2:0][15:0] normal_4;
  logic [11:0]      tag_4;

  assign dot = {{2{term_q[0][33]}}, term_q[0]} + {{2{term_q[1][33]}}, term_q[1]} + {{2{term_q[2][33]}}, term_q[2]};

  // Keep one copy of the flip sign per row
  sne_fanout_copies #(
    .WIDTH  (1),
    .COPIES (3)
  ) u_flip_copies (
    .clk (clk),
    .d   ({3{dot[35]}}),
    .q   (flip_4)
  );

  always_ff @(posedge clk) begin
    normal_4 <= normal_3;
    tag_4 <= tag_3;
    degenerate[4] <= degenerate[3];
  end

  // Stage 5: flip toward the origin
  logic [2:0][15:0] normal_5;
  logic [11:0]      tag_5;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      normal_5[row] <= (normal_4[row] ^ {16{flip_4[row]}}) + {15'd0, flip_4[row]};
    end
    tag_5 <= tag_4;
  end

  // Keep one copy of the degenerate flag per row and one for the flag bit
  sne_fanout_copies #(
    .WIDTH  (1),
    .COPIES (4)
  ) u_degenerate_copies (
    .clk (clk),
    .d   ({4{degenerate[4]}}),
    .q   (degenerate_5)
  );

  // Stage 6: clear degenerate normals
  always_ff @(posedge clk) begin
    sel_normal[60] <= degenerate_5[3];
    sel_normal[59:48] <= tag_5;
    for (int row = 0; row < 3; row++)
      sel_normal[16*row +: 16] <= degenerate_5[row] ? 16'd0 : normal_5[row];
  end

  // Advance valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
      sel_valid <= 1'b0;
    end else begin
      valid <= {valid[4:1], done_valid};
      sel_valid <= valid[5];
    end
  end

endmodule
