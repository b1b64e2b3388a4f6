// Natrolite-SNE scan flush testbench
`timescale 1ps/1ps

module natrolite_sne_scan_tb;

  localparam int CHAINS = 8;
  localparam int HISTORY = 16384;
  localparam int PERIOD_PS = 5000;
  localparam int REPORTED_MISMATCHES = 4;

  logic         core_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n;
  logic         axi_aresetn;
  logic         qry_valid;
  logic         qry_ready;
  logic [255:0] qry_data;
  logic         pw_valid;
  logic         pw_ready;
  logic [10:0]  pw_slot;
  logic [47:0]  pw_point;
  logic         nrm_valid;
  logic         nrm_ready;
  logic [63:0]  nrm_data;
  logic [11:0]  axi_awaddr;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [31:0]  axi_wdata;
  logic [3:0]   axi_wstrb;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [11:0]  axi_araddr;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  natrolite_sne dut (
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

  // Shift clocks
  // Both ports run at the 200 MHz shift rate with aligned edges.
  always #(PERIOD_PS / 2) begin
    core_clk = ~core_clk;
    cfg_clk = ~cfg_clk;
  end

  // Chain table
  int    length [CHAINS];
  int    parity [CHAINS];
  string domain [CHAINS];
  int    compared [CHAINS];
  int    mismatches [CHAINS];
  int    unknown [CHAINS];
  logic  sent [CHAINS][HISTORY];
  logic [31:0] lfsr [CHAINS];

  string table_path;
  int    margin;
  int    seed;
  int    longest;
  int    cycles;
  int    failed;

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return state[0] ? (state >> 1) ^ 32'h8020_0003 : state >> 1;
  endfunction

  task automatic read_table();
    int file;
    int index;
    int chain_length;
    int chain_parity;
    string chain_domain;
    int rows;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = -1;
    end
    file = $fopen(table_path, "r");
    if (file == 0) begin
      $display("scan_tb: cannot open chain table %s", table_path);
      $display("SCAN_FLUSH FAIL");
      $finish;
    end
    rows = 0;
    while ($fscanf(file, "%d %d %d %s\n", index, chain_length, chain_parity, chain_domain) == 4) begin
      if (index < 0 || index >= CHAINS || chain_length < 1 || chain_length >= HISTORY || chain_parity > 1) begin
        $display("scan_tb: bad chain table row %0d %0d %0d %s", index, chain_length, chain_parity, chain_domain);
        failed = 1;
        continue;
      end
      length[index] = chain_length;
      parity[index] = chain_parity;
      domain[index] = chain_domain;
      rows++;
    end
    $fclose(file);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 0) begin
        $display("scan_tb: chain %0d is missing from %s", chain, table_path);
        failed = 1;
      end
    end
    $display("scan_tb: %0d chains read from %s", rows, table_path);
  endtask

  initial begin
    failed = 0;
    if (!$value$plusargs("chains=%s", table_path)) begin
      table_path = "chains.txt";
    end
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 256;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    read_table();
    if (failed) begin
      $display("SCAN_FLUSH FAIL");
      $finish;
    end

    // Hold shift mode
    // The resets are held inactive and every functional input low, since SE
    // selects SI in every scan flop and the functional inputs are not observed.
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    axi_aresetn = 1'b1;
    qry_valid = 1'b0;
    qry_data = '0;
    pw_valid = 1'b0;
    pw_slot = '0;
    pw_point = '0;
    nrm_ready = 1'b0;
    axi_awaddr = '0;
    axi_awvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_wvalid = 1'b0;
    axi_bready = 1'b0;
    axi_araddr = '0;
    axi_arvalid = 1'b0;
    axi_rready = 1'b0;
    scan_in = '0;

    // Size the run
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
      lfsr[chain] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ (chain * 32'h0101_0101 + 1);
      if (lfsr[chain] == '0) begin
        lfsr[chain] = 32'h1;
      end
    end
    cycles = longest + margin;
    $display("scan_tb: longest chain %0d, shifting %0d cycles at %0d ps", longest, cycles, PERIOD_PS);

    // Shift and compare
    // The clock is low here, and scan_out holds the state after the previous
    // rising edge. The bit shifted in at cycle n leaves the chain at cycle n + length.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        if (cycle < length[chain]) begin
          continue;
        end
        expected = sent[chain][(cycle - length[chain]) % HISTORY] ^ parity[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end
          if (mismatches[chain] <= REPORTED_MISMATCHES) begin
            $display("scan_tb: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle % HISTORY] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end

      if (cycle > 0 && cycle % 500 == 0) begin
        $display("scan_tb: cycle %0d of %0d", cycle, cycles);
      end
      @(negedge core_clk);
    end

    // Report every chain
    $display("scan_tb: chain  length  domain    parity  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_tb: %5d  %6d  %-8s  %6d  %8d  %10d  %7d", chain, length[chain], domain[chain],
               parity[chain], compared[chain], mismatches[chain], unknown[chain]);
      if (mismatches[chain] != 0 || compared[chain] < margin) begin
        failed = 1;
      end
    end
    if (failed) begin
      $display("SCAN_FLUSH FAIL");
    end else begin
      $display("SCAN_FLUSH PASS");
    end
    $finish;
  end

endmodule
