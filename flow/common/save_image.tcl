# Layout picture

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Drop the supply straps from this session, so that the cells show
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
}

save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE)
puts "image: $::env(IMAGE)"
