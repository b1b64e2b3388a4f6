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
  localparam logic [39:0] CS_OFFSET = 40'(-(CS <<< 23));
  localparam logic [33:0] DOT_OFFSET = 34'(2 ** 31);

  logic [5:1] valid;
  logic [5:1] degenerate;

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
  logic [2:0][23:0] chosen;
  logic [3:0]       chosen_seq;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      chosen[row] <= done_vectors[24 * (3 * row + int'(column)) +: 24];
    end
    chosen_seq <= done_seq;
    degenerate[1] <= done_degenerate;
  end

  // Stage 2: correct the gain and read the query table
  // Products are taken on values offset by 2^23, so the multipliers have no sign extension.
  logic [2:0][39:0] corrected;
  logic [2:0][15:0] normal;
  logic [11:0]      tag_2;
  logic [2:0][16:0] flip_reference;

  assign table_seq = chosen_seq;

  for (genvar row = 0; row < 3; row++) begin : g_gain
    assign corrected[row] = 40'({~chosen[row][23], chosen[row][22:0]}) * 40'(CS) + CS_OFFSET;
  end

  for (genvar row = 0; row < 3; row++) begin : g_normal
    always_ff @(posedge clk) begin
      normal[row] <= corrected[row][39:24];
      flip_reference[row] <= table_flip[17 * row +: 17];
    end
  end

  always_ff @(posedge clk) begin
    tag_2 <= table_tag;
    degenerate[2] <= degenerate[1];
  end

  // Stage 3: multiply by the flip reference
  // With n + 2^15 and f + 2^16 unsigned, n f is their product less 2^16 (n + 2^15),
  // less 2^15 (f + 2^16), plus 2^31.
  logic [2:0][15:0] normal_biased;
  logic [2:0][16:0] flip_biased;
  logic [2:0][33:0] term;
  logic [2:0][33:0] term_q;
  logic [2:0][15:0] normal_3;
  logic [11:0]      tag_3;

  for (genvar row = 0; row < 3; row++) begin : g_term
    assign normal_biased[row] = {~normal[row][15], normal[row][14:0]};
    assign flip_biased[row] = {~flip_reference[row][16], flip_reference[row][15:0]};
    assign term[row] = 34'(normal_biased[row]) * 34'(flip_biased[row])
                     - {2'b00, flip_biased[row], 15'd0}
                     - {2'b00, normal_biased[row], 16'd0}
                     + DOT_OFFSET;
  end

  always_ff @(posedge clk) begin
    term_q <= term;
    normal_3 <= normal;
    tag_3 <= tag_2;
    degenerate[3] <= degenerate[2];
  end

  // Stage 4: sign of the dot product
  logic [35:0] dot;
  logic        flip_4;
  logic [2:0][15:0] normal_4;
  logic [11:0]      tag_4;

  assign dot = {{2{term_q[0][33]}}, term_q[0]} + {{2{term_q[1][33]}}, term_q[1]} + {{2{term_q[2][33]}}, term_q[2]};

  always_ff @(posedge clk) begin
    flip_4 <= dot[35];
    normal_4 <= normal_3;
    tag_4 <= tag_3;
    degenerate[4] <= degenerate[3];
  end

  // Stage 5: flip toward the origin
  logic [2:0][15:0] normal_5;
  logic [11:0]      tag_5;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 3; row++) begin
      normal_5[row] <= (normal_4[row] ^ {16{flip_4}}) + {15'd0, flip_4};
    end
    tag_5 <= tag_4;
    degenerate[5] <= degenerate[4];
  end

  // Stage 6: clear degenerate normals
  always_ff @(posedge clk) begin
    sel_normal <= {degenerate[5], tag_5, degenerate[5] ? 48'd0 : {normal_5[2], normal_5[1], normal_5[0]}};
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
