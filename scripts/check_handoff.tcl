source [file join [file dirname [info script]] checks_common.tcl]
source flow/settings.tcl
set check handoff

# Run by tclsh, the script compares what the sessions below write. Run by the timer with
# HANDOFF_SESSION set, it is one of those sessions: pins (the abstract, both functional models and
# the wrapper top), flat (the block's netlist with its parasitics) or model (the wrapper top on one
# model), the last two in the mode that HANDOFF_MODE names.
set session [expr {[info exists ::env(HANDOFF_SESSION)] ? $::env(HANDOFF_SESSION) : ""}]
set mode [expr {[info exists ::env(HANDOFF_MODE)] ? $::env(HANDOFF_MODE) : "func"}]
set handoff [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set views {lef natore_sic.lef ss natore_sic_ss.lib ff natore_sic_ff.lib shift_ss natore_sic_shift_ss.lib
           shift_ff natore_sic_shift_ff.lib netlist natore_sic.v spef natore_sic.spef}
foreach {key name} $views {
    set path($key) [expr {[info exists ::env(HANDOFF_[string toupper $key])] ? $::env(HANDOFF_[string toupper $key]) : "$handoff/$name"}]
}
set corners {ss ff}

# LIMITS
# A model is a table of the block's timing at its ports, looked up at the slew and load that the top
# gives. The wrapper's BUFx4 drivers see the model's pin capacitance instead of the block's own nets,
# and the lookups fall between index points: on R5 that moved port slacks by up to 2.1 ps at SS and
# 1.5 ps at FF. 5 ps leaves room for that and stays below the 8 ps hold uncertainty, so a model that
# passes cannot hide a hold miss at the top.
set tolerance 5.0                ;# ps, port slack and clock arrival, model against flat
set open_limit 0.0001            ;# um2 a layer, left open on M1 to M7 outside the pins' access
set groups {rx rx_* cx cx_* tx tx_* cfg/sts {cfg_* sts_*}}
# scan_en has arcs only in the shift models, since mode func holds it low.
set shift_groups {scan_en scan_en}

# SIDES AND LAYERS
# From the floorplan's pin settings and the integration notes' pin placement.
proc wanted_side {name} {
    switch -glob $name {
        tx_* { return west }
        rx_* - cx_* { return east }
        cfg_* - sts_* - clk - rst_n { return north }
        scan_* { return south }
    }
    return none
}

proc session_file {name} { return $::check_dir/handoff_$name.txt }

proc records {file} {
    set found {}
    foreach line [split [read_text $file] \n] {
        if {[string trim $line] ne ""} { lappend found $line }
    }
    return $found
}

# PORTS OF THE NETLIST
# {name direction} of every port bit, from the module header of natore_sic.
proc netlist_ports {netlist} {
    set channel [open $netlist]
    set ports {}
    set inside 0
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+natore_sic\M} $line]} { set inside 1 }
        if {!$inside} continue
        if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([A-Za-z_][A-Za-z0-9_]*)\s*;} $line -> direction high low name]} {
            if {$high eq ""} {
                lappend ports [list $name $direction]
            } else {
                for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
                    lappend ports [list "$name\[$bit\]" $direction]
                }
            }
        } elseif {[regexp {^\s*(wire|[A-Za-z_]\S*\s+\S+\s*\()} $line] && [llength $ports]} {
            break
        }
    }
    close $channel
    return $ports
}

# WRAPPER TOP
# One instance of natore_sic, every port bus joined to the top port of the same name.
proc write_wrapper {ports file} {
    set directions {}
    set bits {}
    foreach port $ports {
        lassign $port name direction
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name bit]} { dict lappend bits $name $bit }
        dict set directions $name $direction
    }
    set declarations {}
    set connections {}
    dict for {name direction} $directions {
        set range ""
        if {[dict exists $bits $name]} {
            set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
        }
        lappend declarations "  $direction $range$name;"
        lappend connections "    .$name\($name\)"
    }
    write_text $file "module handoff_top ([join [dict keys $directions] {, }]);\n[join $declarations \n]\n  natore_sic u_block (\n[join $connections ,\n]\n  );\nendmodule\n"
}

