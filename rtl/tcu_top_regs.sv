// Top register file behind ring node 0.
module tcu_top_regs (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic  [7:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic  [7:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        control_write,
  output logic  [2:0] control_command,
  output logic        control_unknown,
  input  logic        control_refused,
  input  logic  [2:0] state,
  input  logic        stop_cause,
  input  logic        start_refused,
  input  logic [31:0] timestamp,
  input  logic [31:0] trigger_time
);

  // ADDRESSES AND CODES
  localparam logic [31:0] TOP_ID            = 32'h5443_5501;
  localparam logic  [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic  [7:0] ADDR_STATUS       = 8'h02;
  localparam logic  [7:0] ADDR_TIMESTAMP    = 8'h03;
  localparam logic  [7:0] ADDR_TRIGGER_TIME = 8'h04;
  localparam logic  [7:0] STATUS_OK          = 8'h01;
  localparam logic  [7:0] STATUS_REFUSED     = 8'h03;
  localparam logic  [7:0] STATUS_BAD_ADDRESS = 8'h04;

  // RING NODE
  logic        reg_req;
  logic        reg_write;
  logic  [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic  [7:0] reg_status;

  tcu_ring_node #(
    .ID_VALUE (TOP_ID)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_sof    (ring_in_sof),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_sof   (ring_out_sof),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .reg_status     (reg_status)
  );

  // CONTROL
  assign control_write   = reg_req && reg_write && reg_addr == ADDR_CONTROL;
  assign control_command = reg_wdata[2:0];
  assign control_unknown = reg_wdata[31:3] != 29'h0;

  // RESPONSE
  logic  [7:0] status_next;
  logic [31:0] rdata_next;

  always_comb begin
    status_next = STATUS_BAD_ADDRESS;
    rdata_next  = 32'h0;
    if (reg_write) begin
      if (reg_addr == ADDR_CONTROL) begin
        status_next = control_refused ? STATUS_REFUSED : STATUS_OK;
      end
    end else begin
      case (reg_addr)
        ADDR_CONTROL: begin
          status_next = STATUS_OK;
        end
        ADDR_STATUS: begin
          status_next = STATUS_OK;
          rdata_next  = {23'h0, start_refused, 3'h0, stop_cause, 1'b0, state};
        end
        ADDR_TIMESTAMP: begin
          status_next = STATUS_OK;
          rdata_next  = timestamp;
        end
        ADDR_TRIGGER_TIME: begin
          status_next = STATUS_OK;
          rdata_next  = trigger_time;
        end
        default: begin
          status_next = STATUS_BAD_ADDRESS;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= reg_req;
    end
  end

  always_ff @(posedge core_clk) begin
    if (reg_req) begin
      reg_status <= status_next;
      reg_rdata  <= rdata_next;
    end
  end

endmodule
