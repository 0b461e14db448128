# The slice's ring reset synchronizer loses its test_mode term, so ring_rst_n resets the
# slice's ring side in test mode.
/u_ring_reset_sync (/,/);/s/\.test_mode  (test_mode)/.test_mode  (1'b0)/
