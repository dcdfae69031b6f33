read_db $::env(CHECK_ODB)
write_def $::env(PLACED_DEF)
