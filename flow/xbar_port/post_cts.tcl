# Clock tree alignment and repair

set block [ord::get_db_block]
set scene $::env(CLOCK_ALIGN_CORNER)

# Clock latency of a register clock pin at one corner, midway between early
# and late. Sessions with several corners give the pin's properties over all
# of them, so the time is read from report_arrival.
proc scene_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 941 "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Collect the registers on paths between the core clock and the divided clock
set core_clock $::env(CLOCK_CORE)
set divided_clock $::env(CLOCK_DIVIDED)
set crossing [dict create $core_clock {} $divided_clock {}]
foreach {from to} [list $core_clock $divided_clock $divided_clock $core_clock] {
  foreach end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] \
    -group_path_count 100000 -endpoint_path_count 16 -unique_paths_to_endpoint] {
    foreach {pin clock} [list [get_property $end startpoint] $from [get_property $end endpoint] $to] {
      foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
        if {[get_property $clock_pin is_register_clock]} {
          dict set crossing $clock $clock_pin 1
        }
      }
    }
  }
}
dict for {clock pins} $crossing {
  if {![dict size $pins]} {
    utl::error FLW 942 "no crossing registers on $clock"
  }
  puts "clock: [dict size $pins] crossing registers on $clock"
}

# Split the divided clock's crossing registers into the leading group and
# the rest
set leading {}
set following {}
foreach pin [dict keys [dict get $crossing $divided_clock]] {
  if {[string match $::env(CLOCK_LEAD_GROUP) [get_full_name [get_property $pin instance]]]} {
    lappend leading $pin
  } else {
    lappend following $pin
  }
}
set core_pins [dict keys [dict get $crossing $core_clock]]
puts "clock: [llength $leading] leading and [llength $following] following registers on $divided_clock"

proc group_latency {pins scene} {
  mean [lmap pin $pins { scene_latency $pin $scene }]
}

# Insert one delay buffer ahead of the given load pins
proc delay_loads {loads name} {
  insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_BUFFER_CELL) -buffer_name $name -net_name $name
  estimate_parasitics -placement
}

set step $::env(CLOCK_ALIGN_STEP)
set most $::env(CLOCK_ALIGN_MAX_BUFFERS)

# Find the clock gate of the leading group
# A register of the group that its gate does not cover (word_valid, which
# loads on every edge) reaches the divider mux instead, and is passed over.
set gate ""
foreach pin $leading {
  set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
  while {$gate eq "" && $net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $driver
    } elseif {[string match BUF* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  if {$gate ne ""} {
    break
  }
}
if {$gate eq ""} {
  utl::error FLW 945 "no clock gate drives the group $::env(CLOCK_LEAD_GROUP)"
}
puts "clock: the group $::env(CLOCK_LEAD_GROUP) leads from [$gate getName]"

# Let the leading group lead. The rx registers take data at the pin against
# the forwarded clock, which leaves late, and the tx side takes data from the
# core tree, which needs the divided tree late.
estimate_parasitics -placement
set lead [expr {[group_latency $following $scene] - [group_latency $leading $scene]}]
puts [format "clock: at %s the tree gives %s %.1f ps, the following registers %.1f ps and the core_clk registers %.1f ps" \
  $scene $::env(CLOCK_LEAD_GROUP) [group_latency $leading $scene] [group_latency $following $scene] \
  [group_latency $core_pins $scene]]

# Speed up the gate and the buffers below it first. A delay buffer on the
# other loads of the gate's net makes the following registers late, and the
# core tree is then delayed at its root by as much again to meet them.
set branch [list $gate]
set nets [list [[$gate findITerm GCLK] getNet]]
while {[llength $nets]} {
  set below {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend branch $inst
        lappend below [[$inst findITerm Y] getNet]
      }
    }
  }
  set nets $below
}
set swapped 0
foreach inst $branch {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $master {_ASAP7_75t_SL} fast]} {
    replace_cell [$inst getName] $fast
    incr swapped
  }
}
estimate_parasitics -placement
set lead [expr {[group_latency $following $scene] - [group_latency $leading $scene]}]
puts [format "clock: %d cells of the branch below %s on SLVT, %s leads by %.1f ps" \
  $swapped [$gate getName] $::env(CLOCK_LEAD_GROUP) $lead]

# Delay the other loads of the gate's net for the rest of the lead
set gate_net [[$gate findITerm CLK] getNet]
set pads 0
while {$lead < $::env(CLOCK_LEAD) - $step / 2.0 && $pads < $most} {
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $gate} {
      lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  delay_loads $loads clock_lead_delay
  incr pads
  set lead [expr {[group_latency $following $scene] - [group_latency $leading $scene]}]
}
puts [format "clock: %d delay buffers beside %s, %s leads by %.1f ps" $pads [$gate getName] $::env(CLOCK_LEAD_GROUP) $lead]

# Delay the earlier tree at its root, one buffer at a time, until the gap is
# within half a buffer of the aim. The core tree is taken below the first
# buffer, so that the divider keeps its early clock.
set first [get_cells clock_first*]
set first_net [get_nets -of_objects [get_pins -of_objects $first -filter "direction == output"]]
set aim $::env(CLOCK_ALIGN_OFFSET)
set pads 0
set gap [expr {[group_latency $following $scene] - [group_latency $core_pins $scene]}]
while {abs($gap - $aim) > $step / 2.0 && $pads < $most} {
  if {$gap > $aim} {
    set loads {}
    foreach pin [get_pins -of_objects $first_net -filter "direction == input"] {
      set master [[[$block findInst [get_full_name [get_property $pin instance]]] getMaster] getName]
      if {[string match BUF* $master]} {
        lappend loads $pin
      }
    }
    delay_loads $loads clock_core_delay
  } else {
    set divided_net [get_nets -of_objects [lindex [get_property [get_clocks $divided_clock] sources] 0]]
    delay_loads [get_pins -of_objects $divided_net -filter "direction == input"] clock_divided_delay
  }
  incr pads
  set gap [expr {[group_latency $following $scene] - [group_latency $core_pins $scene]}]
}
puts [format "clock: %d delay buffers, %s registers %.1f ps after the %s registers" $pads $divided_clock $gap $core_clock]

