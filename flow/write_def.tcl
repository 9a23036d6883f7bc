# Write a stage as DEF
read_db $::env(ODB)
write_def $::env(DEF)
