// Clock gate around the kit's integrated clock gate, open while enable or test_enable is high.
module tcu_clock_gate (
  input  logic clock,
  input  logic enable,
  input  logic test_enable,   // scan_en
  output logic gated_clock
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clock),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clock)
  );

endmodule
