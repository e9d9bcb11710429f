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
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_both_modes.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
