module tcu_top (core_clk, scan_en, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input [3:0] scan_in;
 output [3:0] scan_out;

 tcu_slice u_slice_0 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[0]), .scan_out(scan_out[0]));
 tcu_slice u_slice_1 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[1]), .scan_out(scan_out[1]));
 tcu_slice u_slice_2 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[2]), .scan_out(scan_out[2]));
 tcu_slice u_slice_3 (.core_clk(core_clk), .scan_en(scan_en), .scan_in(scan_in[3]), .scan_out(scan_out[3]));
endmodule
