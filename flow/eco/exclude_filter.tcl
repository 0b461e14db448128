# MASTERS
set inv   INVx1_ASAP7_75t_R
set and2  AND2x2_ASAP7_75t_R
set and3  AND3x1_ASAP7_75t_R
set and4  AND4x1_ASAP7_75t_R
set and5  AND5x1_ASAP7_75t_R
set nand2 NAND2x1_ASAP7_75t_R
set nand3 NAND3x1_ASAP7_75t_R
set nor2  NOR2x1_ASAP7_75t_R
set or2   OR2x2_ASAP7_75t_R
set xnor2 XNOR2x1_ASAP7_75t_R
set oai22 OAI22x1_ASAP7_75t_R
set ao31  AO31x2_ASAP7_75t_R

set flop_clock [dict create]

proc flop { key domain reason } {
  set inst [new_flop $key $reason]
  dict set ::flop_clock [$inst getName] $domain
  return $inst
}

proc own_qn { inst } {
  return [[$inst findITerm QN] getNet]
}

# Gates that drove only a pin taken over by the edit are removed, back to live logic.
proc sweep { net reason } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
  }
  set source [driver $net]
  if { $source == "" } {
    odb::dbNet_destroy $net
    return
  }
  set inst [$source getInst]
  if { [[$inst getMaster] isSequential] } {
    return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
      mark [$iterm getNet]
    }
  }
  note removed [$inst getName] [[$inst getMaster] getName] $reason
  mark $net
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input $reason
  }
}

# FROZEN REGISTERS
set request_n [qn u_ring_node.reg_req]
set write_n [qn u_ring_node.reg_write]
for { set bit 0 } { $bit < 8 } { incr bit } {
  set address_n($bit) [qn "u_ring_node.reg_addr\[$bit\]"]
}
set run_port_n [qn run_port]
for { set bit 0 } { $bit < 3 } { incr bit } {
  set stop_hold_n($bit) [qn "stop_hold\[$bit\]"]
}

# RESET
# The registers take core_reset_n, which is test_mode or the second stage of the reset
# synchronizer. Its tree is found by simulating that gate and the buffers after it, and
# the nets of both polarities nearest the register decode are used.
set stage_net [qn u_core_reset_sync.second_stage]
set mode_net [[$block findBTerm test_mode] getNet]
set in_reset [simulate [dict create [$mode_net getName] 0 [$stage_net getName] 1] 24]
set released [simulate [dict create [$mode_net getName] 0 [$stage_net getName] 0] 24]
set test [simulate [dict create [$mode_net getName] 1 [$stage_net getName] 1] 24]
set reset_nets(high) {}
set reset_nets(low) {}
dict for {name value} $in_reset {
  if { ![dict exists $released $name] || ![dict exists $test $name] } {
    continue
  }
  set pattern "$value[dict get $released $name][dict get $test $name]"
  if { $pattern == "100" } {
    lappend reset_nets(high) $name
  } elseif { $pattern == "011" } {
    lappend reset_nets(low) $name
  }
}

set decode_point [mean_point [list [centre [register u_ring_node.reg_req]] [centre [register u_ring_node.reg_write]] \
  [centre [register "u_ring_node.reg_addr\[0\]"]]]]
foreach polarity {high low} {
  set best ""
  set best_distance 1e12
  foreach name $reset_nets($polarity) {
    set source [driver [$block findNet $name]]
    if { $source == "" } {
      continue
    }
    set gap [distance $decode_point [centre [$source getInst]]]
    if { $gap < $best_distance } {
      set best $name
      set best_distance $gap
    }
  }
  if { $best == "" } {
    utl::error ECO 101 "no reset net of polarity $polarity"
  }
  set reset($polarity) [$block findNet $best]
  utl::info ECO 102 "reset active $polarity from $best, [llength $reset_nets($polarity)] such nets"
}

# DECODE
set idle [cell $and4 eco_capture_idle "capture stopped" \
  [list A $run_port_n B $stop_hold_n(0) C $stop_hold_n(1) D $stop_hold_n(2)]]
