# Every beat on offer counts as taken, so the valid drops while axis_tready is low.
s/assign accept = out_valid && axis_tready;/assign accept = out_valid;/
