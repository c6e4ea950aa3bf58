source flow/stage.tcl
set stage $::env(HANDOFF_STAGE)
set corner $::env(HANDOFF_CORNER)
set handoff $::env(HANDOFF_DIR)

# DESIGN
# One corner a session, on the extracted layout. The timing model is written from the functional
# constraints without their port drivers, which would otherwise enter every arc of the model.
set clock_tree_built 1
read_libraries $corner
read_db $build_dir/$stage.odb
source $platform/setRC.tcl
read_spef $build_dir/$stage.spef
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

# TIMING MODEL
write_timing_model -library_name natore_sic_$corner -cell_name natore_sic $handoff/natore_sic_$corner.lib

# PHYSICAL AND LOGICAL VIEWS
# Written once, from the slow corner's session.
if {$corner eq "ss"} {
    write_abstract_lef $handoff/natore_sic.lef
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $handoff/natore_sic.v
    write_sdc $handoff/natore_sic_func.sdc
    file copy -force $build_dir/$stage.spef $handoff/natore_sic.spef
}
