# Separator global route

source flow/separator/load.tcl
set ::clock_tree_built 1
read_stage cts
set_separator_rc

# Route on the global router's settings
# They are set here and in the balance stage's trial route only, so the placer
# never sees the adjustments.
set_global_routing

pin_access
global_route -congestion_report_file $build/reports/global_route_congestion.rpt -verbose

# Repair with routed parasitics
# The margins leave room for the antenna diodes. A slew margin of 50% put in
# 1,573 buffers and resized 3,080 cells, and the route after it overflowed in
# the formatter's cluster east of u_engine1.
estimate_parasitics -global_routing
repair_design -slew_margin 30 -cap_margin 20

# Route again from the start
# The incremental route after 1,573 repair buffers ran its maze router for
# over half an hour without finishing, where a whole route takes minutes.
# After the repair, 50 congestion iterations once left one wire over at an
# SRAM's read pin, in a gcell at the macro's edge with no vertical track, so
# the routes after a repair take up to 100.
legalize
global_route -congestion_iterations 100 -congestion_report_file $build/reports/global_route_repair_design.rpt

# Repair timing in both modes
estimate_parasitics -global_routing
set hold_margin 0.1
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode shift
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode func
legalize
global_route -congestion_iterations 100 -congestion_report_file $build/reports/global_route_repair_timing.rpt

# Protect long nets with diodes
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $build/reports/global_route_antennas.txt
global_connect

estimate_parasitics -global_routing
report_clock_arrivals global_route
report_back_end global_route
write_stage global_route
