// Netlist cut short in the middle of a cell
module natrolite_sne (core_clk, nrm_data);
  input core_clk;
  output nrm_data;
  wire core_clk;
  wire nrm_data;
  DFFHQNx1_ASAP7_75t_R \nrm_data$_DFF_P_  (.CLK(core_clk), .D(nrm_data) .QN(nrm_data));
  BUFx2_ASAP7_75t_R
endmodule
