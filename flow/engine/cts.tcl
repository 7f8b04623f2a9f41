# Engine clock tree

source flow/engine/load.tcl
source flow/engine/back_end.tcl
read_stage placed
set_calibre_rc

# Buffer the scan enable
# Both modes hold scan_en by case analysis, and repair_design leaves
# constant nets alone, so the case analysis is lifted while it runs.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design
use_mode func

# Build the tree
# Tie cells keep a free site on each side through every legalization, because
# conb_1 beside some cells breaks the kit's npc.2 rule.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set ::clock_tree_built 1
read_timing
set_calibre_rc

# Legalize the clock buffers
estimate_parasitics -placement
detailed_placement
estimate_parasitics -placement
report_back_end cts_built

# Repair setup and hold in the func mode
set hold_margin 0.1
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

# Repair hold on the shift paths
# The scan chains run from Q to SCD with little logic between, so hold is
# repaired in the shift mode as well.
use_mode shift
repair_timing -hold -hold_margin $hold_margin -verbose
use_mode func

# Legalize the repair buffers
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_back_end cts
write_stage cts