set busy [cell $inv eco_capture_busy "capture running" [list A $idle]]
set exclude_high [cell $and5 eco_hit_exclude_high "address bits 7 to 4 and 1 low" \
  [list A $address_n(7) B $address_n(6) C $address_n(5) D $address_n(4) E $address_n(1)]]
set exclude_low [cell $nor2 eco_hit_exclude_low "address bits 3 and 2 high" \
  [list A $address_n(3) B $address_n(2)]]
set hit_exclude [cell $and2 eco_hit_exclude "address 0x0C or 0x0D" [list A $exclude_high B $exclude_low]]
set address_0 [cell $inv eco_address_0 "address bit 0" [list A $address_n(0)]]
set write_request [cell $nor2 eco_write_request "write request" [list A $request_n B $write_n]]
set reg_write [cell $inv eco_reg_write "write opcode" [list A $write_n]]
set read_request [cell $nor2 eco_read_request "read request" [list A $request_n B $reg_write]]
set reg_req [cell $inv eco_reg_req "request" [list A $request_n]]

# COPY ENABLE
# The ring node copies the access at launch, and the enable of its copy registers is
# found in their D cones: the net nearest to them that, set alone with a register's
# data and its own output, decides the next state of every one of them.
proc fanin_levels { net depth } {
  set levels [dict create [$net getName] 0]
  set front [list $net]
  for { set level 1 } { $level <= $depth && $front != {} } { incr level } {
    set next {}
    foreach item $front {
      set source [driver $item]
      if { $source == "" } {
        continue
      }
      set master [[$source getInst] getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      foreach iterm [[$source getInst] getITerms] {
        if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" && ![dict exists $levels [[$iterm getNet] getName]] } {
          dict set levels [[$iterm getNet] getName] $level
          lappend next [$iterm getNet]
        }
      }
    }
    set front $next
  }
  return $levels
}

# The mode of a register under a candidate level: load, hold or neither.
proc copy_mode { candidate level bit } {
  set next_name [[[d_pin "u_ring_node.access_write_data\[$bit\]"] getNet] getName]
  set data_name [[qn "u_ring_node.in_data\[[expr {$bit - 24}]\]"] getName]
  set hold_name [[qn "u_ring_node.access_write_data\[$bit\]"] getName]
  set loads 1
  set holds 1
  foreach data {0 1} {
    foreach hold {0 1} {
      set values [simulate [dict create $candidate $level $data_name $data $hold_name $hold] 8]
      if { ![dict exists $values $next_name] } {
        return none
      }
      set next [dict get $values $next_name]
      # Both nets are QN outputs, so a load takes the complement of the data net.
      set loads [expr {$loads && $next != $data}]
      set holds [expr {$holds && $next != $hold}]
    }
  }
  return [expr {$loads ? "load" : ($holds ? "hold" : "none")}]
}

set copy_bits {24 25 26 27 28 29}
set reach [dict create]
foreach bit $copy_bits {
  dict for {name level} [fanin_levels [[d_pin "u_ring_node.access_write_data\[$bit\]"] getNet] 8] {
    dict lappend reach $name $level
  }
}
set candidates {}
dict for {name levels} $reach {
  if { [llength $levels] == [llength $copy_bits] } {
    lappend candidates [list $name [tcl::mathfunc::max {*}$levels]]
  }
}
set copy_enable ""
foreach item [lsort -integer -index 1 $candidates] {
  set name [lindex $item 0]
  foreach level {0 1} {
    set loads 1
    foreach bit $copy_bits {
      if { [copy_mode $name $level $bit] != "load" } {
        set loads 0
        break
      }
    }
    if { $loads } {
      set copy_enable [$block findNet $name]
      set load_level $level
      break
    }
  }
  if { $copy_enable != "" } {
    set other [expr {1 - $load_level}]
    foreach bit $copy_bits {
      if { [copy_mode $name $other $bit] != "hold" } {
        utl::error ECO 106 "$name loads access_write_data\[$bit\] at $load_level but does not hold it at $other"
      }
    }
    break
  }
}
if { $copy_enable == "" } {
  utl::error ECO 107 "no common enable of the access copy among [llength $candidates] nets"
}
utl::info ECO 108 "access copy loads with [$copy_enable getName] at $load_level"
if { $load_level } {
  set launch $copy_enable
  set launch_n [cell $inv eco_launch_n "access copy enable" [list A $copy_enable]]
} else {
  set launch_n $copy_enable
  set launch [cell $inv eco_launch "access copy enable" [list A $copy_enable]]
}

