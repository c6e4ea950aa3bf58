source flow/stage.tcl
open_stage 05_power

# SCAN FLOPS
# Each DFFHQN becomes the SDFH of the same size and threshold, under its own name, with D, CLK and
# QN on their nets. SI and SE stay open until the chains are stitched after placement. The
# database cannot swap masters whose pins differ, so the flop is made anew.
set db [ord::get_db]
set block [ord::get_db_block]
set kept [lmap inst [find_instances DFF*] { expr {[string match $scan_hold_flop [string map {\\ {}} [$inst getName]]] ? $inst : [continue]} }]
if {[llength $kept] != 1} {
    error "SCAN [llength $kept] flops match $scan_hold_flop, one SRAM hold flop expected"
}
set swapped 0
foreach inst [find_instances DFFHQNx*] {
    if {$inst eq $kept} continue
    set master [$inst getMaster]
    regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} [$master getName] -> flop suffix
    set twin [$db findMaster "[dict get $scan_flop_map $flop]$suffix"]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    incr swapped
}
set left [expr {[llength [find_instances DFF*]] - 1}]
if {$left} {
    error "SCAN $left flops have no scan twin"
}
puts "SCAN $swapped flops swapped, [$kept getName] kept off the chains"

save_stage 06_scan_swap
