# INPUTS
# The session that sources this has the layout loaded, the abstract $abstract written with
# -bloat_occupied_layers, and $drawn written from the drawn shapes.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set wide [expr {max([$die dx], [$die dy])}]
set top_signal_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]

# OBSTRUCTIONS AS WRITTEN
# {text before OBS, text after its END, {layer {rectangle ...}}}, in database units.
proc read_obstructions {path top dbu} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\nEND $top\n" $text]
    if {$start < 0 || $end < $start} { error "ABSTRACT no obstructions in $path" }
    set layers {}
    foreach line [split [string range $text [expr {$start + 7}] $end] \n] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;\s*$} $line -> layer]} {
            dict set layers $layer {}
        } elseif {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x1 y1 x2 y2]} {
            dict lappend layers $layer [lmap value [list $x1 $y1 $x2 $y2] { expr {round($value * $dbu)} }]
        } elseif {[string trim $line] ne ""} {
            error "ABSTRACT cannot read '[string trim $line]' in $path"
        }
    }
    return [list [string range $text 0 $start] [string range $text $end end] $layers]
}

lassign [read_obstructions $abstract $top $dbu] head tail covered
lassign [read_obstructions $drawn $top $dbu] - - drawn_layers

# PIN SHAPES BY LAYER
set pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend pins [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# NEW OBSTRUCTIONS
# M1 to M7 are closed over the whole die but for an opening at each pin: the pin grown by the
# layer's spacing to a wide shape (0.072 um on M4 and M5) and one track (0.048 um), so that the
# router can reach the pin on its track from outside the block. M8 and M9 keep their drawn shapes
# and clear each supply pin by that spacing (1.0 um on M9), so that the SoC's straps can land on
# the pins. The implant layers stay covered whole.
proc rectangle_set {rectangles} {
    if {![llength $rectangles]} { return [odb::newSetFromRect 0 0 0 0] }
    odb::orSets [lmap rectangle $rectangles { odb::newSetFromRect {*}$rectangle }]
}

proc micron {value dbu} {
    set text [format %.[expr {round(log10($dbu))}]f [expr {double($value) / $dbu}]]
    if {[string first . $text] >= 0} { set text [string trimright [string trimright $text 0] .] }
    return $text
}

foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_signal_level && \
        ![dict exists $covered [$layer getName]]} {
        dict set covered [$layer getName] {}
    }
}

set lines {}
dict for {name rectangles} $covered {
    set layer [$tech findLayer $name]
    set level [expr {[$layer getType] eq "ROUTING" ? [$layer getRoutingLevel] : 0}]
    if {$level == 0} {
        lappend lines "    LAYER $name ;"
        foreach rectangle $rectangles { lappend lines "     RECT  [lmap value $rectangle { micron $value $dbu }] ;" }
        continue
    }
    if {$level <= $top_signal_level} {
        set kept [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
        set track [$layer getPitch]
    } else {
        set kept [rectangle_set [expr {[dict exists $drawn_layers $name] ? [dict get $drawn_layers $name] : {}}]]
        set track 0
    }
    set openings {}
    foreach pin [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}] {
        lassign $pin x1 y1 x2 y2
        set clearance [expr {[$layer getSpacing $wide [expr {max($x2 - $x1, $y2 - $y1)}]] + $track}]
        lappend openings [list [expr {$x1 - $clearance}] [expr {$y1 - $clearance}] \
            [expr {$x2 + $clearance}] [expr {$y2 + $clearance}]]
    }
    if {[llength $openings]} { set kept [odb::subtractSet $kept [rectangle_set $openings]] }
    set rectangles [odb::getRectangles $kept]
    puts [format "ABSTRACT %-5s %5d rectangles, %3d pin openings" $name [llength $rectangles] [llength $openings]]
    if {![llength $rectangles]} continue
    lappend lines "    LAYER $name ;"
    foreach rectangle $rectangles {
        set corners [list [$rectangle xMin] [$rectangle yMin] [$rectangle xMax] [$rectangle yMax]]
        lappend lines "     RECT  [lmap value $corners { micron $value $dbu }] ;"
    }
}

set channel [open $abstract w]
puts -nonewline $channel "$head  OBS\n[join $lines \n]$tail"
close $channel
