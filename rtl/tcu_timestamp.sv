// Global timestamp counter and its copy towards the slices.
module tcu_timestamp (
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic [31:0] timestamp,     // C
  output logic [31:0] ts_value       // C of the previous edge, to every slice
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timestamp <= 32'h0;
      ts_value  <= 32'h0;
    end else begin
      timestamp <= timestamp + 32'h1;
      ts_value  <= timestamp;
    end
  end

endmodule
