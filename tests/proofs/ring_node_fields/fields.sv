module fields (
  input logic        ring_clk,
  input logic        core_clk,
  input logic        ring_reset_begin,
  input logic        ring_reset_hold,
  input logic        core_reset_begin,
  input logic        core_reset_hold,
  input logic  [7:0] ring_in_data,
  input logic        ring_in_valid,
  input logic        ring_in_sof,
  input logic [31:0] reg_rdata,
  input logic  [7:0] reg_status
);
  logic        ring_rst_n;
  logic        core_rst_n;
  logic  [7:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_sof;
  logic        reg_req;
  logic        reg_write;
  logic  [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;

  reset_source u_ring_reset (.ring_clk, .core_clk, .begin_reset(ring_reset_begin), .hold_reset(ring_reset_hold),
    .rst_n(ring_rst_n));
  reset_source #(.RING_RELEASE(1'b0)) u_core_reset (.ring_clk, .core_clk, .begin_reset(core_reset_begin),
    .hold_reset(core_reset_hold),
    .rst_n(core_rst_n));

  // The register blocks of both levels acknowledge at the edge after the request.
  always_ff @(posedge core_clk) begin
    reg_ack <= core_rst_n && reg_req;
  end

  tcu_ring_node u_node (.ring_clk, .ring_rst_n, .ring_in_data, .ring_in_valid, .ring_in_sof, .ring_out_data,
    .ring_out_valid, .ring_out_sof, .core_clk, .core_rst_n, .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack,
    .reg_rdata, .reg_status);
endmodule

// A reset begins at any time and is released at an edge of its own clock, as the reset
// synchronizers release it, after at least 8 edges of each clock (the releasing edge
// included). Both resets are low at the start. Edges of one clock count only once the
// other clock has ticked in the reset, because the specification asks for both clocks
// running. Without that, a core reset that begins with core_clk stopped lets the ring
// side raise a request that the core_clk side still takes after its reset.
module reset_source #(
  parameter bit RING_RELEASE = 1'b1     // released by ring_clk, else by core_clk
) (
  input  logic ring_clk,
  input  logic core_clk,
  input  logic begin_reset,
  input  logic hold_reset,
  output logic rst_n
);
  logic       ring_ticked = 1'b0;
  logic       core_ticked = 1'b0;
  logic [3:0] ring_edges = 4'd0;
  logic [3:0] core_edges = 4'd0;
  logic       active = 1'b1;
  logic       release_clk;
  logic       done;

  always_ff @(posedge ring_clk or posedge begin_reset) begin
    if (begin_reset) begin
      ring_ticked <= 1'b0;
      ring_edges  <= 4'd0;
    end else begin
      ring_ticked <= 1'b1;
      if (core_ticked && ring_edges != 4'd8) ring_edges <= ring_edges + 4'd1;
    end
  end

  always_ff @(posedge core_clk or posedge begin_reset) begin
    if (begin_reset) begin
      core_ticked <= 1'b0;
      core_edges  <= 4'd0;
    end else begin
      core_ticked <= 1'b1;
      if (ring_ticked && core_edges != 4'd8) core_edges <= core_edges + 4'd1;
    end
  end

  assign release_clk = RING_RELEASE ? ring_clk : core_clk;
  assign done        = RING_RELEASE ? ring_edges >= 4'd7 && core_edges == 4'd8
                                    : ring_edges == 4'd8 && core_edges >= 4'd7;

  always_ff @(posedge release_clk or posedge begin_reset) begin
    if (begin_reset) active <= 1'b1;
    else if (done && !hold_reset) active <= 1'b0;
  end

  assign rst_n = !active;
endmodule

// The reference is taken from the ring ports, counted as the specification counts frame
// bytes, and loaded at each rise of the request. The core_clk side copies it at every
// edge, so after the edge that raises reg_req it holds what was pending at that edge.
module fields_check (
  input logic        ring_clk,
  input logic        ring_rst_n,
  input logic  [7:0] ring_in_data,
  input logic        ring_in_valid,
  input logic        ring_in_sof,
  input logic        core_clk,
  input logic        core_rst_n,
  input logic        launch,
  input logic        reg_req,
  input logic        reg_write,
  input logic  [7:0] reg_addr,
  input logic [31:0] reg_wdata
);
  localparam logic [4:0] OUTSIDE_FRAME = 5'd20;

  // FRAME AS SENT
  logic  [4:0] sent_next = OUTSIDE_FRAME;
  logic  [4:0] sent_index;
  logic        last_valid = 1'b0;     // a byte was taken at the last ring edge
  logic  [4:0] last_index;
  logic  [7:0] sent_opcode;
  logic  [7:0] sent_address;
  logic [31:0] sent_data;
  logic        ring_reset_seen = 1'b0;

  assign sent_index = ring_in_sof ? 5'd0 : sent_next;

  always_ff @(posedge ring_clk) begin
    ring_reset_seen <= ring_reset_seen || !ring_rst_n;
    last_valid      <= ring_rst_n && ring_in_valid;
    last_index      <= sent_index;
    if (!ring_rst_n) begin
      sent_next <= OUTSIDE_FRAME;
    end else if (ring_in_valid && sent_index != OUTSIDE_FRAME) begin
      sent_next <= sent_index + 5'd1;
    end
    if (ring_in_valid) begin
      case (sent_index)
        5'd1: sent_opcode         <= ring_in_data;
        5'd2: sent_address        <= ring_in_data;
        5'd3: sent_data[7:0]      <= ring_in_data;
        5'd4: sent_data[15:8]     <= ring_in_data;
        5'd5: sent_data[23:16]    <= ring_in_data;
        5'd6: sent_data[31:24]    <= ring_in_data;
        default: ;
      endcase
    end
  end

  // REFERENCE
  logic        expected_ready = 1'b0;
  logic [40:0] expected;              // write flag, address, write data

  always_ff @(posedge ring_clk) begin
    if (ring_rst_n && launch) begin
      expected_ready <= 1'b1;
      expected       <= {sent_opcode == 8'h02, sent_address, sent_data};
    end
  end

  // CORE_CLK VIEW
  logic        core_ready = 1'b0;
  logic [40:0] core_expected;
  logic        core_reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    core_reset_seen <= core_reset_seen || !core_rst_n;
    core_ready      <= expected_ready;
    core_expected   <= expected;
  end

  // REACH
  logic reset_behind = 1'b0;         // a ring reset came after a launch

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n && expected_ready) begin
      reset_behind <= 1'b1;
    end
  end

  always_comb begin
    cover (core_reset_seen && reg_req && reg_write && reg_wdata == 32'hA5C3_0F11);
    cover (core_reset_seen && reg_req && reset_behind);
  end

  // PROPERTIES
  always_comb begin
    if (ring_reset_seen && launch) begin
      assert (last_valid && last_index == 5'd6);
    end
    if (core_reset_seen && reg_req) begin
      assert (core_ready && {reg_write, reg_addr, reg_wdata} == core_expected);
    end
  end
endmodule

bind tcu_ring_node fields_check u_fields_check (.*);
