// Doubled vectoring step

// Keep the step as its own block
// Synthesis maps a flat network against its slowest path and relaxes every other adder to
// that depth, so each step is kept apart and mapped against its own carry chain.
(* keep_hierarchy *)
module sne_vector_step #(
    parameter int SHIFT = 1
) (
    input  logic [24:0] x,
    input  logic [24:0] y,
    input  logic [1:0]  negative_x,
    input  logic [1:0]  negative_y,
    output logic [24:0] x_next,
    output logic [24:0] y_next
);

  localparam int NARROW = 25 - 2 * SHIFT;
  localparam int WIDE = 26 - SHIFT;
  localparam logic [24:0] NARROW_MASK = 25'(2 ** NARROW - 1);
  localparam logic [24:0] OFFSET = 25'(1 - 2 ** 24 - 2 ** (NARROW - 1) - 2 ** (WIDE - 1));

  logic [24:0] x_biased;
  logic [24:0] y_biased;
  logic [24:0] x_scaled;
  logic [24:0] y_scaled;
  logic [24:0] x_cross;
  logic [24:0] y_cross;

  // Offset both inputs by 2^24
  // The shifted terms are then unsigned and their sign extensions fold into OFFSET, so the
  // sign bits of x and y drive a few gates instead of every upper adder bit.
  assign x_biased = {~x[24], x[23:0]};
  assign y_biased = {~y[24], y[23:0]};

  // Subtract the 2^-2i terms
  assign x_scaled = (x_biased >> (2 * SHIFT)) ^ NARROW_MASK;
  assign y_scaled = (y_biased >> (2 * SHIFT)) ^ NARROW_MASK;

  // Negate the cross terms by direction
  for (genvar bit_index = 0; bit_index < 25; bit_index++) begin : g_cross
    localparam int COPY = bit_index < 12 ? 0 : 1;
    if (bit_index < WIDE) begin : g_used
      assign x_cross[bit_index] = y_biased[bit_index + SHIFT - 1] ^ negative_x[COPY];
      assign y_cross[bit_index] = x_biased[bit_index + SHIFT - 1] ^ ~negative_y[COPY];
    end else begin : g_unused
      assign x_cross[bit_index] = 1'b0;
      assign y_cross[bit_index] = 1'b0;
    end
  end

  // Add three terms
  assign x_next = x_biased + x_scaled + x_cross + {24'b0, negative_x[1]} + OFFSET;
  assign y_next = y_biased + y_scaled + y_cross + {24'b0, ~negative_y[1]} + OFFSET;

endmodule
