source flow/settings.tcl
set stage $::env(EXTRACT_STAGE)

# LAYOUT
# The routed stage comes in by its DEF, which holds every wire and via of the database.
foreach file $lef_files {
    read_lef $file
}
read_def $build_dir/$stage.def

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, and the extractor takes a via's from its
# cut layer, so each cut gets the platform's value per via (setRC.tcl, in kilohm).
set rc_file [open $platform/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set cuts [regexp -all -inline -line {^set_layer_rc -via (\S+) -resistance (\S+)} $rc_text]
if {![llength $cuts]} { error "EXTRACT no via resistance in $platform/setRC.tcl" }
foreach {line layer kilohm} $cuts {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohm * 1000.0}]
}

# PARASITICS
# The kit has one set of rules, so one extraction serves every corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/$stage.spef
