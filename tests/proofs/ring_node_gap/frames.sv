module frames (
  input logic       ring_clk,
  input logic       core_clk,
  input logic       ring_rst_n,
  input logic       core_rst_n,
  input logic [7:0] ring_in_data,
  input logic       ring_in_valid,
  input logic       ring_in_sof,
  input logic       reg_ack,
  input logic [31:0] reg_rdata,
  input logic [7:0] reg_status
);
  logic [7:0] out_data;
  logic out_valid, out_sof, req, wr;
  logic [7:0] addr;
  logic [31:0] wdata;

  tcu_ring_node u_node (.ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid, .ring_in_sof,
    .ring_out_data(out_data), .ring_out_valid(out_valid), .ring_out_sof(out_sof), .core_clk, .core_rst_n,
    .reg_req(req), .reg_write(wr), .reg_addr(addr), .reg_wdata(wdata), .reg_ack, .reg_rdata, .reg_status);

  // Legal frames: 20 consecutive valid bytes, sof on the first alone. Between frames, valid bytes
  // without sof may pass (the tail of a frame cut upstream). A ring reset clears the source as it
  // clears every node.
  logic [4:0] sent = 5'd0;           // bytes of the current frame already sent, 0 between frames
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) sent <= 5'd0;
    else if (sent != 5'd0) sent <= (sent == 5'd19) ? 5'd0 : sent + 5'd1;
    else if (ring_in_valid && ring_in_sof) sent <= 5'd1;
  end
  always_comb begin
    if (ring_rst_n) begin
      if (sent != 5'd0) assume (ring_in_valid && !ring_in_sof);
      else assume (ring_in_valid || !ring_in_sof);
    end
  end
endmodule
