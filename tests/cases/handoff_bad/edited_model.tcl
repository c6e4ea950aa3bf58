# Raises every setup constraint of the transmit data inputs in a timing model by 30 ps, as a model
# of a layout with slower transmit paths would show.
lassign $argv source target
set shift 30.0
set input [open $source]
set output [open $target w]
set pin ""
set setup 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} { set setup 0 }
    if {[regexp {timing_type : (\S+);} $line -> type]} {
        set setup [expr {$type eq "setup_rising" && [string match {tx_tdata\[*} $pin]}]
    }
    if {$setup && [regexp {^(\s*(?:values\()?")([-0-9.,]+)(".*)$} $line -> head numbers tail]} {
        set numbers [join [lmap value [split $numbers ,] { format %.2f [expr {$value + $shift}] }] ,]
        set line $head$numbers$tail
    }
    puts $output $line
}
close $input
close $output
