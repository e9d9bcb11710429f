# Block abstract or timing view

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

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
