# DELAY CELLS FOR HOLD
# The kit's delay cells stay on the dont-use list of every step and are allowed only
# while hold is repaired, where one of them replaces a chain of small buffers.
proc with_delay_cells { body } {
  set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L
    HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  unset_dont_use $delay_cells
  set status [catch { uplevel 1 $body } result]
  set_dont_use $delay_cells
  if { $status } {
    error $result
  }
  return $result
}
