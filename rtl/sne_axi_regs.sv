// AXI4-Lite register slave
module sne_axi_regs #(
  parameter int LANES = 2,
  parameter int FRAME = 12,
  parameter int RING_STAGES = 11,
  parameter int LATENCY = 174
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_pin_n,

  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  output logic        intake_enable,
  output logic [47:0] origin,
  output logic        status_clear,

  input  logic [31:0] query_count,
  input  logic [31:0] normal_count,
  input  logic [31:0] late_count,
  input  logic [31:0] write_count,
  input  logic [31:0] two_frame_count,
  input  logic        status_late
);

  // Word offsets
  localparam logic [9:0] WORD_ID = 10'h000;
  localparam logic [9:0] WORD_PARAMS = 10'h001;
  localparam logic [9:0] WORD_LATENCY = 10'h002;
  localparam logic [9:0] WORD_CONTROL = 10'h003;
  localparam logic [9:0] WORD_ORIGIN_XY = 10'h004;
  localparam logic [9:0] WORD_ORIGIN_Z = 10'h005;
  localparam logic [9:0] WORD_ORIGIN_COMMIT = 10'h006;
  localparam logic [9:0] WORD_ACTIVE_XY = 10'h007;
  localparam logic [9:0] WORD_ACTIVE_Z = 10'h008;
  localparam logic [9:0] WORD_STATUS = 10'h009;
  localparam logic [9:0] WORD_QUERY_COUNT = 10'h00C;
  localparam logic [9:0] WORD_NORMAL_COUNT = 10'h00D;
  localparam logic [9:0] WORD_LATE_COUNT = 10'h00E;
  localparam logic [9:0] WORD_WRITE_COUNT = 10'h00F;
  localparam logic [9:0] WORD_TWO_FRAME_COUNT = 10'h010;

  // Read-only values
  localparam logic [31:0] ID_VALUE = 32'h534E_4531;
  localparam logic [31:0] PARAMS_VALUE = {8'd0, 8'(RING_STAGES), 8'(FRAME), 4'd0, 4'(LANES)};
  localparam logic [31:0] LATENCY_VALUE = {24'd0, 8'(LATENCY)};

  logic        aw_held;
  logic [9:0]  aw_word;
  logic        w_held;
  logic [4:0]  data_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;

  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic [9:0]  write_word;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  logic        ar_take;
  logic        read_pending;
  logic        read_pending_next;
  logic        rvalid_next;
  logic [31:0] read_value;

  logic        control_intake;
  logic [31:0] shadow_xy;
  logic [15:0] shadow_z;
  logic [47:0] active_origin;

  // Accept write address and data
  assign aw_take = axi_awvalid & axi_awready;
  assign w_take = axi_wvalid & axi_wready;

  // Perform the write once both halves are in
  // A write taken at the first reset edge is dropped here, because the
  // registers would otherwise change for one cycle before their reset.
  assign write_fire = rst_pin_n & (aw_held | aw_take) & (w_held | w_take);
  assign write_word = aw_held ? aw_word : axi_awaddr[11:2];
  always_comb begin
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      write_data[8*byte_index +: 8] = data_held[byte_index] ? w_data[8*byte_index +: 8] : axi_wdata[8*byte_index +: 8];
    end
  end

  assign write_strb = data_held[4] ? w_strb : axi_wstrb;

  // Compute next write channel state
  assign aw_held_next = (aw_held | aw_take) & ~write_fire;
  assign w_held_next = (w_held | w_take) & ~write_fire;
  assign bvalid_next = write_fire | (axi_bvalid & ~axi_bready);

  // Hold one half of a write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
    end else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
    end
  end

  // Copy w_held for the data multiplexers
  sne_fanout_copies #(
    .WIDTH  (1),
    .COPIES (5)
  ) u_held_copies (
    .clk (clk),
    .d   ({5{rst_n & w_held_next}}),
    .q   (data_held)
  );

  // Capture address and data
  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= axi_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= axi_wdata;
      w_strb <= axi_wstrb;
    end
  end

  // Drive write handshake
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_bvalid <= 1'b0;
    end else begin
      axi_awready <= ~bvalid_next & ~aw_held_next;
      axi_wready <= ~bvalid_next & ~w_held_next;
      axi_bvalid <= bvalid_next;
    end
  end

  assign axi_bresp = 2'b00;

  // Update control register
  // INTAKE_EN is set by the raw reset, at the first edge that samples
  // axi_aresetn low. The intake loads qry_ready from it at the end of a core
  // reset, which can come before the registered reset has acted.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      control_intake <= 1'b1;
    end else if (write_fire && write_word == WORD_CONTROL && write_strb[0]) begin
      control_intake <= write_data[0];
    end
  end

  assign intake_enable = control_intake;

  // Write shadow origin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shadow_xy <= '0;
      shadow_z <= '0;
    end else if (write_fire) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (write_word == WORD_ORIGIN_XY && write_strb[byte_index]) begin
          shadow_xy[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        end
      end
      for (int byte_index = 0; byte_index < 2; byte_index++) begin
        if (write_word == WORD_ORIGIN_Z && write_strb[byte_index]) begin
          shadow_z[8*byte_index +: 8] <= write_data[8*byte_index +: 8];
        end
      end
    end
  end

  // Commit origin
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_origin <= '0;
    end else if (write_fire && write_word == WORD_ORIGIN_COMMIT && write_strb[0] && write_data[0]) begin
      active_origin <= {shadow_z, shadow_xy};
    end
  end

  assign origin = active_origin;

  // Clear late status
  // The pulse lasts one cfg_clk cycle, which the core side sees at two edges.
  // It is cleared by the raw reset for the same reason as INTAKE_EN.
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      status_clear <= 1'b0;
    end else begin
      status_clear <= write_fire && write_word == WORD_STATUS && write_strb[0] && write_data[0];
    end
  end

  // Select read value
  // Counters and status_late come straight from core_clk flops. The clocks
  // are synchronous, so the path is timed and needs no synchronizer.
  always_comb begin
    case (axi_araddr[11:2])
      WORD_ID: read_value = ID_VALUE;
      WORD_PARAMS: read_value = PARAMS_VALUE;
      WORD_LATENCY: read_value = LATENCY_VALUE;
      WORD_CONTROL: read_value = {31'd0, control_intake};
      WORD_ORIGIN_XY: read_value = shadow_xy;
      WORD_ORIGIN_Z: read_value = {16'd0, shadow_z};
      WORD_ACTIVE_XY: read_value = active_origin[31:0];
      WORD_ACTIVE_Z: read_value = {16'd0, active_origin[47:32]};
      WORD_STATUS: read_value = {31'd0, status_late};
      WORD_QUERY_COUNT: read_value = query_count;
      WORD_NORMAL_COUNT: read_value = normal_count;
      WORD_LATE_COUNT: read_value = late_count;
      WORD_WRITE_COUNT: read_value = write_count;
      WORD_TWO_FRAME_COUNT: read_value = two_frame_count;
      default: read_value = '0;
    endcase
  end

  // Accept read address
  // The data register is loaded at the address edge and axi_rvalid rises one
  // edge later, so the answer holds the values from before the address edge.
  assign ar_take = axi_arvalid & axi_arready;
  assign read_pending_next = rst_pin_n & ar_take;
  assign rvalid_next = read_pending | (axi_rvalid & ~axi_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_pending_next;
    end
  end

  // Drive read handshake
  always_ff @(posedge clk) begin
    if (!rst_pin_n) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      axi_arready <= ~read_pending_next & ~rvalid_next;
      axi_rvalid <= rvalid_next;
    end
  end

  // Capture read data
  always_ff @(posedge clk) begin
    if (ar_take) begin
      axi_rdata <= read_value;
    end
  end

  assign axi_rresp = 2'b00;

endmodule
