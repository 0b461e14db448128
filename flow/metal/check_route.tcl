# ROUTER'S CHECK
# The whole layout from its DEF, every net and the supply grid.
source [file dirname [file normalize [info script]]]/layout.tcl
read_def $::env(IN_DEF)

drt::check_drc -output_file $::env(OUT_REPORT)
set violations [report_violations $::env(OUT_REPORT)]
utl::info ECO 811 "$violations violations in [file tail $::env(IN_DEF)]"
if { [info exists ::env(MAX_VIOLATIONS)] && $violations > $::env(MAX_VIOLATIONS) } {
  utl::error ECO 812 "$violations violations, more than $::env(MAX_VIOLATIONS)"
}