# RING NODE WRITE DATA
# Bits 30 and 31 of the access copy and of the write data had no load before the exclude
# registers and were never built. The copy bits load at launch from the arriving byte 6,
# as the other copy bits do, so later frames never reach them, and cross with the others.
set request_alive [cell $nor2 eco_start_request "alive and request" \
  [list A [qn u_ring_node.alive] B [qn u_ring_node.u_request_sync.q]]]
set start_n [cell $nand3 eco_start_n "handshake start" \
  [list A $request_alive B [qn u_ring_node.awaiting] C [qn u_ring_node.acknowledge]]]
set start [cell $inv eco_start "handshake start" [list A $start_n]]

foreach bit {30 31} {
  set copy_flop [flop "u_ring_node.access_write_data\[$bit\]" ring_clk "access copy bit $bit, ring side"]
  dict set anchors [$copy_flop getName] [register "u_ring_node.access_write_data\[29\]"]
  set in_data_n [qn "u_ring_node.in_data\[[expr {$bit - 24}]\]"]
  set next [cell $oai22 eco_access_data_d_$bit "access copy bit $bit, ring side" \
    [list A1 $launch_n A2 $in_data_n B1 $launch B2 [own_qn $copy_flop]]]
  connect [$copy_flop findITerm D] $next

  set word_flop [flop "u_ring_node.reg_wdata\[$bit\]" core_clk "write data bit $bit, core side"]
  dict set anchors [$word_flop getName] [register "u_ring_node.reg_wdata\[29\]"]
  set next [cell $oai22 eco_reg_wdata_d_$bit "write data bit $bit, core side" \
    [list A1 $start_n A2 [own_qn $copy_flop] B1 $start B2 [own_qn $word_flop]]]
  connect [$word_flop findITerm D] $next
  set write_data_n($bit) [own_qn $word_flop]
}
for { set bit 0 } { $bit < 30 } { incr bit } {
  set write_data_n($bit) [qn "u_ring_node.reg_wdata\[$bit\]"]
}

# EXCLUDE REGISTERS
# Each bit loads the write data or holds, and reset clears it: D = load & data | hold & Q.
# The port registers of the context bits sit behind their stage gates, and a new register
# may take only an ungated leaf. Both bits of a field therefore go beside the ungated
# core_clk register nearest to the port register of their context bit, and the long wire
# runs to the compare, which changes only while capture is stopped.
set ungated {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![clock_gate $master] && [flop_domain $inst] == "core_clk" \
         && ![string match spare_g* [$inst getName]] } {
    lappend ungated [list [centre $inst] $inst]
  }
}

proc nearest_ungated { inst } {
  set here [centre $inst]
  set best ""
  set best_distance 1e12
  foreach item $::ungated {
    set gap [distance $here [lindex $item 0]]
    if { $gap < $best_distance } {
      set best [lindex $item 1]
      set best_distance $gap
    }
  }
  return $best
}

set write_select_n [cell $nand3 eco_write_exclude_n "write to an exclude register, capture stopped" \
  [list A $write_request B $idle C $hit_exclude]]
set write_value_n [cell $or2 eco_write_value_n "write EXCL_VALUE" [list A $write_select_n B $address_0]]
set write_mask_n [cell $or2 eco_write_mask_n "write EXCL_MASK" [list A $write_select_n B $address_n(0)]]

