module scan_bad (core_clk, scan_en, test_mode, data_in, scan_in, scan_out);
 input core_clk;
 input scan_en;
 input test_mode;
 input data_in;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire a0_q;
 wire a1_q;
 wire b0_q;
 wire b1_q;
 wire scan_en_buffered;

 BUFx2_ASAP7_75t_L scan_en_buffer (.A(scan_en), .Y(scan_en_buffered));
 SDFHx1_ASAP7_75t_L a0 (.CLK(core_clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[0]), .QN(a0_q));
 SDFHx1_ASAP7_75t_L a1 (.CLK(core_clk), .D(a0_q), .SE(scan_en_buffered), .SI(a0_q), .QN(a1_q));
 INVx1_ASAP7_75t_L a_out (.A(a1_q), .Y(scan_out[0]));

 // The scan enable of b1 is tied off, so chain 1 takes the functional input there.
 SDFHx1_ASAP7_75t_L b0 (.CLK(core_clk), .D(data_in), .SE(scan_en_buffered), .SI(scan_in[1]), .QN(b0_q));
 SDFHx1_ASAP7_75t_L b1 (.CLK(core_clk), .D(data_in), .SE(1'b0), .SI(b0_q), .QN(b1_q));
 SDFHx1_ASAP7_75t_L b2 (.CLK(core_clk), .D(b1_q), .SE(scan_en_buffered), .SI(b1_q), .QN(scan_out[1]));
endmodule
