# Clock tree report

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set corner $::env(CORNER)

# Take routed wires from extraction, and estimate the rest
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
puts "clock: $corner corner, [expr {$routed ? {extracted} : {estimated}}] wires, [file tail $::env(ODB)]"

# Latency of a clock pin, midway between early and late, so that the
# derates cancel
proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Summary of a list of latencies: count, least, mean, largest
proc spread {times} {
  set sorted [lsort -real $times]
  list [llength $sorted] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}] [lindex $sorted end]
}

# Registers that drive a clock of their own, such as dividers, are no sinks
set dividers {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} {
    continue
  }
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        lappend dividers [get_full_name $start]
      }
    }
  }
}

# Sort the register clock pins by clock
set sinks {}
set register_pin {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  dict set register_pin [get_full_name [get_property $pin instance]] $pin
  if {$name in $dividers} {
    puts [format "clock: divider %s at %.1f ps" $name [latency $pin]]
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if {[llength $clocks] != 1} {
    puts "clock: $name has clocks {$clocks}, left out"
    continue
  }
  dict lappend sinks [lindex $clocks 0] [latency $pin]
}

# Insertion delay and skew per clock
set failures 0
set insertion_limits $::env(CLOCK_INSERTION_LIMITS)
set skew_limit $::env(CLOCK_SKEW_LIMIT)
puts [format "clock: %-12s %6s %9s %9s %9s %9s %7s %7s" name sinks least mean largest skew limit verdict]
dict for {clock times} $sinks {
  lassign [spread $times] count least mean largest
  set skew [expr {$largest - $least}]
  set verdict ok
  set limit -
  if {[dict exists $insertion_limits $clock]} {
    set limit [dict get $insertion_limits $clock]
    if {$largest > $limit} {
      set verdict FAIL
    }
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
  }
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "clock: %-12s %6d %9.1f %9.1f %9.1f %9.1f %7s %7s" $clock $count $least $mean $largest $skew $limit $verdict]
}
foreach clock [dict keys $insertion_limits] {
  if {![dict exists $sinks $clock]} {
    puts "clock: FAIL, $clock reaches no register"
    incr failures
  }
}

# Named register groups
if {[info exists ::env(CLOCK_GROUPS)]} {
  foreach {group pattern} $::env(CLOCK_GROUPS) {
    set times {}
    foreach instance [dict keys $register_pin] {
      if {[string match $pattern $instance] && [get_full_name [dict get $register_pin $instance]] ni $dividers} {
        lappend times [latency [dict get $register_pin $instance]]
      }
    }
    if {![llength $times]} {
      puts "clock: FAIL, group $group matches no register"
      incr failures
      continue
    }
    lassign [spread $times] count least mean largest
    puts [format "clock: group %-10s %6d %9.1f %9.1f %9.1f %9.1f" $group $count $least $mean $largest [expr {$largest - $least}]]
  }
}

# Skew between the launch and capture registers of each path that crosses
# from one clock to another, counted once per register pair
set crossing_limit $::env(CLOCK_CROSSING_LIMIT)
foreach {launch capture} $::env(CLOCK_CROSSINGS) {
  foreach {from to} [list $launch $capture $capture $launch] {
    set pairs {}
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
      -group_path_count 1000000 -endpoint_path_count 16 -unique_paths_to_endpoint]
    foreach end $ends {
      set start [get_full_name [get_property [get_property $end startpoint] instance]]
      set stop [get_full_name [get_property [get_property $end endpoint] instance]]
      if {![dict exists $register_pin $start] || ![dict exists $register_pin $stop]} {
        continue
      }
      set start [dict get $register_pin $start]
      set stop [dict get $register_pin $stop]
      dict set pairs "[get_full_name $start] [get_full_name $stop]" [expr {[latency $stop] - [latency $start]}]
    }
    if {![dict size $pairs]} {
      puts "clock: FAIL, no register path from $from to $to"
      incr failures
      continue
    }
    lassign [spread [dict values $pairs]] count least mean largest
    set worst [expr {max(abs($least), abs($largest))}]
    set verdict [expr {$worst > $crossing_limit ? "FAIL" : "ok"}]
    if {$verdict ne "ok"} {
      incr failures
    }
    puts [format "clock: crossing %s to %s, %d pairs, capture minus launch %.1f to %.1f (mean %.1f), worst %.1f, limit %s, %s" \
      $from $to $count $least $largest $mean $worst $crossing_limit $verdict]
  }
}

if {$failures} {
  puts "clock: FAIL at the $corner corner, $failures figures over their limits"
  exit 1
}
puts "clock: PASS at the $corner corner"
