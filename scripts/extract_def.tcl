# Extracted wires of a routed DEF, as sign-off extracts them
# The kit's technology LEF gives cut layers no resistance, so they take the platform's values.

foreach name {LEFS IN_DEF OUT_SPEF PLATFORM_DIR} {
    if {![info exists ::env($name)]} { error "extract_def: $name is not set" }
}
foreach lef $::env(LEFS) {
    if {![file isfile $lef]} { error "extract_def: $lef is missing" }
    read_lef $lef
}
read_def $::env(IN_DEF)

set file [open $::env(PLATFORM_DIR)/setRC.tcl]
set text [read $file]
close $file
set cuts 0
foreach {-> layer value} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$value * 1000.0}]
    incr cuts
}
if {$cuts == 0} { error "extract_def: no via resistance in setRC.tcl" }

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# The date is removed from the header, because it would make every delivery differ.
set file [open $::env(OUT_SPEF) r]
fconfigure $file -translation binary
set text [read $file]
close $file
if {![regsub {\*DATE "[^"]*"} $text {*DATE ""} text]} { error "extract_def: no date line in $::env(OUT_SPEF)" }
set file [open $::env(OUT_SPEF) w]
fconfigure $file -translation binary
puts -nonewline $file $text
close $file
