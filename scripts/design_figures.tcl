source flow/settings.tcl
set check design_figures
proc cannot_run {message} {
    puts "CHECK $::check FAIL cannot run: $message"
    exit 2
}
foreach name {FIGURES_PLACED_DEF FIGURES_DEF} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { cannot_run "$name names no DEF" }
}
set placed_def $::env(FIGURES_PLACED_DEF)
set final_def $::env(FIGURES_DEF)
set spef [expr {[info exists ::env(FIGURES_SPEF)] ? $::env(FIGURES_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} { cannot_run "no parasitics $spef" }
if {$spef ne "" && [file mtime $spef] < [file mtime $final_def]} { cannot_run "$spef is older than $final_def" }

# LIMITS
set min_gated_pct 90.0
set max_slvt_pct 28.0
set planned_utilization_pct 62.0
# The port registers keep the band of the port budgets around the mean arrival at either grade.
set port_band $port_clock_limit

# LIBRARIES
# The slow and the fast corner, for the clock tree figures.
define_corners ss ff
foreach file $lib_files {
    set fast [string map {_SS_ _FF_} $file]
    foreach view [list $file $fast] {
        if {![file isfile $view]} { cannot_run "no timing view $view" }
    }
    read_liberty -corner ss $file
    read_liberty -corner ff $fast
}
foreach file $lef_files {
    read_lef $file
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# Output of a report command, as text.
proc capture {args} {
    set file [file join [expr {[info exists ::env(CHECKS_DIR)] ? $::env(CHECKS_DIR) : "build/checks"}] figures.rpt]
    {*}$args > $file
    set channel [open $file]
    set text [read $channel]
    close $channel
    return $text
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}
}
# Spare gates and their tie cells for ECOs, which the functional figures leave out. A spare gate
# that an ECO has wired, with a pin on a net other than its group's tie nets, counts as logic.
proc is_spare {inst} {
    if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} { return 0 }
    foreach pin [$inst getITerms] {
        set net [$pin getNet]
        if {$net eq "NULL" || [[$pin getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$net getName] ni [list spare_${group}_high spare_${group}_low]} { return 0 }
    }
    return 1
}
proc is_used_spare {inst} {
    expr {[string match spare_* [$inst getName]] && ![is_spare $inst]}
}
proc physical_only {master} {
    expr {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}
          || [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]
          || [string match DECAP* [$master getName]]}
}

# Cells, taps and macros over the core, and whether the layout has signal wires.
proc utilization {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        set area [expr {$area + [master_area $master]}]
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / ($::dbu * $::dbu)}]
    set routed 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    list [expr {100.0 * $area / $core_area}] $routed
}

set figures {}
set ok 1

# UTILIZATION
if {$placed_def ne $final_def} {
    read_def $placed_def
    lassign [utilization [ord::get_db_block]] placed_pct -
    lappend figures [format "utilization %.1f%% at placement before the tree ([file tail $placed_def])" $placed_pct]
    odb::dbChip_destroy [$db getChip]
}
read_def $final_def
set block [ord::get_db_block]
lassign [utilization $block] final_pct routed
set stage [expr {$routed ? "routed" : "unrouted"}]
if {$placed_def eq $final_def} {
    set stage "at placement before the tree"
}
lappend figures [format "utilization %.1f%% %s ([file tail $final_def]), planned %.0f%% at the floorplan, spares included" \
    $final_pct $stage $planned_utilization_pct]

# CLOCK GATING
# A flop counts as gated when its clock, followed back through buffers and inverters, comes from
# the output of a clock gate.
proc clock_source {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return port }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} { set driver $term }
        }
        if {$driver eq ""} { return undriven }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match ICG* $name]} { return gate }
        if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} $name]} { return $name }
        set input ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} { set input [$term getNet] }
        }
        if {$input eq "" || $input eq "NULL"} { return undriven }
        set net $input
    }
    return loop
}
set flops 0
set gated 0
set sources [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]] || [is_spare $inst]} continue
    incr flops
    set clock [[$inst findITerm CLK] getNet]
    if {$clock eq "NULL"} { cannot_run "flop [$inst getName] has no clock" }
    set source [clock_source $clock]
    dict incr sources $source
    if {$source eq "gate"} { incr gated }
}
if {$flops == 0} { cannot_run "no flops in $final_def" }
set gated_pct [expr {100.0 * $gated / $flops}]
if {$gated_pct < $min_gated_pct} { set ok 0 }
set others [lmap {source count} $sources { if {$source eq "gate"} continue; string cat "$count from $source" }]
set notes [expr {[llength $others] ? [list [join $others ", "]] : {}}]
lappend notes "spares apart"
lappend figures [format "clock gating %.1f%% of %d flops (limit %.0f%%; %s)" $gated_pct $flops $min_gated_pct \
    [join $notes "; "]]

