# The router's congestion report, damaged after the route as CUT_REPORT_FAULT says.
rename global_route cut_global_route
proc global_route { args } {
  cut_global_route {*}$args
  set path [lindex $args [expr {[lsearch -exact $args -congestion_report_file] + 1}]]
  set channel [open $path]
  set text [read $channel]
  close $channel
  switch $::env(CUT_REPORT_FAULT) {
    comment {
      regsub {\n\tcomment: [^\n]*} $text {} text
    }
    coordinate {
      regsub {bbox = \(} $text {bbox = (-} text
    }
    entry {
      regsub {^violation type: [^\n]*\n\tsrcs: [^\n]*\n\tcomment: [^\n]*\n\tbbox = [^\n]*\n} $text {} text
    }
    default {
      error "unknown CUT_REPORT_FAULT $::env(CUT_REPORT_FAULT)"
    }
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
