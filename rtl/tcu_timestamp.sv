// Global timestamp counter and one copy of it for each slice.
module tcu_timestamp (
  input  logic            core_clk,
  input  logic            core_rst_n,
  output logic     [31:0] timestamp,     // C
  output logic [3:0][31:0] ts_value      // C of the previous edge, one register per slice
);

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      timestamp <= 32'h0;
    end else begin
      timestamp <= timestamp + 32'h1;
    end
  end

  // SLICE COPIES
  // Each copy is placed beside its slice's spine pins.
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    always_ff @(posedge core_clk) begin
      if (!core_rst_n) begin
        ts_value[slice] <= 32'h0;
      end else begin
        ts_value[slice] <= timestamp;
      end
    end
  end

endmodule
