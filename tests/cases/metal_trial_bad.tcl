# The change's run_delay register takes another name, as after a synthesis that renames it.
foreach inst [$block getInsts] {
  if { [regexp {^run_delay(\$|$)} [$inst getName]] } {
    $inst rename metal_trial_bad_register
  }
}
