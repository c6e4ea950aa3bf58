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
# corner, or the constraints of one mode. The constraints are written at SS, so their reference
# pins are those of the slow corner.
set corner [expr {$view eq "model" ? $::env(HANDOFF_CORNER) : "ss"}]
set clock_tree_built 1
read_libraries $corner
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_spef $build_dir/$stage.spef

# CONSTRAINTS OF A MODE
if {$view ne "model"} {
    read_sdc constraints/$view.sdc
    write_sdc $handoff/natore_sic_$view.sdc
    exit
}

# TIMING MODEL
# Written from the functional constraints without their port drivers, which would otherwise enter
# every arc of the model.
set model_sdc $handoff/model_$corner.sdc
set source [open constraints/func.sdc]
set target [open $model_sdc w]
while {[gets $source line] >= 0} {
    if {![string match *set_driving_cell* $line]} { puts $target $line }
}
close $source
close $target
read_sdc $model_sdc
file delete $model_sdc
write_timing_model -library_name natore_sic_$corner -cell_name natore_sic $handoff/natore_sic_$corner.lib

# NETLIST
# Written once, from the slow corner's session.
if {$corner eq "ss"} {
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff/natore_sic.v
}
