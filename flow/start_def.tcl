# Start layout for the frozen check

read_db $::env(START_DB)
write_def $::env(START_DEF)
