diff --git a/rtl/natrolite_sne.sv b/rtl/natrolite_sne.sv
index ff671b3..215b79e 100644
--- a/rtl/natrolite_sne.sv
+++ b/rtl/natrolite_sne.sv
@@ -63,6 +63,7 @@ module natrolite_sne #(
   logic axi_rst_q_n;
 
   logic intake_enable;
+  logic [4:0] min_kept;
   logic [47:0] origin;
   logic status_clear;
 
@@ -286,6 +287,7 @@ module natrolite_sne #(
     .lane_count        (sum_count),
     .lane_offsets      (sum_offsets),
     .lane_products     (sum_products),
+    .min_kept          (min_kept),
     .result_valid      (result_valid),
     .result_matrix     (result_matrix),
     .result_seq        (result_seq),
@@ -400,6 +402,7 @@ module natrolite_sne #(
     .axi_rvalid      (axi_rvalid),
     .axi_rready      (axi_rready),
     .intake_enable   (intake_enable),
+    .min_kept        (min_kept),
     .origin          (origin),
     .status_clear    (status_clear),
     .query_count     (query_count),
diff --git a/rtl/sne_axi_regs.sv b/rtl/sne_axi_regs.sv
index 89d1159..de16698 100644
--- a/rtl/sne_axi_regs.sv
+++ b/rtl/sne_axi_regs.sv
@@ -31,6 +31,7 @@ module sne_axi_regs #(
   input  logic        axi_rready,
 
   output logic        intake_enable,
+  output logic [4:0]  min_kept,
   output logic [47:0] origin,
   output logic        status_clear,
 
@@ -88,6 +89,7 @@ module sne_axi_regs #(
   logic [31:0] read_value;
 
   logic        control_intake;
+  logic [4:0]  control_min_kept;
   logic [31:0] shadow_xy;
   logic [15:0] shadow_z;
   logic [47:0] active_origin;
@@ -175,6 +177,20 @@ module sne_axi_regs #(
 
   assign intake_enable = control_intake;
 
+  // Update minimum neighbor count
+  // MIN_KEPT is set to 3 by the raw reset, like INTAKE_EN. The count compare
+  // in the core still takes the old value at the first edge that samples
+  // axi_aresetn low, and sees 3 from the next core_clk edge.
+  always_ff @(posedge clk) begin
+    if (!rst_pin_n) begin
+      control_min_kept <= 5'd3;
+    end else if (write_fire && write_word == WORD_CONTROL && write_strb[1]) begin
+      control_min_kept <= write_data[12:8];
+    end
+  end
+
+  assign min_kept = control_min_kept;
+
   // Write shadow origin
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -224,7 +240,7 @@ module sne_axi_regs #(
       WORD_ID: read_value = ID_VALUE;
       WORD_PARAMS: read_value = PARAMS_VALUE;
       WORD_LATENCY: read_value = LATENCY_VALUE;
