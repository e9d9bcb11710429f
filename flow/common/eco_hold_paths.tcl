# Hold paths of one mode at one corner

foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

# List each endpoint under the target with the load pins of its path, from
# the endpoint back to the first cell after the startpoint
set out [open $::env(ECO_OUT).part w]
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $::env(ECO_HOLD_TARGET)] {
  set endpoint [get_property $path endpoint]
  if {[get_property $endpoint is_port]} {
    continue
  }
  set loads {}
  foreach point [lrange [get_property $path points] 1 end] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "input"} {
      lappend loads [get_full_name $pin]
    }
  }
  puts $out [list [get_full_name $endpoint] [get_property $path slack] [lreverse $loads]]
  incr count
}
close $out
file rename -force $::env(ECO_OUT).part $::env(ECO_OUT)
puts "eco paths: $count endpoints under $::env(ECO_HOLD_TARGET) ps in $::env(ECO_OUT)"
