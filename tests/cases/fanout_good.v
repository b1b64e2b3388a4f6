// Register copies within the fanout limit
module copies (clk, d, q);
  input clk;
  input d;
  output [1:0] q;
  wire clk;
  wire d;
  wire [1:0] q;
  DFFHQNx1_ASAP7_75t_R \copies[0]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R \copies[1]$_DFF_P_  (.CLK(clk), .D(d), .QN(q[1]));
endmodule

module natrolite_sne (core_clk, core_rst_n, qry_data, nrm_data);
  input core_clk;
  input core_rst_n;
  input [1:0] qry_data;
  output [23:0] nrm_data;
  wire core_clk;
  wire core_rst_n;
  wire [1:0] qry_data;
  wire [23:0] nrm_data;
  wire [1:0] turn;
  wire turn_buffered;
  wire turn_inverted;
  wire reset_q;
  wire [29:0] cleared;

  copies u_turn (.clk(core_clk), .d(qry_data[0]), .q(turn));

  // copy 0: 12 sinks behind a buffer and 12 behind an inverter
  BUFx2_ASAP7_75t_R buffer_0 (.A(turn[0]), .Y(turn_buffered));
  INVx1_ASAP7_75t_R inverter_0 (.A(turn[0]), .Y(turn_inverted));
  AND2x2_ASAP7_75t_R and_0 (.A(turn_buffered), .B(qry_data[1]), .Y(nrm_data[0]));
  AND2x2_ASAP7_75t_R and_1 (.A(turn_buffered), .B(qry_data[1]), .Y(nrm_data[1]));
  AND2x2_ASAP7_75t_R and_2 (.A(turn_buffered), .B(qry_data[1]), .Y(nrm_data[2]));
  AND2x2_ASAP7_75t_R and_3 (.A(turn_buffered), .B(qry_data[1]), .Y(nrm_data[3]));
  AND2x2_ASAP7_75t_R and_4 (.A(turn_buffered), .B(qry_data[1]), .Y(nrm_data[4]));
  AND2x2_ASAP7_75t_R and_5 (.A(turn_buffered), .B(qry_data[1]), .Y(nrm_data[5]));
  AND2x2_ASAP7_75t_R and_6 (.A(turn_buffered), .B(turn_buffered), .Y(nrm_data[6]));
  AND2x2_ASAP7_75t_R and_7 (.A(turn_buffered), .B(turn_buffered), .Y(nrm_data[7]));
  AND2x2_ASAP7_75t_R and_8 (.A(turn_buffered), .B(turn_buffered), .Y(nrm_data[8]));
  AND2x2_ASAP7_75t_R and_9 (.A(turn_inverted), .B(turn_inverted), .Y(nrm_data[9]));
  AND2x2_ASAP7_75t_R and_10 (.A(turn_inverted), .B(turn_inverted), .Y(nrm_data[10]));
  AND2x2_ASAP7_75t_R and_11 (.A(turn_inverted), .B(turn_inverted), .Y(nrm_data[11]));
  AND2x2_ASAP7_75t_R and_12 (.A(turn_inverted), .B(turn_inverted), .Y(nrm_data[12]));
  AND2x2_ASAP7_75t_R and_13 (.A(turn_inverted), .B(turn_inverted), .Y(nrm_data[13]));
  AND2x2_ASAP7_75t_R and_14 (.A(turn_inverted), .B(turn_inverted), .Y(nrm_data[14]));

  // copy 1: 8 sinks
  AND2x2_ASAP7_75t_R and_15 (.A(turn[1]), .B(turn[1]), .Y(nrm_data[15]));
  AND2x2_ASAP7_75t_R and_16 (.A(turn[1]), .B(turn[1]), .Y(nrm_data[16]));
  AND2x2_ASAP7_75t_R and_17 (.A(turn[1]), .B(turn[1]), .Y(nrm_data[17]));
  AND2x2_ASAP7_75t_R and_18 (.A(turn[1]), .B(turn[1]), .Y(nrm_data[18]));

  // registered reset, a control register with a wide load
  DFFHQNx1_ASAP7_75t_R \core_rst_q_n$_DFF_P_  (.CLK(core_clk), .D(core_rst_n), .QN(reset_q));
  AND2x2_ASAP7_75t_R and_19 (.A(reset_q), .B(reset_q), .Y(nrm_data[19]));
  AND2x2_ASAP7_75t_R and_20 (.A(reset_q), .B(reset_q), .Y(nrm_data[20]));
  AND2x2_ASAP7_75t_R and_21 (.A(reset_q), .B(reset_q), .Y(nrm_data[21]));
  AND2x2_ASAP7_75t_R and_22 (.A(reset_q), .B(reset_q), .Y(nrm_data[22]));
  AND2x2_ASAP7_75t_R and_23 (.A(reset_q), .B(reset_q), .Y(nrm_data[23]));
  AND2x2_ASAP7_75t_R and_24 (.A(reset_q), .B(reset_q), .Y(cleared[0]));
  AND2x2_ASAP7_75t_R and_25 (.A(reset_q), .B(reset_q), .Y(cleared[1]));
  AND2x2_ASAP7_75t_R and_26 (.A(reset_q), .B(reset_q), .Y(cleared[2]));
  AND2x2_ASAP7_75t_R and_27 (.A(reset_q), .B(reset_q), .Y(cleared[3]));
  AND2x2_ASAP7_75t_R and_28 (.A(reset_q), .B(reset_q), .Y(cleared[4]));
  AND2x2_ASAP7_75t_R and_29 (.A(reset_q), .B(reset_q), .Y(cleared[5]));
  AND2x2_ASAP7_75t_R and_30 (.A(reset_q), .B(reset_q), .Y(cleared[6]));
  AND2x2_ASAP7_75t_R and_31 (.A(reset_q), .B(reset_q), .Y(cleared[7]));
endmodule