# CONSTRAINTS
# The constraints of the mode with the port budgets counted from the clock at the clk port, which is
# where a model's arcs start, and the clock propagated, which the budgets at the mean arrival would
# have set. The model's delays are nominal, and its constraints carry the derates of the block, so a
# top derates the model's delays as it does its own cells. The SRAMs' derates name cells that the
# model hides, so the model's session leaves them out.
proc port_constraints {file srams} {
    set text [read_text constraints/$::mode.sdc]
    set mean {[at_mean_arrival clk]}
    if {[string first $mean $text] < 0} { cannot_run "constraints/$::mode.sdc has no budgets at $mean" }
    set text [string map [list $mean {[list -clock clk]}] $text]
    if {!$srams} {
        set text [join [lsearch -all -inline -not [split $text \n] {set_timing_derate *get_lib_cells*}] \n]
    }
    write_text $file "$text\nset_propagated_clock \[all_clocks\]\n"
}

# SESSIONS
proc port_slacks {channel} {
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set slacks {}
        foreach side {max min} {
            set slack [get_property $port slack_$side]
            lappend slacks [expr {![string is double -strict $slack] || abs($slack) > 1e20 ? "-" : $slack}]
        }
        puts $channel [list port $name [get_property $port direction] {*}$slacks]
    }
}

if {$session eq "flat"} {
    set corner $::env(HANDOFF_CORNER)
    foreach file $lef_files { read_lef $file }
    foreach file [expr {$corner eq "ss" ? $lib_files : $fast_lib_files}] { read_liberty $file }
    read_verilog $path(netlist)
    link_design natore_sic
    read_spef $path(spef)
    set clock_tree_built 1
    set name [expr {$mode eq "func" ? "flat_$corner" : "flat_${mode}_$corner"}]
    port_constraints $check_dir/handoff_$name.sdc 1
    read_sdc $check_dir/handoff_$name.sdc
    set channel [open [session_file $name] w]
    port_slacks $channel

    # Earliest and latest clock arrival at the flops and at the SRAMs. The model's latency is nominal,
    # so the arrivals are taken without the constraints' derates; with them the flops' range read 5%
    # wider on each side than the model's.
    unset_timing_derate
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set kind [expr {[string match fakeram* [get_property [$pin instance] ref_name]] ? "srams" : "flops"}]
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[dict exists $arrivals $kind]} {
            lassign [dict get $arrivals $kind] count least most
            dict set arrivals $kind [list [incr count] [expr {min($least, $early)}] [expr {max($most, $late)}]]
        } else {
            dict set arrivals $kind [list 1 $early $late]
        }
    }
    dict for {kind figures} $arrivals { puts $channel [list clock $kind {*}$figures] }
    close $channel
    exit 0
}

if {$session eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    read_lef [lindex $lef_files 0]
    read_lef $path(lef)
    read_liberty $path([expr {$mode eq "func" ? $corner : "${mode}_$corner"}])
    set driver [lindex [lsearch -all -inline [expr {$corner eq "ss" ? $lib_files : $fast_lib_files}] *INVBUF_RVT*] 0]
    read_liberty $driver
    read_verilog $check_dir/handoff_top.v
    link_design handoff_top
    set clock_tree_built 1
    set name [expr {$mode eq "func" ? "model_$corner" : "model_${mode}_$corner"}]
    port_constraints $check_dir/handoff_$name.sdc 0
    read_sdc $check_dir/handoff_$name.sdc
    set channel [open [session_file $name] w]
    port_slacks $channel
    with_output_to_variable text { report_clock_latency -include_internal_latency -digits 3 }
    set rise [string first "rise -> rise" $text]
    if {$rise < 0 || ![regexp -line {^\s*([-0-9.]+)\s+([-0-9.]+)\s+latency$} [string range $text $rise end] -> early late]} {
        puts $channel [list error "no clock latency at $corner in the model's report"]
    } else {
        puts $channel [list clock model 1 $early $late]
    }
    close $channel
    exit 0
}

