# Separator global placement

read_db $::env(IN)
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# Buffer the ports
remove_buffers
buffer_ports -inputs -outputs

# Place for timing and routability
# The placer mistakes the free area of the narrow register regions and diverges
# on them (GPL-0304), so the regions are set aside while their members are held
# in place.
source [file join [file dirname [info script]] regions.tcl]
set regions [set_regions_aside]
global_placement -timing_driven -routability_driven -density 0.60
restore_regions $regions FIRM

# Repair slew, capacitance and fanout
estimate_parasitics -placement
repair_design
global_connect

report_worst_slack -max
report_tns -max
write_db $::env(OUT)
