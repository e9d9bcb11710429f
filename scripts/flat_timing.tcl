# Flat timing

source [file join [file dirname [info script]] flat_load.tcl]

# Report the worst path of each group
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Sum up setup and hold
set endpoints [sta::endpoint_count]
if {!$endpoints} {
  fail "no endpoint is timed"
}
set failures 0
foreach {side check} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  set failing [sta::endpoint_violation_count $side]
  if {![string is double -strict $worst] || abs($worst) > 1e6} {
    fail "no $check path is timed"
  }
  if {$worst < 0} {
    incr failures
  }
  puts [format "flat: %-5s %s %s, worst %.1f ps, total %.1f ps, %d of %d endpoints fail" \
    $check $mode $corner $worst $total $failing $endpoints]
}

if {$failures} {
  fail "negative slack in $mode mode at the $corner corner"
}
puts "flat: PASS, $mode mode at the $corner corner"
