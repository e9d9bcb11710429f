# Hold repair in both modes on global-route wires

# Read the constraints of both modes again. The flow's own repair after
# global routing times the functional mode alone, and scan shift then
# missed hold by a few ps on inputs into the staging entries, whose mean
# core arrival moves once the divider is bypassed.
set ::clock_tree_built 1
read_sdc -mode func $::env(FLOW_SDC_FILE)
read_sdc -mode shift $::env(FLOW_SHIFT_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES)
}

# Repair hold with the library's hold buffers
unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing_helper -hold

# Mend the hold misses that repair leaves
# repair_timing can leave endpoints that it will not delay for fear of setup
# (RSZ-0064): at the top these were SRAM write-data inputs fed straight from
# a partition pin, 32 ps short at the fast corner after routing with 228 ps
# of setup slack (top run 4). Where a level names a delay cell, one goes ahead
# of each load that still misses hold by the margin plus HOLD_MEND_EXTRA, as
# long as that endpoint keeps HOLD_MEND_SETUP_KEEP of setup slack, for up to
# HOLD_MEND_ROUNDS rounds. Times are in ps.
if {[info exists ::env(HOLD_MEND_CELL)] && $::env(HOLD_MEND_CELL) ne ""} {
  set mend_cell [lindex [get_lib_cells $::env(HOLD_MEND_CELL)] 0]
  set mend_target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(HOLD_MEND_EXTRA)}]
  for {set round 1} {$round <= $::env(HOLD_MEND_ROUNDS)} {incr round} {
    set mended 0
    set kept 0
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 \
                    -endpoint_path_count 1 -slack_max $mend_target] {
      set pin [get_property $path endpoint]
      if {[get_property $pin is_port]} {
        incr kept
        continue
      }
      if {[get_property $pin slack_max] < $::env(HOLD_MEND_SETUP_KEEP)} {
        incr kept
        continue
      }
      insert_buffer -buffer_cell $mend_cell -load_pins $pin \
        -buffer_name hold_mend -net_name hold_mend
      incr mended
    }
    puts "hold: round $round, $mended delay cells ahead of loads, $kept misses left for lack of setup slack or at ports"
    if {!$mended} {
      break
    }
    estimate_parasitics -global_routing
  }
}

detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_both_modes.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
