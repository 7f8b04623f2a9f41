# Separator constraints

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "separator.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
    create_clock -name core_clk -period 12.5 [get_ports core_clk]
    create_clock -name ahb_hclk -period 25.0 [get_ports ahb_hclk]
} else {
    create_clock -name core_clk -period 50.0 [get_ports core_clk]
    create_clock -name ahb_hclk -period 50.0 [get_ports ahb_hclk]
}
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.8 [get_clocks ahb_hclk]
set_clock_uncertainty -hold 0.05 [get_clocks ahb_hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SRAM hold margin
# The SRAM view is typical only. Its setup-hold window of 0.047 ns grows to about
# 0.092 ns at ss_100C_1v60, where cells are about 1.95 times slower, so that width
# is added to the hold uncertainty of both SRAM clock pins. A pin's uncertainty
# replaces its clock's for setup too, and sign-off reads it against both clocks,
# so setup there takes the AHB clock's 0.8 ns.
set sram_cells [get_cells -hierarchical -filter "ref_name == sky130_sram_2kbyte_1rw1r_32x512_8" *]
set sram_clock_pins [get_pins -of_objects $sram_cells -filter "lib_pin_name =~ clk*"]
set_clock_uncertainty -hold [expr {0.05 + 0.092}] $sram_clock_pins
set_clock_uncertainty -setup 0.8 $sram_clock_pins

# Test ports by clock
# Chains 0 to 11 are clocked by core_clk and chain 12 by ahb_hclk.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Modes
# Hold scan_en and test_mode at their mode's values, so that functional paths are
# timed without the scan multiplexers and shift paths without the functional logic.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
} else {
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [get_ports {smp_ready scan_out[*]}]
set_load 0.020 [get_ports {res_valid res_data[*] res_last}]
set_load 0.015 [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

# Slew limit
# The SRAM view limits its address and mask pins to 0.04 ns, which no driver meets.
# Hold every pin to 0.75 ns instead, the SRAM inputs among them.
set_max_transition 0.75 [current_design]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# Derate the SRAM by 10% because its only view is the typical one.
set sram_lib_cells [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -early 0.90 -cell_delay $sram_lib_cells
set_timing_derate -late 1.10 -cell_delay $sram_lib_cells

# Port budgets
# Budgets count from the mean clock arrival at the registers, which needs the
# clocks, case analysis, loads and derates above.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ahb [at_mean_arrival ahb_hclk]

if {$mode eq "func"} {
    # Sample stream, west edge
    set_input_delay {*}$core -max 5.0 [get_ports {smp_valid smp_data[*] smp_last}]
    set_input_delay {*}$core -min 0.0 [get_ports {smp_valid smp_data[*] smp_last}]
    set_output_delay {*}$core -max 5.0 [get_ports smp_ready]
    set_output_delay {*}$core -min 0.0 [get_ports smp_ready]

    # Result stream, east edge
    set_input_delay {*}$core -max 6.25 [get_ports res_ready]
    set_input_delay {*}$core -min 0.0 [get_ports res_ready]
    set_output_delay {*}$core -max 6.25 [get_ports {res_valid res_data[*] res_last}]
    set_output_delay {*}$core -min 0.0 [get_ports {res_valid res_data[*] res_last}]

    # AHB slave, south edge
    # ahb_hresetn is an AHB input like the others, so that recovery and removal
    # are timed at the slave's flip-flops.
    set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
    set_input_delay {*}$ahb -max 12.5 $ahb_inputs
    set_input_delay {*}$ahb -min 0.0 $ahb_inputs
    set_output_delay {*}$ahb -max 11.25 $ahb_outputs
    set_output_delay {*}$ahb -min 0.0 $ahb_outputs

    # Test ports, 40% of each period
    set_input_delay {*}$core -max 5.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0.0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$ahb -max 10.0 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$ahb -min 0.0 -add_delay [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -max 5.0 $core_scan_inputs
    set_input_delay {*}$core -min 0.0 $core_scan_inputs
    set_output_delay {*}$core -max 5.0 $core_scan_outputs
    set_output_delay {*}$core -min 0.0 $core_scan_outputs
    set_input_delay {*}$ahb -max 10.0 [get_ports {scan_in[12]}]
    set_input_delay {*}$ahb -min 0.0 [get_ports {scan_in[12]}]
    set_output_delay {*}$ahb -max 10.0 [get_ports {scan_out[12]}]
    set_output_delay {*}$ahb -min 0.0 [get_ports {scan_out[12]}]
} else {
    # Every port in shift, 40% of the 50 ns period
    set core_inputs [concat [get_ports {smp_valid smp_data[*] smp_last res_ready scan_en test_mode}] $core_scan_inputs]
    set core_outputs [concat [get_ports {smp_ready res_valid res_data[*] res_last}] $core_scan_outputs]
    set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[12]}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[12]}]
    set_input_delay {*}$core -max 20.0 $core_inputs
    set_input_delay {*}$core -min 0.0 $core_inputs
    set_output_delay {*}$core -max 20.0 $core_outputs
    set_output_delay {*}$core -min 0.0 $core_outputs
    set_input_delay {*}$ahb -max 20.0 $ahb_inputs
    set_input_delay {*}$ahb -min 0.0 $ahb_inputs
    set_output_delay {*}$ahb -max 20.0 $ahb_outputs
    set_output_delay {*}$ahb -min 0.0 $ahb_outputs
}

# Register crossing
# The four-phase handshake and the core reset flag are the only paths between the
# two clocks. Each is synchronized or held stable under the handshake, so it is
# bounded by one core period from launch to capture, and its hold check is cut.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ahb_hclk]
set_false_path -hold -from [get_clocks ahb_hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ahb_hclk]

# Core reset
# core_rst_n is asserted asynchronously and released through the reset synchronizer,
# so it has no input delay. Bound its arrival at the synchronizer by one core period
# and cut its hold check.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
