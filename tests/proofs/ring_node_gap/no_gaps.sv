module no_gap_check (
  input logic       ring_clk,
  input logic       ring_rst_n,
  input logic       in_valid,
  input logic [4:0] position
);
  logic reset_seen = 1'b0;

  always_ff @(posedge ring_clk) begin
    reset_seen <= reset_seen || !ring_rst_n;
  end

  // NO IDLE CYCLE AT BYTES 3 TO 6
  always_comb begin
    if (reset_seen && ring_rst_n && position >= 5'd3 && position <= 5'd6) begin
      assert (in_valid);
    end
  end
endmodule

bind tcu_ring_node no_gap_check u_no_gap_check (.*);
