# ESTIMATES THAT FORETELL EXTRACTION
# Sourced by the slice's repair on the global routes (ESTIMATE_TCL). The platform's
# per-layer values priced the slice's clock nets 22% above the final extraction (wire
# capacitance, 407 clock nets of the frozen slice of release 1.3) and its signal nets 2%
# above. With the kit's extraction rules read after them, the router's estimates from the
# global routes came within 1.3% (clock) and 2.5% (signal) of that extraction.
set_extraction_rules_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
