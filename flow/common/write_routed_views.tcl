# Routed block abstract or timing view

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(SPEF)

# Time the built tree, so that port budgets count from its mean arrival.
# The wires are read again because a load set after them is timed wrongly.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

if {[info exists ::env(LEF)]} {
  write_abstract_lef -bloat_occupied_layers $::env(LEF)
  puts "views: $::env(LEF)"
}
if {[info exists ::env(LIB)]} {
  set name [file rootname [file tail $::env(LIB)]]
  write_timing_model -library_name $name -cell_name [[ord::get_db_block] getName] $::env(LIB)
  source [file dirname [info script]]/forwarded_clock_arcs.tcl
  puts "views: $::env(LIB)"
}
