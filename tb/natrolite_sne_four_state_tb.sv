// Natrolite-SNE four-state reset check
`timescale 1ns/1ps

module natrolite_sne_four_state_tb #(
  parameter int LANES = 1
);

  localparam real HALF_PERIOD = 0.4445;
  localparam int RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 400;
  localparam int EDGE_LIMIT = 4000;
  localparam int REPORT_LIMIT = 20;
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h534E4531;
  localparam logic [11:0] QUERY_TAG = 12'h5A5;

  // Normal of the query below, as the reference model gives it
  localparam logic [63:0] EXPECTED_NORMAL = 64'h05A5_3E79_F391_F9C8;

  // ports
  logic          core_clk = 1'b0;
  logic          cfg_clk = 1'b0;
  logic          core_rst_n = 1'bx;
  logic          axi_aresetn = 1'bx;
  logic          qry_valid = 1'b0;
  logic          qry_ready;
  logic [255:0]  qry_data = 'x;
  logic          pw_valid = 1'b0;
  logic          pw_ready;
  logic [10:0]   pw_slot = 'x;
  logic [47:0]   pw_point = 'x;
  logic          nrm_valid;
  logic          nrm_ready = 1'b0;
  logic [63:0]   nrm_data;
  logic [11:0]   axi_awaddr = 'x;
  logic          axi_awvalid = 1'b0;
  logic          axi_awready;
  logic [31:0]   axi_wdata = 'x;
  logic [3:0]    axi_wstrb = 'x;
  logic          axi_wvalid = 1'b0;
  logic          axi_wready;
  logic [1:0]    axi_bresp;
  logic          axi_bvalid;
  logic          axi_bready = 1'b0;
  logic [11:0]   axi_araddr = 'x;
  logic          axi_arvalid = 1'b0;
  logic          axi_arready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          axi_rvalid;
  logic          axi_rready = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = 'x;
  logic [7:0]    scan_out;

  natrolite_sne #(.LANES(LANES)) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .cfg_clk     (cfg_clk),
    .axi_aresetn (axi_aresetn),
    .qry_valid   (qry_valid),
    .qry_ready   (qry_ready),
    .qry_data    (qry_data),
    .pw_valid    (pw_valid),
    .pw_ready    (pw_ready),
    .pw_slot     (pw_slot),
    .pw_point    (pw_point),
    .nrm_valid   (nrm_valid),
    .nrm_ready   (nrm_ready),
    .nrm_data    (nrm_data),
    .axi_awaddr  (axi_awaddr),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_araddr  (axi_araddr),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Clocks
  // cfg_clk toggles on every core_clk rising edge, so both rise together at
  // odd core edges.
  initial begin
    forever begin
      #(HALF_PERIOD);
      core_clk = 1'b1;
      cfg_clk = ~cfg_clk;
      #(HALF_PERIOD);
      core_clk = 1'b0;
    end
  end

  // Run settings
  integer core_cycles = RESET_CYCLES;
  integer axi_cycles = RESET_CYCLES;
  integer core_start;
  integer core_e0;
  integer axi_e0;
  integer last_edge;
  integer seed = 1;

  // Edge count
  integer edge_count = 0;

  always @(posedge core_clk) edge_count = edge_count + 1;

  // Check results
  integer errors = 0;
  integer samples = 0;
  integer normal_edge = -1;

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= REPORT_LIMIT) $display("four_state: edge %0d ERROR %s", edge_count, text);
    if (errors == REPORT_LIMIT) $display("four_state: further errors are counted but not shown");
  endtask

  // Check one control output
  // Between R0 and E0 the output must be exactly 0, and from E0 on it must be 0 or 1.
  task automatic check_control(input string name, input logic value, input integer r0, input integer e0);
    if (edge_count >= e0) begin
      samples = samples + 1;
      if (value !== 1'b0 && value !== 1'b1) fail($sformatf("%s is %b after E0 (edge %0d)", name, value, e0));
    end else if (edge_count >= r0) begin
      samples = samples + 1;
      if (value !== 1'b0) fail($sformatf("%s is %b in reset, expected 0 from R0 (edge %0d)", name, value, r0));
    end
  endtask

  task automatic check_constant(input string name, input logic [7:0] value);
    samples = samples + 1;
    if (value !== 8'd0) fail($sformatf("%s is %b, expected 0", name, value));
  endtask

  // Sample outputs at every falling edge
  // Outputs change only at rising edges, so the value seen here is the one
  // left by edge edge_count.
  always @(negedge core_clk) begin
    if (edge_count >= 1) begin
      check_control("qry_ready", qry_ready, core_start, core_e0);
      check_control("pw_ready", pw_ready, core_start, core_e0);
      check_control("nrm_valid", nrm_valid, core_start, core_e0);
      check_control("axi_awready", axi_awready, 1, axi_e0);
      check_control("axi_wready", axi_wready, 1, axi_e0);
      check_control("axi_bvalid", axi_bvalid, 1, axi_e0);
      check_control("axi_arready", axi_arready, 1, axi_e0);
      check_control("axi_rvalid", axi_rvalid, 1, axi_e0);
      check_constant("axi_bresp", {6'd0, axi_bresp});
      check_constant("axi_rresp", {6'd0, axi_rresp});
      check_constant("scan_out", scan_out);
      if (nrm_valid === 1'b1 && (^nrm_data) === 1'bx) fail($sformatf("nrm_data is %h while nrm_valid is high", nrm_data));
    end
    if (edge_count >= EDGE_LIMIT) begin
      fail($sformatf("watchdog: no finish within %0d edges", EDGE_LIMIT));
      $display("FOUR_STATE FAIL");
      $finish;
    end
  end

  // Step to the falling edge before the next cfg_clk rising edge
  task automatic cfg_cycle();
    @(negedge core_clk);
    while (cfg_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic cfg_align();
    while (cfg_clk !== 1'b0) @(negedge core_clk);
  endtask

  task automatic wait_for_edge(input integer target);
    while (edge_count < target) @(negedge core_clk);
  endtask

  // Core side during reset
  // Valid and ready inputs are random and data inputs unknown, so that any
  // transfer at or before R0 must be dropped by the reset. core_rst_n is
  // unknown before R0, as it is at power-up.
  task automatic core_reset_phase();
    integer next_edge;
    next_edge = edge_count + 1;
    while (next_edge < core_e0) begin
      if (next_edge < core_start) core_rst_n = 1'bx;
      else core_rst_n = (next_edge >= core_start + core_cycles);
      qry_valid = $random(seed);
      pw_valid = $random(seed);
      nrm_ready = $random(seed);
      @(negedge core_clk);
      next_edge = edge_count + 1;
    end
    core_rst_n = 1'b1;
    qry_valid = 1'b0;
    pw_valid = 1'b0;
    nrm_ready = 1'b1;
  endtask

  // AXI side during reset
  // AXI4 keeps every valid low in reset, so only the ready inputs are random.
  task automatic axi_reset_phase();
    integer cfg_edges;
    cfg_edges = 0;
    while (cfg_edges < axi_cycles) begin
      axi_aresetn = 1'b0;
      axi_bready = $random(seed);
      axi_rready = $random(seed);
      cfg_cycle();
      cfg_edges = cfg_edges + 1;
    end
    axi_aresetn = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    wait_for_edge(axi_e0);
  endtask

  // Point write
  task automatic point_write(input logic [10:0] slot, input logic signed [15:0] x,
                             input logic signed [15:0] y, input logic signed [15:0] z);
    logic taken;
    integer waited;
    pw_valid = 1'b1;
    pw_slot = slot;
    pw_point = {z, y, x};
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < 100) begin
      taken = (pw_ready === 1'b1);
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (!taken) fail($sformatf("point write to slot %0d not accepted in 100 cycles", slot));
    $display("four_state: edge %0d point write to slot %0d accepted", edge_count, slot);
    pw_valid = 1'b0;
    pw_slot = 'x;
    pw_point = 'x;
  endtask

  // Query on slots 0 to 3
  // The slots of invalid neighbors and the reserved bits stay unknown, because
  // the block must ignore them.
  task automatic query();
    logic taken;
    integer waited;
    integer accept_edge;
    qry_valid = 1'b1;
    qry_data = 'x;
    qry_data[47:0] = 48'd0;
    for (int neighbor = 0; neighbor < 4; neighbor++) qry_data[48 + 11 * neighbor +: 11] = 11'(neighbor);
    qry_data[239:224] = 16'h000F;
    qry_data[251:240] = QUERY_TAG;
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < 100) begin
      taken = (qry_ready === 1'b1);
      @(negedge core_clk);
      waited = waited + 1;
    end
    qry_valid = 1'b0;
    qry_data = 'x;
    if (!taken) begin
      fail("query not accepted in 100 cycles");
      return;
    end
    accept_edge = edge_count;
    $display("four_state: edge %0d query with tag %h accepted", edge_count, QUERY_TAG);

    // wait for its normal
    waited = 0;
    while (nrm_valid !== 1'b1 && waited < 400) begin
      @(negedge core_clk);
      waited = waited + 1;
    end
    if (nrm_valid !== 1'b1) begin
      fail("no normal within 400 cycles of the query");
      return;
    end
    normal_edge = edge_count;
    $display("four_state: edge %0d normal %h, %0d cycles after acceptance", edge_count, nrm_data,
             edge_count - accept_edge);
    if (nrm_data !== EXPECTED_NORMAL) fail($sformatf("normal %h, expected %h", nrm_data, EXPECTED_NORMAL));
  endtask

  // AXI read
  task automatic axi_read(input logic [11:0] address, output logic [31:0] data);
    logic taken;
    integer waited;
    cfg_align();
    axi_arvalid = 1'b1;
    axi_araddr = address;
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < 50) begin
      taken = (axi_arready === 1'b1);
      cfg_cycle();
      waited = waited + 1;
    end
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    data = 'x;
    if (!taken) begin
      fail($sformatf("read address %03h not accepted in 50 cfg_clk cycles", address));
      return;
    end
    waited = 0;
    while (axi_rvalid !== 1'b1 && waited < 50) begin
      cfg_cycle();
      waited = waited + 1;
    end
    if (axi_rvalid !== 1'b1) begin
      fail($sformatf("no read data for %03h in 50 cfg_clk cycles", address));
      return;
    end
    data = axi_rdata;
    cfg_cycle();
    $display("four_state: edge %0d read %03h gives %h", edge_count, address, data);
  endtask

  // AXI write with address and data together
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    logic address_taken;
    logic data_taken;
    integer waited;
    cfg_align();
    axi_awvalid = 1'b1;
    axi_awaddr = address;
    axi_wvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    address_taken = 1'b0;
    data_taken = 1'b0;
    waited = 0;
    while (!(address_taken && data_taken) && waited < 50) begin
      if (axi_awvalid && axi_awready === 1'b1) address_taken = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) data_taken = 1'b1;
      cfg_cycle();
      if (address_taken) begin
        axi_awvalid = 1'b0;
        axi_awaddr = 'x;
      end
      if (data_taken) begin
        axi_wvalid = 1'b0;
        axi_wdata = 'x;
        axi_wstrb = 'x;
      end
      waited = waited + 1;
    end
    if (!(address_taken && data_taken)) begin
      fail($sformatf("write to %03h not accepted in 50 cfg_clk cycles", address));
      return;
    end
    waited = 0;
    while (axi_bvalid !== 1'b1 && waited < 50) begin
      cfg_cycle();
      waited = waited + 1;
    end
    if (axi_bvalid !== 1'b1) begin
      fail($sformatf("no write response for %03h in 50 cfg_clk cycles", address));
      return;
    end
    cfg_cycle();
    $display("four_state: edge %0d write %08h to %03h done", edge_count, data, address);
  endtask

  // Main sequence
  initial begin
    logic [31:0] read_data;

    // read the reset schedule
    void'($value$plusargs("core_reset_cycles=%d", core_cycles));
    void'($value$plusargs("axi_reset_cycles=%d", axi_cycles));
    void'($value$plusargs("seed=%d", seed));
    axi_e0 = 1 + 2 * axi_cycles;
    core_start = axi_e0 - core_cycles;
    void'($value$plusargs("core_reset_edge=%d", core_start));
    core_e0 = core_start + core_cycles;
    last_edge = (core_e0 > axi_e0 ? core_e0 : axi_e0) + CHECK_CYCLES;
    $display("four_state: LANES %0d, seed %0d", LANES, seed);
    $display("four_state: core_rst_n low for %0d edges from edge %0d, E0 at edge %0d", core_cycles, core_start, core_e0);
    $display("four_state: axi_aresetn low for %0d cfg_clk edges from edge 1, E0 at edge %0d", axi_cycles, axi_e0);

    // reset both domains, then one access in the first cycle after each E0
    fork
      begin
        core_reset_phase();
        $display("four_state: edge %0d core_rst_n released before E0", edge_count);
        point_write(11'd0, 16'sd100, 16'sd0, 16'sd10);
        point_write(11'd1, 16'sd0, 16'sd100, 16'sd20);
        point_write(11'd2, -16'sd100, 16'sd0, -16'sd10);
        point_write(11'd3, 16'sd0, -16'sd100, -16'sd20);
        query();
      end
      begin
        axi_reset_phase();
        $display("four_state: edge %0d AXI E0 passed", edge_count);
        axi_read(REG_ID, read_data);
        if (read_data !== ID_VALUE) fail($sformatf("ID reads %h, expected %h", read_data, ID_VALUE));
        axi_write(REG_CONTROL, 32'h1);
      end
    join

    // keep checking until the end of the window
    wait_for_edge(last_edge);
    $display("four_state: %0d edges run, %0d output samples checked, %0d errors", edge_count, samples, errors);
    if (errors == 0 && normal_edge > 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      if (normal_edge < 0 && errors == 0) $display("four_state: ERROR the query never returned a normal");
      $display("FOUR_STATE FAIL");
    end
    $finish;
  end

endmodule
