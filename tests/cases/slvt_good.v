// Vt mix at the SLVT limit, one cell in four
module natrolite_sne (core_clk, qry_valid, qry_ready);
  input core_clk;
  input qry_valid;
  output qry_ready;
  wire core_clk;
  wire qry_valid;
  wire qry_ready;
  wire [2:0] stage;
  DFFHQNx1_ASAP7_75t_L \ready_q$_DFF_P_  (.CLK(core_clk), .D(stage[2]), .QN(qry_ready));
  NAND2xp5_ASAP7_75t_SL first (.A(qry_valid), .B(qry_valid), .Y(stage[0]));
  INVx1_ASAP7_75t_L second (.A(stage[0]), .Y(stage[1]));
  BUFx2_ASAP7_75t_R third (.A(stage[1]), .Y(stage[2]));
  fakeram_256x64 u_macro (.clk(core_clk), .ce_in(qry_valid));
endmodule
