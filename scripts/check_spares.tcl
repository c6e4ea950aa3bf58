set check spare_cells
proc cannot_run {message} {
    puts "CHECK $::check FAIL cannot run: $message"
    exit 2
}
set settings [expr {[info exists ::env(SPARES_SETTINGS)] ? $::env(SPARES_SETTINGS) : "flow/settings.tcl"}]
if {![file isfile $settings]} { cannot_run "no settings $settings" }
source $settings
foreach name {SPARES_BEFORE SPARES_AFTER} {
    if {![info exists ::env($name)] || ![file isfile $::env($name)]} { cannot_run "$name names no DEF" }
}
set before_def $::env(SPARES_BEFORE)
set after_def $::env(SPARES_AFTER)

# SPARES IN USE
# An ECO names the spares that it wires, one a line; each must be in use in the last layout and no
# other spare may be.
set used {}
if {[info exists ::env(SPARES_USED)] && $::env(SPARES_USED) ne ""} {
    if {![file isfile $::env(SPARES_USED)]} { cannot_run "SPARES_USED names no file" }
    set file [open $::env(SPARES_USED)]
    set number 0
    foreach line [split [read $file] \n] {
        incr number
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {![regexp {^spare_[a-z0-9]+_[0-9]+$} $line]} { cannot_run "$::env(SPARES_USED) line $number cannot be read" }
        lappend used $line
    }
    close $file
}

