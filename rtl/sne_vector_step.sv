// Doubled vectoring steps

// Keep the steps as their own block
// Synthesis maps a flat network against its slowest path and relaxes every other adder to
// that depth, so each stage is kept apart and mapped against its own carry chains.
(* keep_hierarchy *)
module sne_vector_step #(
    parameter int SHIFT = 1,
    parameter bit PAIRED = 1
) (
    input  logic [24:0] x,
    input  logic [24:0] y,
    input  logic [3:0]  x_top,
    input  logic [1:0]  negative_x,
    input  logic [1:0]  negative_y,
    output logic        middle_negative,
    output logic [24:0] x_next_inverted,
    output logic [24:0] y_next_inverted
);

  // Add two words with a Kogge-Stone carry tree
  function automatic logic [24:0] prefix_sum(input logic [24:0] a, input logic [24:0] b, input logic carry_in);
    logic [24:0] generate_bits;
    logic [24:0] propagate_bits;
    logic [24:0] half_sum;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    half_sum = propagate_bits;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 25; distance = distance * 2) begin
      for (int position = 24; position >= distance; position--) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - distance];
      end
    end
    return half_sum ^ {generate_bits[23:0], carry_in};
  endfunction

  // Add three words and two bits of weight one
  function automatic logic [24:0] three_sum(input logic [24:0] a, input logic [24:0] b, input logic [24:0] c,
                                            input logic [1:0] ones);
    logic [24:0] save;
    logic [24:0] carry;
    save = a ^ b ^ c;
    carry = {(a[23:0] & b[23:0]) | (a[23:0] & c[23:0]) | (b[23:0] & c[23:0]), ones[0]};
    return prefix_sum(save, carry, ones[1]);
  endfunction

  // Shift right with the sign bits taken from a fill word
  function automatic logic [24:0] shift_down(input logic [24:0] value, input logic [24:0] fill, input int distance);
    logic [24:0] kept;
    kept = 25'h0FFFFFF >> distance;
    return ((value >> distance) & kept) | (fill & ~kept);
  endfunction

  // Spread the direction copies over the bits
  // Both direction inputs are copies of the sign of y, so they also fill the sign bits
  // of the shifted y. In x_middle the cross term's sign bits then cancel against the
  // direction, and only its low 25 - SHIFT bits share out the copies.
  localparam int CROSS = 25 - SHIFT;

  logic [24:0] first_x;
  logic [24:0] first_y;

  for (genvar position = 0; position < 25; position++) begin : g_direction
    localparam int COPY_X = position < CROSS ? (2 * position + 1) / CROSS : 1;
    localparam int COPY_Y = (2 * position + 1) / 25;

    assign first_x[position] = negative_x[COPY_X];
    assign first_y[position] = negative_y[COPY_Y];
  end

  // Fill the sign bits of the shifted terms
  // x_top holds four copies of the top bit of x, which take the sign bits in turn so that
  // no single flop drives all of them. Bit 24 keeps the input's own top bit, which
  // cancels against the unshifted term in the same sum.
  logic [24:0] x_fill;
  logic [24:0] y_fill;

  assign x_fill = {x[24], {6{x_top}}};
  assign y_fill = {y[24], first_y[23:0]};

  // Take the first step in the known direction
  // A subtracted term is its complement plus one.
  logic [24:0] x_middle;
  logic [24:0] y_middle;

  assign x_middle = three_sum(x, ~shift_down(x, x_fill, 2 * SHIFT), shift_down(y, first_x, SHIFT - 1) ^ first_x,
                              {1'b1, negative_x[0]});
  assign y_middle = three_sum(y, ~shift_down(y, y_fill, 2 * SHIFT), shift_down(x, x_fill, SHIFT - 1) ^ ~first_y,
                              {1'b1, ~negative_y[0]});
  assign middle_negative = y_middle[24];

  if (PAIRED) begin : g_second
    localparam int NEXT = SHIFT + 1;

    // Take the second step both ways
    // The sign of y_middle settles with the last bits of its sum. Both directions are summed
    // meanwhile, and the sign only drives the final select.
    logic [24:0] x_scaled;
    logic [24:0] y_scaled;
    logic [24:0] x_cross;
    logic [24:0] y_cross;
    logic [24:0] x_up;
    logic [24:0] x_down;
    logic [24:0] y_up;
    logic [24:0] y_down;

    assign x_scaled = ~25'($signed(x_middle) >>> (2 * NEXT));
    assign y_scaled = ~25'($signed(y_middle) >>> (2 * NEXT));
    assign x_cross = 25'($signed(y_middle) >>> (NEXT - 1));
    assign y_cross = 25'($signed(x_middle) >>> (NEXT - 1));
    assign x_up = three_sum(x_middle, x_scaled, x_cross, 2'b01);
    assign x_down = three_sum(x_middle, x_scaled, ~x_cross, 2'b11);
    assign y_up = three_sum(y_middle, y_scaled, ~y_cross, 2'b11);
    assign y_down = three_sum(y_middle, y_scaled, y_cross, 2'b01);

    // Select by the sign of y_middle
    // The results leave inverted for the engine's registers, which hold the complement.
    assign x_next_inverted = ~(middle_negative ? x_down : x_up);
    assign y_next_inverted = ~(middle_negative ? y_down : y_up);
  end else begin : g_single
    assign x_next_inverted = ~x_middle;
    assign y_next_inverted = ~y_middle;
  end

endmodule
