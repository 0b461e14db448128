# The header of the final congestion table is silenced, as a message filter of the flow
# could do.
suppress_message GRT 96
