# Top clock tree preparation

# Price clock wires as M5, where the trunks are routed
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set buffer_master $::env(CLOCK_BUFFER_CELL)

# Swap a cell's master, and stop where the library lacks the new one
proc resize {name master} {
  replace_cell $name $master
  set inst [[ord::get_db_block] findInst $name]
  if {[[$inst getMaster] getName] ne $master} {
    utl::error FLW 953 "$name was not resized to $master"
  }
}

# Find each divider behind its divided clock's source pin
# A divider's registers share its instance path, and all of them take the
# early clock, since the ring's stages clock each other.
set early_instances {}
foreach clock_name $::env(CLOCK_DIVIDED) {
  set source [lindex [get_property [get_clocks $clock_name] sources] 0]
  set source_cell [get_full_name [get_property $source instance]]
  set divider ""
  foreach start [get_fanin -to $source -startpoints_only] {
    if {[get_property $start is_register_clock]} {
      set divider [get_property $start instance]
    }
  }
  if {$divider eq ""} {
    utl::error FLW 950 "no divider register drives [get_full_name $source]"
  }
  set prefix [string range [get_full_name $divider] 0 [string last . [get_full_name $divider]]]
  set stages {}
  foreach cell [get_cells -quiet $prefix*] {
    if {[get_property $cell is_sequential]} {
      lappend stages [get_full_name $cell]
    }
  }

  # Size the divider and the cells between it and the clock mux for speed
  set cone [get_fanin -to $source -only_cells]
  foreach name $stages {
    resize $name $::env(CLOCK_DIVIDER_CELL)
  }
  foreach cell [get_fanout -from [get_pins -of_objects $divider -filter "direction == output"] -only_cells] {
    set name [get_full_name $cell]
    if {$cell ni $cone || $name in $stages || $name eq $source_cell} {
      continue
    }
    set master [[[$block findInst $name] getMaster] getName]
    if {[string match INV* $master]} {
      resize $name $::env(CLOCK_INVERTER_CELL)
    } elseif {[string match BUF* $master]} {
      resize $name $buffer_master
    }
    puts "clock: $name sized from $master"
  }

  # Give the divider's data loads outside the clock path a buffer of their own
  foreach name $stages {
    foreach output [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
      set data_loads {}
      foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
        if {[get_property $pin instance] ni $cone && [get_full_name [get_property $pin instance]] ni $stages} {
          lappend data_loads $pin
        }
      }
      if {[llength $data_loads]} {
        insert_buffer -load_pins $data_loads -buffer_cell $::env(SCAN_BUFFER_CELL) \
          -buffer_name divider_data -net_name divider_data
      }
    }
  }
  lappend early_instances {*}$stages $source_cell
  puts "clock: $clock_name from [llength $stages] divider registers under $prefix at [get_full_name $source]"
}

# Take the SRAM clock pins off the clock before the tree is built
# The tree builder would put them on one macro tree with the partitions,
# about 150 ps ahead of the registers that they exchange data with. The
# after-tree hook hangs each SRAM on the register tree beside it.
set port_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]]]
set sram_pins 0
foreach iterm [$port_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "NULL" && [[[$iterm getInst] getMaster] getName] eq $::env(CLOCK_SRAM_MASTER)} {
    $iterm disconnect
    incr sram_pins
  }
}
puts "clock: $sram_pins SRAM clock pins taken off $::env(CLOCK_PORT)"

# Put the first clock buffer at the clock port
# The dividers and the clock mux bypass inputs hang on it. The partitions'
# clock pins get a branch of their own, and every other sink a root buffer.
set port_pin_net [get_nets -of_objects [get_ports $::env(CLOCK_PORT)]]
set first [insert_buffer -net $port_pin_net -buffer_cell $buffer_master -buffer_name clock_first -net_name clock_first]
set first_net [get_nets -of_objects [get_pins -of_objects $first -filter "direction == output"]]
set early {}
set partition_pins {}
set others {}
foreach pin [get_pins -of_objects $first_net -filter "direction == input"] {
  set inst [get_property $pin instance]
  if {[get_full_name $inst] in $early_instances} {
    lappend early [get_full_name $pin]
  } elseif {[get_property $inst ref_name] eq $::env(CLOCK_PARTITION_MASTER)} {
    lappend partition_pins $pin
  } else {
    lappend others $pin
  }
}
if {[llength $partition_pins] != 4} {
  utl::error FLW 951 "expected 4 partition clock pins, found [llength $partition_pins]"
}
set root [insert_buffer -load_pins $others -buffer_cell $buffer_master -buffer_name clock_root -net_name clock_root]
set partition_root [insert_buffer -load_pins $partition_pins -buffer_cell $buffer_master \
  -buffer_name clock_partition -net_name clock_partition]
puts "clock: first buffer [get_full_name $first] drives [llength $early] early pins, [get_full_name $root]\
  over [llength $others] sinks and [get_full_name $partition_root] over the partitions"

# Feed the clock gates and the dividers from the root of the scan enable tree
set enable_net [$block findNet [get_full_name [get_nets -of_objects [get_ports $::env(SCAN_ENABLE_PORT)]]]]
set enable_loads [$enable_net getITerms]
if {[llength $enable_loads] == 2} {
  foreach iterm $enable_loads {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set enable_net [[[$iterm getInst] findITerm Y] getNet]
    }
  }
}
set moved 0
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [string map {\\ {}} [$inst getName]] in $early_instances} {
    set enable_pin [$inst findITerm SE]
    if {$enable_pin eq "NULL"} {
      continue
    }
    set leaf [$enable_pin getNet]
    $leaf setDoNotTouch 0
    $enable_pin disconnect
    $leaf setDoNotTouch 1
    $enable_pin connect $enable_net
    incr moved
  }
}
puts "clock: $moved clock gates and dividers take scan enable from [$enable_net getName]"

# Gather the first buffer, the roots, the dividers and the clock muxes at
# the clock port. The first buffer's net gets no tree, so that every long
# run starts below a root, where the tree builder buffers it.
set port_box [[lindex [[$block findBTerm $::env(CLOCK_PORT)] getBPins] 0] getBBox]
set core [$block getCoreArea]
set site_x [expr {[$core xMin] + round(2.0 * [$block getDbUnitsPerMicron])}]
set site_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set gathered 0
foreach name [concat [list [get_full_name $first] [get_full_name $root] [get_full_name $partition_root]] $early_instances] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 952 "no instance $name to place at the clock port"
  }
  $inst setLocation $site_x [expr {$site_y + ($gathered % 2 ? 1 : -1) * (($gathered + 1) / 2) * 540}]
  $inst setPlacementStatus PLACED
  incr gathered
}
puts "clock: $gathered clock cells placed at the $::env(CLOCK_PORT) port"

# Keep the first buffer's net out of the tree, so that the dividers are not
# balanced with the registers
set_cts_config -skip_nets [get_full_name $first_net]