# THRESHOLD VOLTAGE
set cells 0
set slvt 0
set spares {}
set used_spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "BLOCK" || [physical_only $master]} continue
    if {[is_spare $inst]} {
        lappend spares $inst
        continue
    }
    if {[is_used_spare $inst]} { incr used_spares }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
}
if {$cells == 0} { cannot_run "no cells in $final_def" }
set slvt_pct [expr {100.0 * $slvt / $cells}]
if {$slvt_pct > $max_slvt_pct} { set ok 0 }
lappend figures [format "SLVT %.1f%% of %d cells (limit %.0f%%; %d spares apart, %d spares in use counted), %d SLVT cells" \
    $slvt_pct $cells $max_slvt_pct [llength $spares] $used_spares $slvt]

# SPARES
# A group stands at the centre of its cells (spare_GROUP_...). Every point of the core outside the
# macros, on a grid of one micron, is measured to the nearest group, as a wire would run.
set groups {}
set spare_area 0.0
foreach inst $spares {
    if {![regexp {^spare_([a-z0-9]+)_} [$inst getName] -> group]} { cannot_run "spare [$inst getName] names no group" }
    set box [$inst getBBox]
    dict lappend groups $group [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    set spare_area [expr {$spare_area + [master_area [$inst getMaster]]}]
}
if {![dict size $groups]} {
    set ok 0
    lappend figures "spares none, MISSED: no spare groups"
} else {
    set centres [lmap {group points} $groups {
        list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
             [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    }]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        lappend macros [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / double($dbu)} }]
    }
    set core [$block getCoreArea]
    lassign [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {$value / double($dbu)} }] x0 y0 x1 y1
    set farthest 0.0
    set far_point {}
    for {set x [expr {$x0 + 0.5}]} {$x < $x1} {set x [expr {$x + 1.0}]} {
        for {set y [expr {$y0 + 0.5}]} {$y < $y1} {set y [expr {$y + 1.0}]} {
            set inside 0
            foreach macro $macros {
                lassign $macro a0 b0 a1 b1
                if {$x > $a0 && $x < $a1 && $y > $b0 && $y < $b1} { set inside 1; break }
            }
            if {$inside} continue
            set nearest Inf
            foreach centre $centres {
                set nearest [expr {min($nearest, abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]))}]
            }
            if {$nearest > $farthest} {
                set farthest $nearest
                set far_point [list $x $y]
            }
        }
    }
    set missed [expr {$farthest > $spare_reach ? ", MISSED: reach" : ""}]
    if {$missed ne ""} { set ok 0 }
    lappend figures [format "spares %d cells left in %d groups, %.1f um2; farthest point of the core %.1f um from a group at (%.1f, %.1f) (at most %.0f)%s" \
        [llength $spares] [dict size $groups] $spare_area $farthest {*}$far_point $spare_reach $missed]
}

# CLOCK TREE
# A tree exists when the clock port drives buffers or inverters only.
set root [[$block findBTerm clk] getNet]
if {$root eq "NULL"} { cannot_run "no clock net at port clk" }
set tree 1
foreach term [$root getITerms] {
    if {![regexp {^(BUF|INV|CKINV|CKBUF|HB)} [[[$term getInst] getMaster] getName]]} { set tree 0 }
}

# Rising-edge clock arrival at a pin at one corner, in ps, midway between its early and its late
# value as the port budgets take it, so that the derates add no spread of their own.
proc clock_arrival {pin corner} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> scene] && $scene eq $corner} {
                lappend times [expr {[$path arrival] * 1e12}]
            }
        }
        $paths finish
    }
    if {[llength $times] < 2} { cannot_run "no clock arrival at [get_full_name $pin] at $corner" }
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}
}

