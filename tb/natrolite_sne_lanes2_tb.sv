// Natrolite-SNE two-lane testbench
`timescale 1ns/1ps

module natrolite_sne_lanes2_tb;

  localparam int EXPECTED_LANES = 2;

  `include "natrolite_sne_bench.svh"

  natrolite_sne #(.LANES(2)) dut (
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

  `include "natrolite_sne_tests.svh"

endmodule