proc context_n { field_bit } {
  set source [expr {$field_bit / 8}]
  set bit [expr {8 + $field_bit % 8}]
  return [qn "g_source\[$source\].u_summarizer.port_record\[$bit\]"]
}

foreach field {value mask} enable_n [list $write_value_n $write_mask_n] {
  set load_n [cell $or2 eco_${field}_load_n "EXCL_[string toupper $field] load" [list A $reset(high) B $enable_n]]
  set hold_n [cell $nand2 eco_${field}_hold_n "EXCL_[string toupper $field] hold" [list A $reset(low) B $enable_n]]
  for { set bit 0 } { $bit < 32 } { incr bit } {
    set field_flop [flop "u_regs.exclude_${field}\[$bit\]" core_clk "EXCL_[string toupper $field] bit $bit"]
    set next [cell $oai22 eco_${field}_d_$bit "EXCL_[string toupper $field] bit $bit" \
      [list A1 $load_n A2 $write_data_n($bit) B1 $hold_n B2 [own_qn $field_flop]]]
    connect [$field_flop findITerm D] $next
    set ${field}_n($bit) [own_qn $field_flop]
    set beside [nearest_ungated [[driver [context_n $bit]] getInst]]
    dict set anchors [$field_flop getName] $beside
    dict set anchors eco_${field}_d_$bit $beside
  }
}

# READ DATA
# The exclude word joins the frozen read data by one gate ahead of each response bit.
# That gate stands beside the response register, so that the frozen read path keeps its
# wire and the long one from the exclude registers is new.
set read_select_n [cell $nand2 eco_read_exclude_n "read of an exclude register" \
  [list A $read_request B $hit_exclude]]
set read_value_n [cell $or2 eco_read_value_n "read EXCL_VALUE" [list A $read_select_n B $address_0]]
set read_mask_n [cell $or2 eco_read_mask_n "read EXCL_MASK" [list A $read_select_n B $address_n(0)]]

for { set bit 0 } { $bit < 32 } { incr bit } {
  set word [cell $oai22 eco_read_word_$bit "exclude word bit $bit" \
    [list A1 $read_value_n A2 $value_n($bit) B1 $read_mask_n B2 $mask_n($bit)]]
  if { $bit < 30 } {
    set pin [d_pin "u_regs.response_data\[$bit\]"]
    set frozen_data [$pin getNet]
    set next [cell $or2 eco_response_d_$bit "response data bit $bit" [list A $frozen_data B $word]]
    connect $pin $next
    dict set anchors eco_response_d_$bit [$pin getInst]
  } else {
    set response_flop [flop "u_regs.response_data\[$bit\]" core_clk "response data bit $bit"]
    dict set anchors [$response_flop getName] [register "u_regs.response_data\[29\]"]
    set hold [cell $nor2 eco_response_hold_$bit "response data bit $bit" \
      [list A $reg_req B [own_qn $response_flop]]]
    set next [cell $or2 eco_response_d_$bit "response data bit $bit" [list A $word B $hold]]
    connect [$response_flop findITerm D] $next
    dict set anchors eco_response_d_$bit [register "u_regs.response_data\[29\]"]
    set response_n($bit) [own_qn $response_flop]
  }
}

# REFUSAL
set pin [d_pin u_regs.response_refused]
set next [cell $ao31 eco_refused_d "write to an exclude register refused during capture" \
  [list A1 $write_request A2 $hit_exclude A3 $busy B [$pin getNet]]]
connect $pin $next
dict set anchors eco_refused_d [$pin getInst]

# RING NODE RESPONSE DATA
# Bits 30 and 31 took a constant zero from the register file. They now load its read
# data at finish, as the other bits do, and their old input gates are swept.
set finish [cell $nor2 eco_finish "handshake finish" \
  [list A [qn u_ring_node.awaiting] B [qn u_regs.reg_ack]]]
