// Covariance lane
module sne_cov_lane (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            beat_valid,
  input  logic [47:0]     beat_point,
  input  logic [47:0]     beat_query,
  input  logic            beat_close,
  input  logic [3:0]      beat_seq,
  output logic            sum_valid,
  output logic [3:0]      sum_seq,
  output logic [4:0]      sum_count,
  output logic [2:0][15:0] sum_offsets,
  output logic [5:0][26:0] sum_products
);

  localparam int AXES = 3;
  localparam int PRODUCTS = 6;
  localparam logic [PRODUCTS-1:0][1:0] FIRST_AXIS = {2'd1, 2'd0, 2'd0, 2'd2, 2'd1, 2'd0};
  localparam logic [PRODUCTS-1:0][1:0] SECOND_AXIS = {2'd2, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0};

  logic gated_clk;
  logic lane_busy;

  logic [AXES-1:0][16:0] offset;
  logic [AXES-1:0] in_range;
  logic keep;

  logic [AXES-1:0][11:0] offset_a;
  logic valid_a;
  logic close_a;
  logic [3:0] seq_a;

  logic [AXES-1:0][11:0] offset_b;
  logic [PRODUCTS-1:0][17:0] product_low_b;
  logic [PRODUCTS-1:0][17:0] product_high_b;
  logic valid_b;
  logic close_b;
  logic [3:0] seq_b;

  logic clear;
  logic [4:0] count;
  logic [AXES-1:0][15:0] offset_sum;
  logic [PRODUCTS-1:0][26:0] product_sum;

  // Gate the datapath clock
  assign lane_busy = beat_valid | beat_close | valid_a | close_a | valid_b | close_b | clear;

  sne_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (lane_busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Form offsets and range check
  always_comb begin
    for (int axis = 0; axis < AXES; axis++) begin
      offset[axis] = $signed({beat_point[16*axis+15], beat_point[16*axis +: 16]})
                   - $signed({beat_query[16*axis+15], beat_query[16*axis +: 16]});
      in_range[axis] = ($signed(offset[axis]) >= -17'sd2047) && ($signed(offset[axis]) <= 17'sd2047);
    end
  end

  assign keep = &in_range;

  // Stage A registers
  always_ff @(posedge gated_clk) begin
    for (int axis = 0; axis < AXES; axis++) begin
      offset_a[axis] <= offset[axis][11:0];
    end
    seq_a <= beat_seq;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
      close_a <= 1'b0;
    end else begin
      valid_a <= beat_valid & keep;
      close_a <= beat_close;
    end
  end

  // Stage B partial products
  // Each product is kept as two 12 x 6 halves, and the accumulator adds both.
  // A full 12 x 12 multiplier and its carry chain do not fit one cycle at SS.
  always_ff @(posedge gated_clk) begin
    for (int index = 0; index < PRODUCTS; index++) begin
      product_low_b[index] <= $signed(offset_a[FIRST_AXIS[index]])
                            * $signed({1'b0, offset_a[SECOND_AXIS[index]][5:0]});
      product_high_b[index] <= $signed(offset_a[FIRST_AXIS[index]])
                             * $signed(offset_a[SECOND_AXIS[index]][11:6]);
    end
    offset_b <= offset_a;
    seq_b <= seq_a;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_b <= 1'b0;
      close_b <= 1'b0;
    end else begin
      valid_b <= valid_a;
      close_b <= close_a;
    end
  end

  // Stage C accumulators
  // The sums of a closed query stay readable for exactly one cycle (sum_valid).
  // The next edge starts the following query from zero, so its first beat can
  // already be in stage B.
  always_ff @(posedge gated_clk) begin
    count <= (clear ? 5'd0 : count) + {4'd0, valid_b};
    for (int axis = 0; axis < AXES; axis++) begin
      offset_sum[axis] <= (clear ? 16'd0 : offset_sum[axis])
                        + (valid_b ? {{4{offset_b[axis][11]}}, offset_b[axis]} : 16'd0);
    end
    for (int index = 0; index < PRODUCTS; index++) begin
      product_sum[index] <= (clear ? 27'd0 : product_sum[index])
                          + (valid_b ? {{9{product_low_b[index][17]}}, product_low_b[index]} : 27'd0)
                          + (valid_b ? {{3{product_high_b[index][17]}}, product_high_b[index], 6'd0} : 27'd0);
    end
    sum_seq <= seq_b;
  end

  // Mark closed query
  // clear resets to 1 so that the first edge after reset zeroes the accumulators.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear <= 1'b1;
      sum_valid <= 1'b0;
    end else begin
      clear <= close_b;
      sum_valid <= close_b;
    end
  end

  // Drive sums
  assign sum_count = count;

  assign sum_offsets = offset_sum;
  assign sum_products = product_sum;

endmodule
