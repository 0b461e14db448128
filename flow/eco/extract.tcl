# The extractor gives other values when no Liberty is loaded, so both corners are read
# first, as in the flow's final report.
source [file dirname [file normalize [info script]]]/corners.tcl
read_db $::env(IN_ODB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(OUT_SPEF)
