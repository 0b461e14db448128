module gap_check (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic  [7:0] in_data,
  input logic  [4:0] position,
  input logic        launch,
  input logic [31:0] access_write_data
);
  // LOADS WITHOUT THE VALID TERM
  // Idle cycles at bytes 3 to 5 load here as well. Byte 6 enters both copies from the input
  // register at the launch.
  logic [23:0] ungated_data;
  logic [31:0] ungated_copy;
  logic        reset_seen = 1'b0;
  logic        copied = 1'b0;           // a launch after the first ring reset loaded both copies

  always_ff @(posedge ring_clk) begin
    reset_seen <= reset_seen || !ring_rst_n;
    for (int i = 0; i < 3; i++) begin
      if (position == 5'(3 + i)) begin
        ungated_data[8*i +: 8] <= in_data;
      end
    end
    if (launch) begin
      ungated_copy <= {in_data, ungated_data};
      copied     <= copied || reset_seen;
    end
  end

  // PROPERTY
  always_comb begin
    if (copied) begin
      assert (access_write_data == ungated_copy);
    end
  end
endmodule

bind tcu_ring_node gap_check u_gap_check (.*);
