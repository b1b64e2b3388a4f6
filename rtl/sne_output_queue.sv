// Normal output queue
module sne_output_queue #(
  parameter int QDEPTH = 16
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,
  input  logic        sel_valid,
  input  logic [60:0] sel_normal,
  input  logic        nrm_ready,
  output logic        nrm_valid,
  output logic [63:0] nrm_data,
  output logic        credit_return,
  output logic        normal_sent,
  output logic        late_event
);

  localparam int ENTRIES = QDEPTH - 1;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int COUNT_WIDTH = $clog2(ENTRIES + 1);
  localparam logic [INDEX_WIDTH-1:0] LAST_INDEX = INDEX_WIDTH'(ENTRIES - 1);

  logic [60:0] entry_normal [ENTRIES];
  logic [INDEX_WIDTH-1:0] head;
  logic [INDEX_WIDTH-1:0] tail;
  logic [COUNT_WIDTH-1:0] count;
  logic [60:0] port_normal;
  logic [ENTRIES-1:0] head_row;
  logic [60:0] head_normal;

  logic transfer;
  logic port_free;
  logic queue_empty;
  logic load_direct;
  logic push;
  logic pop;

  // Decide the moves at this edge
  assign transfer = nrm_valid & nrm_ready;
  assign port_free = ~nrm_valid | nrm_ready;
  assign queue_empty = (count == '0);
  assign load_direct = sel_valid & port_free & queue_empty;
  assign pop = port_free & ~queue_empty;
  assign push = sel_valid & ~load_direct;

  // Report events
  assign normal_sent = transfer;
  assign credit_return = transfer;
  assign late_event = push;

  // Drive port valid
  // The pin clears it from the first reset edge, and the registered reset
  // keeps it low until the logic behind it leaves reset.
  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      nrm_valid <= 1'b0;
    end else if (load_direct || pop) begin
      nrm_valid <= 1'b1;
    end else if (transfer) begin
      nrm_valid <= 1'b0;
    end
  end

  // Read the head entry
  // The head index is decoded into row selects that every bit of the read
  // shares, so the pointer register drives only the decoder.
  always_comb begin
    for (int row = 0; row < ENTRIES; row++)
      head_row[row] = (head == INDEX_WIDTH'(row));
  end

  always_comb begin
    head_normal = '0;
    for (int row = 0; row < ENTRIES; row++)
      head_normal = head_normal | (head_row[row] ? entry_normal[row] : 61'd0);
  end

  // Load port data
  always_ff @(posedge clk) begin
    if (pop) begin
      port_normal <= head_normal;
    end else if (load_direct) begin
      port_normal <= sel_normal;
    end
  end

  assign nrm_data = {3'b000, port_normal};

  // Store waiting normals
  always_ff @(posedge clk) begin
    if (push) begin
      entry_normal[tail] <= sel_normal;
    end
  end

  // Advance pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= (tail == LAST_INDEX) ? '0 : tail + 1'b1;
      end
      if (pop) begin
        head <= (head == LAST_INDEX) ? '0 : head + 1'b1;
      end
      if (push && !pop) begin
        count <= count + 1'b1;
      end else if (pop && !push) begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