set finish_load_n [cell $nand2 eco_finish_read_n "finish of a read" [list A $finish B $write_n]]
foreach bit {30 31} {
  set response_flop [register "u_ring_node.response_data\[$bit\]"]
  set pin [$response_flop findITerm D]
  set frozen_data [$pin getNet]
  set next [cell $oai22 eco_ring_response_d_$bit "ring node response bit $bit" \
    [list A1 $finish_load_n A2 $response_n($bit) B1 $finish B2 [own_qn $response_flop]]]
  connect $pin $next
  sweep $frozen_data "ring node response bit $bit, constant before"
}

# SUMMARY VALID GATES
# The summary valid leaves each message register by the pins whose fanout reaches only the
# summary allocator. Some of them sit behind a buffer that feeds the detailed side as well,
# so the search goes through such buffers. Each net that holds summary pins gets one gate
# for all of them, and the detailed side keeps the frozen nets. The register gives the
# inverted valid, so the gate passes an inverted valid that an excluded record forces high.
proc fanout_side { inst } {
  set sides [dict create]
  set seen [dict create]
  set front [list $inst]
  for { set depth 0 } { $depth < 16 && $front != {} } { incr depth } {
    set next {}
    foreach cell $front {
      foreach iterm [$cell getITerms] {
        if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
          continue
        }
        foreach load [[$iterm getNet] getITerms] {
          if { ![$load isInputSignal] } {
            continue
          }
          set target [$load getInst]
          if { [dict exists $seen [$target getName]] } {
            continue
          }
          dict set seen [$target getName] 1
          if { [[$target getMaster] isSequential] || [[$target getMaster] isBlock] } {
            if { [[$load getMTerm] getName] == "SI" } {
              continue
            }
            set name [register_key [$target getName]]
            if { [string match u_summary_alloc.* $name] } {
              dict set sides summary 1
            } elseif { [string match u_detail_alloc.* $name] } {
              dict set sides detail 1
            } else {
              dict set sides other 1
            }
          } else {
            lappend next $target
          }
        }
      }
    }
    set front $next
  }
  return [lsort [dict keys $sides]]
}

# The nearest two of a set of {name point} are joined first, and so on.
proc nearest_pairs { points } {
  set pairs {}
  while { [llength $points] > 1 } {
    set best {}
    set best_distance 1e12
    for { set i 0 } { $i < [llength $points] } { incr i } {
      for { set j [expr {$i + 1}] } { $j < [llength $points] } { incr j } {
        set gap [distance [lindex $points $i 1] [lindex $points $j 1]]
        if { $gap < $best_distance } {
          set best [list $i $j]
          set best_distance $gap
        }
      }
    }
    lassign $best i j
    set first [lindex $points $i]
    set second [lindex $points $j]
    lappend pairs [list [lindex $first 0] [lindex $second 0] \
      [mean_point [list [lindex $first 1] [lindex $second 1]]]]
    set points [lreplace [lreplace $points $j $j] $i $i]
  }
  return $pairs
}

