// Operand gate

// Keep the gates apart, so that synthesis cannot copy an enable into the adder
// cells behind them.
(* keep_hierarchy *)
module sne_operand_gate #(
    parameter int WIDTH = 1
) (
    input  logic [WIDTH-1:0] enable,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

  assign q = d & enable;

endmodule
