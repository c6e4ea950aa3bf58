source flow/stage.tcl
set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)

# DESIGN
# One mode and one corner a session, on the extracted layout, as sign-off times it. Here scan_en
# takes the value of the mode.
set clock_tree_built 1
read_libraries $corner
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_spef $build_dir/$stage.spef
read_sdc constraints/$mode.sdc

# PARASITICS
# The extraction comes from another session by way of the DEF, and a net that it misses by name is
# timed on wire estimates without a word. Outputs that drive nothing have no wire and are let pass.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text]} { error "TIMING cannot read the annotation report" }
set unannotated {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    if {$net eq ""} { set net [get_nets -quiet -of_objects [get_ports -quiet $name]] }
    if {$net eq ""} { error "TIMING no net at unannotated driver $name" }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} { lappend unannotated [get_full_name $net] }
}
if {[llength $unannotated]} {
    error "TIMING [llength $unannotated] nets with loads have no parasitics, such as [lrange $unannotated 0 4]"
}

# FIGURES
set reports $build_dir/reports
set name ${stage}_${mode}_${corner}
set results [open $reports/${name}_timing.txt w]
foreach {side label} {max setup min hold} {
    with_output_to_variable text { report_worst_slack -$side -digits 2 }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> worst]} { error "TIMING no worst slack in '$text'" }
    with_output_to_variable text { report_tns -$side -digits 2 }
    if {![regexp {([-0-9.]+)\s*$} [string trim $text] -> total]} { error "TIMING no total slack in '$text'" }
    puts $results "${label}_wns $worst"
    puts $results "${label}_tns $total"
}
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints -no_clock -loops }
puts $results "setup_checks [llength [regexp -all -inline -line {^\S} $text]]"
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
puts $results "electrical_violations [llength [regexp -all -inline {VIOLATED} $text]]"

# PORT REGISTER CLOCKS
set offsets [dict get [port_clock_offsets [port_registers]] $corner]
set worst 0.0
dict for {inst offset} $offsets {
    if {abs($offset) > abs($worst)} { set worst $offset }
}
puts $results [format "port_clock_worst %.2f" $worst]
close $results

# PATHS
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/${name}_paths.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 >> $reports/${name}_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $reports/${name}_paths.rpt
report_clock_skew >> $reports/${name}_paths.rpt
