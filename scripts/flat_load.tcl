# Flat design across the hierarchy

set top $::env(TOP)
set mode $::env(MODE)
set corner $::env(CORNER)
set copy_spefs $::env(COPY_SPEFS)
puts "flat: $top, $mode mode, $corner corner"

proc fail {message} {
  puts "flat: FAIL, $message"
  exit 1
}

# Check the inputs
foreach name {LIBS NETLISTS SPEF SDC} {
  if {[string trim $::env($name)] eq ""} {
    fail "$name names no file"
  }
}
foreach file [concat $::env(LIBS) $::env(NETLISTS) $::env(SPEF) [dict values $copy_spefs] $::env(SDC) $::env(FLAT_CLOCKS) $::env(FLAT_EXCEPTIONS)] {
  if {![file readable $file]} {
    fail "$file is missing"
  }
}

# Read the cells of one corner and the macros
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# Check the time unit
# The first Liberty read sets it, and the SRAM's is in ns, while every
# constraint gives ps.
if {[sta::unit_scale time] != 1e-12} {
  fail "time unit of [sta::unit_scale time] s, not 1 ps"
}

# Link the levels
foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
if {![link_design -no_black_boxes $top]} {
  fail "$top does not link"
}

# Match the partition copies with their wires
set copies [lmap cell [get_cells -quiet * -filter "is_hierarchical == 1"] { get_full_name $cell }]
foreach copy $copies {
  if {![dict exists $copy_spefs $copy]} {
    fail "no SPEF for $copy"
  }
  set count [llength [get_cells $copy/*]]
  if {!$count} {
    fail "$copy has no cells"
  }
  puts "flat: $copy, $count cells, [dict get $copy_spefs $copy]"
}
foreach copy [dict keys $copy_spefs] {
  if {$copy ni $copies} {
    fail "$copy is no partition copy in $top"
  }
}
puts "flat: $top, [llength [get_cells *]] instances at the top"

# Read the wires of one level and check them on that level's nets
# The timer's annotation report counts a net that crosses into a partition
# as annotated once either level has wires on it, so every net of the level
# with two or more pins must gain wire capacitance from the level's own
# file. Nets of one pin, such as unused adder outputs, have no wires.
proc read_wires {level nets args} {
  set before [lmap net $nets { get_property $net wire_capacitance }]
  read_spef {*}$args
  set missing 0
  foreach net $nets wire $before {
    if {[get_property $net wire_capacitance] > $wire} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
      continue
    }
    if {$missing < 20} {
      puts "flat: no wires at [get_full_name $net] in the SPEF of $level"
    }
    incr missing
  }
  if {$missing} {
    fail "$missing nets of $level have no wires"
  }
  puts "flat: $level, [llength $nets] nets, every one with two or more pins has its wires"
}

# Read the wires of each partition copy, then the top's
dict for {copy file} $copy_spefs {
  read_wires $copy [get_nets $copy/*] -path $copy $file
}
read_wires $top [get_nets *] $::env(SPEF)

# Check that no driver has only part of its wires
with_output_to_variable annotation {
  report_parasitic_annotation
}
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts $annotation
  fail "parasitic annotation report not understood"
}
if {$partial} {
  report_parasitic_annotation -report_unannotated
  fail "$partial drivers with part of their wires"
}

# Time the built trees, so that port budgets count from the registers'
# mean arrival. Clocks inside the partition copies come ahead of the top's
# constraints, and exceptions on them after.
set ::clock_tree_built 1
foreach file $::env(FLAT_CLOCKS) {
  read_sdc $file
}
read_sdc $::env(SDC)
foreach file $::env(FLAT_EXCEPTIONS) {
  read_sdc $file
}
set_propagated_clock [all_clocks]
puts "flat: clocks [lmap clock [all_clocks] { get_name $clock }]"

# Check that every register has a clock
set registers 0
set unclocked {}
foreach pin [all_registers -clock_pins] {
  incr registers
  if {![llength [get_property $pin clocks]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  foreach pin [lrange $unclocked 0 19] {
    puts "flat: no clock at $pin"
  }
  fail "[llength $unclocked] of $registers register clock pins have no clock"
}
puts "flat: $registers register clock pins, every one clocked"
