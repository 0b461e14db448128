module frames (
  input logic        ring_clk,
  input logic        core_clk,
  input logic        ring_rst_n,
  input logic        core_rst_n,
  input logic  [7:0] ring_in_data,
  input logic        ring_in_valid,
  input logic        ring_in_sof,
  input logic        reg_ack,
  input logic [31:0] reg_rdata,
  input logic  [7:0] reg_status
);
  tcu_ring_node u_node (.ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid, .ring_in_sof, .ring_out_data(),
    .ring_out_valid(), .ring_out_sof(), .core_clk, .core_rst_n, .reg_req(), .reg_write(), .reg_addr(), .reg_wdata(),
    .reg_ack, .reg_rdata, .reg_status);

  // STRETCHED FRAMES
  // Twenty valid bytes with sof on the first alone, and idle cycles anywhere among them, as
  // a repeater may insert. Valid bytes without sof may pass between frames (the tail of a
  // frame cut upstream). A ring reset clears the source as it clears every node.
  logic [4:0] sent = 5'd0;            // valid bytes of the current frame so far, 0 between frames

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sent <= 5'd0;
    end else if (sent != 5'd0 && ring_in_valid) begin
      sent <= sent == 5'd19 ? 5'd0 : sent + 5'd1;
    end else if (ring_in_valid && ring_in_sof) begin
      sent <= 5'd1;
    end
  end

  always_comb begin
    if (ring_rst_n && sent != 5'd0) begin
      assume (!ring_in_sof);
    end
    if (ring_rst_n && sent == 5'd0) begin
      assume (ring_in_valid || !ring_in_sof);
    end
  end
endmodule
