# Covers M8 and M9 of an abstract over the whole block, as the writer's -bloat_occupied_layers does.
lassign $argv source target
set input [open $source]
set text [read $input]
close $input
if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $text -> width height]} { error "no SIZE in $source" }
set end [string first "\n  END\nEND natore_sic\n" $text]
if {$end < 0} { error "no obstructions in $source" }
set cover ""
foreach layer {M8 M9} {
    append cover "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
}
set output [open $target w]
puts -nonewline $output "[string range $text 0 $end]$cover[string range $text [expr {$end + 1}] end]"
close $output
