// Point banks and read crossbar

module sne_point_banks #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Read requests from the gather scheduler
  input  logic [LANES-1:0]       read_valid,
  input  logic [LANES-1:0][10:0] read_slot,
  input  logic                   read_close,
  input  logic [3:0]             read_seq,

  // Head write from the write buffer
  input  logic                   retire_valid,
  input  logic [10:0]            retire_slot,
  input  logic [47:0]            retire_point,

  // Forwarding lookup
  output logic [LANES-1:0]       lookup_valid,
  output logic [LANES-1:0][10:0] lookup_slot,
  output logic [3:0]             lookup_seq,
  input  logic [LANES-1:0]       forward_hit,
  input  logic [LANES-1:0][47:0] forward_point,

  // Query point of each new query
  input  logic                   query_load,
  input  logic [47:0]            query_point,
  input  logic [3:0]             query_seq,

  // Beat stream
  output logic [LANES-1:0]       beat_valid,
  output logic [LANES-1:0][47:0] beat_point,
  output logic [47:0]            beat_query,
  output logic                   beat_close,
  output logic [3:0]             beat_seq
);

  logic [7:0][63:0]        bank_rdata;
  logic                    lookup_close;
  logic [LANES-1:0]        array_valid;
  logic [LANES-1:0][2:0]   array_bank;
  logic [LANES-1:0]        array_hit;
  logic [LANES-1:0][47:0]  array_point;
  logic                    array_close;
  logic [3:0]              array_seq;
  logic [1:0][47:0]        point_store;

  // Bank registers beside each macro
  // The read requests cross the floorplan in a full cycle, so the address and
  // control are registered at the bank and the macro samples them one edge later.
  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       read_here;
    logic [7:0] read_word;
    logic       write_here;
    logic       bank_ce;
    logic       bank_we;
    logic [7:0] bank_addr;
    logic [47:0] bank_wdata;

    always_comb begin
      logic [10:0] request;
      read_here = 1'b0;
      read_word = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        request = read_slot[lane];
        if (read_valid[lane] && request[2:0] == 3'(b)) begin
          read_here = 1'b1;
          read_word = read_word | request[10:3];
        end
      end
    end

    assign write_here = retire_valid && retire_slot[2:0] == 3'(b);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce <= 1'b0;
        bank_we <= 1'b0;
      end else begin
        bank_ce <= read_here | write_here;
        bank_we <= write_here;
      end
    end

    always_ff @(posedge clk) begin
      bank_addr <= read_here ? read_word : retire_slot[10:3];
      if (write_here)
        bank_wdata <= retire_point;
    end

    sne_sram_256x64 u_sram (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (bank_ce),
      .we          (bank_we),
      .addr        (bank_addr),
      .wdata       ({16'h0000, bank_wdata}),
      .rdata       (bank_rdata[b])
    );
  end

  // Lookup stage, in step with the bank registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= '0;
      lookup_close <= 1'b0;
    end else begin
      lookup_valid <= read_valid;
      lookup_close <= read_close;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= read_slot;
    lookup_seq  <= read_seq;
  end

  // Array stage, while the macros read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      array_valid <= '0;
      array_close <= 1'b0;
    end else begin
      array_valid <= lookup_valid;
      array_close <= lookup_close;
    end
  end

  always_ff @(posedge clk) begin
    array_seq   <= lookup_seq;
    array_hit   <= forward_hit;
    array_point <= forward_point;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_array_bank
    always_ff @(posedge clk)
      array_bank[lane] <= lookup_slot[lane][2:0];
  end

  // Keep the query point of the last two queries
  always_ff @(posedge clk) begin
    if (query_load)
      point_store[query_seq[0]] <= query_point;
  end

  // Crossbar and beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
      beat_close <= 1'b0;
    end else begin
      beat_valid <= array_valid;
      beat_close <= array_close;
    end
  end

  always_ff @(posedge clk) begin
    beat_seq   <= array_seq;
    beat_query <= point_store[array_seq[0]];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_crossbar
    logic [63:0] bank_word;

    assign bank_word = bank_rdata[array_bank[lane]];

    always_ff @(posedge clk)
      beat_point[lane] <= array_hit[lane] ? array_point[lane] : bank_word[47:0];
  end

endmodule
