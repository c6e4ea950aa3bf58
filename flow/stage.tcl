source flow/settings.tcl
set_thread_count $threads

# TOOL SETTINGS
# Settings of the layout tool's own come from a file of the tool layer (LAYOUT_HOOKS), whose
# layout_hook each step calls by name; without that file the steps run on OpenROAD's defaults.
proc layout_hook {step} {}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

# With corners {ss ff} each Liberty set goes to its own corner; the placement stages time SS alone,
# and the reports of the routed layout one corner a session.
proc read_libraries {{corners ss}} {
    set ::corners $corners
    if {[llength $corners] == 1} {
        foreach file [expr {$corners eq "ff" ? $::fast_lib_files : $::lib_files}] {
            read_liberty $file
        }
        return
    }
    define_corners {*}$corners
    foreach file $::lib_files {
        read_liberty -corner ss $file
    }
    foreach file $::fast_lib_files {
        read_liberty -corner ff $file
    }
}

# The platform prices clock wires at about 51 ohm/um; the tree runs mostly on M5, which has 19.
# Behind the tree the port budgets count from the mean clock arrival, which the constraints find
# once clock_tree_built is set; parasitics are estimated first, so that they find it on real wires.
proc read_constraints {{parasitics ""}} {
    set ::scan_en_free 1
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer $::clock_wire_layer
    if {$parasitics ne ""} {
        estimate_parasitics -$parasitics
    }
    read_sdc $::sdc_file
    set_dont_use $::dont_use
}

# Opens the database of an earlier stage with its timing views.
proc open_stage {name {corners ss} {parasitics ""}} {
    read_libraries $corners
    read_db $::build_dir/$name.odb
    read_constraints $parasitics
}

# Setup and hold, worst over the corners, then the worst endpoints of each corner.
proc report_stage_timing {stage} {
    set reports $::build_dir/reports
    file mkdir $reports
    set file $reports/${stage}_timing.rpt
    report_worst_slack -max > $file
    report_tns -max >> $file
    report_worst_slack -min >> $file
    report_tns -min >> $file
    foreach corner $::corners {
        report_checks -path_delay max -scenes $corner -group_path_count 10 -format end >> $file
        report_checks -path_delay min -scenes $corner -group_path_count 10 -format end >> $file
    }
    report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} -digits 1 > $reports/${stage}_paths.rpt
    report_checks -path_delay min -group_path_count 3 -fields {slew capacitance fanout} -digits 1 >> $reports/${stage}_paths.rpt
}

proc save_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

# Instances whose master name matches the pattern.
proc find_instances {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

# The unit that an instance belongs to, from its flattened name; top-level cells give natore_sic.
proc unit_of {name} {
    set name [string map {\\ {}} $name]
    if {[regexp {^(g_lane\[\d+\]\.u_lane|u_[a-z]+)\.} $name -> unit]} {
        return $unit
    }
    return natore_sic
}

# Every placed cell joins the group of the lane region that it stands in, or leaves its group if it
# stands in none, so that the legaliser keeps cells where placement, the tree or repair put them.
proc join_regions {} {
    set block [ord::get_db_block]
    set regions {}
    foreach region [$block getRegions] {
        lappend regions [list [lindex [$region getBoundaries] 0] [lindex [$region getGroups] 0]]
    }
    set changed 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
        lassign [$inst getLocation] x y
        set home NULL
        foreach item $regions {
            lassign $item box group
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                set home $group
                break
            }
        }
        set group [$inst getGroup]
        if {$group eq $home} continue
        if {$group ne "NULL"} { $group removeInst $inst }
        if {$home ne "NULL"} { $home addInst $inst }
        incr changed
    }
    puts "REGIONS $changed cells moved to the group of the region they stand in"
}

# Registers at the ports: ends of paths from inputs and starts of paths to outputs.
proc port_registers {} {
    set registers {}
    with_output_to_variable text {
        report_checks -from [all_inputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
            -format end -no_line_splits
    }
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/(D|SI) \((SDF\S+)\)} $line -> inst]} { dict set registers $inst input }
    }
    with_output_to_variable text {
        report_checks -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format json
    }
    foreach {match inst} [regexp -all -inline {"startpoint": "([^"]+)/QN"} $text] {
        dict set registers $inst output
    }
    return $registers
}

# {corner {register offset}}: each port register's clock arrival against the mean arrival at all
# registers. An arrival is taken midway between its early and late value, as the constraints take
# the mean.
proc port_clock_offsets {registers} {
    set offsets {}
    foreach corner $::corners {
        set mean [mean_clock_arrival clk $corner]
        set scene [expr {[llength $::corners] > 1 ? [list -scene $corner] : {}}]
        dict set offsets $corner {}
        dict for {inst side} $registers {
            with_output_to_variable text { report_arrival {*}$scene -digits 3 [get_pins $inst/CLK] }
            if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "PORTS no clock arrival at $inst/CLK"
            }
            dict set offsets $corner $inst [expr {($early + $late) / 2.0 - $mean}]
        }
    }
    return $offsets
}

proc report_port_clocks {stage} {
    set registers [port_registers]
    set offsets [port_clock_offsets $registers]
    set file [open $::build_dir/reports/${stage}_port_clocks.rpt w]
    foreach corner $::corners {
        set worst 0.0
        set lines {}
        dict for {inst offset} [dict get $offsets $corner] {
            if {abs($offset) > abs($worst)} { set worst $offset }
            if {abs($offset) > $::port_clock_limit} {
                lappend lines [format "  %-7s %+7.1f  %s" [dict get $registers $inst] $offset $inst]
            }
        }
        puts $file [format "%s mean %.1f ps, %d port registers, worst %+.1f ps, %d beyond %.0f ps" $corner \
            [mean_clock_arrival clk $corner] [dict size $registers] $worst [llength $lines] $::port_clock_limit]
        if {[llength $lines]} { puts $file [join [lsort -real -decreasing -index 1 $lines] \n] }
    }
    close $file
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return $pin
        }
    }
    error "net [$net getName] has no driver"
}

# A net that nothing reads goes with its driver, if that is a tie cell, buffer or inverter, and so on
# back through the driver's own inputs.
proc remove_dead_cone {net} {
    set block [ord::get_db_block]
    set removed 0
    set queue [list [$net getName]]
    while {[llength $queue]} {
        set queue [lassign $queue name]
        set net [$block findNet $name]
        if {$net eq "NULL"} continue
        set loads [llength [$net getBTerms]]
        foreach pin [$net getITerms] {
            if {![$pin isOutputSignal]} { incr loads }
        }
        if {$loads} continue
        foreach pin [$net getITerms] {
            set cell [$pin getInst]
            if {![regexp {^(TIE|BUF|INV)} [[$cell getMaster] getName]]} continue
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend queue [[$input getNet] getName] }
            }
            odb::dbInst_destroy $cell
            incr removed
        }
        if {[llength [$net getITerms]] == 0} { odb::dbNet_destroy $net }
    }
    return $removed
}
