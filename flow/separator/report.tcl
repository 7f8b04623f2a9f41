# Separator placement reports

read_db $::env(IN)
source [file join [file dirname [info script]] libraries.tcl]
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
set reports $::env(REPORTS)
file mkdir $reports

# Area
report_design_area

# Timing at the slow corner
# Clocks are still ideal here, so the figures leave out skew and insertion delay.
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/timing.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $reports/timing.txt
report_checks -path_delay max -group_path_count 20 -format end

# Half-cycle read stage
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set read_pins [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ dout1*"]
report_checks -path_delay max -through $read_pins -group_path_count 8 -format end > $reports/read_stage.txt
report_checks -path_delay max -through $read_pins -digits 3 >> $reports/read_stage.txt
report_checks -path_delay max -through $read_pins -group_path_count 8 -format end

# Congestion by global route
set_global_routing_layer_adjustment met1 0.6
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.15
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_checks -path_delay max -group_path_count 20 -format end > $reports/timing_global_route.txt
report_checks -path_delay max -group_path_count 5 -digits 3 >> $reports/timing_global_route.txt
