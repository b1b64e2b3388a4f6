// Covariance lane
module sne_cov_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            beat_valid,
  input  logic [47:0]     beat_point,
  input  logic [47:0]     beat_query,
  input  logic            beat_close,
  input  logic [3:0]      beat_seq,
  output logic            sum_valid,
  output logic [3:0]      sum_seq,
  output logic [4:0]      sum_count,
  output logic [2:0][15:0] sum_offsets,
  output logic [5:0][26:0] sum_products
);

  localparam int AXES = 3;
  localparam int PRODUCTS = 6;
  localparam logic [2*PRODUCTS-1:0] FIRST_AXIS = {2'd1, 2'd0, 2'd0, 2'd2, 2'd1, 2'd0};
  localparam logic [2*PRODUCTS-1:0] SECOND_AXIS = {2'd2, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0};
  localparam int OFFSET_COPIES = 3;
  localparam logic [2*PRODUCTS-1:0] FIRST_COPY = {2'd2, 2'd2, 2'd1, 2'd0, 2'd0, 2'd0};
  localparam logic [2*PRODUCTS-1:0] SECOND_COPY = {2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd0};

  // Reduce four words to a save and a carry word
  // The free bit 0 of each carry layer takes one of the two bits of ones.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b,
                                           input logic [31:0] c, input logic [31:0] d,
                                           input logic [1:0] ones);
    logic [31:0] save;
    logic [31:0] carry;
    save = a ^ b ^ c;
    carry = {((a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0])), ones[0]};
    return {save ^ carry ^ d, ((save[30:0] & carry[30:0]) | (save[30:0] & d[30:0]) | (carry[30:0] & d[30:0])), ones[1]};
  endfunction

  // Reduce the partial products to a save and a carry word
  // A square adds each pair above the diagonal once at twice its weight, and its
  // diagonal is the operand itself. Row 12 holds the Baugh-Wooley correction
  // 2^12 - 2^23, taken modulo 2^27, which is the same for a square.
  function automatic logic [63:0] multiply(input logic [143:0] products, input logic [11:0] operand, input logic square);
    logic [15:0][31:0] rows;
    logic [31:0] row_bits;
    logic [7:0][31:0] first_level;
    logic [3:0][31:0] second_level;
    rows = '0;
    for (int row = 0; row < 12; row++) begin
      row_bits = '0;
      for (int column = 0; column < 12; column++) begin
        if (!square) begin
          row_bits[row + column] = products[row * 12 + column];
        end else if (column == row) begin
          row_bits[2 * row] = operand[row];
        end else if (column > row) begin
          row_bits[row + column + 1] = products[column * (column - 1) / 2 + row];
        end
      end
      rows[row] = row_bits;
    end
    rows[12] = 32'h0780_1000;
    for (int group = 0; group < 4; group++) begin
      {first_level[2*group + 1], first_level[2*group]} = compress(rows[4*group], rows[4*group+1], rows[4*group+2],
                                                                  rows[4*group+3], 2'b00);
    end
    for (int group = 0; group < 2; group++) begin
      {second_level[2*group + 1], second_level[2*group]} = compress(first_level[4*group], first_level[4*group+1],
                                                                    first_level[4*group+2], first_level[4*group+3], 2'b00);
    end
    return compress(second_level[0], second_level[1], second_level[2], second_level[3], 2'b00);
  endfunction

  // Add two words with a Kogge-Stone carry tree
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    half_sum = propagate_bits;
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int position = 31; position >= distance; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - distance];
      end
    end
    return half_sum ^ {generate_bits[30:0], 1'b0};
  endfunction

  logic gated_clk;
  logic lane_busy;

  logic [AXES-1:0][16:0] offset;
  logic [AXES-1:0] in_range;
  logic keep;

  logic [OFFSET_COPIES-1:0][AXES-1:0][11:0] offset_trimmed;
  logic [OFFSET_COPIES-1:0][AXES-1:0][11:0] offset_a;
  logic valid_a;
  logic close_a;
  logic [3:0] seq_a;

  logic [AXES-1:0][11:0] offset_b;
  logic [PRODUCTS-1:0][26:0] product_save_b;
  logic [PRODUCTS-1:0][26:0] product_carry_b;
  logic valid_b;
  logic close_b;
  logic [3:0] seq_b;

  logic clear;
  logic [39:0] valid_copies;
  logic [24:0] clear_copies;
  logic [4:0] count;
  logic [AXES-1:0][15:0] offset_sum;
  logic [PRODUCTS-1:0][26:0] product_sum;

  logic [AXES-1:0][15:0] offset_keep;
  logic [AXES-1:0][15:0] offset_take;
  logic [AXES-1:0][15:0] offset_extended;
  logic [PRODUCTS-1:0][26:0] product_keep;
  logic [PRODUCTS-1:0][26:0] save_take;
  logic [PRODUCTS-1:0][26:0] carry_take;
  logic [AXES-1:0][15:0] offset_base;
  logic [AXES-1:0][15:0] offset_term;
  logic [AXES-1:0][31:0] offset_next;
  logic [PRODUCTS-1:0][26:0] product_base;
  logic [PRODUCTS-1:0][26:0] product_save_term;
  logic [PRODUCTS-1:0][26:0] product_carry_term;
  logic [PRODUCTS-1:0][143:0] partial_products;
  logic [PRODUCTS-1:0][63:0] product_words;
  logic [PRODUCTS-1:0][26:0] product_save_next;
  logic [PRODUCTS-1:0][26:0] product_carry_next;
  logic [PRODUCTS-1:0][31:0] product_next;

  // Gate the datapath clock
  assign lane_busy = beat_valid | beat_close | valid_a | close_a | valid_b | close_b | clear;

  sne_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Form offsets and range check
  // The difference is taken as point + ~query + 1 on the prefix adder, with the
  // one in a low guard bit. An offset lies in -2047 to 2047 when bits 16 to 11
  // agree, except for -2048.
  for (genvar axis = 0; axis < AXES; axis++) begin : g_offset
    assign offset[axis] = 17'(prefix_sum({14'd0, beat_point[16*axis+15], beat_point[16*axis +: 16], 1'b1},
                                         {14'd0, ~beat_query[16*axis+15], ~beat_query[16*axis +: 16], 1'b1}) >> 1);
    assign in_range[axis] = (~|offset[axis][16:11]) | (&offset[axis][16:11] & |offset[axis][10:0]);
  end

  assign keep = &in_range;

  // Stage A registers
  // Copy 0 of each offset feeds its square and the next stage, and copies 1
  // and 2 its two cross products.
  for (genvar copy = 0; copy < OFFSET_COPIES; copy++) begin : g_trim
    for (genvar axis = 0; axis < AXES; axis++) begin : g_axis
      assign offset_trimmed[copy][axis] = offset[axis][11:0];
    end
  end

  sne_fanout_copies #(
    .WIDTH  (12 * AXES),
    .COPIES (OFFSET_COPIES)
  ) u_offset_copies (
    .clk (gated_clk),
    .d   (offset_trimmed),
    .q   (offset_a)
  );

  always_ff @(posedge gated_clk) begin
    seq_a <= beat_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      close_a <= 1'b0;
    end else begin
      valid_a <= beat_valid & keep;
      close_a <= beat_close;
    end
  end

  // Stage B products in carry-save form
  // Each product is kept as a save and a carry word, and the accumulator adds
  // both. A 12 x 12 multiplier with its own carry chain does not fit one cycle
  // at SS. Products 0 to 2 are the squares.
  for (genvar index = 0; index < PRODUCTS; index++) begin : g_product
    sne_partial_products #(
      .BITS   (12),
      .SQUARE (index < AXES)
    ) u_partial_products (
      .multiplicand (offset_a[FIRST_COPY[2*index +: 2]][FIRST_AXIS[2*index +: 2]]),
      .multiplier   (offset_a[SECOND_COPY[2*index +: 2]][SECOND_AXIS[2*index +: 2]]),
      .products     (partial_products[index][(index < AXES ? 66 : 144) - 1:0])
    );
  end

  always_comb begin
    for (int index = 0; index < PRODUCTS; index++) begin
      product_words[index] = multiply(partial_products[index], offset_a[0][FIRST_AXIS[2*index +: 2]], index < AXES);
    end
  end

  for (genvar index = 0; index < PRODUCTS; index++) begin : g_stage_b
    always_ff @(posedge gated_clk) begin
      product_save_b[index] <= product_words[index][58:32];
      product_carry_b[index] <= product_words[index][26:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    offset_b <= offset_a[0];
    seq_b <= seq_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      close_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      close_b <= close_a;
    end
  end

  // Copy valid and clear for the accumulator inputs
  // Each copy serves one part of an offset or product word, and the last one
  // the count, which keeps every copy under the fanout limit.
  sne_fanout_copies #(
    .WIDTH  (1),
    .COPIES (40)
  ) u_valid_copies (
    .clk (clk),
    .d   ({40{rst_n & valid_a}}),
    .q   (valid_copies)
  );

  sne_fanout_copies #(
    .WIDTH  (1),
    .COPIES (25)
  ) u_clear_copies (
    .clk (clk),
    .d   ({25{!rst_n | close_b}}),
    .q   (clear_copies)
  );

  // Stage C accumulators
  // The sums of a closed query stay readable for exactly one cycle (sum_valid).
  // The next edge starts the following query from zero, so its first beat can
  // already be in stage B.
  // The adds are written as prefix adders, because a plain 27-bit carry chain
  // after the operand selection does not fit one cycle at SS.
  for (genvar axis = 0; axis < AXES; axis++) begin : g_offset_enable
    assign offset_keep[axis] = {{8{!clear_copies[21 + axis]}}, {8{!clear_copies[axis]}}};
    assign offset_take[axis] = {16{valid_copies[axis]}};
    assign offset_extended[axis] = {{4{offset_b[axis][11]}}, offset_b[axis]};
  end

  for (genvar index = 0; index < PRODUCTS; index++) begin : g_product_enable
    for (genvar third = 0; third < 3; third++) begin : g_third
      assign product_keep[index][9*third +: 9] = {9{!clear_copies[3 + 3 * index + third]}};
      assign save_take[index][9*third +: 9] = {9{valid_copies[3 + 6 * index + third]}};
      assign carry_take[index][9*third +: 9] = {9{valid_copies[6 + 6 * index + third]}};
    end
  end

  sne_operand_gate #(
    .WIDTH (16 * AXES + 27 * PRODUCTS)
  ) u_base_gate (
    .enable ({offset_keep, product_keep}),
    .d      ({offset_sum, product_sum}),
    .q      ({offset_base, product_base})
  );

  sne_operand_gate #(
    .WIDTH (16 * AXES + 54 * PRODUCTS)
  ) u_term_gate (
    .enable ({offset_take, save_take, carry_take}),
    .d      ({offset_extended, product_save_b, product_carry_b}),
    .q      ({offset_term, product_save_term, product_carry_term})
  );

  // Add the gated operands
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      offset_next[axis] = prefix_sum({16'd0, offset_base[axis]}, {16'd0, offset_term[axis]});
    end
    for (int index = 0; index < PRODUCTS; index++) begin
      product_save_next[index] = product_base[index] ^ product_save_term[index] ^ product_carry_term[index];
      product_carry_next[index] = {(26'(product_base[index]) & 26'(product_save_term[index]))
                                 | (26'(product_base[index]) & 26'(product_carry_term[index]))
                                 | (26'(product_save_term[index]) & 26'(product_carry_term[index])), 1'b0};
      product_next[index] = prefix_sum({5'd0, product_save_next[index]}, {5'd0, product_carry_next[index]});
    end
  end

  always_ff @(posedge gated_clk) begin
    count <= (clear_copies[24] ? 5'd0 : count) + {4'd0, valid_copies[39]};
    for (int axis = 0; axis < AXES; axis++) begin
      offset_sum[axis] <= 16'(offset_next[axis]);
    end
    for (int index = 0; index < PRODUCTS; index++) begin
      product_sum[index] <= 27'(product_next[index]);
    end
    sum_seq <= seq_b;
  end

  // Mark closed query
  // clear resets to 1 so that the first edge after reset zeroes the accumulators.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      clear <= close_b;
      sum_valid <= close_b;
    end
  end

  // Drive sums
  assign sum_count = count;

  assign sum_offsets = offset_sum;
  assign sum_products = product_sum;

endmodule
