// Fanout register copies

(* keep_hierarchy *)
module sne_fanout_copies #(
    parameter int WIDTH  = 1,
    parameter int COPIES = 2
) (
    input  logic                          clk,
    input  logic [COPIES-1:0][WIDTH-1:0]  d,
    output logic [COPIES-1:0][WIDTH-1:0]  q
);

  // Keep every copy
  // Each copy has its own input port, because synthesis merges registers whose inputs are the
  // same net, keep attribute or not. The caller ties the ports together outside this hierarchy.
  (* keep *) logic [COPIES-1:0][WIDTH-1:0] copies;

  always_ff @(posedge clk) begin
    copies <= d;
  end

  assign q = copies;

endmodule
