source flow/stage.tcl
set stage $::env(HANDOFF_STAGE)
set handoff $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

# ABSTRACT
# From the layout alone. The writer covers every layer that the block uses, pins included, and
# flow/abstract_lef.tcl opens the pins' access on M1 to M7 and puts back the drawn M8 and M9.
if {$view eq "abstract"} {
    read_db $build_dir/$stage.odb
    set abstract $handoff/natore_sic.lef
    set drawn $handoff/drawn.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    write_abstract_lef $drawn
    source flow/abstract_lef.tcl
    file delete $drawn
    exit
}

# DESIGN
# One session for each view that timing shapes, on the extracted layout: the timing model of one
# mode at one corner, or the constraints of one mode. The constraints are written at SS, so their
# reference pins are those of the slow corner.
set models {model func shift_model shift}
set modelled [dict exists $models $view]
set corner [expr {$modelled ? $::env(HANDOFF_CORNER) : "ss"}]
set clock_tree_built 1
read_libraries $corner
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_spef $build_dir/$stage.spef

# CONSTRAINTS OF A MODE
if {!$modelled} {
    read_sdc constraints/$view.sdc
    write_sdc $handoff/natore_sic_$view.sdc
    exit
}

# TIMING MODEL
# Written from the constraints of its mode without their port drivers, which would otherwise enter
# every arc of the model. The functional model holds scan_en low and has no arc from it; the shift
# model carries scan_en's setup and hold to clk.
set mode [dict get $models $view]
set model_sdc $handoff/model_${mode}_$corner.sdc
set source [open constraints/$mode.sdc]
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
    if {![string match *set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $model_sdc
file delete $model_sdc
set library [expr {$mode eq "func" ? "natore_sic_$corner" : "natore_sic_${mode}_$corner"}]
write_timing_model -library_name $library -cell_name natore_sic $handoff/$library.lib

# NETLIST
# Written once, from the functional slow corner's session.
if {$mode eq "func" && $corner eq "ss"} {
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff/natore_sic.v
}
