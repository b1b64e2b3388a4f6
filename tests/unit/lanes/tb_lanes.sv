// Covariance lanes unit testbench
module tb_lanes #(
  parameter int LANES = 2
);

  logic clk = 1'b0;
  logic rst_n;
  logic scan_en;

  logic [LANES-1:0] beat_valid;
  logic [LANES-1:0][47:0] beat_point;
  logic [47:0] beat_query;
  logic beat_close;
  logic [3:0] beat_seq;
  logic engine_entry;

  logic direct_valid;
  logic [4:0] direct_count;
  logic [2:0][15:0] direct_offsets;
  logic [5:0][26:0] direct_products;
  logic [3:0] direct_seq;

  logic [LANES-1:0] sum_valid;
  logic [LANES-1:0][3:0] sum_seq;
  logic [LANES-1:0][4:0] sum_count;
  logic [LANES-1:0][2:0][15:0] sum_offsets;
  logic [LANES-1:0][5:0][26:0] sum_products;

  logic former_valid;
  logic [3:0] former_seq;
  logic [LANES-1:0][4:0] former_count;
  logic [LANES-1:0][2:0][15:0] former_offsets;
  logic [LANES-1:0][5:0][26:0] former_products;

  logic result_valid;
  logic [95:0] result_matrix;
  logic [3:0] result_seq;
  logic result_degenerate;

  logic entry_valid;
  logic [95:0] entry_matrix;
  logic [3:0] entry_seq;
  logic entry_degenerate;

  always #5 clk = ~clk;

  // Lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    sne_cov_lane u_lane (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (scan_en),
      .beat_valid   (beat_valid[lane]),
      .beat_point   (beat_point[lane]),
      .beat_query   (beat_query),
      .beat_close   (beat_close),
      .beat_seq     (beat_seq),
      .sum_valid    (sum_valid[lane]),
      .sum_seq      (sum_seq[lane]),
      .sum_count    (sum_count[lane]),
      .sum_offsets  (sum_offsets[lane]),
      .sum_products (sum_products[lane])
    );
  end

  // Select lane sums or directly driven totals
  always_comb begin
    former_valid = sum_valid[0];
    former_seq = sum_seq[0];
    former_count = sum_count;
    former_offsets = sum_offsets;
    former_products = sum_products;
    if (direct_valid) begin
      former_valid = 1'b1;
      former_seq = direct_seq;
      former_count = '0;
      former_offsets = '0;
      former_products = '0;
      former_count[0] = direct_count;
      former_offsets[0] = direct_offsets;
      former_products[0] = direct_products;
    end
  end

  sne_matrix_former #(.LANES(LANES)) u_former (
    .clk               (clk),
    .rst_n             (rst_n),
    .lane_valid        (former_valid),
    .lane_seq          (former_seq),
    .lane_count        (former_count),
    .lane_offsets      (former_offsets),
    .lane_products     (former_products),
    .result_valid      (result_valid),
    .result_matrix     (result_matrix),
    .result_seq        (result_seq),
    .result_degenerate (result_degenerate)
  );

  sne_holding_buffer u_buffer (
    .clk               (clk),
    .rst_n             (rst_n),
    .result_valid      (result_valid),
    .result_matrix     (result_matrix),
    .result_seq        (result_seq),
    .result_degenerate (result_degenerate),
    .engine_entry      (engine_entry),
    .entry_valid       (entry_valid),
    .entry_matrix      (entry_matrix),
    .entry_seq         (entry_seq),
    .entry_degenerate  (entry_degenerate)
  );

  // Track close-to-ready cycles
  int cycle;
  int close_cycle [$];
  int ready_latency_max = 0;
  int ready_latency_min = 1000;

  always @(posedge clk) begin
    if (!rst_n) begin
      close_cycle.delete();
    end else begin
      if (beat_close) begin
        close_cycle.push_back(cycle);
      end
      if (direct_valid) begin
        close_cycle.push_back(cycle - 3);
      end
      if (result_valid && close_cycle.size() > 0) begin
        int latency;
        latency = cycle - close_cycle.pop_front();
        if (latency > ready_latency_max) ready_latency_max = latency;
        if (latency < ready_latency_min) ready_latency_min = latency;
      end
    end
  end

  // Play stimulus and record entries
  string stimulus_name;
  string results_name;
  int stimulus_file;
  int results_file;
  int fields;
  int entries;
  logic [7:0] line_reset;
  logic [7:0] line_valid;
  logic [47:0] line_point [2];
  logic [47:0] line_query;
  logic [7:0] line_close;
  logic [7:0] line_seq;
  logic [7:0] line_entry;
  logic [7:0] line_direct;
  logic [7:0] line_count;
  logic [47:0] line_offsets;
  logic [161:0] line_products;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stimulus.txt";
    if (!$value$plusargs("results=%s", results_name)) results_name = "results.txt";
    stimulus_file = $fopen(stimulus_name, "r");
    results_file = $fopen(results_name, "w");
    if (stimulus_file == 0 || results_file == 0) begin
      $display("tb_lanes: cannot open %s or %s", stimulus_name, results_name);
      $fatal(1);
    end
    $display("tb_lanes: LANES=%0d, stimulus %s", LANES, stimulus_name);

    cycle = 0;
    entries = 0;
    scan_en = 1'b0;
    rst_n = 1'b0;
    beat_valid = '0;
    beat_point = '0;
    beat_query = '0;
    beat_close = 1'b0;
    beat_seq = '0;
    engine_entry = 1'b0;
    direct_valid = 1'b0;
    direct_count = '0;
    direct_offsets = '0;
    direct_products = '0;
    direct_seq = '0;

    fields = 12;
    while (fields == 12) begin
      fields = $fscanf(stimulus_file, "%h %h %h %h %h %h %h %h %h %h %h %h\n",
                       line_reset, line_valid, line_point[0], line_point[1], line_query,
                       line_close, line_seq, line_entry, line_direct, line_count,
                       line_offsets, line_products);
      if (fields != 12) continue;

      @(negedge clk);
      rst_n = !line_reset[0];
      for (int lane = 0; lane < LANES; lane++) begin
        beat_valid[lane] = line_valid[lane];
        beat_point[lane] = line_point[lane];
      end
      beat_query = line_query;
      beat_close = line_close[0];
      beat_seq = line_seq[3:0];
      engine_entry = line_entry[0];
      direct_valid = line_direct[0];
      direct_seq = line_seq[3:0];
      direct_count = line_count[4:0];
      direct_offsets = line_offsets;
      direct_products = line_products;

      #1;
      if (engine_entry) begin
        $fdisplay(results_file, "%0d %0d %0d %024h", entry_valid, entry_seq, entry_degenerate, entry_matrix);
        entries++;
        if (entries % 500 == 0) $display("tb_lanes: %0d entries at cycle %0d", entries, cycle);
      end
      cycle++;
    end

    $fclose(results_file);
    $finish;
  end

  // Report totals
  final begin
    $display("tb_lanes: %0d cycles, %0d entries", cycle, entries);
    $display("tb_lanes: close to result-ready %0d to %0d cycles", ready_latency_min, ready_latency_max);
  end

endmodule
