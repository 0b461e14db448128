module tcu_axis_checker (
  input logic         clk,
  input logic         rst_n,
  input logic         enable,
  input logic [127:0] tdata,
  input logic [15:0]  tkeep,
  input logic         tlast,
  input logic         tvalid,
  input logic         tready
);

  int           errors = 0;
  int           reset_edges = 0;
  logic         held = 1'b0;         // a beat was offered and not taken at the last edge
  logic [127:0] held_data = '0;
  logic [15:0]  held_keep = '0;
  logic         held_last = 1'b0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL %0t axis: %s", $realtime, text);
    end
    if (errors == 20) begin
      $display("BENCH FAIL too many stream errors");
      $finish;
    end
  endfunction

  always @(posedge clk) begin
    if (!enable) begin
      held = 1'b0;
      reset_edges = 0;
    end else if (rst_n !== 1'b1) begin
      // Reset acts at the first edge that sees it, so the output is judged from the next one
      if (reset_edges >= 1 && tvalid !== 1'b0) begin
        fail("axis_tvalid is not low during core reset");
      end
      reset_edges++;
      held = 1'b0;
    end else begin
      reset_edges = 0;

      // STABILITY
      if (held) begin
        if (tvalid !== 1'b1) begin
          fail("axis_tvalid fell before the beat was accepted");
        end else if (tdata !== held_data || tkeep !== held_keep || tlast !== held_last) begin
          fail("beat changed while axis_tready was low");
        end
      end

      // BEAT FORM
      if (tvalid === 1'b1) begin
        if (tkeep !== 16'hFFFF) begin
          if (tkeep !== 16'h00FF) begin
            fail($sformatf("axis_tkeep 0x%04h is neither 0xFFFF nor 0x00FF", tkeep));
          end else if (tlast !== 1'b1 || tdata[127:64] !== 64'd0) begin
            fail("a half beat is not a final beat with zero upper half");
          end
        end
      end else if (tvalid !== 1'b0) begin
        fail("axis_tvalid is unknown");
      end

      held = (tvalid === 1'b1) && (tready !== 1'b1);
      held_data = tdata;
      held_keep = tkeep;
      held_last = tlast;
    end
  end

endmodule
