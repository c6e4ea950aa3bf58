source flow/stage.tcl
open_stage 03_pins

# TAPS
# Rows are cut around the macros with their halos, and every row piece gets taps at its ends and
# at the tap pitch.
tapcell -distance $tap_pitch -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# SHORT ROW PIECES
# A row piece shorter than the least that keeps a tap within reach is removed with its taps, so
# that no cell can be placed there.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set taps [find_instances $tap_cell]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box dx] < $min_row_piece * $dbu} {
        foreach inst $taps {
            if {[$box overlaps [[$inst getBBox] getBox]]} {
                odb::dbInst_destroy $inst
            }
        }
        odb::dbRow_destroy $row
        set taps [find_instances $tap_cell]
        incr removed
    }
}
puts "TAPS [llength [find_instances $tap_cell]] taps, $removed short row pieces removed"

save_stage 04_taps
