# Top clock tree alignment and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scene $::env(CLOCK_ALIGN_CORNER)
set step $::env(CLOCK_ALIGN_STEP)
set most $::env(CLOCK_ALIGN_MAX_BUFFERS)

# Clock latency of a pin at one corner, midway between early and late
proc scene_latency {pin scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 $pin]
  if {![regexp {\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    utl::error FLW 960 "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc group_latency {pins scene} {
  mean [lmap pin $pins { scene_latency $pin $scene }]
}

# Insert one delay buffer ahead of the given load pins
proc delay_loads {loads name} {
  insert_buffer -load_pins $loads -buffer_cell $::env(CLOCK_BUFFER_CELL) -buffer_name $name -net_name $name
  estimate_parasitics -placement
}

# Hang each SRAM on a buffer of its own beside the nearest core_clk leaf
# The new buffer takes the leaf buffer's input, so that the macro's clock
# pins arrive with the registers. Leaves of the divided clocks are passed
# over: the nearest leaf to a west-end macro is a mgmt_clk leaf. On the leaf itself the two clock pins of
# each macro slowed the leaf by about 190 ps, and hold repair then padded
# every SRAM input.
set buffer_master [[ord::get_db] findMaster $::env(CLOCK_BUFFER_CELL)]
set leaves {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential] && ![[[$iterm getInst] getMaster] isBlock]} {
      set sink [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      set clocks [lmap clock [get_property $sink clocks] { get_full_name $clock }]
      if {$clocks eq [list $::env(CLOCK_PORT)]} {
        lappend leaves [list $inst [[$inst findITerm A] getNet] {*}[$inst getLocation]]
      }
      break
    }
  }
}
if {![llength $leaves]} {
  utl::error FLW 961 "no leaf buffers of the register tree found"
}
set hung 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CLOCK_SRAM_MASTER)} {
    continue
  }
  set clock_iterms [lmap name {rclk wclk} { $inst findITerm $name }]
  lassign [[lindex $clock_iterms 0] getAvgXY] found x y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf buffer parent bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best buffer parent bx by
  set sram_buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$hung"]
  set sram_net [odb::dbNet_create $block "sram_clock_$hung"]
  $sram_net setSigType CLOCK
  [$sram_buffer findITerm A] connect $parent
  [$sram_buffer findITerm Y] connect $sram_net
  $sram_buffer setLocation $bx $by
  $sram_buffer setPlacementStatus PLACED
  foreach iterm $clock_iterms {
    if {[$iterm getNet] ne "NULL"} {
      utl::error FLW 962 "[$inst getName]/[[$iterm getMTerm] getName] is still connected"
    }
    $iterm connect $sram_net
  }
  incr hung
}
global_connect

# Check that every SRAM clock pin is on core_clk
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $::env(CLOCK_SRAM_MASTER)" *] -filter "name == rclk || name == wclk"] {
  set clocks [lmap clock [get_property $pin clocks] { get_full_name $clock }]
  if {$clocks ne [list $::env(CLOCK_PORT)]} {
    utl::error FLW 969 "[get_full_name $pin] is clocked by {$clocks}"
  }
}
puts "clock: $hung SRAMs hung on buffers of their own beside the core_clk leaves"
estimate_parasitics -placement

# Collect the top's core_clk register clock pins and the partitions' clock pins
set core_clock $::env(CLOCK_PORT)
set register_pins {}
set partition_pins {}
proc register_pins_of {clock_name} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells *] -filter "is_register_clock"] {
    set master [[[ord::get_db_block] findInst [get_full_name [get_property $pin instance]]] getMaster]
    set clocks [get_property $pin clocks]
    if {![$master isBlock] && [llength $clocks] == 1 && [get_full_name [lindex $clocks 0]] eq $clock_name} {
      lappend pins $pin
    }
  }
  return $pins
}
set register_pins [register_pins_of $core_clock]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CLOCK_PARTITION_MASTER)} {
    lappend partition_pins [get_pins [$inst getName]/$::env(CLOCK_PORT)]
  }
}
puts "clock: [llength $register_pins] core_clk register pins, [llength $partition_pins] partition clock pins"

# Balance the partitions' clock pins to the latest of them
# The tree builder leaves the west pair about 60 ps ahead of the east pair,
# which share one core_clk with the top's registers.
set latest [tcl::mathfunc::max {*}[lmap pin $partition_pins { scene_latency $pin $scene }]]
foreach pin $partition_pins {
  set pads 0
  while {[scene_latency $pin $scene] < $latest - $step / 2.0 && $pads < $most} {
    delay_loads $pin partition_pin_delay
    incr pads
  }
  puts [format "clock: %d delay buffers ahead of %s, now at %.1f ps" $pads [get_full_name $pin] [scene_latency $pin $scene]]
}

