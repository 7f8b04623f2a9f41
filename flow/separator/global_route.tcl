# Separator global route

source flow/separator/load.tcl
set ::clock_tree_built 1
read_stage cts
set_calibre_rc

# Route on met1 to met4
# The top uses about 14% of its tracks, but a reserve like the engine's (0.6,
# 0.45, 0.2 and 0.15) overflowed by one track in gcells that the SRAM edges cut
# into, along the north write channel and at the mouth of the AHB channel. The
# smaller reserve keeps met1 and met2 the most free for pin access.
set_routing_layers -signal met1-met4 -clock met3-met4
set_global_routing_layer_adjustment met1 0.5
set_global_routing_layer_adjustment met2 0.3
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
pin_access
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# Repair with routed parasitics
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_design.rpt

# Repair timing in both modes
estimate_parasitics -global_routing
set hold_margin 0.1
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode shift
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode func
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $build/reports/global_route_repair_timing.rpt

# Protect long nets with diodes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.txt
global_connect

estimate_parasitics -global_routing
report_clock_arrivals global_route
report_back_end global_route
write_stage global_route