# Delay the divider bypass to the divider's own clock-to-output. Scan shift
# clocks every register through the bypass, and the divided tree then
# stays where the functional mode has it.
set mux [get_property [lindex [get_property [get_clocks $divided_clock] sources] 0] instance]
set bypass_pin ""
set divided_pin ""
foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
  if {[get_full_name [get_nets -of_objects $pin]] eq [get_full_name $first_net]} {
    set bypass_pin $pin
  }
  foreach start [get_fanin -to $pin -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      set divided_pin $pin
    }
  }
}
if {$bypass_pin eq "" || $divided_pin eq ""} {
  utl::error FLW 947 "no bypass and divided inputs found on [get_full_name $mux]"
}
set pads 0
set late [expr {[scene_latency $divided_pin $scene] - [scene_latency $bypass_pin $scene]}]
while {$late > $step / 2.0 && $pads < $most} {
  delay_loads $bypass_pin clock_bypass_delay
  incr pads
  set late [expr {[scene_latency $divided_pin $scene] - [scene_latency $bypass_pin $scene]}]
}
puts [format "clock: %d delay buffers ahead of %s, which leads %s by %.1f ps" $pads \
  [get_full_name $bypass_pin] [get_full_name $divided_pin] $late]

# Hang the forwarded clock's port buffer on the tree of a transmit register,
# one level above its leaf, and delay it to leave the set time after the
# registers. Data and clock then leave the outer edge together.
set forwarded_port [get_property [get_clocks $::env(CLOCK_FORWARDED)] sources]
set port_net [$block findNet [get_full_name [get_nets -of_objects $forwarded_port]]]
set port_buffer ""
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
  utl::error FLW 943 "the forwarded clock port [get_full_name $forwarded_port] has no port buffer"
}
set transmit_clock ""
foreach start [get_fanin -to [get_ports $::env(CLOCK_FORWARDED_WITH)] -startpoints_only] {
  if {[get_property $start is_register_clock]} {
    set transmit_clock $start
  }
}
if {$transmit_clock eq ""} {
  utl::error FLW 944 "no register drives $::env(CLOCK_FORWARDED_WITH)"
}
set branch_net [$block findNet [get_full_name [get_nets -of_objects $transmit_clock]]]
foreach iterm [$branch_net getITerms] {
  if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
    set branch_net [[[$iterm getInst] findITerm A] getNet]
  }
}
set buffer_input [$port_buffer findITerm A]
$buffer_input disconnect
$buffer_input connect $branch_net

# Size up the branch's driver, which the tree sized before the port buffer
# hung on it. A BUFx3 left there gave 113 ps of slew at SS, and its leaves
# came 40 ps after the rest of the divided tree.
foreach iterm [$branch_net getITerms] {
  set driver [$iterm getInst]
  if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
    puts "clock: [$driver getName] sized from [[$driver getMaster] getName] to $::env(CLOCK_BUFFER_CELL)"
    replace_cell [$driver getName] $::env(CLOCK_BUFFER_CELL)
  }
}

# Size the port buffer up, because repair leaves cells on clock paths alone
replace_cell [$port_buffer getName] $::env(CLOCK_FORWARDED_CELL)
set buffer_pin [get_pins [$port_buffer getName]/A]
set pads 0
estimate_parasitics -placement
set lag [expr {[scene_latency $forwarded_port $scene] - [group_latency $following $scene]}]
while {$lag < $::env(CLOCK_FORWARDED_LAG) - $step / 2.0 && $pads < $most} {
  delay_loads $buffer_pin clock_forwarded_delay
  incr pads
  set lag [expr {[scene_latency $forwarded_port $scene] - [group_latency $following $scene]}]
}
puts [format "clock: %s leaves from %s through %d delay buffers, %.1f ps after the %s registers" \
  [get_full_name $forwarded_port] [$branch_net getName] $pads $lag $divided_clock]

# Buffer the scan inputs, which the chains take straight from their ports
set buffered 0
foreach port [get_ports $::env(SCAN_IN_PORT)*] {
  set net [get_nets -of_objects $port]
  set loads [get_pins -of_objects $net -filter "direction == input"]
  if {[llength $loads] == 1 && [string match BUF* [get_property [get_property [lindex $loads 0] instance] ref_name]]} {
    continue
  }
  insert_buffer -net $net -buffer_cell $::env(SCAN_BUFFER_CELL) -buffer_name scan_in_buffer -net_name scan_in_buffer
  incr buffered
}
puts "scan: $buffered scan inputs buffered"

# Legalize the delay buffers
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1

# Read the constraints of both modes again, so that port budgets count from
# the tree. A mode named in a session that had none replaces the unnamed
# one, so the functional constraints are read again under a name.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in the functional mode at both corners
repair_timing_helper -setup

# Repair hold in both modes. The shift mode is timed only from here on,
# because its check of the forwarded clock against core_clk can't be met on
# both edges by any tree, and setup repair would chase it. The hold buffers
# of the library, which the flow's list of unused cells bars with every weak
# cell, give each short path its delay in one cell where plain buffers need
# two or three.
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