# Read the partition's mean core_clk insertion delay from its clock report
# at the alignment corner
set report [open $::env(CLOCK_PARTITION_REPORT)]
set text [read $report]
close $report
if {![regexp -line "^clock: $scene corner, extracted wires" $text]
    || ![regexp -line "^clock: $core_clock +\\d+ +\\S+ +(\\S+) " $text -> inside]} {
  utl::error FLW 963 "no extracted $core_clock insertion delay in $::env(CLOCK_PARTITION_REPORT)"
}
puts [format "clock: partition insertion delay %.1f ps, mean at the %s corner" $inside $scene]

# Balance the top's registers to the partitions' internal arrival
# One delay buffer at a time goes ahead of the later branch's root.
set partition_root [get_cells clock_partition*]
set register_root [get_cells clock_root*]
if {[llength $partition_root] != 1 || [llength $register_root] != 1} {
  utl::error FLW 967 "expected one root buffer for the partitions and one for the registers"
}
set pads 0
puts [format "clock: top registers at %.1f ps, partition pins at %.1f ps" \
  [group_latency $register_pins $scene] [group_latency $partition_pins $scene]]
set aim $::env(CLOCK_REGISTER_OFFSET)
set gap [expr {[group_latency $register_pins $scene] - [group_latency $partition_pins $scene] - $inside}]
while {abs($gap - $aim) > $step / 2.0 && $pads < $most} {
  if {$gap < $aim} {
    delay_loads [get_pins -of_objects $register_root -filter "direction == input"] register_root_delay
  } else {
    delay_loads [get_pins -of_objects $partition_root -filter "direction == input"] partition_root_delay
  }
  incr pads
  set gap [expr {[group_latency $register_pins $scene] - [group_latency $partition_pins $scene] - $inside}]
}
puts [format "clock: %d delay buffers, top registers %.1f ps after the partitions' registers, partition pins at %.1f ps" \
  $pads $gap [group_latency $partition_pins $scene]]

# Aim each divided tree at the top's core registers
set first_net [get_full_name [get_nets -of_objects [get_pins -of_objects [get_cells clock_first*] -filter "direction == output"]]]
foreach clock_name $::env(CLOCK_DIVIDED) {
  set divided_pins [register_pins_of $clock_name]
  if {![llength $divided_pins]} {
    utl::error FLW 965 "no registers on $clock_name"
  }
  set source [lindex [get_property [get_clocks $clock_name] sources] 0]
  set source_net [get_nets -of_objects $source]
  set pads 0
  set gap [expr {[group_latency $divided_pins $scene] - [group_latency $register_pins $scene]}]
  while {$gap < -$step / 2.0 && $pads < $most} {
    set source_net [get_nets -of_objects [lindex [get_property [get_clocks $clock_name] sources] 0]]
    delay_loads [get_pins -of_objects $source_net -filter "direction == input"] clock_divided_delay
    incr pads
    set gap [expr {[group_latency $divided_pins $scene] - [group_latency $register_pins $scene]}]
  }
  puts [format "clock: %d delay buffers, %d %s registers %.1f ps after the core registers" \
    $pads [llength $divided_pins] $clock_name $gap]

  # Delay the divider bypass to the divider's own clock-to-output
  set mux [get_property $source instance]
  set bypass_pin ""
  set divided_pin ""
  foreach pin [get_pins -of_objects $mux -filter "direction == input"] {
    foreach start [get_fanin -to $pin -startpoints_only] {
      if {[get_property $start is_register_clock]} {
        set divided_pin $pin
      }
    }
    if {[get_full_name [get_nets -of_objects $pin]] eq $first_net} {
      set bypass_pin $pin
    }
  }
  if {$bypass_pin eq "" || $divided_pin eq ""} {
    utl::error FLW 966 "no bypass and divided inputs found on [get_full_name $mux]"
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
}

# Let each forwarded clock leave a set time after the core registers
# The forwarded clock ports are timed as data of core_clk from the registers'
# mean arrival, and their hold check wants them no earlier than that.
foreach port_name $::env(CLOCK_FORWARDED_PORTS) {
  set port [get_ports $port_name]
  set driver ""
  foreach pin [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] {
    set driver [get_pins -of_objects [get_property $pin instance] -filter "direction == input"]
  }
  if {[llength $driver] != 1} {
    utl::error FLW 968 "the forwarded clock port $port_name has no port buffer"
  }
  set pads 0
  set lag [expr {[scene_latency $port $scene] - [group_latency $register_pins $scene]}]
  while {$lag < $::env(CLOCK_FORWARDED_LAG) - $step / 2.0 && $pads < $most} {
    delay_loads $driver clock_forwarded_delay
    incr pads
    set lag [expr {[scene_latency $port $scene] - [group_latency $register_pins $scene]}]
  }
  puts [format "clock: %s leaves through %d delay buffers, %.1f ps after the core registers" $port_name $pads $lag]
}

# Legalize the delay buffers
detailed_placement
estimate_parasitics -placement
report_clock_latency -digits 1

# Read the constraints of both modes again, so that port budgets count from
# the tree
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair setup in the functional mode at both corners
# Keep every port's buffer: setup repair took those of two management inputs
# away, and sign-off wants a buffer at each port.
set_opt_config -keep_port_buffers 1
repair_timing_helper -setup

# Repair hold in both modes with the library's hold buffers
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
