// Single rotator step

// Keep the step as its own block
// Synthesis maps a flat network against its slowest path and relaxes every other adder to
// that depth, so each step is kept apart and mapped against its own carry chain.
(* keep_hierarchy *)
module sne_rotator_step #(
    parameter int SHIFT = 0
) (
    input  logic [23:0] u,
    input  logic [23:0] w,
    input  logic [1:0]  negative_u,
    input  logic [1:0]  negative_w,
    output logic [23:0] u_next,
    output logic [23:0] w_next
);

  localparam int WIDE = 24 - SHIFT;
  localparam logic [23:0] OFFSET = 24'(-(2 ** 23) - 2 ** (WIDE - 1));

  logic [23:0] u_biased;
  logic [23:0] w_biased;
  logic [23:0] u_cross;
  logic [23:0] w_cross;

  // Offset both inputs by 2^23
  // The shifted terms are then unsigned and their sign extensions fold into OFFSET.
  assign u_biased = {~u[23], u[22:0]};
  assign w_biased = {~w[23], w[22:0]};

  // Negate the cross terms by direction
  for (genvar bit_index = 0; bit_index < 24; bit_index++) begin : g_cross
    localparam int COPY = bit_index < 12 ? 0 : 1;
    if (bit_index < WIDE) begin : g_used
      assign u_cross[bit_index] = w_biased[bit_index + SHIFT] ^ negative_u[COPY];
      assign w_cross[bit_index] = u_biased[bit_index + SHIFT] ^ ~negative_w[COPY];
    end else begin : g_unused
      assign u_cross[bit_index] = 1'b0;
      assign w_cross[bit_index] = 1'b0;
    end
  end

  // Add the cross terms
  assign u_next = u_biased + u_cross + {23'b0, negative_u[1]} + OFFSET;
  assign w_next = w_biased + w_cross + {23'b0, ~negative_w[1]} + OFFSET;

endmodule
