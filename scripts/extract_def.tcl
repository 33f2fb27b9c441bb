# Extracted wires of a routed DEF in OpenROAD, as sign-off extracts them, for the ECO stages
#
# LEFS lists the technology, cell and macro LEF files, IN_DEF the routed DEF and OUT_SPEF the
# result. The kit's technology LEF gives its cut layers no resistance, so each cut layer takes
# the value of the platform's wire settings (kohm there, ohm in the technology).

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

# The writer stamps the date in the header, which would make every delivery differ from the
# last. The date is taken out.
set file [open $::env(OUT_SPEF) r]
fconfigure $file -translation binary
set text [read $file]
close $file
if {![regsub {\*DATE "[^"]*"} $text {*DATE ""} text]} { error "extract_def: no date line in $::env(OUT_SPEF)" }
set file [open $::env(OUT_SPEF) w]
fconfigure $file -translation binary
puts -nonewline $file $text
close $file
