// Release 1.0 ring node, kept as the bad input of the fields proof.
module tcu_ring_node #(
  parameter logic [31:0] ID_VALUE = 32'h0
) (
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
  output logic        reg_req,
  output logic        reg_write,
  output logic  [7:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_ack,
  input  logic [31:0] reg_rdata,
  input  logic  [7:0] reg_status
);

  // CODES
  localparam logic [7:0] OPCODE_READ        = 8'h01;
  localparam logic [7:0] OPCODE_WRITE       = 8'h02;
  localparam logic [7:0] STATUS_OK          = 8'h01;
  localparam logic [7:0] STATUS_NO_RESPONSE = 8'h02;
  localparam logic [7:0] STATUS_BAD_ADDRESS = 8'h04;
  localparam logic [7:0] STATUS_BAD_OPCODE  = 8'h05;
  localparam logic [4:0] OUTSIDE_FRAME      = 5'd20;

  // INPUT REGISTERS
  logic [7:0] in_data;
  logic       in_valid;
  logic       in_sof;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_sof   <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
      in_sof   <= ring_in_sof;
    end
  end

  always_ff @(posedge ring_clk) begin
    in_data <= ring_in_data;
  end

  // BYTE POSITION
  logic [4:0] next_position;        // position of the next byte, OUTSIDE_FRAME after byte 19
  logic [4:0] position;

  assign position = in_sof ? 5'd0 : next_position;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      next_position <= OUTSIDE_FRAME;
    end else if (in_valid && position != OUTSIDE_FRAME) begin
      next_position <= position + 5'd1;
    end
  end

  logic byte_first;
  logic byte_opcode;
  logic byte_address;
  logic byte_last_write;
  logic byte_read_first;

  assign byte_first      = in_valid && position == 5'd0;
  assign byte_opcode     = in_valid && position == 5'd1;
  assign byte_address    = in_valid && position == 5'd2;
  assign byte_last_write = in_valid && position == 5'd6;
  assign byte_read_first = in_valid && position == 5'd15;

  // FRAME FIELDS
  logic        selected;            // node index was zero on arrival
  logic        opcode_read;
  logic        opcode_write;
  logic  [7:0] address;
  logic [31:0] write_data;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      selected <= 1'b0;
    end else if (byte_first) begin
      selected <= in_data == 8'h00;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (byte_opcode) begin
      opcode_read  <= in_data == OPCODE_READ;
      opcode_write <= in_data == OPCODE_WRITE;
    end
    if (byte_address) begin
      address <= in_data;
    end
    for (int i = 0; i < 4; i++) begin
      if (in_valid && position == 5'(3 + i)) begin
        write_data[8*i +: 8] <= in_data;
      end
    end
  end

  // HANDSHAKE, RING SIDE
  logic request;
  logic acknowledge_sync;
  logic alive_sync;
  logic handshake_busy;
  logic decide;
  logic launch;

  assign handshake_busy = request || acknowledge_sync;
  assign decide         = selected && byte_last_write;
  assign launch         = decide
                          && (opcode_read || opcode_write)
                          && address != 8'h00
                          && alive_sync
                          && !handshake_busy;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync || !alive_sync) begin
      request <= 1'b0;
    end
  end

  // FRAME RESULT
  logic        waiting;             // the frame still expects the core_clk answer
  logic  [7:0] result_status;
  logic [31:0] result_data;
  logic        result_ready;
  logic        timeout;
  logic        capture;
  logic        withdraw;
  logic  [7:0] response_status;
  logic [31:0] response_data;

  assign timeout  = selected && byte_read_first && !result_ready;
  assign capture  = waiting && request && acknowledge_sync && alive_sync && !timeout;
  assign withdraw = waiting && request && !alive_sync && !timeout;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      waiting      <= 1'b0;
      result_ready <= 1'b0;
    end else if (byte_first) begin
      waiting      <= 1'b0;
    end else if (decide) begin
      waiting      <= launch;
      result_ready <= !launch;
    end else if (timeout || capture || withdraw) begin
      waiting      <= 1'b0;
      result_ready <= 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (decide) begin
      result_data <= '0;
      if (!opcode_read && !opcode_write) begin
        result_status <= STATUS_BAD_OPCODE;
      end else if (address == 8'h00 && opcode_read) begin
        result_status <= STATUS_OK;
        result_data   <= ID_VALUE;
      end else if (address == 8'h00) begin
        result_status <= STATUS_BAD_ADDRESS;
      end else begin
        result_status <= STATUS_NO_RESPONSE;
      end
    end else if (capture) begin
      result_status <= response_status;
      result_data   <= response_data;
    end
  end

  // OUTPUT REGISTERS
  logic [7:0] out_data_next;

  always_comb begin
    out_data_next = in_data;
    if (byte_first) begin
      out_data_next = in_data - 8'h01;
    end else if (in_valid && selected) begin
      case (position)
        5'd15:   out_data_next = result_data[7:0];
        5'd16:   out_data_next = result_data[15:8];
        5'd17:   out_data_next = result_data[23:16];
        5'd18:   out_data_next = result_data[31:24];
        5'd19:   out_data_next = result_status;
        default: out_data_next = in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_data  <= 8'h00;
      ring_out_valid <= 1'b0;
      ring_out_sof   <= 1'b0;
    end else begin
      ring_out_data  <= out_data_next;
      ring_out_valid <= in_valid;
      ring_out_sof   <= in_sof;
    end
  end

  // CROSSING TO CORE_CLK
  logic request_sync;
  logic alive;
  logic acknowledge;

  // The request synchronizer takes no core reset. A reset one would read low
  // for two cycles after the release and arm the node on a stale request.
  tcu_sync u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_sync)
  );

  tcu_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  tcu_sync u_alive_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (alive),
    .q     (alive_sync)
  );

  // HANDSHAKE, CORE SIDE
  logic start;
  logic awaiting;                   // reg_req sent, reg_ack not yet seen
  logic finish;

  assign start  = alive && request_sync && !awaiting && !acknowledge;
  assign finish = awaiting && reg_ack;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      alive       <= 1'b0;
      awaiting    <= 1'b0;
      acknowledge <= 1'b0;
      reg_req     <= 1'b0;
    end else begin
      reg_req <= start;
      if (!request_sync) begin
        alive <= 1'b1;
      end
      if (start) begin
        awaiting <= 1'b1;
      end else if (finish) begin
        awaiting <= 1'b0;
      end
      if (finish) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The frame registers are taken without a copy behind the request. The next frame changes
  // them at its byte 1, at least 15 ring cycles after the request rose and long after start.
  always_ff @(posedge core_clk) begin
    if (start) begin
      reg_write <= opcode_write;
      reg_addr  <= address;
      reg_wdata <= write_data;
    end
    if (finish) begin
      response_status <= reg_status;
      response_data   <= reg_write ? 32'h0 : reg_rdata;
    end
  end

endmodule
