source flow/settings.tcl
set spare_columns {lane0}
set spare_heights {0.5}
set spare_ports {}
set spare_mix {INVx2 1 NAND2x1 1 NOR2x1 1}
