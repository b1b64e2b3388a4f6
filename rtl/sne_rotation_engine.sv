// Jacobi rotation engine

// Keep the engine apart from the rest of the chip for the same reason as its steps
(* keep_hierarchy *)
module sne_rotation_engine (
    input  logic         clk,
    input  logic         rst_n,

    input  logic         entry_valid,
    input  logic [95:0]  entry_matrix,
    input  logic [3:0]   entry_seq,
    input  logic         entry_degenerate,

    output logic         done_valid,
    output logic [3:0]   done_seq,
    output logic         done_degenerate,
    output logic [65:0]  done_diagonal,
    output logic [215:0] done_vectors
);

  localparam int LAST_STAGE = 10;
  localparam logic [3:0] LAST_PASS = 4'd11;
  localparam logic [23:0] ONE = 24'd16384;

  localparam longint CG = 24167;
  localparam longint CIK = 39797;
  localparam longint CK = 107922;
  localparam logic [39:0] CG_OFFSET = 40'(-(CG <<< 24));
  localparam logic [39:0] QQ_OFFSET = 40'(CG - (CG <<< 24) + (64'd1 <<< 17) - 1);
  localparam logic [39:0] CIK_OFFSET = 40'(-(CIK <<< 23));
  localparam logic [39:0] CK_OFFSET = 40'(-(CK <<< 23));

  // Slot control
  logic [LAST_STAGE:0]       stage_valid;
  logic [LAST_STAGE:0][3:0]  stage_pass;
  logic [LAST_STAGE:0][3:0]  stage_seq;
  logic [LAST_STAGE:0]       stage_degenerate;

  // Vectoring
  logic [6:0][24:0]  vector_x;
  logic [5:0][24:0]  vector_y;
  logic [6:1][24:0]  vector_x_inverted;
  logic [5:1][24:0]  vector_y_inverted;
  logic [5:1]        middle_negative;
  logic [4:0][3:0]   vector_sign;
  logic [1:0]        last_sign;
  logic [5:0][3:0]   x_top;
  logic [7:0][11:0]  direction;

  // Rotators and carried values
  logic [9:0][3:0][23:0] rotator_u;
  logic [9:0][3:0][23:0] rotator_w;
  logic [9:4][3:0][23:0] rotator_u_inverted;
  logic [9:4][3:0][23:0] rotator_w_inverted;
  logic [8:3][15:0][2:0] turn;
  logic [6:0][21:0]      half_sum;
  logic [9:0][21:0]      idle_diagonal;
  logic [9:0][2:0][23:0] idle_column;
  logic [9:7][21:0]      new_pp;
  logic [9:7][21:0]      new_qq;

  // Ring return, ordered by the roles of the next pass
  logic [5:0][21:0]      ring_matrix;
  logic [2:0][2:0][23:0] ring_vectors;
  logic [34:0]           returning;
  logic                  returning_now;
  logic [29:0][1:0]      pair_code;

  // Unpack the entry matrix
  logic [5:0][21:0] entry_scaled;

  for (genvar field = 0; field < 6; field++) begin : g_entry
    assign entry_scaled[field] = {{2{entry_matrix[16 * field + 15]}}, entry_matrix[16 * field +: 16], 4'b0000};
  end

  // Select the entry or the returning slot
  // Each select copy covers at most 11 bits to keep every copy within 24 loads. The
  // quarters of a_pp and a_qq have copies of their own, because synthesis folds the
  // select into the stage 0 adders and gives each bit two to three loads.
  logic [5:0][21:0]      start_matrix;
  logic [2:0][2:0][23:0] start_vectors;

  for (genvar field = 0; field < 2; field++) begin : g_start_diagonal
    assign start_matrix[field][5:0] = returning[4 * field] ? ring_matrix[field][5:0] : entry_scaled[field][5:0];
    assign start_matrix[field][10:6] = returning[4 * field + 1] ? ring_matrix[field][10:6] : entry_scaled[field][10:6];
    assign start_matrix[field][16:11] = returning[4 * field + 2] ? ring_matrix[field][16:11] : entry_scaled[field][16:11];
    assign start_matrix[field][21:17] = returning[4 * field + 3] ? ring_matrix[field][21:17] : entry_scaled[field][21:17];
  end

  for (genvar field = 2; field < 6; field++) begin : g_start_matrix
    assign start_matrix[field][10:0] = returning[2 * field + 4] ? ring_matrix[field][10:0] : entry_scaled[field][10:0];
    assign start_matrix[field][21:11] = returning[2 * field + 5] ? ring_matrix[field][21:11] : entry_scaled[field][21:11];
  end

  for (genvar row = 0; row < 3; row++) begin : g_start_row
    for (genvar role = 0; role < 3; role++) begin : g_start_role
      localparam int FIELD = 6 + 3 * row + role;
      localparam logic [23:0] IDENTITY = row == role ? ONE : 24'd0;
      assign start_vectors[row][role][11:0] = returning[2 * FIELD + 4] ? ring_vectors[row][role][11:0] : IDENTITY[11:0];
      assign start_vectors[row][role][23:12] = returning[2 * FIELD + 5] ? ring_vectors[row][role][23:12] : IDENTITY[23:12];
    end
  end

  // Stage 0: first doubled step
  logic [21:0] a_pp;
  logic [21:0] a_qq;
  logic [21:0] a_pq;
  logic        pq_negative;
  logic [24:0] pq_quad;
  logic [22:0] diagonal_difference;
  logic [22:0] reverse_difference;
  logic [22:0] diagonal_sum;
  logic [24:0] x_start;
  logic [24:0] y_start;

  assign a_pp = start_matrix[0];
  assign a_qq = start_matrix[1];
  assign a_pq = start_matrix[3];
  assign pq_negative = a_pq[21];

  assign pq_quad = {a_pq[21], a_pq, 2'b00};
  assign x_start = (pq_quad ^ {25{pq_negative}}) + {24'd0, pq_negative};

  // Subtract both ways and pick by the sign of a_pq
  assign diagonal_difference = {a_pp[21], a_pp} - {a_qq[21], a_qq};
  assign reverse_difference = {a_qq[21], a_qq} - {a_pp[21], a_pp};
  assign y_start = pq_negative ? {diagonal_difference[22], diagonal_difference, 1'b0}
                               : {reverse_difference[22], reverse_difference, 1'b0};

  assign diagonal_sum = {a_pp[21], a_pp} + {a_qq[21], a_qq};

  sne_fanout_copies #(.WIDTH(1), .COPIES(4)) u_sign_0 (
      .clk(clk),
      .d  ({4{y_start[24]}}),
      .q  (vector_sign[0])
  );

  assign x_top[0] = {4{~vector_x[0][24]}};

  // Stages 1 to 5: two doubled steps each
  for (genvar stage = 1; stage <= 5; stage++) begin : g_vector_stage
    sne_vector_step #(.SHIFT(2 * stage - 1)) u_steps (
        .x              (~vector_x[stage - 1]),
        .y              (~vector_y[stage - 1]),
        .x_top          (x_top[stage - 1]),
        .negative_x     (vector_sign[stage - 1][1:0]),
        .negative_y     (vector_sign[stage - 1][3:2]),
        .middle_negative(middle_negative[stage]),
        .x_next_inverted(vector_x_inverted[stage]),
        .y_next_inverted(vector_y_inverted[stage])
    );

    if (stage < 5) begin : g_sign
      sne_fanout_copies #(.WIDTH(1), .COPIES(4)) u_sign (
          .clk(clk),
          .d  ({4{~vector_y_inverted[stage][24]}}),
          .q  (vector_sign[stage])
      );
    end else begin : g_last_sign
      sne_fanout_copies #(.WIDTH(1), .COPIES(2)) u_sign (
          .clk(clk),
          .d  ({2{~vector_y_inverted[stage][24]}}),
          .q  (last_sign)
      );
    end

    // Copy the top bit of x
    // From stage 2 on, the next step repeats the top bit of x in 16 to 28 places of its
    // shifted terms. Three copies share these loads with the register.
    if (stage < 2) begin : g_top
      assign x_top[stage] = {4{~vector_x[stage][24]}};
    end else begin : g_top_copies
      logic [2:0] x_copies;

      sne_fanout_copies #(.WIDTH(1), .COPIES(3)) u_top (
          .clk(clk),
          .d  ({3{vector_x_inverted[stage][24]}}),
          .q  (x_copies)
      );

      assign x_top[stage] = {~x_copies, ~vector_x[stage][24]};
    end
  end

  // Stage 6: last doubled step, x only
  logic [24:0] unused_y;
  logic        unused_sign;

  sne_vector_step #(.SHIFT(11), .PAIRED(1'b0)) u_last_step (
      .x              (~vector_x[5]),
      .y              (~vector_y[5]),
      .x_top          (x_top[5]),
      .negative_x     (last_sign),
      .negative_y     (last_sign),
      .middle_negative(unused_sign),
      .x_next_inverted(vector_x_inverted[6]),
      .y_next_inverted(unused_y)
  );

  // Multiply by the gain constants in signed digits
  // The digit forms have seven terms where the binary forms have ten, which takes one
  // carry-save level out of stages 7 and 10.
  function automatic logic [39:0] times_cg(input logic [39:0] value);
    return (value << 15) - (value << 13) - (value << 9) + (value << 7) - (value << 5) + (value << 3) - value;
  endfunction

  function automatic logic [39:0] times_cik(input logic [39:0] value);
    return (value << 15) + (value << 13) - (value << 10) - (value << 7) - (value << 4) + (value << 2) + value;
  endfunction

  // Stage 7: new diagonal entries
  // The products are taken on x offset by 2^24, so the multipliers have no sign extension.
  // The half sum enters the product's adder tree at bit 17, so each entry needs one carry
  // chain. The difference multiplies the complement of the offset x (2^24 - 1 - x) and
  // folds the rest of the negation into QQ_OFFSET.
  logic [39:0] half_sum_aligned;
  logic [39:0] pp_total;
  logic [39:0] qq_total;

  assign half_sum_aligned = {1'b0, half_sum[6], 17'd0};
  assign pp_total = times_cg(40'({vector_x[6][24], ~vector_x[6][23:0]})) + CG_OFFSET + half_sum_aligned;
  assign qq_total = times_cg(40'({~vector_x[6][24], vector_x[6][23:0]})) + QQ_OFFSET + half_sum_aligned;

  // Stages 4 to 9: rotators, one double step each
  for (genvar stage = 4; stage <= 9; stage++) begin : g_rotator_stage
    for (genvar pair = 0; pair < 4; pair++) begin : g_pair
      sne_rotator_step #(.SHIFT(2 * (stage - 4))) u_steps (
          .u     (~rotator_u[stage - 1][pair]),
          .w     (~rotator_w[stage - 1][pair]),
          .turn  (turn[stage - 1][4 * pair +: 4]),
          .u_next_inverted(rotator_u_inverted[stage][pair]),
          .w_next_inverted(rotator_w_inverted[stage][pair])
      );
    end
  end

  // Copy direction bits for the rotators
  // Each copy carries the exclusive OR of the two bits as well, which both sums of a double
  // step use as one term's sign.
  for (genvar stage = 3; stage <= 8; stage++) begin : g_turn
    logic [1:0] pair_bits;

    assign pair_bits = direction[stage - 1][2 * (stage - 3) +: 2];

    sne_fanout_copies #(.WIDTH(3), .COPIES(16)) u_turn (
        .clk(clk),
        .d  ({16{pair_bits[0] ^ pair_bits[1], pair_bits}}),
        .q  (turn[stage])
    );
  end

  // Copy the pair code for the write-back
  // The code is decoded with comparisons instead of a case table. Synthesis turns a
  // table into a ROM, moves the stage 8 pass register behind it and leaves one flop
  // to drive all 30 copies.
  logic       first_pair;
  logic       second_pair;
  logic [1:0] code_next;

  assign first_pair = stage_pass[8] == 4'd0 || stage_pass[8] == 4'd3 || stage_pass[8] == 4'd6 || stage_pass[8] == 4'd9;
  assign second_pair = stage_pass[8] == 4'd1 || stage_pass[8] == 4'd4 || stage_pass[8] == 4'd7 || stage_pass[8] == 4'd10;
  assign code_next = first_pair ? 2'd0 : second_pair ? 2'd1 : 2'd2;

  sne_fanout_copies #(.WIDTH(2), .COPIES(30)) u_pair_code (
      .clk(clk),
      .d  ({30{code_next}}),
      .q  (pair_code)
  );

  // Stage 9: idle column gain
  // The product with K is taken in stage 9, where the idle column is only carried, to
  // leave stage 10 the write-back select alone.
  logic [2:0][39:0] idle_product;

  for (genvar row = 0; row < 3; row++) begin : g_idle
    assign idle_product[row] = 40'({~idle_column[8][row][23], idle_column[8][row][22:0]}) * 40'(CK) + CK_OFFSET;
  end

  // Stage 10: gain corrections
  logic [39:0]      pr_product;
  logic [39:0]      qr_product;
  logic [21:0]      a_pr_new;
  logic [21:0]      a_qr_new;
  logic [2:0][23:0] idle_new;

  assign pr_product = times_cik(40'({rotator_u[9][0][23], ~rotator_u[9][0][22:0]})) + CIK_OFFSET;
  assign qr_product = times_cik(40'({rotator_w[9][0][23], ~rotator_w[9][0][22:0]})) + CIK_OFFSET;
  assign a_pr_new = pr_product[37:16];
  assign a_qr_new = qr_product[37:16];

  for (genvar row = 0; row < 3; row++) begin : g_idle_new
    assign idle_new[row] = ~idle_column[9][row];
  end

  // Write back in the roles of the next pass
  logic [5:0][21:0]      matrix_next;
  logic [2:0][2:0][23:0] vectors_next;

  for (genvar half = 0; half < 2; half++) begin : g_write_back
    localparam int A_LOW = 11 * half;
    localparam int A_HIGH = A_LOW + 10;

    assign matrix_next[0][A_HIGH:A_LOW] = pair_code[half] == 2'd0 ? new_pp[9][A_HIGH:A_LOW] : ~idle_diagonal[9][A_HIGH:A_LOW];
    assign matrix_next[1][A_HIGH:A_LOW] = pair_code[2 + half] == 2'd0 ? ~idle_diagonal[9][A_HIGH:A_LOW] :
                                          pair_code[2 + half] == 2'd1 ? new_qq[9][A_HIGH:A_LOW] : new_pp[9][A_HIGH:A_LOW];
    assign matrix_next[2][A_HIGH:A_LOW] = pair_code[4 + half] == 2'd1 ? new_pp[9][A_HIGH:A_LOW] : new_qq[9][A_HIGH:A_LOW];
    assign matrix_next[3][A_HIGH:A_LOW] = pair_code[6 + half] == 2'd1 ? a_qr_new[A_HIGH:A_LOW] : a_pr_new[A_HIGH:A_LOW];
    assign matrix_next[4][A_HIGH:A_LOW] = pair_code[8 + half] == 2'd0 ? 11'd0 :
                                          pair_code[8 + half] == 2'd1 ? a_pr_new[A_HIGH:A_LOW] : a_qr_new[A_HIGH:A_LOW];
    assign matrix_next[5][A_HIGH:A_LOW] = pair_code[10 + half] == 2'd0 ? a_qr_new[A_HIGH:A_LOW] : 11'd0;

    for (genvar row = 0; row < 3; row++) begin : g_row
      localparam int V_LOW = 12 * half;
      localparam int V_HIGH = V_LOW + 11;
      localparam int CODE = 2 * (6 + 3 * row) + half;

      logic [11:0] u_value;
      logic [11:0] w_value;
      logic [11:0] idle_value;

      assign u_value = ~rotator_u[9][row + 1][V_HIGH:V_LOW];
      assign w_value = ~rotator_w[9][row + 1][V_HIGH:V_LOW];
      assign idle_value = idle_new[row][V_HIGH:V_LOW];

      assign vectors_next[row][0][V_HIGH:V_LOW] = pair_code[CODE] == 2'd0 ? u_value : idle_value;
      assign vectors_next[row][1][V_HIGH:V_LOW] = pair_code[CODE + 2] == 2'd0 ? idle_value :
                                                  pair_code[CODE + 2] == 2'd1 ? w_value : u_value;
      assign vectors_next[row][2][V_HIGH:V_LOW] = pair_code[CODE + 4] == 2'd1 ? u_value : w_value;
    end
  end

  // Copy the ring return select
  logic returning_next;

  assign returning_next = stage_valid[LAST_STAGE - 1] && stage_pass[LAST_STAGE - 1] != LAST_PASS;
  assign returning_now = stage_valid[LAST_STAGE] && stage_pass[LAST_STAGE] != LAST_PASS;

  sne_fanout_copies #(.WIDTH(1), .COPIES(35)) u_returning (
      .clk(clk),
      .d  ({35{returning_next}}),
      .q  (returning)
  );

  // Advance valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[LAST_STAGE - 1:0], entry_valid || returning_now};
    end
  end

  // Check for a slot collision
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(entry_valid && returning_now));
    end
  end

  // Advance slot control
  always_ff @(posedge clk) begin
    stage_pass[0] <= returning[34] ? stage_pass[LAST_STAGE] + 4'd1 : 4'd0;
    stage_seq[0] <= returning[34] ? stage_seq[LAST_STAGE] : entry_seq;
    stage_degenerate[0] <= returning[34] ? stage_degenerate[LAST_STAGE] : entry_degenerate;
    for (int stage = 1; stage <= LAST_STAGE; stage++) begin
      stage_pass[stage] <= stage_pass[stage - 1];
      stage_seq[stage] <= stage_seq[stage - 1];
      stage_degenerate[stage] <= stage_degenerate[stage - 1];
    end
  end

  // Load the vectoring registers
  // Every vectoring register holds the complement. The kit's flops have an inverting output
  // only, so synthesis puts an inverter per bit after a register that feeds a plain copy or
  // another block. Holding the complement, with the steps handing over inverted sums, saves
  // those inverters.
  always_ff @(posedge clk) begin
    vector_x[0] <= ~x_start;
    vector_y[0] <= ~y_start;
    for (int stage = 1; stage <= 5; stage++) begin
      vector_x[stage] <= vector_x_inverted[stage];
      vector_y[stage] <= vector_y_inverted[stage];
    end
    vector_x[6] <= vector_x_inverted[6];
  end

  // Collect direction bits
  always_ff @(posedge clk) begin
    direction[0] <= {11'd0, pq_negative};
    direction[6] <= {~vector_y[5][24], direction[5][10:0]};
    direction[7] <= direction[6];
  end

  for (genvar stage = 1; stage <= 5; stage++) begin : g_direction
    always_ff @(posedge clk) begin
      direction[stage] <= {direction[stage - 1][11:2 * stage + 1], middle_negative[stage], ~vector_y[stage - 1][24],
                           direction[stage - 1][2 * stage - 2:0]};
    end
  end

  // Load the rotator registers
  // Stages 1, 3 and 4 to 9 hold the complement, for the reason given at the vectoring registers.
  always_ff @(posedge clk) begin
    rotator_u[0] <= {start_vectors[2][0], start_vectors[1][0], start_vectors[0][0], {2{start_matrix[4][21]}}, start_matrix[4]};
    rotator_w[0] <= {start_vectors[2][1], start_vectors[1][1], start_vectors[0][1], {2{start_matrix[5][21]}}, start_matrix[5]};
    rotator_u[1] <= ~rotator_u[0];
    rotator_w[1] <= ~rotator_w[0];
    rotator_u[2] <= ~rotator_u[1];
    rotator_w[2] <= ~rotator_w[1];
    rotator_u[3] <= ~rotator_u[2];
    rotator_w[3] <= ~rotator_w[2];
    for (int stage = 4; stage <= 9; stage++) begin
      rotator_u[stage] <= rotator_u_inverted[stage];
      rotator_w[stage] <= rotator_w_inverted[stage];
    end
  end

  // Carry the diagonal terms and the idle column
  // Odd stages hold the complement, for the same reason, so the idle terms leave stage 9
  // inverted.
  always_ff @(posedge clk) begin
    half_sum[0] <= diagonal_sum[22:1];
    idle_diagonal[0] <= start_matrix[2];
    idle_column[0] <= {start_vectors[2][2], start_vectors[1][2], start_vectors[0][2]};
    for (int stage = 1; stage <= 6; stage++) begin
      half_sum[stage] <= ~half_sum[stage - 1];
    end
    for (int stage = 1; stage <= 9; stage++) begin
      idle_diagonal[stage] <= ~idle_diagonal[stage - 1];
    end
    for (int stage = 1; stage <= 8; stage++) begin
      idle_column[stage] <= ~idle_column[stage - 1];
    end
    idle_column[9] <= ~{idle_product[2][39:16], idle_product[1][39:16], idle_product[0][39:16]};
    new_pp[7] <= pp_total[38:17];
    new_qq[7] <= qq_total[38:17];
    new_pp[8] <= ~new_pp[7];
    new_qq[8] <= ~new_qq[7];
    new_pp[9] <= ~new_pp[8];
    new_qq[9] <= ~new_qq[8];
  end

  // Load the ring return
  always_ff @(posedge clk) begin
    ring_matrix <= matrix_next;
    ring_vectors <= vectors_next;
  end

  // Hand the last pass to the selector
  assign done_valid = stage_valid[LAST_STAGE] && stage_pass[LAST_STAGE] == LAST_PASS;
  assign done_seq = stage_seq[LAST_STAGE];
  assign done_degenerate = stage_degenerate[LAST_STAGE];
  assign done_diagonal = {ring_matrix[2], ring_matrix[1], ring_matrix[0]};
  assign done_vectors = ring_vectors;

endmodule