# EXPECTED GROUPS
# Names and mix as the flow makes them: column groups lettered from the south, port groups after
# their interface, and in each the tie cells and the gates numbered in the order of the mix.
set expected {}
foreach column $spare_columns {
    for {set letter 0} {$letter < [llength $spare_heights]} {incr letter} {
        lappend expected $column[string index abcdefghij $letter]
    }
}
foreach pattern $spare_ports {
    lappend expected [string trimright $pattern _*]
}
set mix [dict create tiehi $spare_tie_high tielo $spare_tie_low]
set index 0
foreach {gate count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
        dict set mix $index ${gate}_ASAP7_75t_$spare_flavour
        incr index
    }
}
proc high_input {master} {
    foreach pattern $::spare_high_inputs {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

foreach file $lef_files {
    if {![file isfile $file]} { cannot_run "no LEF $file" }
    read_lef $file
}
set db [ord::get_db]
set dbu [[$db getTech] getDbUnitsPerMicron]

# SPARES OF A LAYOUT
# {cells nets}: for each spare its master, placement and pins with their nets, and for each net on
# a spare every pin that it joins.
proc read_spares {def} {
    if {[catch {read_def $def} message]} { cannot_run "cannot read $def: $message" }
    set block [[$::db getChip] getBlock]
    set cells {}
    set nets {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match spare_* $name]} continue
        set pins {}
        foreach pin [$inst getITerms] {
            if {[[$pin getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$pin getNet]
            set direction [expr {[$pin isOutputSignal] ? "out" : "in"}]
            dict set pins [[$pin getMTerm] getName] [list $direction [expr {$net eq "NULL" ? "" : [$net getName]}]]
            if {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
                set members [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
                lappend members {*}[lmap term [$net getBTerms] { string cat PIN / [$term getName] }]
                dict set nets [$net getName] [lsort $members]
            }
        }
        lassign [$inst getLocation] x y
        dict set cells $name [list [[$inst getMaster] getName] [$inst getPlacementStatus] $x $y $pins]
    }
    odb::dbChip_destroy [$::db getChip]
    list $cells $nets
}
lassign [read_spares $before_def] before_cells before_nets
lassign [read_spares $after_def] after_cells after_nets
set faults {}

# PLACED AND TIED
# In the first layout every expected group holds exactly its mix, every cell is placed, each gate
# input is on its group's tie net of the level that the settings give, and each gate output is open.
set groups {}
dict for {name cell} $before_cells {
    if {![regexp {^spare_([a-z0-9]+)_([a-z0-9]+)$} $name -> group member]} {
        lappend faults "$name is no spare name"
        continue
    }
    dict lappend groups $group $member
    lassign $cell master status x y pins
    if {$status ni {PLACED LOCKED FIXED FIRM}} { lappend faults "$name is $status" }
    if {![dict exists $mix $member]} {
        lappend faults "$name is not in the mix"
        continue
    }
    if {$master ne [dict get $mix $member]} { lappend faults "$name is $master, not [dict get $mix $member]" }
    dict for {pin item} $pins {
        lassign $item direction net
        if {$member in {tiehi tielo}} {
            set want spare_${group}_[expr {$member eq "tiehi" ? "high" : "low"}]
            if {$direction eq "out" && $net ne $want} { lappend faults "$name/$pin drives [expr {$net eq {} ? {nothing} : $net}], not $want" }
        } elseif {$direction eq "in"} {
            set want spare_${group}_[expr {[high_input $master] ? "high" : "low"}]
            if {$net ne $want} { lappend faults "$name/$pin is on [expr {$net eq {} ? {no net} : $net}], not $want" }
        } elseif {$net ne ""} {
            lappend faults "$name/$pin drives $net"
        }
    }
}
foreach group $expected {
    if {![dict exists $groups $group]} {
        lappend faults "group $group missing"
        continue
    }
    set missing [lmap member [dict keys $mix] { expr {$member in [dict get $groups $group] ? [continue] : $member} }]
    if {[llength $missing]} { lappend faults "group $group lacks [join $missing {, }]" }
}
foreach group [dict keys $groups] {
    if {$group ni $expected} { lappend faults "group $group is not in the settings" }
}
dict for {net members} $before_nets {
    foreach member $members {
        if {![string match spare_* $member]} { lappend faults "$net reaches $member" }
    }
}

# UNCHANGED
# The last layout has the same spares, masters and nets as the first; only their places may move.
# A spare in use keeps its master, drives a net of the logic and has every input on a net; its
# pins may leave their tie nets, and nothing else may.
set moved 0.0
foreach name $used {
    if {![dict exists $before_cells $name]} { lappend faults "$name is named in use but is no spare" }
}
dict for {name cell} $before_cells {
    if {![dict exists $after_cells $name]} {
        lappend faults "$name is gone from [file tail $after_def]"
        continue
    }
    lassign $cell master - x y pins
    lassign [dict get $after_cells $name] after_master status after_x after_y after_pins
    if {$after_master ne $master} { lappend faults "$name is $after_master, was $master" }
    if {$status ni {PLACED LOCKED FIXED FIRM}} { lappend faults "$name is $status in [file tail $after_def]" }
    if {$name in $used} {
        dict for {pin item} $after_pins {
            lassign $item direction net
            if {$net eq ""} { lappend faults "$name/$pin is on no net in [file tail $after_def]" }
            if {$direction eq "out" && [string match spare_* $net]} { lappend faults "$name/$pin drives $net" }
        }
    } elseif {$after_pins ne $pins} {
        lappend faults "$name pins $after_pins, were $pins"
    }
    set moved [expr {max($moved, (abs($after_x - $x) + abs($after_y - $y)) / double($dbu))}]
}
dict for {name cell} $after_cells {
    if {![dict exists $before_cells $name]} { lappend faults "$name is new in [file tail $after_def]" }
}
dict for {net members} $before_nets {
    if {![dict exists $after_nets $net]} {
        lappend faults "$net is gone from [file tail $after_def]"
        continue
    }
    set after_members [dict get $after_nets $net]
    set left [lmap member $members { expr {$member in $after_members ? [continue] : $member} }]
    set left [lmap member $left { expr {[lindex [split $member /] 0] in $used ? [continue] : $member} }]
    set joined [lmap member $after_members { expr {$member in $members ? [continue] : $member} }]
    if {[llength $left] || [llength $joined]} {
        lappend faults "$net joins $after_members, joined $members"
    }
}

set gates [llength [lmap name [dict keys $before_cells] { expr {[string match *_tie* $name] ? [continue] : $name} }]]
set summary [format "%d groups, %d cells (%d gates, %d tie cells) in %s, moved at most %.1f um in %s, %d in use as named" \
    [dict size $groups] [dict size $before_cells] $gates [expr {[dict size $before_cells] - $gates}] \
    [file tail $before_def] $moved [file tail $after_def] [llength $used]]
if {[llength $faults]} {
    puts "CHECK $check FAIL [llength $faults] faults ([join [lrange $faults 0 5] {; }]); $summary"
    exit 1
}
puts "CHECK $check PASS $summary; every other one placed and tied, with the same master and nets in both"
