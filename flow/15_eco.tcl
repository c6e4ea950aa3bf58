source flow/stage.tcl
set clock_tree_built 1
read_libraries {ss ff}
read_db $build_dir/14_detail_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set reports $build_dir/reports
file mkdir $reports

# TIMING OF THE ROUTED LAYOUT
# The parasitics are those of the routed layout's own extraction session, the same extractor and
# rules as sign-off's, so that this database never holds an extraction. The kit has one set of
# rules, and they serve both corners.
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $build_dir/14_detail_route.spef
set scan_en_free 1
read_sdc $sdc_file
set_dont_use $dont_use
report_stage_timing 15_before_eco

with_output_to_variable text { report_worst_slack -max -digits 3 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> setup_worst
with_output_to_variable text { report_worst_slack -min -digits 3 }
regexp {([-0-9.]+)\s*$} [string trim $text] -> hold_worst
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set electrical [llength [regexp -all -inline {VIOLATED} $text]]
puts [format "ECO setup %.1f ps, hold %.1f ps, %d electrical violations" $setup_worst $hold_worst $electrical]

# HOLD PADDING
# Hold repair can leave a few ends short of its margin (RSZ-0064), such as receive registers fed
# straight from their pins with setup slack in hand. Each such register input gets a buffer at the
# driver's end of its net, so that the buffer drives the wire and the driver only the buffer (one
# beside the register took 52 ps at SS from the slow slew of the wire before it). The buffer grows
# through the list, fastest first, until hold meets its margin at FF, and stops at the last size
# with which setup at SS keeps its target. An end that even the first size would cost its setup
# target keeps its miss.
set hold_pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
proc pad_hold_misses {hold_margin setup_target} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    with_output_to_variable text {
        report_checks -path_delay min -scenes ff -slack_max $hold_margin -group_path_count 1000 \
            -endpoint_path_count 1 -format end
    }
    set padded 0
    set left 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+)/D \(\S+\)\s} $line -> inst]} continue
        set pin [get_pins $inst/D]
        set before [get_property $pin slack_min]
        set driver [driver_of [[[$block findInst $inst] findITerm D] getNet]]
        lassign [$driver getAvgXY] found x y
        set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
        set cell ""
        set kept ""
        foreach master $::hold_pad_cells {
            if {$cell eq ""} {
                set cell [insert_buffer -buffer_cell $master -load_pins $pin -location $location \
                    -buffer_name hold_pad -net_name hold_pad]
            } else {
                replace_cell $cell $master
            }
            if {[get_property $pin slack_max] < $setup_target} break
            set kept $master
            if {[get_property $pin slack_min] >= $hold_margin} break
        }
        if {$kept eq ""} {
            set name [get_full_name $cell]
            if {[llength [get_cells -quiet $name]] != 1} { error "HOLD no pad cell $name to take out" }
            remove_buffers [list $name]
            incr left
            puts [format "HOLD %s: %.1f ps at FF, no buffer keeps setup at SS" $inst $before]
            continue
        }
        replace_cell $cell $kept
        incr padded
        puts [format "HOLD %s: %.1f ps at FF, %.1f ps with %s, %.1f ps setup at SS" $inst $before \
            [get_property $pin slack_min] $kept [get_property $pin slack_max]]
    }
    puts "HOLD $padded register inputs padded, $left left as they were"
}

# ECO ROUND
# Fillers go, the repairs run on the extracted wires, new and resized cells are legalised with the
# rest held in place, and only the nets that changed are routed again.
set eco_setup_margin 5
set eco_hold_margin 2
# The port budgets count from the register nearest the mean clock arrival. This timer and sign-off's
# differ by hundredths of a picosecond there and can pick different registers: on R6, 189 lie within
# 0.05 ps of the mean, with late arrivals 4.7 ps apart at SS. Setup is therefore repaired 2.5 ps
# beyond the margin, so that a port path that reads better here still meets it at sign-off.
set eco_setup_target [expr {$eco_setup_margin + 2.5}]
if {$setup_worst < $eco_setup_target || $hold_worst < $eco_hold_margin || $electrical > 0} {
    remove_fillers
    set block [ord::get_db_block]
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_design
    layout_hook repair
    repair_timing -setup -setup_margin $eco_setup_target
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin
    pad_hold_misses $eco_hold_margin $eco_setup_target
    set_dont_use $hold_cells
    # A delay cell can end up driving a long wire, so slew and load are mended once more.
    repair_design

    set held {}
    set changed 0
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        } else {
            incr changed
        }
    }
    puts "ECO $changed new or resized cells are legalised, [llength $held] held in place"
    join_regions
    detailed_placement
    foreach inst $held { $inst setPlacementStatus PLACED }
    global_route -end_incremental

    filler_placement $fill_cells
    global_connect
    lassign [split $signal_layers -] bottom_layer top_layer
    set drc_report $reports/15_eco_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
    if {![file exists $drc_report]} {
        close [open $drc_report w]
    }
} else {
    puts "ECO nothing to repair: the routed layout is taken over as it is"
    file copy -force $reports/14_detail_route_drc.rpt $reports/15_eco_drc.rpt
}

save_stage 15_eco
write_verilog -remove_cells [concat $fill_cells $tap_cell] $build_dir/15_eco.v
