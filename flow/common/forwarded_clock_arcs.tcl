# Forwarded clock arcs of a timing view

# write_timing_model gives a clock output no timing group unless the clock
# reaches it through a block's own arc, so the level above could not trace
# a forwarded clock back to the block's clock input, and its generated clock
# on that output would start at zero latency. Each forwarded clock output
# without a timing group gets one arc from the clock input, carrying the
# forwarded clock's latency at the port at this corner, midway between early
# and late, and its slew. The view is written anew in every run, so the arc
# always comes from the layout that the view describes.

# Find the one primary clock and its input port
set primary {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated] && [llength [get_property $clock sources]]} {
    lappend primary $clock
  }
}
if {[llength $primary] != 1} {
  utl::error FLW 970 "expected one primary clock, found [llength $primary]"
}
set clock_port [get_full_name [lindex [get_property [lindex $primary 0] sources] 0]]
set period [get_property [lindex $primary 0] period]

# Measure each forwarded clock at its output port
set arcs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_full_name $source]
    set source [get_ports -quiet $port]
    if {![llength $source] || [get_property $source direction] ne "output"} {
      continue
    }
    with_output_to_variable text [list report_arrival -digits 3 $source]
    if {![regexp {\^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> rise_early rise_late]
        || ![regexp {v\) r ---:--- f (-?[0-9.]+):(-?[0-9.]+)} $text -> fall_early fall_late]} {
      utl::error FLW 971 "no clock arrival at the forwarded clock port $port"
    }
    set rise [expr {($rise_early + $rise_late) / 2.0}]
    set fall [expr {($fall_early + $fall_late) / 2.0}]
    set fall [expr {$fall - floor($fall / $period) * $period}]
    set slew [get_property $source slew_max_rise]
    lappend arcs $port $rise $fall $slew
    puts [format "views: %s follows %s by %.1f ps rising and %.1f ps falling, slew %.1f ps" \
      $port $clock_port $rise $fall $slew]
  }
}

# Add the arcs to the written view
set file [open $::env(LIB)]
set text [read $file]
close $file
foreach {port rise fall slew} $arcs {
  set start [string first "pin(\"$port\") \{" $text]
  if {$start < 0} {
    utl::error FLW 972 "the view has no pin $port"
  }
  set end [string first "\n    \}" $text $start]
  if {[string first "timing()" [string range $text $start $end]] >= 0} {
    puts "views: $port keeps the timing group that the view gives it"
    continue
  }
  set arc [format {
      timing() {
        related_pin : "%s";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise(scalar) {
          values("%.2f");
        }
        cell_fall(scalar) {
          values("%.2f");
        }
        rise_transition(scalar) {
          values("%.2f");
        }
        fall_transition(scalar) {
          values("%.2f");
        }
      }} $clock_port $rise $fall $slew $slew]
  set text [string replace $text $end $end "$arc\n"]
}
set file [open $::env(LIB) w]
puts -nonewline $file $text
close $file
