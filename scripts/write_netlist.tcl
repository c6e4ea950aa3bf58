source flow/settings.tcl
foreach name {NETLIST_DEF NETLIST_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
foreach file $lef_files {
    read_lef $file
}
read_def $::env(NETLIST_DEF)

# Taps, fill and decap cells have no function, so the simulations go without them.
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST_OUT)
