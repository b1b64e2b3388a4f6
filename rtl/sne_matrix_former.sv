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

  logic [4:0] total_count;
  logic [AXES-1:0][15:0] total_offsets;
  logic [ENTRIES-1:0][26:0] total_products;

  logic [1:0] slot_valid;
  logic [1:0][4:0] slot_count;
  logic [1:0][AXES-1:0][15:0] slot_offsets;
  logic [1:0][ENTRIES-1:0][26:0] slot_products;
  logic [1:0][3:0] slot_seq;
  logic [1:0] group;
  logic last_group;
  logic slot_release;

  logic [4:0] count_operand;
  logic [1:0][26:0] product_operand;
  logic [1:0][15:0] first_operand;
  logic [1:0][15:0] second_operand;

  logic product_valid;
  logic [1:0] product_group;
  logic [1:0][31:0] count_product;
  logic [1:0][31:0] sum_product;
  logic [3:0] product_seq;
  logic product_degenerate;

  logic [1:0][31:0] difference;
  logic [1:0][31:0] negated_difference;

  logic entry_ready;
  logic [ENTRIES-1:0][30:0] magnitude;
  logic [ENTRIES-1:0] negative;
  logic [3:0] entry_seq;
  logic entry_degenerate;

  logic [30:0] magnitude_union;
  logic [3:0] base_shift;
  logic [ENTRIES-1:0][16:0] shift_result;

  logic shift_ready;
  logic [ENTRIES-1:0][16:0] shifted;
  logic [ENTRIES-1:0] shifted_negative;
  logic [3:0] shifted_seq;
  logic shifted_degenerate;

  logic [ENTRIES-1:0] fits_base;
  logic [ENTRIES-1:0] fits_next;
  logic [ENTRIES-1:0][16:0] rounding_input;
  logic [ENTRIES-1:0][16:0] rounded_up;
  logic [ENTRIES-1:0][17:0] rounded_down;

  // Add lane totals
  always_comb begin
    total_count = '0;
    total_offsets = '0;
    total_products = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      total_count = total_count + lane_count[lane];
      for (int axis = 0; axis < AXES; axis++) begin
        total_offsets[axis] = total_offsets[axis] + lane_offsets[lane][axis];
      end
      for (int index = 0; index < ENTRIES; index++) begin
        total_products[index] = total_products[index] + lane_products[lane][index];
      end
    end
  end

  // Hold two queries at the input
  // A query of one lane can close one cycle after the previous one, while the
  // shared multipliers still work on the older query for two more cycles.
  assign last_group = (group == 2'd2);
  assign slot_release = slot_valid[0] & last_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 2'b00;
      group <= 2'd0;
    end else begin
      if (slot_release) begin
        slot_valid[0] <= slot_valid[1] | lane_valid;
        slot_valid[1] <= slot_valid[1] & lane_valid;
      end else if (lane_valid) begin
        slot_valid[0] <= 1'b1;
        slot_valid[1] <= slot_valid[0];
      end
      if (slot_valid[0]) begin
        group <= last_group ? 2'd0 : group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (slot_release && slot_valid[1]) begin
      slot_count[0] <= slot_count[1];
      slot_offsets[0] <= slot_offsets[1];
      slot_products[0] <= slot_products[1];
      slot_seq[0] <= slot_seq[1];
    end else if (lane_valid && (slot_release || !slot_valid[0])) begin
      slot_count[0] <= total_count;
      slot_offsets[0] <= total_offsets;
      slot_products[0] <= total_products;
      slot_seq[0] <= lane_seq;
    end
    if (lane_valid && (slot_release ? slot_valid[1] : slot_valid[0])) begin
      slot_count[1] <= total_count;
      slot_offsets[1] <= total_offsets;
      slot_products[1] <= total_products;
      slot_seq[1] <= lane_seq;
    end
  end

  // Check input overrun
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!lane_valid || !slot_valid[1] || slot_release);
    end
  end

  // Select operands by group
  // Groups 0, 1 and 2 form the entry pairs (xx, yy), (zz, xy) and (xz, yz).
  assign count_operand = slot_count[0];

  always_comb begin
    case (group)
      2'd0: begin
        product_operand[0] = slot_products[0][0];
        product_operand[1] = slot_products[0][1];
        first_operand[0] = slot_offsets[0][0];
        second_operand[0] = slot_offsets[0][0];
        first_operand[1] = slot_offsets[0][1];
        second_operand[1] = slot_offsets[0][1];
      end
      2'd1: begin
        product_operand[0] = slot_products[0][2];
        product_operand[1] = slot_products[0][3];
        first_operand[0] = slot_offsets[0][2];
        second_operand[0] = slot_offsets[0][2];
        first_operand[1] = slot_offsets[0][0];
        second_operand[1] = slot_offsets[0][1];
      end
      default: begin
        product_operand[0] = slot_products[0][4];
        product_operand[1] = slot_products[0][5];
        first_operand[0] = slot_offsets[0][0];
        second_operand[0] = slot_offsets[0][2];
        first_operand[1] = slot_offsets[0][1];
        second_operand[1] = slot_offsets[0][2];
      end
    endcase
  end

  // Multiply two entries a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= slot_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid[0]) begin
      for (int pair = 0; pair < 2; pair++) begin
        count_product[pair] <= $signed({1'b0, count_operand}) * $signed(product_operand[pair]);
        sum_product[pair] <= $signed(first_operand[pair]) * $signed(second_operand[pair]);
      end
      product_group <= group;
    end
    if (slot_release) begin
      product_seq <= slot_seq[0];
      product_degenerate <= (slot_count[0] < 5'd3);
    end
  end

  // Subtract and split sign
  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      difference[pair] = count_product[pair] - sum_product[pair];
      negated_difference[pair] = sum_product[pair] - count_product[pair];
    end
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
        magnitude[2*product_group+pair] <= difference[pair][31] ? negated_difference[pair][30:0] : difference[pair][30:0];
        negative[2*product_group+pair] <= difference[pair][31];
      end
    end
    if (product_valid && product_group == 2'd2) begin
      entry_seq <= product_seq;
      entry_degenerate <= product_degenerate;
    end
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

  always_ff @(posedge clk) begin
    if (entry_ready) begin
      shifted <= shift_result;
      shifted_negative <= negative;
      shifted_seq <= entry_seq;
      shifted_degenerate <= entry_degenerate;
    end
  end

  // Choose the smallest shift that fits
  // shifted holds twice the magnitude over 2^base_shift. A magnitude rounds
  // into range when that value is at most 65534, or 65536 for a negative entry.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      fits_base[index] = shifted_negative[index] ? (shifted[index] <= 17'd65536) : (shifted[index] <= 17'd65534);
      fits_next[index] = shifted_negative[index] ? ((shifted[index] >> 1) <= 17'd65536) : ((shifted[index] >> 1) <= 17'd65534);
    end
  end

  // Round half away from zero
  // A negative entry is formed as the inverse of (magnitude - 1), which needs
  // one decrement instead of an increment and a negation.
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      if (&fits_base) begin
        rounding_input[index] = shifted[index];
      end else if (&fits_next) begin
        rounding_input[index] = shifted[index] >> 1;
      end else begin
        rounding_input[index] = shifted[index] >> 2;
      end
      rounded_up[index] = rounding_input[index] + 17'd1;
      rounded_down[index] = {1'b0, rounding_input[index]} - 18'd1;
      if (shifted_negative[index]) begin
        result_matrix[16*index +: 16] = ~rounded_down[index][16:1];
      end else begin
        result_matrix[16*index +: 16] = rounded_up[index][16:1];
      end
    end
  end

  assign result_valid = shift_ready;
  assign result_seq = shifted_seq;
  assign result_degenerate = shifted_degenerate;

endmodule
