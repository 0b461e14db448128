module scan_orphan_bad (core_clk, scan_en, test_mode, data_in, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire a0_q;
 wire loose_q;

 SDFHx1_ASAP7_75t_L a0 (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .QN(a0_q));
 SDFHx1_ASAP7_75t_L a1 (.CLK(core_clk), .D(a0_q), .SE(scan_en), .SI(a0_q), .QN(scan_out[0]));

 // This scan flop is on no chain.
 SDFHx1_ASAP7_75t_L loose (.CLK(core_clk), .D(data_in), .SE(scan_en), .SI(data_in), .QN(loose_q));
endmodule
