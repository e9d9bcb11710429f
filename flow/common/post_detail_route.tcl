# Hold ECO on the routed layout
#
# Hold repair runs on global-route wires, and sign-off reads hold on the
# extracted layout; the partition's run 5 lost up to 2.8 ps that way on four
# endpoints. This stage extracts the routed layout, reads both modes at both
# corners, and puts a delay cell ahead of each load that misses hold by less
# than ECO_HOLD_TARGET, where that endpoint keeps ECO_HOLD_SETUP_KEEP of setup
# slack, in one round, so that each cell must cover its miss. The new cells
# are legalized, every net whose pins were added or moved loses its wires, and
# those nets are routed again. Times are in ps.

if {![info exists ::env(ECO_HOLD_CELL)] || $::env(ECO_HOLD_CELL) eq ""} {
  return
}

# The functional mode first, with the tree built
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics of the routed layout, for every scene
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/5_2_route_eco.spef
  write_spef $spef
  read_spef $spef
  file delete $spef
}
eco_extract
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco_first.spef
write_spef $eco_spef

unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
set eco_cell [lindex [get_lib_cells $::env(ECO_HOLD_CELL)] 0]
# A level may name a longer delay cell for misses below ECO_HOLD_BIG_BELOW
set eco_big_cell ""
if {[info exists ::env(ECO_HOLD_BIG_CELL)] && $::env(ECO_HOLD_BIG_CELL) ne ""} {
  set eco_big_cell [lindex [get_lib_cells $::env(ECO_HOLD_BIG_CELL)] 0]
}
set block [ord::get_db_block]
global_route -start_incremental
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set inserted {}
set kept 0

# Forwarded clocks balanced by hand
# A level may list forwarded clock ports whose hold check against the core
# registers needs one more delay cell ahead of the port buffer; the figures
# that call for it are the level's, timed one corner at a time.
if {[info exists ::env(ECO_FORWARDED_PORTS)] && $::env(ECO_FORWARDED_PORTS) ne ""} {
  set forwarded_cell [lindex [get_lib_cells $::env(ECO_FORWARDED_CELL)] 0]
  foreach port_name $::env(ECO_FORWARDED_PORTS) {
    set port_net [get_nets -of_objects [get_ports $port_name]]
    set driver [get_pins -of_objects $port_net -filter "direction == output"]
    set driver_input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"]
    if {[llength $driver] != 1 || [llength $driver_input] != 1} {
      utl::error FLW 972 "the forwarded clock port $port_name has no port buffer"
    }
    lappend inserted [insert_buffer -buffer_cell $forwarded_cell -load_pins $driver_input \
      -buffer_name eco_forwarded -net_name eco_forwarded]
    puts "eco: delay cell ahead of the port buffer of $port_name"
  }
}

# Setup by sizing alone, where a level asks for it
if {[info exists ::env(ECO_SETUP_MARGIN)] && $::env(ECO_SETUP_MARGIN) ne ""} {
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "size,vt_swap" \
    -skip_pin_swap -skip_gate_cloning -skip_last_gasp -verbose
}

# Both modes for hold. Setup repair above sees the functional mode alone:
# in scan shift the forwarded clocks are timed as data against the half cycle
# (see the shift constraints), which it would chase.
read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  define_scene eco_shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}
read_spef $eco_spef
file delete $eco_spef

# Hold by delay cells ahead of the loads
foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_TARGET)] {
  set pin [get_property $path endpoint]
  if {[get_property $pin is_port]
      || [get_property $pin slack_max] < $::env(ECO_HOLD_SETUP_KEEP)} {
    incr kept
    continue
  }
  set before [get_property $pin slack_min]
  set cell $eco_cell
  if {$eco_big_cell ne "" && $before < $::env(ECO_HOLD_BIG_BELOW)} {
    set cell $eco_big_cell
  }
  lappend inserted [insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name eco_hold -net_name eco_hold]
  puts [format "eco: delay cell ahead of %s, hold slack %.1f ps" [get_full_name $pin] $before]
}
puts "eco: [llength $inserted] delay cells, $kept misses left for lack of setup slack or at ports"
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "eco: $resized cells resized"
if {![llength $inserted] && !$resized} {
  global_route -end_incremental
  return
}

# Legalize the new cells, and note every cell that moved
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
detailed_placement
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# and the nets of every cell that changed its master
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
# and the nets of the new cells: the load's old net lost a pin
foreach inst $inserted {
  foreach iterm [[sta::sta_to_db_inst $inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [dict size $touched] nets to route again"

# Route the touched nets again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
# with the stage's own arguments
detailed_route {*}$::all_args

# Report hold again on the new wires
eco_extract
report_worst_slack -min
report_worst_slack -max
