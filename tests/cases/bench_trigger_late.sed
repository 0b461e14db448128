# The trigger acts one edge late, so the capture stops and freezes one edge after it.
s/^  assign trigger_stop   = trig_in && state == RUNNING;/  logic trig_late;\
  always_ff @(posedge core_clk) trig_late <= trig_in;\
  assign trigger_stop   = trig_late \&\& state == RUNNING;/
