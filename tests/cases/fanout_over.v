// Register fanout over the limit

module dpd (clk_core, clk_fab, scan_en, d_in, result);
  input clk_core;
  input clk_fab;
  input scan_en;
  input d_in;
  output [8:0] result;

  wire clk_buffered;
  wire clk_gated;
  wire hot;
  wire hot_buffered;
  wire hot_inverted;
  wire edge_q;
  wire fab_q;

  // clk_core through a buffer, and through a clock gate
  BUFx2_ASAP7_75t_R u_clk_buf (.A(clk_core), .Y(clk_buffered));
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk_core), .ENA(d_in), .SE(scan_en), .GCLK(clk_gated));

  // 25 loads: 18 direct, 6 behind a buffer, 1 behind an inverter
  DFFHQNx1_ASAP7_75t_R u_hot (.CLK(clk_buffered), .D(d_in), .QN(hot));
  AO333x2_ASAP7_75t_R u_hot_load0 (.A1(hot), .A2(hot), .A3(hot), .B1(hot), .B2(hot), .B3(hot),
                                   .C1(hot), .C2(hot), .C3(hot), .Y(result[0]));
  AO333x2_ASAP7_75t_R u_hot_load1 (.A1(hot), .A2(hot), .A3(hot), .B1(hot), .B2(hot), .B3(hot),
                                   .C1(hot), .C2(hot), .C3(hot), .Y(result[1]));
  BUFx2_ASAP7_75t_R u_hot_buf (.A(hot), .Y(hot_buffered));
  AO33x2_ASAP7_75t_R u_hot_load2 (.A1(hot_buffered), .A2(hot_buffered), .A3(hot_buffered),
                                  .B1(hot_buffered), .B2(hot_buffered), .B3(hot_buffered), .Y(result[2]));
  INVx1_ASAP7_75t_R u_hot_inv (.A(hot), .Y(hot_inverted));
  NAND2xp5_ASAP7_75t_R u_hot_load3 (.A(hot_inverted), .B(d_in), .Y(result[3]));

  // Exactly 24 loads on a gated clock
  DFFHQNx1_ASAP7_75t_R u_edge (.CLK(clk_gated), .D(d_in), .QN(edge_q));
  AO333x2_ASAP7_75t_R u_edge_load0 (.A1(edge_q), .A2(edge_q), .A3(edge_q), .B1(edge_q), .B2(edge_q),
                                    .B3(edge_q), .C1(edge_q), .C2(edge_q), .C3(edge_q), .Y(result[4]));
  AO333x2_ASAP7_75t_R u_edge_load1 (.A1(edge_q), .A2(edge_q), .A3(edge_q), .B1(edge_q), .B2(edge_q),
                                    .B3(edge_q), .C1(edge_q), .C2(edge_q), .C3(edge_q), .Y(result[5]));
  AO33x2_ASAP7_75t_R u_edge_load2 (.A1(edge_q), .A2(edge_q), .A3(edge_q), .B1(edge_q), .B2(edge_q),
                                   .B3(edge_q), .Y(result[6]));

  // 27 loads on clk_fab, which the check ignores
  DFFHQNx1_ASAP7_75t_R u_fab (.CLK(clk_fab), .D(d_in), .QN(fab_q));
  AO333x2_ASAP7_75t_R u_fab_load0 (.A1(fab_q), .A2(fab_q), .A3(fab_q), .B1(fab_q), .B2(fab_q), .B3(fab_q),
                                   .C1(fab_q), .C2(fab_q), .C3(fab_q), .Y(result[7]));
  AO333x2_ASAP7_75t_R u_fab_load1 (.A1(fab_q), .A2(fab_q), .A3(fab_q), .B1(fab_q), .B2(fab_q), .B3(fab_q),
                                   .C1(fab_q), .C2(fab_q), .C3(fab_q), .Y(result[8]));
  AO333x2_ASAP7_75t_R u_fab_load2 (.A1(fab_q), .A2(fab_q), .A3(fab_q), .B1(fab_q), .B2(fab_q), .B3(fab_q),
                                   .C1(fab_q), .C2(fab_q), .C3(fab_q), .Y());
endmodule
