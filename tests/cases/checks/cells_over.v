module vfu_tile (clk, d, q);
 input clk;
 input [1:0] d;
 output [1:0] q;

 wire gated;
 wire buffered;

 ICGx1_ASAP7_75t_L \u_register_file.g_entry[0].u_gate.u_cell  (.CLK(clk), .ENA(d[0]), .SE(d[1]), .GCLK(gated));
 BUFx2_ASAP7_75t_SL \u_register_file.clock_buffer  (.A(clk), .Y(buffered));
 SDFHx1_ASAP7_75t_L \u_register_file.g_entry[0].value[0]$_DFF_P_  (.CLK(gated), .D(d[0]), .SE(d[1]), .SI(d[1]), .QN(q[0]));
 SDFHx1_ASAP7_75t_SL \u_register_file.g_entry[1].value[0]$_DFF_P_  (.CLK(buffered), .D(d[1]), .SE(d[1]), .SI(d[0]), .QN(q[1]));
 TAPCELL_ASAP7_75t_L tap_0 ();
endmodule

module vfu (clk, a, y);
 input clk;
 input a;
 output y;

 INVx1_ASAP7_75t_SL inverter (.A(a), .Y(y));
 FILLER_ASAP7_75t_SL filler_0 ();
endmodule
