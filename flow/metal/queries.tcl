# QUERIES OF THE DROP STATUS CHANGE
# The nets that the change joins are found from register names, ports and the function
# of the logic between them, never from the names of gates or nets, which differ between
# two syntheses. A miss is noted and the session goes on, so that every miss is listed.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set query_misses {}

proc query_miss { text } {
  lappend ::query_misses $text
  utl::warn ECO 821 $text
}

proc register_key { name } {
  return [string map {\\ ""} [regsub {\$.*$} $name ""]]
}

set registers [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isSequential] && ![$master isBlock] && ![string match spare_g* [$inst getName]] } {
    dict set registers [register_key [$inst getName]] $inst
  }
}

proc register { key } {
  if { ![dict exists $::registers $key] } {
    query_miss "no register $key"
    return ""
  }
  return [dict get $::registers $key]
}

# The inverted output of a register, the only output of the design's flops.
proc register_qn { key } {
  set inst [register $key]
  if { $inst == "" } {
    return ""
  }
  set net [[$inst findITerm QN] getNet]
  if { $net == "NULL" } {
    query_miss "register $key has no output net"
    return ""
  }
  return $net
}

source [file dirname [file normalize [info script]]]/../scripts/scan_procs.tcl
proc driver { net } {
  return [::scan::driver_iterm $net]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance { a b } {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# TRUTH TABLES
# Each input net gets one bit for each of the 2^n assignments of the inputs, and every
# gate whose inputs all have tables gets its own from its Liberty function. Tie cells
# give constant tables. Registers and macros end the search.
proc lib_function { master pin } {
  set key $master/$pin
  if { ![info exists ::lib_functions($key)] } {
    set lib_pin [lindex [get_lib_pins */$master/$pin] 0]
    set ::lib_functions($key) [expr {$lib_pin == "" ? "" : [get_property $lib_pin function]}]
  }
  return $::lib_functions($key)
}

proc truth_tables { inputs } {
  set count [llength $inputs]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set tables [dict create]
  for { set k 0 } { $k < $count } { incr k } {
    set table 0
    for { set row 0 } { $row < (1 << $count) } { incr row } {
      if { ($row >> $k) & 1 } {
        set table [expr {$table | (1 << $row)}]
      }
    }
    dict set tables [[lindex $inputs $k] getName] $table
  }
  foreach inst [$::block getInsts] {
    if { [string match TIEHI* [[$inst getMaster] getName]] } {
      dict set tables [[[$inst findITerm H] getNet] getName] $mask
    } elseif { [string match TIELO* [[$inst getMaster] getName]] } {
      dict set tables [[[$inst findITerm L] getNet] getName] 0
    }
  }
  set frontier [lrange [dict keys $tables] 0 [expr {$count - 1}]]
  set done [dict create]
  while { $frontier != {} } {
    set next {}
    foreach name $frontier {
      foreach load [[$::block findNet $name] getITerms] {
        set inst [$load getInst]
        set master [$inst getMaster]
        if { ![$load isInputSignal] || [$master isSequential] || [$master isBlock] || [dict exists $done [$inst getName]] } {
          continue
        }
        set values {}
        set known 1
        foreach iterm [$inst getITerms] {
          if { [$iterm isInputSignal] } {
            set net [$iterm getNet]
            if { $net == "NULL" || ![dict exists $tables [$net getName]] } {
              set known 0
              break
            }
            lappend values [[$iterm getMTerm] getName] [dict get $tables [$net getName]]
          }
        }
        if { !$known } {
          continue
        }
        dict set done [$inst getName] 1
        foreach iterm [$inst getITerms] {
          if { ![$iterm isOutputSignal] || [$iterm getNet] == "NULL" } {
            continue
          }
          set function [lib_function [$master getName] [[$iterm getMTerm] getName]]
          if { ![regexp {^[A-Za-z0-9_!*+^() ]+$} $function] } {
            continue
          }
          set expression [string map {! ~ * & + |} $function]
          foreach {pin value} $values {
            regsub -all "\\m$pin\\M" $expression "($value)" expression
          }
          set out_name [[$iterm getNet] getName]
          if { ![dict exists $tables $out_name] } {
            dict set tables $out_name [expr "($expression) & $mask"]
            lappend next $out_name
          }
        }
      }
    }
    set frontier $next
  }
  return $tables
}

# The nets whose table is the target or its complement, nearest to a point first, each
# as {net polarity} with polarity high for the target itself.
proc nets_of_function { inputs target point } {
  set count [llength $inputs]
  set mask [expr {(1 << (1 << $count)) - 1}]
  set found {}
  dict for {name table} [truth_tables $inputs] {
    if { $table == $target } {
      set polarity high
    } elseif { $table == ($target ^ $mask) } {
      set polarity low
    } else {
      continue
    }
    set net [$::block findNet $name]
    set source [driver $net]
    if { $source == "" || [string match spare_g* [[$source getInst] getName]] } {
      continue
    }
    lappend found [list $net $polarity [distance $point [centre [$source getInst]]]]
  }
  return [lmap item [lsort -integer -index 2 $found] {lrange $item 0 1}]
}

# The table of an expression over the rows of n inputs, in which $k is input k.
proc target_table { count expression } {
  set table 0
  for { set row 0 } { $row < (1 << $count) } { incr row } {
    set values {}
    for { set k 0 } { $k < $count } { incr k } {
      lappend values [expr {($row >> $k) & 1}]
    }
    if { [expr [regsub -all {\$(\d+)} $expression {[lindex $values \1]}]] } {
      set table [expr {$table | (1 << $row)}]
    }
  }
  return $table
}

# SIGNALS
# Each signal is {net polarity}, where low means that the net carries its complement, or
# empty where no net of the design holds it and the change must build it.
set signals [dict create]

# Bit 0 of the eight drop counters, detailed and summary, four sources each
set drop_bits {}
foreach alloc {u_detail_alloc u_summary_alloc} {
  for { set source 0 } { $source < 4 } { incr source } {
    set net [register_qn "$alloc.drop_count\[[expr {16 * $source}]\]"]
    if { $net != "" } {
      dict set signals "$alloc drop $source" [list $net low]
      lappend drop_bits "$alloc drop $source"
    }
  }
}

set response [register "u_regs.response_data\[1\]"]
set response_point [expr {$response == "" ? {0 0} : [centre $response]}]

# Capture start, run_port and not run_delay, from the two registers
set run_port_n [register_qn run_port]
set run_delay_n [register_qn run_delay]
if { $run_port_n != "" && $run_delay_n != "" } {
  dict set signals run_port [list $run_port_n low]
  dict set signals run_delay [list $run_delay_n low]
  set start_nets [nets_of_function [list $run_port_n $run_delay_n] [target_table 2 {!$0 && $1}] $response_point]
  dict set signals capture_start [lindex $start_nets 0]
}

# Core reset released: test_mode or the synchronizer's second stage
set mode_bterm [$block findBTerm test_mode]
set stage_n [register_qn u_core_reset_sync.second_stage]
if { $mode_bterm == "NULL" } {
  query_miss "no port test_mode"
} elseif { $stage_n != "" } {
  set released_nets [nets_of_function [list [$mode_bterm getNet] $stage_n] [target_table 2 {$0 || !$1}] $response_point]
  if { $released_nets == {} } {
    query_miss "no net holds the core reset of the synchronizer u_core_reset_sync"
  } else {
    dict set signals released [lindex $released_nets 0]
  }
}

# Clear of the drop counters, capture start or the core reset
if { $run_port_n != "" && $run_delay_n != "" && $mode_bterm != "NULL" && $stage_n != "" } {
  set clear_nets [nets_of_function [list [$mode_bterm getNet] $stage_n $run_port_n $run_delay_n] \
    [target_table 4 {(!$0 && $1) || (!$2 && $3)}] $response_point]
  dict set signals drop_clear [lindex $clear_nets 0]
}

# Read request, reg_req and not reg_write
set request_n [register_qn u_ring_node.reg_req]
set write_n [register_qn u_ring_node.reg_write]
if { $request_n != "" && $write_n != "" } {
  dict set signals request [list $request_n low]
  dict set signals write [list $write_n low]
  set read_nets [nets_of_function [list $request_n $write_n] [target_table 2 {!$0 && $1}] $response_point]
  dict set signals read_request [lindex $read_nets 0]
}

# STATUS select, the address 0x01 from the eight address registers
set address_nets {}
for { set bit 0 } { $bit < 8 } { incr bit } {
  set net [register_qn "u_ring_node.reg_addr\[$bit\]"]
  if { $net != "" } {
    lappend address_nets $net
    dict set signals "address $bit" [list $net low]
  }
}
if { [llength $address_nets] == 8 } {
  set status_nets [nets_of_function $address_nets [expr {1 << 0xFE}] $response_point]
  dict set signals hit_status [lindex $status_nets 0]
}

# Read data bit 1 ahead of its register
if { $response != "" } {
  set data_pin [$response findITerm D]
  if { [$data_pin getNet] == "NULL" } {
    query_miss "u_regs.response_data\[1\] has no data net"
  } else {
    dict set signals read_data [list [$data_pin getNet] high]
  }
}

# GATES OF THE CHANGE
# Each gate is {name kind inputs}, with its inputs as {signal polarity}, and its output
# carries the signal of its own name in the polarity given. The flop is a spare scan flop
# whose data input the change takes over. A signal that no net holds is built first.
set gates {}
set gate_kinds [dict create]

# The signal in the wanted polarity, through an inverter where only its complement exists
proc literal { name polarity } {
  if { ![dict exists $::signals $name] || [dict get $::signals $name] == {} } {
    return ""
  }
  set have [lindex [dict get $::signals $name] 1]
  if { $have == $polarity } {
    return [list $name $polarity]
  }
  set inverse "[string map {" " _} $name]_$polarity"
  if { ![dict exists $::signals $inverse] } {
    lappend ::gates [list $inverse inv [list [list $name $have]]]
    dict set ::signals $inverse [list "" high]
  }
  return [list $inverse high]
}

proc gate { name kind inputs { polarity high } } {
  set pins {}
  foreach input $inputs {
    set pin [literal {*}$input]
    if { $pin == "" } {
      return
    }
    lappend pins $pin
  }
  lappend ::gates [list $name $kind $pins]
  dict set ::signals $name [list "" $polarity]
}

if { [dict exists $signals capture_start] && [dict get $signals capture_start] == {} } {
  gate capture_start nand2 {{run_port high} {run_delay low}} low
}
if { [dict exists $signals read_request] && [dict get $signals read_request] == {} } {
  gate read_request nor2 {{request low} {write high}}
}
# Any drop: pairs of counter bits by NAND2, fours by NOR2, all eight by NAND2
if { [llength $drop_bits] == 8 } {
  for { set pair 0 } { $pair < 4 } { incr pair } {
    gate drop_pair_$pair nand2 [list [list [lindex $drop_bits [expr {2 * $pair}]] low] \
      [list [lindex $drop_bits [expr {2 * $pair + 1}]] low]]
  }
  gate drop_none_0 nor2 {{drop_pair_0 high} {drop_pair_1 high}}
  gate drop_none_1 nor2 {{drop_pair_2 high} {drop_pair_3 high}}
  gate drop_any nand2 {{drop_none_0 high} {drop_none_1 high}}
}

# Next state: the flag or any drop, unless the counters clear. The flop gives only the
# flag's complement.
lappend gates [list drop_status flop {{drop_next high}}]
dict set signals drop_status [list "" low]
if { [dict exists $signals drop_clear] && [dict get $signals drop_clear] == {} } {
  if { [lindex [dict get $signals capture_start] 1] == "low" && [lindex [dict get $signals released] 1] == "high" } {
    gate drop_clear nand2 {{capture_start low} {released high}}
  } else {
    gate drop_clear nor2 {{capture_start high} {released low}} low
  }
}
gate drop_next aoi21 {{drop_status low} {drop_any low} {drop_clear high}}

# Read data bit 1 of STATUS: the flag on a read of STATUS, joined to the frozen data. With
# no net for the STATUS select, the decode of address 0x01 takes the flag in with bit 0.
# The join is an XOR2, one stage on the frozen read path: on a read of STATUS the frozen
# data bit 1 is zero, so the XOR2 gives the OR.
if { [dict exists $signals hit_status] && [dict get $signals hit_status] == {} } {
  gate status_bit_0 nor2 {{{address 0} low} {drop_status low}}
  gate status_76 nand2 {{{address 7} low} {{address 6} low}}
  gate status_54 nand2 {{{address 5} low} {{address 4} low}}
  gate status_32 nand2 {{{address 3} low} {{address 2} low}}
  gate status_10 nand2 {{{address 1} low} {status_bit_0 high}}
  gate status_upper nor2 {{status_76 high} {status_54 high}}
  gate status_lower nor2 {{status_32 high} {status_10 high}}
  gate status_flag nand2 {{status_upper high} {status_lower high}} low
  gate status_read nor2 {{status_flag low} {read_request low}}
} else {
  gate status_select nand2 {{read_request high} {hit_status high}} low
  gate status_read nor2 {{status_select low} {drop_status low}}
}
gate read_data_new xor2 {{read_data high} {status_read high}}

foreach {name what} {capture_start "capture start (run_port and not run_delay)" released "the released core reset" \
  read_request "the read request" hit_status "the STATUS select" read_data "read data bit 1"} {
  if { ![dict exists $signals $name] } {
    query_miss "no net for $what"
  }
}
foreach item $gates {
  dict incr gate_kinds [lindex $item 1]
}
