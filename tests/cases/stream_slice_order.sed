# A pop loads the entry that the load pointer does not name, so the two entries swap.
s/assign side_load\[side\] = pop && load_side == 1'(side);/assign side_load[side] = pop \&\& load_side != 1'(side);/
