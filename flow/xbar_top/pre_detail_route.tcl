# SRAM pin edge before detailed routing

# Close the SRAM's M4 between its pins and its own obstruction
# The kit's abstract leaves M4 open for 0.1 um inside the pin edge, where its
# supply stripes begin 48 nm in. The router ran access wires and area patches
# into that strip and left about 4,900 violations, 460 of them shorts, at the
# SRAM pins. Closed from the pins' inner end on, the strip leaves every access
# outside the macro; the abstract only gains an obstruction.
set db [ord::get_db]
set master [$db findMaster $::env(CLOCK_SRAM_MASTER)]
set layer [[$db getTech] findLayer M4]
set pin_end 0
set blocked_from [$master getWidth]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq $layer} {
        set pin_end [expr {max($pin_end, [$box xMax])}]
      }
    }
  }
}
foreach box [$master getObstructions] {
  if {[$box getTechLayer] eq $layer} {
    set blocked_from [expr {min($blocked_from, [$box xMin])}]
  }
}
if {$pin_end <= 0 || $blocked_from <= $pin_end} {
  utl::error FLW 980 "no open strip between the pins and the obstruction of [$master getName]"
}
odb::dbBox_create $master $layer $pin_end 0 $blocked_from [$master getHeight]
set dbu [$db getDbuPerMicron]
puts [format "route: M4 of %s closed from %.3f to %.3f um" [$master getName] \
  [expr {double($pin_end) / $dbu}] [expr {double($blocked_from) / $dbu}]]
