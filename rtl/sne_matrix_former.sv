// Covariance matrix former
module sne_matrix_former #(
  parameter int LANES = 2
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        lane_valid,
  input  logic [3:0]                  lane_seq,
  input  logic [LANES-1:0][4:0]       lane_count,
  input  logic [LANES-1:0][2:0][15:0] lane_offsets,
  input  logic [LANES-1:0][5:0][26:0] lane_products,
  output logic                        result_valid,
  output logic [95:0]                 result_matrix,
  output logic [3:0]                  result_seq,
  output logic                        result_degenerate
);

  localparam int AXES = 3;
  localparam int ENTRIES = 6;
  localparam int HOLD_COPIES = 2 * AXES + 3 * ENTRIES + 1;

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

  // Multiply into a save and a carry word
  // The rows are reduced by a tree of 4:2 compressors and the carry-propagate
  // add is left to the next stage. For a signed multiplier the top row is
  // inverted and its missing one enters as a carry bit. Rows 0 to 7 take the
  // first copy of the multiplicand and rows 8 to 15 the second, and the low and
  // high 16 columns each take their own copy of the multiplier. The inverted
  // top row has ones in its low columns, so columns 0 to 7 of that row take a
  // third copy of the multiplier sign (top_sign).
  function automatic logic [63:0] multiply(input logic [31:0] multiplicand_low, input logic [31:0] multiplicand_high,
                                           input logic [15:0] multiplier_low, input logic [15:0] multiplier_high,
                                           input logic top_sign, input int width, input logic is_signed);
    logic [15:0][31:0] rows;
    logic [7:0][31:0] first_level;
    logic [3:0][31:0] second_level;
    logic [31:0] shifted;
    logic correction;
    correction = is_signed & multiplier_low[width-1];
    for (int row = 0; row < 16; row++) begin
      shifted = ((row < 8) ? multiplicand_low : multiplicand_high) << row;
      if (is_signed && row == width - 1) begin
        shifted = ~shifted;
      end
      if (row >= width) begin
        rows[row] = '0;
      end else if (is_signed && row == width - 1) begin
        rows[row] = {multiplier_high[row] ? shifted[31:16] : 16'h0000, multiplier_low[row] ? shifted[15:8] : 8'h00,
                     top_sign ? shifted[7:0] : 8'h00};
      end else begin
        rows[row] = {multiplier_high[row] ? shifted[31:16] : 16'h0000, multiplier_low[row] ? shifted[15:0] : 16'h0000};
      end
    end
    for (int group = 0; group < 4; group++) begin
      {first_level[2*group + 1], first_level[2*group]} = compress(rows[4*group], rows[4*group+1], rows[4*group+2],
                                                                  rows[4*group+3], {1'b0, group == 0 ? correction : 1'b0});
    end
    for (int group = 0; group < 2; group++) begin
      {second_level[2*group + 1], second_level[2*group]} = compress(first_level[4*group], first_level[4*group+1],
                                                                    first_level[4*group+2], first_level[4*group+3], 2'b00);
    end
    return compress(second_level[0], second_level[1], second_level[2], second_level[3], 2'b00);
  endfunction

  // Pair the offsets of each group as first and second factor
  function automatic logic [2:0][1:0][1:0][15:0] pair_offsets(input logic [2:0][15:0] offsets);
    logic [2:0][1:0][1:0][15:0] factors;
    factors[0][0] = {offsets[0], offsets[0]};
    factors[0][1] = {offsets[1], offsets[1]};
    factors[1][0] = {offsets[2], offsets[2]};
    factors[1][1] = {offsets[1], offsets[0]};
    factors[2][0] = {offsets[2], offsets[0]};
    factors[2][1] = {offsets[2], offsets[1]};
    return factors;
  endfunction

  // Add two words and a carry with a Kogge-Stone carry tree
  function automatic logic [31:0] prefix_sum(input logic [31:0] a, input logic [31:0] b, input logic carry_in);
    logic [31:0] generate_bits;
    logic [31:0] propagate_bits;
    logic [31:0] half_sum;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    half_sum = propagate_bits;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 32; distance = distance * 2) begin
      for (int position = 31; position >= distance; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - distance];
      end
    end
    return half_sum ^ {generate_bits[30:0], carry_in};
  endfunction

  logic [4:0] total_count;
  logic [AXES-1:0][15:0] total_offsets;
  logic [ENTRIES-1:0][26:0] total_products;

  logic [1:0] slot_valid;
  logic [1:0] slot_valid_next;
  logic [1:0] group_next;
  logic [HOLD_COPIES-1:0] hold_copies;
  logic [4:0] waiting_count;
  logic load_waiting;
  logic load_lane;
  logic [4:0] count_next;
  logic [3:0][4:0] count_copies;
  logic [2:0][1:0][1:0][15:0] factors_next;
  logic [1:0][1:0][1:0][15:0] head_factors;
  logic [1:0] head_signs;
  logic [AXES-1:0][15:0] waiting_offsets;
  logic [2:0][1:0][1:0][15:0] total_factors;
  logic [2:0][1:0][1:0][15:0] waiting_factors;
  logic [2:1][1:0][1:0][15:0] slot_factors;
  logic [1:0][ENTRIES-1:0][26:0] slot_products;
  logic [1:0][3:0] slot_seq;
  logic [1:0] group;
  logic last_group;
  logic slot_release;

  logic [1:0][26:0] product_operand;

  logic product_valid;
  logic [1:0] product_group;
  logic [1:0][31:0] count_save;
  logic [1:0][31:0] count_carry;
  logic [1:0][31:0] sum_save;
  logic [1:0][31:0] sum_carry;
  logic [3:0] product_seq;
  logic product_degenerate;

  logic [1:0][31:0] difference_save;
  logic [1:0][31:0] difference_carry;
  logic [1:0][31:0] difference;
  logic [1:0][31:0] negated_difference;
  logic [1:0] difference_negative;
  logic [1:0][30:0] difference_magnitude;

  logic entry_ready;
  logic [ENTRIES-1:0][30:0] magnitude;
  logic [ENTRIES-1:0] negative;
  logic [3:0] entry_seq;
  logic entry_degenerate;

  logic [30:0] magnitude_union;
  logic [3:0] base_shift;
  logic [ENTRIES-1:0][16:0] shift_result;
  logic [5:0][ENTRIES-1:0] negative_copies;

  logic shift_ready;
  logic [2:0][ENTRIES-1:0][16:0] shifted;
  logic [3:0] shifted_seq;
  logic shifted_degenerate;

  logic [ENTRIES-1:0] fits_base;
  logic [ENTRIES-1:0] fits_next;
  logic [2:0][ENTRIES-1:0][16:0] rounding_input;
  logic [2:0][ENTRIES-1:0][16:0] rounded_up;
  logic [2:0][ENTRIES-1:0][17:0] rounded_down;
  logic [2:0][ENTRIES-1:0][15:0] rounded;

  logic [LANES*AXES-1:0][15:0] lane_offset_list;
  logic [LANES*ENTRIES-1:0][26:0] lane_product_list;

  // Add lane totals
  assign lane_offset_list = lane_offsets;
  assign lane_product_list = lane_products;

  always_comb begin
    total_count = '0;
    total_offsets = '0;
    total_products = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_count = total_count + lane_count[lane];
      for (int axis = 0; axis < AXES; axis++) begin
        total_offsets[axis] = 16'(prefix_sum({16'd0, total_offsets[axis]}, {16'd0, lane_offset_list[AXES*lane + axis]}, 1'b0));
      end
      for (int index = 0; index < ENTRIES; index++) begin
        total_products[index] = 27'(prefix_sum({5'd0, total_products[index]}, {5'd0, lane_product_list[ENTRIES*lane + index]}, 1'b0));
      end
    end
  end

  // Hold two queries at the input
  // A query of one lane can close one cycle after the previous one, while the
  // shared multipliers still work on the older query for two more cycles.
  assign last_group = (group == 2'd2);
  assign slot_release = slot_valid[0] & last_group;

  always_comb begin
    slot_valid_next = slot_valid;
    group_next = group;
    if (slot_release) begin
      slot_valid_next[0] = slot_valid[1] | lane_valid;
      slot_valid_next[1] = slot_valid[1] & lane_valid;
    end else if (lane_valid) begin
      slot_valid_next[0] = 1'b1;
      slot_valid_next[1] = slot_valid[0];
    end
    if (slot_valid[0]) begin
      group_next = last_group ? 2'd0 : group + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      group <= 2'd0;
    end else begin
      slot_valid <= slot_valid_next;
      group <= group_next;
    end
  end

  // Decide the waiting slot load a cycle ahead
  // The waiting slot loads the lane totals at every edge unless it holds a query
  // that stays for the next cycle. The decision is registered in copies of at
  // most nine bits of the slot each, because a load taken from lane_valid put
  // that register on every enable.
  sne_fanout_copies #(
    .WIDTH  (1),
    .COPIES (HOLD_COPIES)
  ) u_hold_copies (
    .clk (clk),
    .d   ({HOLD_COPIES{rst_n & slot_valid_next[1] & !(slot_valid_next[0] & group_next == 2'd2)}}),
    .q   (hold_copies)
  );

  // Pair the offsets by group
  // Groups 0, 1 and 2 form the entry pairs (xx, yy), (zz, xy) and (xz, yz).
  assign total_factors = pair_offsets(total_offsets);
  assign waiting_factors = pair_offsets(waiting_offsets);

  // Load and rotate the slots
  // The head slot turns its products and factors by one group a cycle, so the
  // multipliers always read the same registers and need no operand multiplexer.
  // An empty head slot turns as well, because its next load replaces it whole.
  assign load_waiting = slot_release && slot_valid[1];
  assign load_lane = lane_valid && (slot_release || !slot_valid[0]);

  always_comb begin
    if (load_waiting) begin
      count_next = waiting_count;
      factors_next = waiting_factors;
    end else if (load_lane) begin
      count_next = total_count;
      factors_next = total_factors;
    end else begin
      count_next = count_copies[0];
      factors_next = {head_factors[0], slot_factors[2], slot_factors[1]};
    end
  end

  // Copy the multiplier operands of the head slot
  // Each copy feeds half of the rows or half of the columns of a multiplier.
  sne_fanout_copies #(
    .WIDTH  (5),
    .COPIES (4)
  ) u_count_copies (
    .clk (clk),
    .d   ({4{count_next}}),
    .q   (count_copies)
  );

  sne_fanout_copies #(
    .WIDTH  (64),
    .COPIES (2)
  ) u_factor_copies (
    .clk (clk),
    .d   ({2{factors_next[0]}}),
    .q   (head_factors)
  );

  sne_fanout_copies #(
    .WIDTH  (2),
    .COPIES (1)
  ) u_sign_copies (
    .clk (clk),
    .d   ({factors_next[0][1][1][15], factors_next[0][0][1][15]}),
    .q   (head_signs)
  );

  always_ff @(posedge clk) begin
    slot_factors[2:1] <= factors_next[2:1];
    if (load_waiting) begin
      slot_products[0] <= slot_products[1];
      slot_seq[0] <= slot_seq[1];
    end else if (load_lane) begin
      slot_products[0] <= total_products;
      slot_seq[0] <= lane_seq;
    end else begin
      for (int index = 0; index < 3; index++) begin
        {slot_products[0][2*index + 1], slot_products[0][2*index]} <=
            {slot_products[0][(2*index + 2) % ENTRIES + 1], slot_products[0][(2*index + 2) % ENTRIES]};
      end
    end
    if (!hold_copies[HOLD_COPIES - 1]) begin
      waiting_count <= total_count;
      slot_seq[1] <= lane_seq;
    end
  end

  for (genvar axis = 0; axis < AXES; axis++) begin : g_wait_offset
    for (genvar half = 0; half < 2; half++) begin : g_half
      always_ff @(posedge clk) begin
        if (!hold_copies[2 * axis + half])
          waiting_offsets[axis][8*half +: 8] <= total_offsets[axis][8*half +: 8];
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_wait_product
    for (genvar third = 0; third < 3; third++) begin : g_third
      always_ff @(posedge clk) begin
        if (!hold_copies[2 * AXES + 3 * index + third])
          slot_products[1][index][9*third +: 9] <= total_products[index][9*third +: 9];
      end
    end
  end

  // Check input overrun
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!lane_valid || !slot_valid[1] || slot_release);
    end
  end

  // Take operands from the head slot
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      product_operand[pair] = slot_products[0][pair];
    end
  end

  // Multiply two entries a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= slot_valid[0];
    end
  end

  // The product registers load at every edge, because product_valid marks the
  // edges that carry a group.
  for (genvar pair = 0; pair < 2; pair++) begin : g_product
    always_ff @(posedge clk) begin
      {count_save[pair], count_carry[pair]} <=
          multiply({{5{product_operand[pair][26]}}, product_operand[pair]},
                   {{5{product_operand[pair][26]}}, product_operand[pair]},
                   {11'd0, count_copies[2*pair]}, {11'd0, count_copies[2*pair+1]}, 1'b0, 5, 1'b0);
      {sum_save[pair], sum_carry[pair]} <=
          multiply({{16{head_factors[0][pair][0][15]}}, head_factors[0][pair][0]},
                   {{16{head_factors[1][pair][0][15]}}, head_factors[1][pair][0]},
                   head_factors[0][pair][1], head_factors[1][pair][1], head_signs[pair], 16, 1'b1);
    end
  end

  always_ff @(posedge clk) begin
    product_group <= group;
    product_seq <= slot_seq[0];
    product_degenerate <= (count_copies[0] < 5'd3);
  end

  // Compress the products
  // n S - S S is reduced to a save and a carry word. The two ones complete the
  // two inverted words.
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      {difference_save[pair], difference_carry[pair]} =
          compress(count_save[pair], count_carry[pair], ~sum_save[pair], ~sum_carry[pair], 2'b11);
    end
  end

  // Add and split sign
  // The two adds are written as prefix adders, because the default carry chain
  // of a 32-bit add does not fit one core_clk cycle at the SS corner. The
  // negation adds both inverted words and two. Bit 0 of the carry word is always
  // one, so its inverse is replaced by a one and the other one enters as carry.
  for (genvar pair = 0; pair < 2; pair++) begin : g_difference
    assign difference[pair] = prefix_sum(difference_save[pair], difference_carry[pair], 1'b0);
    assign negated_difference[pair] = prefix_sum(~difference_save[pair], {~difference_carry[pair][31:1], 1'b1}, 1'b1);
    assign difference_negative[pair] = difference[pair][31];
    assign difference_magnitude[pair] = difference[pair][31] ? negated_difference[pair][30:0] : difference[pair][30:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_ready <= 1'b0;
    end else begin
      entry_ready <= product_valid & (product_group == 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (product_valid) begin
      for (int pair = 0; pair < 2; pair++) begin
        magnitude[2*product_group+pair] <= difference_magnitude[pair];
        negative[2*product_group+pair] <= difference_negative[pair];
      end
    end
    entry_seq <= product_seq;
    entry_degenerate <= product_degenerate;
  end

  // Find the base shift
  // Every entry is below 2^(base_shift + 16), so the smallest shift that fits
  // is base_shift, base_shift + 1 or base_shift + 2.
  always_comb begin
    magnitude_union = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      magnitude_union = magnitude_union | magnitude[index];
    end
    base_shift = 4'd0;
    for (int bit_index = 16; bit_index < 31; bit_index++) begin
      if (magnitude_union[bit_index]) begin
        base_shift = 4'(bit_index - 15);
      end
    end
  end

  // Shift with one fraction bit kept
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift_ready <= 1'b0;
    end else begin
      shift_ready <= entry_ready;
    end
  end

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      shift_result[index] = 17'({magnitude[index], 1'b0} >> base_shift);
    end
  end

  // The shifted matrix is read only in the cycle after entry_ready, so it
  // loads at every edge. Copy k serves the rounding at shift base_shift + k.
  sne_fanout_copies #(
    .WIDTH  (17 * ENTRIES),
    .COPIES (3)
  ) u_shifted_copies (
    .clk (clk),
    .d   ({3{shift_result}}),
    .q   (shifted)
  );

  // Copies 2k and 2k + 1 of the signs steer the low and high bytes of the
  // rounding at shift base_shift + k, and copies 0 and 2 also the fit tests.
  sne_fanout_copies #(
    .WIDTH  (ENTRIES),
    .COPIES (6)
  ) u_negative_copies (
    .clk (clk),
    .d   ({6{negative}}),
    .q   (negative_copies)
  );

  always_ff @(posedge clk) begin
    shifted_seq <= entry_seq;
    shifted_degenerate <= entry_degenerate;
  end

  // Choose the smallest shift that fits
  // shifted holds twice the magnitude over 2^base_shift. A magnitude rounds
  // into range when that value is at most 65534, or 65536 for a negative entry.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      fits_base[index] = negative_copies[0][index] ? (shifted[0][index] <= 17'd65536) : (shifted[0][index] <= 17'd65534);
      fits_next[index] = negative_copies[2][index] ? ((shifted[1][index] >> 1) <= 17'd65536) : ((shifted[1][index] >> 1) <= 17'd65534);
    end
  end

  // Round at all three shifts
  // Every candidate is rounded in parallel with the fit test, so the choice is
  // the last step before the holding buffer. A negative entry is formed as the
  // inverse of (magnitude - 1), which needs one decrement instead of an
  // increment and a negation.
  for (genvar extra = 0; extra < 3; extra++) begin : g_round
    for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
      assign rounding_input[extra][index] = shifted[extra][index] >> extra;
      assign rounded_up[extra][index] = rounding_input[extra][index] + 17'd1;
      assign rounded_down[extra][index] = {1'b0, rounding_input[extra][index]} - 18'd1;
      assign rounded[extra][index][7:0] = negative_copies[2*extra][index] ? ~rounded_down[extra][index][8:1] : rounded_up[extra][index][8:1];
      assign rounded[extra][index][15:8] = negative_copies[2*extra+1][index] ? ~rounded_down[extra][index][16:9] : rounded_up[extra][index][16:9];
    end
  end

  // Choose the rounded matrix
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (&fits_base) begin
        result_matrix[16*index +: 16] = rounded[0][index];
      end else if (&fits_next) begin
        result_matrix[16*index +: 16] = rounded[1][index];
      end else begin
        result_matrix[16*index +: 16] = rounded[2][index];
      end
    end
  end

  assign result_valid = shift_ready;
  assign result_seq = shifted_seq;
  assign result_degenerate = shifted_degenerate;

endmodule
