# Engine global placement

source flow/engine/load.tcl
read_stage scan

# Keep the router's estimates to the engine's own layers
set_routing_layers -signal met1-met4 -clock met3-met4

# Drop synthesis buffers and buffer the ports
# A strong buffer is named, because buffer_ports otherwise picks the smallest
# buffer of the kit, a delay cell.
remove_buffers
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Place for timing and routability
global_placement -timing_driven -routability_driven -density 0.65

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

report_stage_timing global_place
write_stage global_place
