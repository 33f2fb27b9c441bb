# DEF of a database, for tools that read no database of this flow

read_db $::env(IN_DB)
write_def $::env(OUT_DEF)
