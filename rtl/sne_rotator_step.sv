// Double rotator step

// Keep the step as its own block
// Synthesis maps a flat network against its slowest path and relaxes every other adder to
// that depth, so each step is kept apart and mapped against its own carry chain.
(* keep_hierarchy *)
module sne_rotator_step #(
    parameter int SHIFT = 0
) (
    input  logic [23:0]      u,
    input  logic [23:0]      w,
    input  logic [3:0][2:0]  turn,
    output logic [23:0]      u_next_inverted,
    output logic [23:0]      w_next_inverted
);

  localparam int SECOND = SHIFT + 1;
  localparam int FAR = 2 * SHIFT + 1;

  // Add two words with a Brent-Kung carry tree
  // The double step has time to spare, so the sparse tree is used for its smaller size.
  function automatic logic [23:0] prefix_sum(input logic [23:0] a, input logic [23:0] b, input logic carry_in);
    logic [23:0] generate_bits;
    logic [23:0] propagate_bits;
    logic [23:0] half_sum;
    generate_bits = a & b;
    propagate_bits = a ^ b;
    half_sum = propagate_bits;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 24; distance = distance * 2) begin
      for (int position = 2 * distance - 1; position < 24; position = position + 2 * distance) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - distance];
      end
    end
    for (int distance = 8; distance >= 1; distance = distance / 2) begin
      for (int position = 3 * distance - 1; position < 24; position = position + 2 * distance) begin
        generate_bits[position] = generate_bits[position] | (propagate_bits[position] & generate_bits[position - distance]);
        propagate_bits[position] = propagate_bits[position] & propagate_bits[position - distance];
      end
    end
    return half_sum ^ {generate_bits[22:0], carry_in};
  endfunction

  // Add four words and three bits of weight one
  function automatic logic [23:0] four_sum(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                                           input logic [23:0] d, input logic [2:0] ones);
    logic [23:0] save;
    logic [23:0] carry;
    logic [23:0] final_save;
    logic [23:0] final_carry;
    save = a ^ b ^ c;
    carry = {(a[22:0] & b[22:0]) | (a[22:0] & c[22:0]) | (b[22:0] & c[22:0]), ones[0]};
    final_save = save ^ carry ^ d;
    final_carry = {(save[22:0] & carry[22:0]) | (save[22:0] & d[22:0]) | (carry[22:0] & d[22:0]), ones[1]};
    return prefix_sum(final_save, final_carry, ones[2]);
  endfunction

  // Find the carry out of the low bits of a + b + carry_in
  function automatic logic low_carry(input logic [SECOND-1:0] a, input logic [SECOND-1:0] b, input logic carry_in);
    logic [SECOND:0] total;
    total = {1'b0, a} + {1'b0, b} + {{SECOND{1'b0}}, carry_in};
    return total[SECOND];
  endfunction

  // Pick the direction copies
  // Each copy holds {first ^ second, second, first}, and is set for a negative direction.
  // Copies 0 and 1 serve the low and high half of u, copies 2 and 3 those of w.
  logic [23:0] first_u;
  logic [23:0] second_u;
  logic [23:0] both_u;
  logic [23:0] first_w;
  logic [23:0] second_w;
  logic [23:0] both_w;

  assign first_u = {{12{turn[1][0]}}, {12{turn[0][0]}}};
  assign second_u = {{12{turn[1][1]}}, {12{turn[0][1]}}};
  assign both_u = {{12{turn[1][2]}}, {12{turn[0][2]}}};
  assign first_w = {{12{turn[3][0]}}, {12{turn[2][0]}}};
  assign second_w = {{12{turn[3][1]}}, {12{turn[2][1]}}};
  assign both_w = {{12{turn[3][2]}}, {12{turn[2][2]}}};

  // Shift both inputs
  logic [23:0] u_near;
  logic [23:0] w_near;
  logic [23:0] u_second;
  logic [23:0] w_second;
  logic [23:0] u_far;
  logic [23:0] w_far;

  assign u_near = $signed(u) >>> SHIFT;
  assign w_near = $signed(w) >>> SHIFT;
  assign u_second = $signed(u) >>> SECOND;
  assign w_second = $signed(w) >>> SECOND;
  assign u_far = $signed(u) >>> FAR;
  assign w_far = $signed(w) >>> FAR;

  // Find the carries out of the first step's low bits
  // The second step shifts the first step's result, and the floor of a shifted sum is the sum of
  // the shifted terms plus the carry out of the bits shifted away, so both steps fold into one add.
  // The carries take the high-half copies, whose other loads share the sign extension, to keep
  // every copy within 24 loads.
  logic u_carry;
  logic w_carry;

  assign u_carry = low_carry(u[SECOND-1:0], w_near[SECOND-1:0] ^ {SECOND{turn[3][0]}}, turn[2][0]);
  assign w_carry = low_carry(w[SECOND-1:0], u_near[SECOND-1:0] ^ ~{SECOND{turn[1][0]}}, ~turn[0][0]);

  // Sum both steps, inverted
  // A negated term is its complement plus one, and the negated carry of the second step is
  // its complement plus one more, so each sum takes three single bits. The sums leave
  // inverted for the engine's registers, which hold the complement.
  assign u_next_inverted = ~four_sum(u, w_near ^ first_u, w_second ^ second_u, u_far ^ ~both_u,
                                     {w_carry ^ turn[1][1], turn[0][1], turn[0][0]});
  assign w_next_inverted = ~four_sum(w, u_near ^ ~first_w, u_second ^ ~second_w, w_far ^ ~both_w,
                                     {u_carry ^ ~turn[3][1], ~turn[2][1], ~turn[2][0]});

endmodule
