# Port partition pins

source $::env(FLOW_COMMON)/pins.tcl

set die [[ord::get_db_block] getDieArea]
set width [expr {double([$die xMax]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set middle [expr {$width / 2}]
set corner 2.0
set layers {M3 M5}

# Outer edge, north
# Each gearbox bit takes rx_data[i] and rx_data[i + half], and each staging
# bit feeds tx_data[i] and tx_data[i + half], so those pairs sit side by side,
# in bit order from the west. The rx stream takes the west half, the credits
# the middle and the tx stream the east half, with port_clk in the middle of
# the tx word so that clock and data leave together.
set half [expr {[bus_width rx_data] / 2}]
set rx_pins [interleave [bus_bits rx_data 0 [expr {$half - 1}]] [bus_bits rx_data $half [expr {2 * $half - 1}]]]
lappend rx_pins {*}[port_names rx_sop* rx_eop* rx_err* rx_valid rx_ready]
set credit_pins [port_names rx_fc_* port_rst_n tx_fc_*]
set tx_data_pins [interleave [bus_bits tx_data 0 [expr {$half - 1}]] [bus_bits tx_data $half [expr {2 * $half - 1}]]]
set tx_pins [port_names tx_valid tx_ready tx_sop* tx_eop* tx_err*]
lappend tx_pins {*}[lrange $tx_data_pins 0 [expr {$half - 1}]] port_clk {*}[lrange $tx_data_pins $half end]
place_edge_pins north $corner [expr {$width - $corner}] $layers [concat $rx_pins $credit_pins $tx_pins]

# Inner edge, south
# The top puts this port's eight buffer macros in four facing pairs centred
# under the partition, two 8.36 um macros across a 10.08 um pin channel, so
# the channels lie 26.8 um apart about the middle. The write data of each
# pair (buf_data[128p+127:128p]) sits straight over its channel, to avoid
# running it sideways over the macro row. xbar_data comes up from the band
# over the macros, so it fills the rest of the edge in bit order from the
# west. Control gathers at the middle around core_clk.
set gap 0.5
set pair_pitch 26.8
set channel 10.08
set control_half 5.5
set west_pins [port_names buf_valid buf_sop buf_eop buf_err buf_fc_* route_* free_* drain_request drain_done]
lappend west_pins {*}[port_names reg_write reg_addr* reg_data* port_index* rst_n]
set east_pins [port_names scan_en scan_mode scan_in* scan_out*]
lappend east_pins {*}[port_names slot_return* xbar_fc_free xbar_inject_* xbar_valid xbar_sop xbar_eop xbar_err]
place_pin_at south $middle M5 core_clk
place_edge_pins south [expr {$middle - $control_half}] [expr {$middle - $gap}] $layers $west_pins
place_edge_pins south [expr {$middle + $gap}] [expr {$middle + $control_half}] $layers $east_pins

# Place the write data of each pair over its channel and note the spans left
set pair_bits [expr {[bus_width buf_data] / 4}]
set spans {}
set free_from $corner
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {$middle + ($pair - 1.5) * $pair_pitch}]
  set x0 [expr {$centre - $channel / 2}]
  set x1 [expr {$centre + $channel / 2}]
  set first [expr {$pair * $pair_bits}]
  place_edge_pins south $x0 $x1 $layers [bus_bits buf_data $first [expr {$first + $pair_bits - 1}]]
  if {$pair == 2} {
    lappend spans [list $free_from [expr {$middle - $control_half - $gap}]]
    set free_from [expr {$middle + $control_half + $gap}]
  }
  lappend spans [list $free_from [expr {$x0 - $gap}]]
  set free_from [expr {$x1 + $gap}]
}
lappend spans [list $free_from [expr {$width - $corner}]]

# Share xbar_data over the spans by their length
set xbar_pins [bus_bits xbar_data 0 [expr {[bus_width xbar_data] - 1}]]
set free_length 0.0
foreach span $spans {
  set free_length [expr {$free_length + [lindex $span 1] - [lindex $span 0]}]
}
set first 0
set covered 0.0
foreach span $spans {
  lassign $span x0 x1
  set covered [expr {$covered + $x1 - $x0}]
  set last [expr {int(round($covered / $free_length * [llength $xbar_pins])) - 1}]
  if {$last >= $first} {
    place_edge_pins south $x0 $x1 $layers [lrange $xbar_pins $first $last]
  }
  set first [expr {$last + 1}]
}

# Check that every port is placed
set unplaced 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {![llength [$bterm getBPins]] && [$bterm getSigType] ni {POWER GROUND}} {
    puts "pins: [$bterm getName] is not placed"
    incr unplaced
  }
}
if {$unplaced} {
  utl::error FLW 904 "$unplaced ports are not placed"
}