if {!$tree} {
    lappend figures "no clock tree in [file tail $final_def], so no skew or insertion delay"
} else {
    set clock_tree_built 1
    source $platform/setRC.tcl
    if {[info exists clock_wire_layer]} { set_wire_rc -clock -layer $clock_wire_layer }
    read_sdc $sdc_file
    set period [get_property [get_clocks clk] period]

    # The tree targets follow the period of the grade that GRADE picks in the constraints, derived as
    # in the specification (Clock tree) and rounded down to whole ps. A port path loses a tenth of the
    # insertion delay and may lose 5% of the period. A register pair may lose a tenth of the period
    # to skew and to the derate below the end of the trunk (130 ps at SS, 80 ps at FF).
    set insertion [expr {floor($period / 2)}]
    set insertion_max [dict create ss $insertion ff $insertion]
    set skew_max [dict map {corner trunk} {ss 130 ff 80} { expr {floor($period / 10 - 0.1 * ($insertion - $trunk))} }]

    if {$spef ne ""} {
        read_spef -corner ss $spef
        read_spef -corner ff $spef
        set parasitics "[file tail $spef]"
    } else {
        estimate_parasitics -placement
        set parasitics "placement estimate"
    }
    set_propagated_clock [all_clocks]

    # Flops and SRAMs by their clock pins; port registers are those that an input reaches through
    # logic alone, or that drive an output so. scan_en is held low here, so scan paths do not count.
    set flop_pins {}
    set sram_pins {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(SDF|DFF)} $master] && ![is_spare $inst]} {
            lappend flop_pins [$inst getName]/CLK
        } elseif {[string match fakeram* $master]} {
            lappend sram_pins [$inst getName]/clk
        }
    }
    set port_flops {}
    foreach {side ports key} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
        set text [capture report_checks $side $ports -path_delay max -group_path_count 1000000 \
            -endpoint_path_count 1 -format json]
        foreach {match name} [regexp -all -inline "\"$key\": \"(\[^\"\]+)/\[A-Z\]+\"" $text] {
            set cell [get_cells -quiet $name]
            if {[llength $cell] == 1 && [regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
                dict set port_flops [string map {\\ {}} $name] 1
            }
        }
    }
    if {![dict size $port_flops]} { cannot_run "no port registers found" }

    foreach corner {ss ff} {
        set arrival {}
        foreach name $flop_pins {
            dict set arrival [string map {\\ {}} [file dirname $name]] [clock_arrival [get_pins $name] $corner]
        }
        set times [dict values $arrival]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set skew [expr {$latest - $earliest}]
        set band 0.0
        foreach name [dict keys $port_flops] {
            set offset [expr {[dict get $arrival $name] - $mean}]
            if {abs($offset) > abs($band)} { set band $offset }
        }
        set sram_offsets [lmap name $sram_pins { expr {[clock_arrival [get_pins $name] $corner] - $mean} }]
        set missed {}
        if {$latest > [dict get $insertion_max $corner]} { lappend missed insertion }
        if {$skew > [dict get $skew_max $corner]} { lappend missed skew }
        if {abs($band) > $port_band} { lappend missed "port band" }
        if {[llength $missed]} { set ok 0 }
        set srams [expr {[llength $sram_offsets] ? [format "SRAMs %+.1f to %+.1f ps from the mean" \
            [tcl::mathfunc::min {*}$sram_offsets] [tcl::mathfunc::max {*}$sram_offsets]] : "no SRAMs"}]
        lappend figures [format "%s insertion %.1f to %.1f ps, mean %.1f (at most %.0f), skew %.1f ps (at most %.0f),\
            %d port registers, worst %+.1f ps from the mean (at most %.0f), %s%s" $corner $earliest $latest $mean \
            [dict get $insertion_max $corner] $skew [dict get $skew_max $corner] [dict size $port_flops] $band \
            $port_band $srams [expr {[llength $missed] ? ", MISSED: [join $missed {, }]" : ""}]]
    }
    lappend figures [format "clock figures over %d flops with %s parasitics, targets for a %.1f ps clock" \
        [llength $flop_pins] $parasitics $period]
}

foreach figure $figures {
    puts "FIGURE $figure"
}
puts "CHECK $check [expr {$ok ? "PASS" : "FAIL"}] [join $figures {; }]"
exit [expr {$ok ? 0 : 1}]
