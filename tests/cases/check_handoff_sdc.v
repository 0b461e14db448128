module tcu_slice (core_clk, ring_clk, src_valid, drn_valid, ring_in_valid, ring_out_valid);
 input core_clk;
 input ring_clk;
 input [1:0] src_valid;
 output drn_valid;
 input ring_in_valid;
 output ring_out_valid;
 wire [2:0] core_tree;
 wire [1:0] capture_q;
 wire merged;
 wire ring_tree;
 wire ring_q;

 // Three arrivals of core_clk, so that one register lies nearest the mean
 BUFx2_ASAP7_75t_L core_tree_0 (.A(core_clk), .Y(core_tree[0]));
 BUFx2_ASAP7_75t_L core_tree_1 (.A(core_tree[0]), .Y(core_tree[1]));
 BUFx2_ASAP7_75t_L core_tree_2 (.A(core_tree[1]), .Y(core_tree[2]));
 BUFx2_ASAP7_75t_L ring_tree_0 (.A(ring_clk), .Y(ring_tree));

 // Register names as the synthesis writes them, with brackets and a dollar sign
 DFFHQNx1_ASAP7_75t_L \u_src.capture_reg[0]$_DFF_P_  (.CLK(core_tree[0]), .D(src_valid[0]), .QN(capture_q[0]));
 DFFHQNx1_ASAP7_75t_L \u_src.capture_reg[1]$_DFF_P_  (.CLK(core_tree[1]), .D(src_valid[1]), .QN(capture_q[1]));
 AND2x2_ASAP7_75t_L merge (.A(capture_q[0]), .B(capture_q[1]), .Y(merged));
 DFFHQNx1_ASAP7_75t_L \u_drain.valid_reg$_DFF_P_  (.CLK(core_tree[2]), .D(merged), .QN(drn_valid));
 DFFHQNx1_ASAP7_75t_L \u_ring.valid_reg$_DFF_P_  (.CLK(ring_tree), .D(ring_in_valid), .QN(ring_q));
 DFFHQNx1_ASAP7_75t_L \u_ring.out_reg$_DFF_P_  (.CLK(ring_tree), .D(ring_q), .QN(ring_out_valid));
endmodule
