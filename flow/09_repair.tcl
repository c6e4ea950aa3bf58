source flow/stage.tcl
open_stage 08_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# PORT BUFFERS AND ELECTRICAL REPAIR
# Every port gets its own buffer; repair then mends slew, capacitance and fan-out, which builds the
# scan_en tree.
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design

# SETUP REPAIR
# Against ideal clocks, before the tree. Hold waits for the tree.
estimate_parasitics -placement
repair_timing -setup

save_stage 09_repair
