// Signed partial products

// Keep the products apart, so that synthesis cannot fold the operand bits into
// the adder cells behind them and every operand bit drives a known number of gates.
(* keep_hierarchy *)
module sne_partial_products #(
    parameter int BITS   = 12,
    parameter bit SQUARE = 1'b0,
    parameter int COUNT  = SQUARE ? BITS * (BITS - 1) / 2 : BITS * BITS
) (
    input  logic [BITS-1:0]  multiplicand,
    input  logic [BITS-1:0]  multiplier,
    output logic [COUNT-1:0] products
);

  // Form the Baugh-Wooley products
  // A product of one sign bit and one other bit is inverted. A product has the
  // index row * BITS + column, and a square forms only the pairs above its
  // diagonal, at index column * (column - 1) / 2 + row.
  always_comb begin
    for (int row = 0; row < BITS; row++) begin
      for (int column = 0; column < BITS; column++) begin
        if (!SQUARE) begin
          products[row * BITS + column] = (multiplicand[column] & multiplier[row]) ^ ((row == BITS - 1) != (column == BITS - 1));
        end else if (column > row) begin
          products[column * (column - 1) / 2 + row] = (multiplicand[column] & multiplier[row]) ^ (column == BITS - 1);
        end
      end
    end
  end

endmodule
