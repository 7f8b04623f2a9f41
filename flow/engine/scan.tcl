# Engine scan insertion

source flow/engine/load.tcl
source flow/common/scan.tcl
read_stage pdn

# Swap in scan flip-flops
scan::replace scan_en
global_connect

# Place roughly, then stitch four chains by location
global_placement -density 0.65
set chains {core_clk {0 1 2 3}}
scan::stitch $chains scan_in scan_out 1000 $build/scan_chains.txt
scan::verify $chains scan_in scan_out 1000

# Give each tie load its own tie cell
set tie_library [get_name [get_property [lindex [get_lib_cells */sky130_fd_sc_hd__conb_1] 0] library]]
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/LO
repair_tie_fanout -separation 5 $tie_library/sky130_fd_sc_hd__conb_1/HI
global_connect

write_stage scan