-      WORD_CONTROL: read_value = {31'd0, control_intake};
+      WORD_CONTROL: read_value = {19'd0, control_min_kept, 7'd0, control_intake};
       WORD_ORIGIN_XY: read_value = shadow_xy;
       WORD_ORIGIN_Z: read_value = {16'd0, shadow_z};
       WORD_ACTIVE_XY: read_value = active_origin[31:0];
diff --git a/rtl/sne_matrix_former.sv b/rtl/sne_matrix_former.sv
index e34e22b..3dfb2d5 100644
--- a/rtl/sne_matrix_former.sv
+++ b/rtl/sne_matrix_former.sv
@@ -9,6 +9,7 @@ module sne_matrix_former #(
   input  logic [LANES-1:0][4:0]       lane_count,
   input  logic [LANES-1:0][2:0][15:0] lane_offsets,
   input  logic [LANES-1:0][5:0][26:0] lane_products,
+  input  logic [4:0]                  min_kept,
   output logic                        result_valid,
   output logic [95:0]                 result_matrix,
   output logic [3:0]                  result_seq,
@@ -367,10 +368,13 @@ module sne_matrix_former #(
     end
   end
 
+  // Carry group and sequence, judge the kept count
+  // min_kept comes straight from the cfg_clk flops of the register slave. The
+  // clocks are synchronous, so the path is timed and needs no synchronizer.
   always_ff @(posedge clk) begin
     product_group <= group;
     product_seq <= slot_seq[0];
-    product_degenerate <= (count_copies[0] < 5'd3);
+    product_degenerate <= (count_copies[0] < 5'd3) | (count_copies[0] < min_kept);
   end
 
   // Compress the products
diff --git a/tests/unit/lanes/run_lanes.py b/tests/unit/lanes/run_lanes.py
index ce4d234..c26740f 100755
--- a/tests/unit/lanes/run_lanes.py
+++ b/tests/unit/lanes/run_lanes.py
@@ -255,7 +255,7 @@ def build_cases(rng, random_count):
 
 # expected results
 
-def expected_entry(case):
+def expected_entry(case, min_kept):
     if case["kind"] == "lanes":
         count, _, matrix = model.covariance(case["query"], case["points"])
     else:
@@ -268,14 +268,15 @@ def expected_entry(case):
     word = 0
     for index, value in enumerate(scaled):
         word |= (value & 0xFFFF) << (16 * index)
-    return int(count < 3), word
+    return int(count < max(3, min_kept)), word
 
 
 # schedule
 
 class Schedule:
-    def __init__(self, lanes, rng):
+    def __init__(self, lanes, rng, min_kept):
         self.lanes = lanes
+        self.min_kept = min_kept
         self.rng = rng
         self.frame = FRAME[lanes]
         self.entry_offset = ENTRY[lanes] * self.frame
@@ -373,7 +374,7 @@ class Schedule:
             line.update(close=1, seq=seq, query=case["query"])
             self.cursor = close + 1
 
-        degenerate, word = expected_entry(case)
+        degenerate, word = expected_entry(case, self.min_kept)
         entry_cycle = a + self.entry_offset - 1
         self.line(entry_cycle)["entry"] = 1
         self.expected.append((entry_cycle, seq, degenerate, word, case["label"]))
@@ -457,6 +458,8 @@ def main():
     parser.add_argument("--seed", type=int, default=1)
     parser.add_argument("--random", type=int, default=3000, help="random and planar neighborhoods")
     parser.add_argument("--resets", type=int, default=3, help="resets in mid-traffic")
+    parser.add_argument("--min-kept", type=int, default=3, choices=range(32), metavar="0..31",
+                        help="MIN_KEPT held for the whole run")
     parser.add_argument("--work", default=os.path.join(ROOT, "build", "unit", "lanes"))
     parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"))
     parser.add_argument("--clock-gate", default=os.path.join(ROOT, "rtl", "sne_clock_gate.sv"))
@@ -471,7 +474,7 @@ def main():
     for lanes in args.lanes or [1, 2]:
         rng = random.Random(args.seed * 10 + lanes)
         cases = build_cases(rng, args.random)
-        schedule = Schedule(lanes, rng)
+        schedule = Schedule(lanes, rng, args.min_kept)
         reset_points = set(rng.sample(range(10, len(cases)), args.resets)) if args.resets else set()
         for number, case in enumerate(cases):
             schedule.add(case)
@@ -480,11 +483,11 @@ def main():
         stimulus = os.path.join(args.work, f"stimulus_lanes{lanes}.txt")
         results = os.path.join(args.work, f"results_lanes{lanes}.txt")
         cycles = schedule.write(stimulus)
-        print(f"run_lanes: LANES={lanes}, {len(cases)} queries, {len(schedule.expected)} entries expected, "
-              f"{cycles} cycles", flush=True)
+        print(f"run_lanes: LANES={lanes}, MIN_KEPT={args.min_kept}, {len(cases)} queries, "
+              f"{len(schedule.expected)} entries expected, {cycles} cycles", flush=True)
         binary = build(lanes, args.work, args.rtl, args.clock_gate, args.jobs)
-        command = [binary, f"+stimulus={stimulus}", f"+results={results}", "+verilator+rand+reset+2",
-                   f"+verilator+seed+{args.seed}"]
+        command = [binary, f"+stimulus={stimulus}", f"+results={results}", f"+min_kept={args.min_kept}",
+                   "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"]
         print("run_lanes: " + " ".join(command), flush=True)
         simulation = subprocess.run(command)
         failures = check(lanes, schedule.expected, results)
diff --git a/tests/unit/lanes/tb_lanes.sv b/tests/unit/lanes/tb_lanes.sv
index 9ca1eab..b7801f0 100644
--- a/tests/unit/lanes/tb_lanes.sv
+++ b/tests/unit/lanes/tb_lanes.sv
@@ -13,6 +13,7 @@ module tb_lanes #(
   logic beat_close;
   logic [3:0] beat_seq;
   logic engine_entry;
+  logic [4:0] min_kept;
 
   logic direct_valid;
   logic [4:0] direct_count;
@@ -90,6 +91,7 @@ module tb_lanes #(
     .lane_count        (former_count),
     .lane_offsets      (former_offsets),
     .lane_products     (former_products),
+    .min_kept          (min_kept),
     .result_valid      (result_valid),
     .result_matrix     (result_matrix),
     .result_seq        (result_seq),
@@ -157,13 +159,14 @@ module tb_lanes #(
   initial begin
     if (!$value$plusargs("stimulus=%s", stimulus_name)) stimulus_name = "stimulus.txt";
     if (!$value$plusargs("results=%s", results_name)) results_name = "results.txt";
+    if (!$value$plusargs("min_kept=%d", min_kept)) min_kept = 5'd3;
     stimulus_file = $fopen(stimulus_name, "r");
     results_file = $fopen(results_name, "w");
     if (stimulus_file == 0 || results_file == 0) begin
       $display("tb_lanes: cannot open %s or %s", stimulus_name, results_name);
       $fatal(1);
     end
-    $display("tb_lanes: LANES=%0d, stimulus %s", LANES, stimulus_name);
+    $display("tb_lanes: LANES=%0d, MIN_KEPT=%0d, stimulus %s", LANES, min_kept, stimulus_name);
 
     cycle = 0;
     entries = 0;
diff --git a/tests/unit/periph/tb_periph.sv b/tests/unit/periph/tb_periph.sv
index de0019e..b91fae0 100644
--- a/tests/unit/periph/tb_periph.sv
+++ b/tests/unit/periph/tb_periph.sv
@@ -106,6 +106,7 @@ module tb_periph #(
   logic        status_late;
   logic        status_clear;
   logic        intake_enable;
+  logic [4:0]  min_kept;
   logic [47:0] origin;
   logic        axi_awready;
   logic        axi_wready;
@@ -177,6 +178,7 @@ module tb_periph #(
     .axi_rvalid      (axi_rvalid),
     .axi_rready      (axi_rready),
     .intake_enable   (intake_enable),
+    .min_kept        (min_kept),
     .origin          (origin),
     .status_clear    (status_clear),
     .query_count     (query_count),
@@ -220,6 +222,7 @@ module tb_periph #(
   bit          model_status = 1'b0;
 
   bit          model_control = 1'b1;
+  logic [4:0]  model_min_kept = 5'd3;
   logic [31:0] model_shadow_xy = '0;
   logic [15:0] model_shadow_z = '0;
   logic [47:0] model_active = '0;
@@ -245,7 +248,7 @@ module tb_periph #(
       ADDR_ID[11:2]: return 32'h534E_4531;
       ADDR_PARAMS[11:2]: return PARAMS_VALUE;
       ADDR_LATENCY[11:2]: return 32'(LATENCY);
-      ADDR_CONTROL[11:2]: return {31'd0, model_control};
+      ADDR_CONTROL[11:2]: return {19'd0, model_min_kept, 7'd0, model_control};
       ADDR_ORIGIN_XY[11:2]: return model_shadow_xy;
       ADDR_ORIGIN_Z[11:2]: return {16'd0, model_shadow_z};
       ADDR_ACTIVE_XY[11:2]: return model_active[31:0];
@@ -292,6 +295,7 @@ module tb_periph #(
     // Check register outputs seen by the core
     if (checks_on) begin
       expect_equal("intake_enable", intake_enable, model_control);
+      expect_equal("min_kept", min_kept, model_min_kept);
       expect_equal("origin", origin, model_active);
     end
 
@@ -366,6 +370,7 @@ module tb_periph #(
 
       if (!axi_rst_q_n) begin
         model_control = 1'b1;
+        model_min_kept = 5'd3;
         model_shadow_xy = '0;
         model_shadow_z = '0;
         model_active = '0;
@@ -388,6 +393,9 @@ module tb_periph #(
               if (write_strobe[0]) begin
                 model_control = write_data[0];
               end
+              if (write_strobe[1]) begin
+                model_min_kept = write_data[12:8];
+              end
             end
             ADDR_ORIGIN_XY[11:2]: begin
               model_shadow_xy = merge_bytes(model_shadow_xy, write_data, write_strobe);
@@ -410,9 +418,10 @@ module tb_periph #(
       end
 
       // Drop responses at the first reset edge
-      // CONTROL.INTAKE_EN is set by the raw reset, one edge before the others.
+      // CONTROL is set by the raw reset, one edge before the others.
       if (!axi_aresetn) begin
         model_control = 1'b1;
+        model_min_kept = 5'd3;
         read_expected.delete();
         responses_pending = 0;
         read_taken_index = -10;
@@ -641,7 +650,7 @@ module tb_periph #(
     read_expect(ADDR_ID, 32'h534E_4531);
     read_expect(ADDR_PARAMS, PARAMS_VALUE);
     read_expect(ADDR_LATENCY, 32'(LATENCY));
-    read_expect(ADDR_CONTROL, 32'h1);
+    read_expect(ADDR_CONTROL, 32'h301);
     read_expect(ADDR_ORIGIN_XY, 32'h0);
     read_expect(ADDR_ORIGIN_Z, 32'h0);
     read_expect(ADDR_ORIGIN_COMMIT, 32'h0);
@@ -677,8 +686,16 @@ module tb_periph #(
     axi_write(ADDR_CONTROL, 32'h0, 4'b0001);
     read_expect(ADDR_CONTROL, 32'h0);
     expect_equal("intake_enable after clear", intake_enable, 0);
+    expect_equal("min_kept after a lane 1 write of zero", min_kept, 0);
     axi_write(ADDR_CONTROL, 32'hFFFF_FFFF, 4'b1111);
-    read_expect(ADDR_CONTROL, 32'h1);
+    read_expect(ADDR_CONTROL, 32'h1F01);
+    axi_write(ADDR_CONTROL, 32'hFFFF_E9FE, 4'b0010);
+    read_expect(ADDR_CONTROL, 32'h901);
+    expect_equal("min_kept after a lane 1 write", min_kept, 9);
+    axi_write(ADDR_CONTROL, 32'h0000_1F00, 4'b1101);
+    read_expect(ADDR_CONTROL, 32'h900);
+    axi_write(ADDR_CONTROL, 32'h0000_0301, 4'b0011);
+    read_expect(ADDR_CONTROL, 32'h301);
     axi_write(ADDR_ID, 32'h0, 4'b1111);
     read_expect(ADDR_ID, 32'h534E_4531);
     axi_write(ADDR_LATENCY, 32'h0, 4'b1111);
@@ -727,11 +744,12 @@ module tb_periph #(
     read_expect(ADDR_ORIGIN_XY, 32'h600D_CAFE);
 
     fork
-      axi_write(ADDR_CONTROL, 32'h0, 4'b1111);
+      axi_write(ADDR_CONTROL, 32'h0000_0700, 4'b1111);
       axi_read(ADDR_CONTROL, data);
     join
-    expect_equal("CONTROL read at the write edge", data, 32'h1);
-    axi_write(ADDR_CONTROL, 32'h1, 4'b1111);
+    expect_equal("CONTROL read at the write edge", data, 32'h301);
+    read_expect(ADDR_CONTROL, 32'h700);
+    axi_write(ADDR_CONTROL, 32'h0000_0301, 4'b1111);
   endtask
 
   // Origin shadow and commit
@@ -990,7 +1008,7 @@ module tb_periph #(
     expect_equal("nrm_valid with nothing left", nrm_valid, 0);
     expect_equal("NORMAL_COUNT after the core reset", normal_count, 1);
     read_expect(ADDR_NORMAL_COUNT, 32'h1);
-    read_expect(ADDR_CONTROL, {31'd0, model_control});
+    read_expect(ADDR_CONTROL, {19'd0, model_min_kept, 7'd0, model_control});
     ready_mode = READY_HIGH;
   endtask
 
@@ -1008,7 +1026,7 @@ module tb_periph #(
     axi_write(ADDR_ORIGIN_Z, 32'h0000_89AB, 4'b1111);
     axi_write(ADDR_ORIGIN_COMMIT, 32'h1, 4'b1111);
     axi_write(ADDR_ORIGIN_XY, 32'h7654_3210, 4'b1111);
-    axi_write(ADDR_CONTROL, 32'h0, 4'b1111);
+    axi_write(ADDR_CONTROL, 32'h0000_1100, 4'b1111);
     occupy_port();
     offer_normal(random_normal());
     nrm_ready = 1'b1;
@@ -1057,6 +1075,7 @@ module tb_periph #(
     axi_arvalid = 1'b0;
     expect_equal("origin after R0", origin, 48'h89AB_0123_4567);
     expect_equal("intake_enable after R0", intake_enable, 1);
+    expect_equal("min_kept after R0", min_kept, 3);
     cfg_cycles(1);
     expect_equal("origin after R0 + 1", origin, 48'h0);
     expect_equal("intake_enable after R0 + 1", intake_enable, 1);
@@ -1084,7 +1103,7 @@ module tb_periph #(
     do @(posedge cfg_clk); while (!(axi_rvalid && axi_rready));
     data = axi_rdata;
     #1;
-    expect_equal("CONTROL read after E0", data, 32'h1);
+    expect_equal("CONTROL read after E0", data, 32'h301);
     while (responses_pending > 0) begin
       cfg_cycles(1);
     end
