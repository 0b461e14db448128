module tcu_slice (core_clk, ring_clk, src_valid, drn_valid, ring_in_valid, ring_out_valid);
 input core_clk;
 input ring_clk;
 input src_valid;
 output drn_valid;
 input ring_in_valid;
 output ring_out_valid;
 wire late_clk;
 wire [11:0] clock_delay;
 wire capture_q;
 wire ring_q;
 wire gated_clk;
 wire gated_q;

 // A clock branch of twelve delay cells, far past the insertion and skew limits
 HB4xp67_ASAP7_75t_L clock_delay_0 (.A(core_clk), .Y(clock_delay[0]));
 HB4xp67_ASAP7_75t_L clock_delay_1 (.A(clock_delay[0]), .Y(clock_delay[1]));
 HB4xp67_ASAP7_75t_L clock_delay_2 (.A(clock_delay[1]), .Y(clock_delay[2]));
 HB4xp67_ASAP7_75t_L clock_delay_3 (.A(clock_delay[2]), .Y(clock_delay[3]));
 HB4xp67_ASAP7_75t_L clock_delay_4 (.A(clock_delay[3]), .Y(clock_delay[4]));
 HB4xp67_ASAP7_75t_L clock_delay_5 (.A(clock_delay[4]), .Y(clock_delay[5]));
 HB4xp67_ASAP7_75t_L clock_delay_6 (.A(clock_delay[5]), .Y(clock_delay[6]));
 HB4xp67_ASAP7_75t_L clock_delay_7 (.A(clock_delay[6]), .Y(clock_delay[7]));
 HB4xp67_ASAP7_75t_L clock_delay_8 (.A(clock_delay[7]), .Y(clock_delay[8]));
 HB4xp67_ASAP7_75t_L clock_delay_9 (.A(clock_delay[8]), .Y(clock_delay[9]));
 HB4xp67_ASAP7_75t_L clock_delay_10 (.A(clock_delay[9]), .Y(clock_delay[10]));
 HB4xp67_ASAP7_75t_L clock_delay_11 (.A(clock_delay[10]), .Y(clock_delay[11]));
 DFFHQNx1_ASAP7_75t_L capture (.CLK(clock_delay[11]), .D(src_valid), .QN(capture_q));
 DFFHQNx1_ASAP7_75t_L launch (.CLK(core_clk), .D(capture_q), .QN(drn_valid));
 // A clock gate whose output net is far too heavy for the clock slew limit
 ICGx2_ASAP7_75t_L clock_gate (.CLK(core_clk), .ENA(src_valid), .SE(1'b0), .GCLK(gated_clk));
 DFFHQNx1_ASAP7_75t_L gated_flop (.CLK(gated_clk), .D(capture_q), .QN(gated_q));
 DFFHQNx1_ASAP7_75t_L ring_flop (.CLK(ring_clk), .D(ring_in_valid), .QN(ring_out_valid));
endmodule
