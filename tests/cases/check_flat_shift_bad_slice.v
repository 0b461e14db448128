module tcu_slice (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input scan_in;
 output scan_out;
 wire gated_clk;
 wire first_q;
 wire middle_q;

 // A chain that starts and ends behind a clock gate whose test enable is scan_en
 ICGx2_ASAP7_75t_L clock_gate (.CLK(core_clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_L first (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(scan_in), .QN(first_q));
 SDFHx1_ASAP7_75t_L middle (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(first_q), .QN(middle_q));
 SDFHx1_ASAP7_75t_L last (.CLK(gated_clk), .D(1'b0), .SE(scan_en), .SI(middle_q), .QN(scan_out));
endmodule
