read_db $::env(SNAPSHOT)
write_def $::env(SNAPSHOT_DEF)
