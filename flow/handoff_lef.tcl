# Abstract of the chip
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
puts "Handoff: wrote $::env(LEF)"
