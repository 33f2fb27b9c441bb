# Released database as the ECO level's own

read_db $::env(IN_DB)

# No edits, because the ECO changes the stream alone.
puts "eco1: [llength [[ord::get_db_block] getInsts]] instances, [llength [[ord::get_db_block] getNets]] nets, unchanged"

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)
