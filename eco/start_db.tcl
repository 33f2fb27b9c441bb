# Released start database for sign-off
# Written from the DEF, because sign-off's OpenROAD cannot read the router's newer databases.

foreach name {LEFS IN_DEF OUT_DB} {
    if {![info exists ::env($name)]} { error "start_db: $name is not set" }
}
foreach lef $::env(LEFS) {
    if {![file isfile $lef]} { error "start_db: $lef is missing" }
    read_lef $lef
}
read_def $::env(IN_DEF)
write_db $::env(OUT_DB)
