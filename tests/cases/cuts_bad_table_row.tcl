# The route log as a router that prints the usage of M3 apart from its percent sign.
rename utl::teeStringEnd cut_tee_end
proc utl::teeStringEnd {} {
  regsub -line {^(M3 .*)%(.* / .*)$} [cut_tee_end] {\1 %\2} text
  return $text
}
