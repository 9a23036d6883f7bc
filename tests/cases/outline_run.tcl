# Outline from a synthesized database
read_db $::env(ODB)
source $::env(OUTLINE)
puts "outline: DIE_AREA $::env(DIE_AREA)"
