// Simulation model of the kit's clock gate, for simulations that read no cell library.
module ICGx2_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open_latch;

  // The enable passes while the clock is low, so the gated clock never shortens a pulse.
  always_latch begin
    if (!CLK) begin
      open_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