# The summary pins below a net, by the net that holds them
proc summary_pins { source net depth } {
  set found [dict create]
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] == "SI" } {
      continue
    }
    # A hold buffer on the scan path reaches only scan inputs, and so no side.
    set inst [$iterm getInst]
    set side [fanout_side $inst]
    if { $side == "" || $side == "detail" } {
      continue
    }
    if { $side == "summary" } {
      dict lappend found [$net getName] $iterm
    } elseif { $side == {detail summary} && [regexp {^BUFx} [[$inst getMaster] getName]] && $depth < 4 } {
      set found [dict merge $found [summary_pins $source [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
    } else {
      utl::error ECO 104 "source $source: [pin_label $iterm] reaches $side"
    }
  }
  return $found
}

for { set source 0 } { $source < 4 } { incr source } {
  set valid_n [qn "g_source\[$source\].u_summarizer.message_valid"]
  set gate_nets [summary_pins $source $valid_n 0]
  if { [dict size $gate_nets] == 0 } {
    utl::error ECO 105 "source $source: no summary load below [$valid_n getName]"
  }

  # DECISION
  # Bit b mismatches when its mask bit is set and the context bit differs from the value
  # bit. Each bit's compare stands beside its port register, and the bits are joined in
  # pairs and quads of near neighbours, so that each long wire carries one signal.
  set field_points {}
  for { set bit 0 } { $bit < 8 } { incr bit } {
    set field_bit [expr {8 * $source + $bit}]
    set context_flop [[driver [context_n $field_bit]] getInst]
    set same($bit) [cell $xnor2 eco_same_${source}_$bit "source $source context bit $bit equals the value bit" \
      [list A [context_n $field_bit] B $value_n($field_bit)]]
    dict set anchors eco_same_${source}_$bit $context_flop
    lappend field_points [list $bit [centre $context_flop]]
  }

  set pair_points {}
  set index 0
  foreach pair [nearest_pairs $field_points] {
    lassign $pair a b point
    set first [expr {8 * $source + $a}]
    set second [expr {8 * $source + $b}]
    set pair_mismatch($index) [cell $oai22 eco_pair_mismatch_${source}_$index \
      "source $source bits $a and $b, a mismatch" \
      [list A1 $mask_n($first) A2 $same($a) B1 $mask_n($second) B2 $same($b)]]
    set pair_masks($index) [list $mask_n($first) $mask_n($second)]
    lappend pair_points [list $index $point]
    incr index
  }
  set quads {}
  set quad_clear {}
  set index 0
  foreach quad [nearest_pairs $pair_points] {
    lassign $quad a b point
    lappend quads [cell $nor2 eco_quad_match_${source}_$index "source $source pairs $a and $b match" \
      [list A $pair_mismatch($a) B $pair_mismatch($b)]]
    lassign [concat $pair_masks($a) $pair_masks($b)] m0 m1 m2 m3
    lappend quad_clear [cell $and4 eco_quad_clear_${source}_$index "source $source pairs $a and $b masks clear" \
      [list A $m0 B $m1 C $m2 D $m3]]
    incr index
  }
  set mask_on [cell $nand2 eco_mask_on_$source "source $source mask nonzero" \
    [list A [lindex $quad_clear 0] B [lindex $quad_clear 1]]]
  set decision [cell $and3 eco_excluded_$source "source $source record excluded" \
    [list A [lindex $quads 0] B [lindex $quads 1] C $mask_on]]

  # The decision goes with the valid through the match and message stages, a flop each.
  set match_flop [flop "g_source\[$source\].u_summarizer.match_excluded" core_clk "source $source decision, match stage"]
  connect [$match_flop findITerm D] $decision
  dict set anchors [$match_flop getName] [register "g_source\[$source\].u_summarizer.match_valid"]
  set carried [cell $inv eco_carry_$source "source $source decision into the message stage" [list A [own_qn $match_flop]]]
  set message_flop [flop "g_source\[$source\].u_summarizer.message_excluded" core_clk \
    "source $source decision, message stage"]
  connect [$message_flop findITerm D] $carried
  dict set anchors [$message_flop getName] [register "g_source\[$source\].u_summarizer.message_valid"]

  set excluded [cell $inv eco_message_excluded_$source "source $source decision at the gates" \
    [list A [own_qn $message_flop]]]
  dict set anchors eco_message_excluded_$source [[lindex [dict values $gate_nets] 0 0] getInst]
  set index 0
  dict for {name pins} $gate_nets {
    set gate eco_summary_gate_${source}_$index
    set gated [cell $or2 $gate "source $source summary valid gate on $name" [list A [$block findNet $name] B $excluded]]
    dict set anchors $gate [[lindex $pins 0] getInst]
    foreach pin $pins {
      connect $pin $gated
    }
    utl::info ECO 109 "source $source: $gate takes [join [lmap pin $pins {pin_label $pin}] {, }]"
    incr index
  }
}
