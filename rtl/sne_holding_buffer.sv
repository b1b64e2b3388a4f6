// Engine entry holding buffer
module sne_holding_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        result_valid,
  input  logic [95:0] result_matrix,
  input  logic [3:0]  result_seq,
  input  logic        result_degenerate,
  input  logic        engine_entry,
  output logic        entry_valid,
  output logic [95:0] entry_matrix,
  output logic [3:0]  entry_seq,
  output logic        entry_degenerate
);

  logic head_valid;
  logic tail_valid;
  logic [95:0] head_matrix;
  logic [3:0] head_seq;
  logic head_degenerate;
  logic [95:0] tail_matrix;
  logic [3:0] tail_seq;
  logic tail_degenerate;
  logic load_head_from_tail;
  logic load_head_from_result;
  logic load_tail;

  // Steer the write
  // The head always holds the oldest matrix, so the engine reads a register
  // and never a multiplexer.
  assign load_head_from_tail = engine_entry & tail_valid;
  assign load_head_from_result = result_valid & (engine_entry ? !tail_valid : !head_valid);
  assign load_tail = result_valid & (engine_entry ? tail_valid : head_valid);

  // Track waiting matrices
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= load_head_from_tail | load_head_from_result | (head_valid & !engine_entry);
      tail_valid <= load_tail | (tail_valid & !engine_entry);
    end
  end

  // Load entries
  always_ff @(posedge clk) begin
    if (load_head_from_tail) begin
      head_matrix <= tail_matrix;
      head_seq <= tail_seq;
      head_degenerate <= tail_degenerate;
    end else if (load_head_from_result) begin
      head_matrix <= result_matrix;
      head_seq <= result_seq;
      head_degenerate <= result_degenerate;
    end
    if (load_tail) begin
      tail_matrix <= result_matrix;
      tail_seq <= result_seq;
      tail_degenerate <= result_degenerate;
    end
  end

  // Drive the engine entry
  assign entry_valid = engine_entry & head_valid;
  assign entry_matrix = head_matrix;
  assign entry_seq = head_seq;
  assign entry_degenerate = head_degenerate;

  // Check occupancy
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!engine_entry || head_valid);
      assert (!result_valid || !tail_valid || engine_entry);
    end
  end

endmodule
