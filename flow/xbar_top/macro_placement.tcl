# Partition and SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_y [expr {[$core yMin] / double($dbu)}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]

# Partitions sit on the 0.576 um period of the M3, M5 and M7 tracks so that
# their edge pins stay on the top's tracks, mirrored copies included.
set track_period 0.576

proc snap {value grid {origin 0.0}} {
  return [expr {$origin + round(($value - $origin) / $grid) * $grid}]
}

# Find the partitions and SRAMs by master and index
set buffer_regexp {g_ingress\W*(\d+)\W*\.u_buffer\.g_macro\W*(\d+)}
set queue_regexp {g_egress\W*(\d+)\W*\.u_queue}
set partitions [dict create]
set buffers [dict create]
set queues [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "xbar_port" && [regexp {u_port(\d+)$} $name -> port]} {
    dict set partitions $port $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {[regexp $buffer_regexp $name -> port bank]} {
      dict set buffers $port $bank $inst
    } elseif {[regexp $queue_regexp $name -> port]} {
      dict set queues $port $inst
    } else {
      utl::error FLW 902 "SRAM $name is neither a buffer nor a queue macro."
    }
  }
}
set buffer_count 0
dict for {port banks} $buffers {
  incr buffer_count [dict size $banks]
}
if {[dict size $partitions] != 4 || $buffer_count != 32 || [dict size $queues] != 4} {
  utl::error FLW 903 "Expected 4 partitions, 32 buffer and 4 queue macros,\
    found [dict size $partitions], $buffer_count and [dict size $queues]."
}

set port_master [[dict get $partitions 0] getMaster]
set port_width [expr {[$port_master getWidth] / double($dbu)}]
set port_height [expr {[$port_master getHeight] / double($dbu)}]
set sram_master [[dict get $queues 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Place the partitions: north pair R0, south pair mirrored about the x axis
set west_x [snap $::env(TOP_SIDE_MARGIN) $track_period]
set east_x [snap [expr {$west_x + $port_width + $::env(TOP_PARTITION_GAP)}] $track_period]
set north_y [snap [expr {$die_height - $::env(TOP_OUTER_CHANNEL) - $port_height}] $row_height $core_y]
set south_y [snap $::env(TOP_OUTER_CHANNEL) $row_height $core_y]
dict for {port inst} $partitions {
  set x [expr {$port % 2 == 0 ? $west_x : $east_x}]
  if {$port < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
}

# Place each port's buffer macros in facing pairs next to its own partition
# The pins are on the macro's west edge, so the west macro of a pair is MY and
# its pin edge faces the R0 macro across the pin channel.
set channel $::env(TOP_PIN_CHANNEL)
set pair_width [expr {2 * $sram_width + $channel}]
set row_offset [snap [expr {($port_width - 4 * $pair_width) / 2}] 0.048]
set north_row_y [snap [expr {$north_y - $::env(TOP_MACRO_GAP) - $sram_height}] 0.048]

# Mirror the south row about the x axis, as its partitions are
# The read data pins take the lowest 9 um of the macro. Unmirrored, the south
# row had them at its gap to u_port2 and u_port3, and port 3's read data ran
# west through that gap to the read mux in the band, where the global route
# overflowed. Mirrored, they face the band as in the north row. Mirrored pins
# sit half an M4 pitch off the north row's grid, so the south row is snapped
# to the half pitch to keep them on the M4 tracks.
set south_row_y [snap [expr {$south_y + $port_height + $::env(TOP_MACRO_GAP)}] 0.048 0.024]
set south_orientations {MY R180 R0 MX}

dict for {port banks} $buffers {
  set partition_x [expr {[lindex [[dict get $partitions $port] getLocation] 0] / double($dbu)}]
  set row_x [expr {$partition_x + $row_offset}]
  set y [expr {$port < 2 ? $north_row_y : $south_row_y}]
  set orientations [expr {$port < 2 ? {} : $south_orientations}]
  dict for {bank inst} $banks {
    set x [expr {$row_x + ($bank / 2) * $pair_width + ($bank % 2) * ($sram_width + $channel)}]
    set orientation [string map $orientations [expr {$bank % 2 == 0 ? "MY" : "R0"}]]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  }

  # Put the queue macro at the row's inner end with its pins facing the die centre
  set queue [dict get $queues $port]
  if {$port % 2 == 0} {
    place_macro -macro_name [$queue getName] -orientation [string map $orientations MY] -exact \
      -location [list [expr {$row_x + 4 * $pair_width}] $y]
  } else {
    place_macro -macro_name [$queue getName] -orientation [string map $orientations R0] -exact \
      -location [list [expr {$row_x - $sram_width}] $y]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    $inst setPlacementStatus FIRM
  }
}
puts "Partitions at x [format %.3f $west_x] and [format %.3f $east_x], y [format %.3f $south_y] and [format %.3f $north_y]"
puts "Macro rows at y [format %.3f $south_row_y] and [format %.3f $north_row_y],\
  band [format %.2f [expr {$north_row_y - $south_row_y - $sram_height}]] um"