if {$session eq "pins"} {
    set channel [open [session_file pins] w]
    read_lef [lindex $lef_files 0]
    read_lef $path(lef)
    define_corners {*}$corners
    foreach corner $corners { read_liberty -corner $corner $path($corner) }
    set master [[ord::get_db] findMaster natore_sic]
    if {$master eq "NULL"} {
        puts $channel [list error "the abstract has no natore_sic"]
    } else {
        set width [$master getWidth]
        set height [$master getHeight]
        set pin_shapes {}
        foreach term [$master getMTerms] {
            set layers {}
            set sides {}
            foreach pin [$term getMPins] {
                foreach shape [$pin getGeometry] {
                    lappend layers [[$shape getTechLayer] getName]
                    dict lappend pin_shapes [[$shape getTechLayer] getName] \
                        [list [$term getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    if {[$shape xMin] <= 0} { lappend sides west }
                    if {[$shape xMax] >= $width} { lappend sides east }
                    if {[$shape yMin] <= 0} { lappend sides south }
                    if {[$shape yMax] >= $height} { lappend sides north }
                }
            }
            puts $channel [list lef [$term getName] [string tolower [$term getIoType]] [$term getSigType] \
                [lsort -unique $sides] [lsort -unique $layers]]
        }

        # Obstructions of each routing layer. A pin's clearance is its shape grown by the layer's
        # spacing to a wide shape, since the obstruction is one; its access on M1 to M7 is one track
        # more, so that a wire can reach it on its track from outside the block.
        set tech [[ord::get_db] getTech]
        set area_unit [expr {double([$tech getDbUnitsPerMicron]) ** 2}]
        set micron [expr {1.0 / [$tech getDbUnitsPerMicron]}]
        set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
        set top_level [[$tech findLayer $grid_top_pins] getRoutingLevel]
        set wide [expr {max($width, $height)}]
        set outline [odb::newSetFromRect 0 0 $width $height]
        puts $channel [list outline [expr {double($width) * $height / $area_unit}]]
        set obstructions {}
        foreach box [$master getObstructions] {
            if {[$box isVia]} {
                puts $channel [list error "a via among the obstructions, which the check does not read"]
                continue
            }
            dict lappend obstructions [[$box getTechLayer] getName] \
                [odb::newSetFromRect [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach layer [$tech getLayers] {
            if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} continue
            set name [$layer getName]
            set signal [expr {[$layer getRoutingLevel] <= $top_signal_level}]
            set covered [odb::newSetFromRect 0 0 0 0]
            if {[dict exists $obstructions $name]} { set covered [odb::orSets [dict get $obstructions $name]] }
            set access {}
            foreach shape [expr {[dict exists $pin_shapes $name] ? [dict get $pin_shapes $name] : {}}] {
                lassign $shape term x1 y1 x2 y2
                set clearance [$layer getSpacing $wide [expr {max($x2 - $x1, $y2 - $y1)}]]
                set zone [odb::andSet $outline [odb::bloatSet [odb::newSetFromRect $x1 $y1 $x2 $y2] $clearance]]
                set blocked 0.0
                foreach box [odb::getRectangles [odb::andSet $covered $zone]] {
                    set blocked [expr {$blocked + double([$box dx]) * [$box dy] / $area_unit}]
                }
                if {$blocked > 0} { puts $channel [list blocked $name $term $blocked] }
                set reach [expr {$clearance + ($signal ? [$layer getPitch] : 0)}]
                lappend access [odb::bloatSet [odb::newSetFromRect $x1 $y1 $x2 $y2] $reach]
            }
            set open [odb::subtractSet $outline $covered]
            set outside $open
            if {[llength $access]} { set outside [odb::subtractSet $open [odb::orSets $access]] }
            set figures {}
            foreach part [list $open $outside] {
                set area 0.0
                set largest {0 {}}
                foreach box [odb::getRectangles $part] {
                    set piece [expr {double([$box dx]) * [$box dy] / $area_unit}]
                    set area [expr {$area + $piece}]
                    if {$piece > [lindex $largest 0]} {
                        set largest [list $piece [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
                            format %.3f [expr {$value * $micron}]
                        }]]
                    }
                }
                lappend figures $area [lindex $largest 1]
            }
            puts $channel [list layer $name [expr {$signal ? "signal" : "supply"}] [llength $access] {*}$figures]
        }
    }
    foreach corner $corners {
        set names [lmap pin [get_lib_pins natore_sic_$corner/natore_sic/*] { get_full_name $pin }]
        foreach pin [get_lib_pins natore_sic_$corner/natore_sic/*] {
            set name [get_full_name $pin]
            if {[lsearch -glob $names "$name\\\[*"] >= 0} continue
            puts $channel [list liberty $corner $name [get_property $pin direction]]
        }
    }
    if {[catch {read_verilog $check_dir/handoff_top.v; link_design handoff_top} message]} {
        puts $channel [list error "the wrapper top does not link: [string map {\n { }} $message]"]
    } else {
        puts $channel [list linked [llength [get_nets -of_objects [get_pins u_block/*]]]]
    }
    close $channel
    exit 0
}

# INPUTS
foreach {key name} $views { need_file $path($key) }
need_file constraints/func.sdc
need_file constraints/shift.sdc
set command [need_command CHECK_STA_RUN]
set netlist_ports [netlist_ports $path(netlist)]
if {![llength $netlist_ports]} { cannot_run "no port of natore_sic in $path(netlist)" }
write_wrapper $netlist_ports $check_dir/handoff_top.v

proc run_session {name corner {mode func}} {
    set file [session_file [expr {$corner eq "" ? $name : $mode eq "func" ? "${name}_$corner" : "${name}_${mode}_$corner"}]]
    file delete $file
    set log [file rootname $file].log
    set environment [list HANDOFF_SESSION=$name HANDOFF_CORNER=$corner HANDOFF_MODE=$mode CHECKS_DIR=$::check_dir]
    set label [string trim "[expr {$mode eq "func" ? "" : $mode}] $corner"]
    foreach {key view} $::views { lappend environment HANDOFF_[string toupper $key]=$::path($key) }
    if {[catch {exec env {*}$environment {*}$::command [info script] >& $log} message]} {
        cannot_run "the $name session $label failed, see $log"
    }
    if {![file isfile $file]} { cannot_run "the $name session $label wrote no results, see $log" }
    return [records $file]
}

# PINS
# Every port bit of the netlist, in the abstract and in both models with the same direction; in the
# abstract on its side and layer, and the supplies on the top grid layer.
set faults {}
set lef_pins {}
set supplies {}
set liberty_pins {ss {} ff {}}
set linked 0
set obstruction_layers {}
set blocked_pins {}
set outline_area 0.0
foreach record [run_session pins ""] {
    switch [lindex $record 0] {
        lef {
            lassign $record - name direction type sides layers
            if {$type in {POWER GROUND}} {
                dict set supplies $name $layers
            } else {
                dict set lef_pins $name [list $direction $sides $layers]
            }
        }
        liberty { dict set liberty_pins [lindex $record 1] [lindex $record 2] [lindex $record 3] }
        linked { set linked [lindex $record 1] }
        outline { set outline_area [lindex $record 1] }
        layer { dict set obstruction_layers [lindex $record 1] [lrange $record 2 end] }
        blocked { dict lappend blocked_pins [lindex $record 1] [lindex $record 2] }
        error { lappend faults [lindex $record 1] }
    }
}
set netlist_directions [dict create {*}[concat {*}$netlist_ports]]
set views_pins [list LEF $lef_pins SS-Liberty [dict get $liberty_pins ss] FF-Liberty [dict get $liberty_pins ff]]
foreach {view pins} $views_pins {
    dict for {name direction} $netlist_directions {
        if {![dict exists $pins $name]} {
            lappend faults "$name missing from the $view"
        } elseif {[lindex [dict get $pins $name] 0] ne $direction} {
            lappend faults "$name is [lindex [dict get $pins $name] 0] in the $view, $direction in the netlist"
        }
    }
    foreach name [dict keys $pins] {
        if {![dict exists $netlist_directions $name]} { lappend faults "$name of the $view is no netlist port" }
    }
}
dict for {name pin} $lef_pins {
    lassign $pin direction sides layers
    set side [wanted_side $name]
    set layer [expr {$side in {west east} ? $pin_layer_x : $pin_layer_y}]
    if {$sides ne $side} { lappend faults "$name on [expr {$sides eq "" ? "no edge" : $sides}], not $side" }
    if {$layers ne $layer} { lappend faults "$name on $layers, not $layer" }
}
foreach name {VDD VSS} {
    if {![dict exists $supplies $name]} {
        lappend faults "no supply pin $name in the LEF"
    } elseif {[dict get $supplies $name] ne $grid_top_pins} {
        lappend faults "$name on [dict get $supplies $name], not $grid_top_pins"
    }
}
if {$linked != [llength $netlist_ports]} { lappend faults "the wrapper top joins $linked nets to [llength $netlist_ports] pins" }
set pin_figure "[llength $netlist_ports] pins"

# OBSTRUCTIONS
# M1 to M7 closed over the block but for the pins' access, no pin obstructed within its clearance,
# and M8 and M9 open beside the supply straps. Faults of the abstract leave the timing comparison
# to run.
set abstract_faults {}
set signal_figures {}
set access_figures {}
set supply_figures {}
if {![dict size $obstruction_layers] || $outline_area <= 0} {
    cannot_run "the pins session reported no outline or layer of the abstract"
}
dict for {name figures} $obstruction_layers {
    lassign $figures kind pins open open_box outside outside_box
    if {$kind eq "signal"} {
        if {$outside > $open_limit} {
            lappend abstract_faults [format "%s open %.3f um2 outside pin access, largest (%s)" $name $outside $outside_box]
        }
        lappend signal_figures [format "%s %.3f" $name $outside]
        if {$pins} { lappend access_figures [format "%s %.3f um2 (%d pins)" $name $open $pins] }
    } else {
        if {$outside <= $open_limit} { lappend abstract_faults "$name obstructed over the whole block" }
        lappend supply_figures [format "%s %.0f%%" $name [expr {100.0 * $open / $outline_area}]]
    }
}
dict for {name terms} $blocked_pins {
    set terms [lsort -unique $terms]
    lappend abstract_faults "[llength $terms] pins obstructed on $name within their clearance ([lindex $terms 0] first)"
}
set obstruction_figure "open outside pin access [join $signal_figures {, }] um2;\
    open at the pins [join $access_figures {, }]; open [join $supply_figures {, }]"

# KLAYOUT
set python [need_command KLAYOUT_PYTHON]
set reader {
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
for cell in layout.each_cell():
    print("cell", cell.name, sum(cell.shapes(index).size() for index in layout.layer_indexes()))
}
if {[catch {exec {*}$python -c $reader $path(lef) 2>@1} text]} {
    regsub {\s*child process exited abnormally$} $text {} text
    lappend abstract_faults "KLayout cannot read the abstract ([lindex [split [string trim $text] \n] end])"
} elseif {![regexp -line {^cell natore_sic (\d+)$} $text -> shapes] || $shapes == 0} {
    lappend abstract_faults "KLayout reads no natore_sic from the abstract"
}

# Timing is compared only where the views name the same pins, because a model session on pins that
# disagree does not link.
proc report_faults {figure} {
    set shown [lrange $::faults 0 4]
    if {[llength $::faults] > 5} { lappend shown "[expr {[llength $::faults] - 5}] more" }
    result 0 "[llength $::faults] faults ([join $shown {; }]); $figure"
}
if {[llength $faults]} {
    set faults [concat $faults $abstract_faults]
    report_faults "$pin_figure; timing not compared"
}
set faults $abstract_faults

# TIMING
# Each corner alone, as sign-off times it: with both models in one session the timer gives the fast
# corner the slow model's internal clock latency.
proc session_values {records} {
    set ports {}
    set clocks {}
    foreach record $records {
        switch [lindex $record 0] {
            port { dict set ports [lindex $record 1] [lrange $record 2 end] }
            clock { dict set clocks [lindex $record 1] [lrange $record 2 end] }
            error { lappend ::faults [lindex $record 1] }
        }
    }
    list $ports $clocks
}

# Port slacks of a model against the flat block, worst a group; each beyond the tolerance is a fault.
proc compare_ports {label groups flat_ports model_ports} {
    set parts {}
    foreach {group pattern} $groups {
        set worst {max 0.0 min 0.0}
        set where {max "" min ""}
        set timed 0
        dict for {name flat} $flat_ports {
            if {![string match [lindex $pattern 0] $name] && ![string match [lindex $pattern end] $name]} continue
            if {![dict exists $model_ports $name]} {
                lappend ::faults "$label $name untimed by the model"
                continue
            }
            set model [dict get $model_ports $name]
            foreach side {max min} index {1 2} {
                set a [lindex $flat $index]
                set b [lindex $model $index]
                if {$a eq "-" && $b eq "-"} continue
                incr timed
                if {$a eq "-" || $b eq "-"} {
                    lappend ::faults "$label $name [expr {$side eq "max" ? "setup" : "hold"}] checked in one view only"
                    continue
                }
                set difference [expr {$b - $a}]
                if {abs($difference) > abs([dict get $worst $side])} {
                    dict set worst $side $difference
                    dict set where $side $name
                }
                if {abs($difference) > $::tolerance} {
                    lappend ::faults [format "%s %s %s %.1f ps in the model, %.1f flat" $label $name \
                        [expr {$side eq "max" ? "setup" : "hold"}] $b $a]
                }
            }
        }
        if {!$timed} { lappend ::faults "$label $group timed in neither view" }
        lappend parts [format "%s setup %+.1f hold %+.1f" $group [dict get $worst max] [dict get $worst min]]
    }
    return $parts
}

set figures {}
foreach corner $corners {
    lassign [session_values [run_session flat $corner]] flat_ports flat_clocks
    lassign [session_values [run_session model $corner]] model_ports model_clocks
    set parts [compare_ports $corner $groups $flat_ports $model_ports]

    # scan_en in mode shift, from the shift model against the flat block in the same mode.
    lassign [session_values [run_session flat $corner shift]] flat_ports -
    lassign [session_values [run_session model $corner shift]] model_ports -
    lappend parts {*}[lmap part [compare_ports "$corner shift" $shift_groups $flat_ports $model_ports] { string cat "shift $part" }]
    # The model's internal clock latency against the earliest and latest arrival at the registers.
    if {![dict size $flat_clocks] || ![dict exists $model_clocks model]} { cannot_run "no clock arrival at $corner" }
    set flat_early [tcl::mathfunc::min {*}[lmap {kind arrivals} $flat_clocks { lindex $arrivals 1 }]]
    set flat_late [tcl::mathfunc::max {*}[lmap {kind arrivals} $flat_clocks { lindex $arrivals 2 }]]
    lassign [dict get $model_clocks model] - model_early model_late
    foreach label {early late} a [list $flat_early $flat_late] b [list $model_early $model_late] {
        if {abs($b - $a) > $tolerance} {
            lappend faults [format "%s clock %s %.1f ps in the model, %.1f at the registers" $corner $label $b $a]
        }
    }
    set srams [expr {[dict exists $flat_clocks srams] ? [format " (SRAMs %.1f/%.1f)" {*}[lrange [dict get $flat_clocks srams] 1 2]] : ""}]
    lappend parts [format "clock %.1f/%.1f ps against %.1f/%.1f%s" $model_early $model_late $flat_early $flat_late $srams]
    lappend figures "$corner: [join $parts {, }]"
}

# RESULT
set figure "$pin_figure; $obstruction_figure; model minus flat slack, worst a group, within $tolerance ps; [join $figures {; }]"
if {[llength $faults]} { report_faults $figure }
result 1 $figure
