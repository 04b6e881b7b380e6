# DEF of a layout database, for the checks that read layouts as text
read_db $::env(CHECK_DB)
write_def $::env(CHECK_DEF)
