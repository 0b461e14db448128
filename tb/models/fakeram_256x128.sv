// Behavioural model of the fakeram_256x128 macro pins, with writes that replace the word.
module fakeram_256x128 (
  output logic [128-1:0] rd_out,
  input  logic [7:0]    addr_in,
  input  logic          we_in,
  input  logic [128-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [128-1:0] mem [0:255];

  // The kit's own model ORs the new word into the old one, so this one is used instead
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end
  end

endmodule
